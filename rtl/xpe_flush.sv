module xpe_flush
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic job_valid,
  input  logic [1:0] job_kind,
  input  logic job_slot,
  input  logic [STRIPE_BITS-1:0] job_stripe,
  output logic job_ready,
  output logic job_done,

  output logic [BANKS-1:0] bank_req,
  output logic bank_we,
  output logic [ROW_BITS-1:0] bank_row,
  output logic [DATA_BITS-1:0] bank_wdata,
  input  logic [BANKS-1:0] bank_ack,
  input  logic [BANKS-1:0][DATA_BITS-1:0] bank_rd_data,

  output logic fifo_wr_valid,
  output logic [DATA_BITS-1:0] fifo_wr_data,
  input  logic fifo_wr_ready,
  input  logic fifo_empty,
  input  logic fifo_reset,

  output logic spill_tvalid,
  input  logic spill_tready,
  output logic [DATA_BITS-1:0] spill_tdata,
  output logic [STRIPE_BITS+OFFSET_BITS-1:0] spill_tuser,
  output logic spill_tlast,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [STRIPE_BITS-1:0] fill_req_stripe,
  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [DATA_BITS-1:0] fill_tdata,
  input  logic fill_tlast,

  output logic stat_valid,
  input  logic stat_ready,
  output logic [63:0] stat_record,

  output logic page_sent_event,
  output logic spill_done_event,
  output logic fill_done_event
);

  localparam int BUFFER_DEPTH = 3;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_ANNOUNCE = 3'd1;
  localparam logic [2:0] STEP_COPY = 3'd2;
  localparam logic [2:0] STEP_FINISH = 3'd3;
  localparam logic [2:0] STEP_RESTART = 3'd4;
  localparam logic [2:0] STEP_FILL_REQUEST = 3'd5;

  // job
  logic [2:0] step;
  logic [2:0] step_next;
  logic [1:0] kind;
  logic slot;
  logic [STRIPE_BITS-1:0] stripe;
  logic take;
  logic egress_job;
  logic spill_job;
  logic fill_job;
  logic reading;
  logic filling;
  logic restart;

  assign job_ready = (step == STEP_IDLE);
  assign take = job_valid & job_ready;
  assign egress_job = (kind == JOB_EGRESS);
  assign spill_job = (kind == JOB_SPILL);
  assign fill_job = (kind == JOB_FILL);
  assign reading = (step == STEP_COPY) & ~fill_job;
  assign filling = (step == STEP_COPY) & fill_job;
  assign restart = egress_job & fifo_reset & ((step == STEP_COPY) | (step == STEP_FINISH));

  always_ff @(posedge clk) begin
    if (take) begin
      kind <= job_kind;
      slot <= job_slot;
      stripe <= job_stripe;
    end
  end

  assign fill_req_stripe = stripe;

  // status records
  logic stat_free;
  logic post_ready;
  logic post_restart;
  logic post_sent;
  logic post_fill_error;
  logic fill_error_pending;
  logic [3:0] stat_kind;
  logic [STRIPE_BITS-1:0] stat_stripe;

  assign stat_free = ~stat_valid | stat_ready;
  assign post_ready = (step == STEP_ANNOUNCE) & ~fifo_reset & stat_free;
  assign post_restart = (step == STEP_RESTART) & stat_free;
  assign post_sent = (step == STEP_FINISH) & ~fifo_reset & fifo_empty & stat_free;
  assign post_fill_error = filling & fill_error_pending & stat_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= post_ready | post_restart | post_sent | post_fill_error | (stat_valid & ~stat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (post_ready) begin
      stat_kind <= KIND_PARITY_READY;
    end else if (post_restart) begin
      stat_kind <= KIND_FLUSH_RESTART;
    end else if (post_sent) begin
      stat_kind <= KIND_PARITY_SENT;
    end else if (post_fill_error) begin
      stat_kind <= KIND_FILL_ERROR;
    end
    if (post_ready | post_restart | post_sent | post_fill_error) begin
      stat_stripe <= stripe;
    end
  end

  assign stat_record = {stat_kind, 28'd0, stat_stripe, 20'd0};

  // bank request
  logic acked;
  logic request_free;
  logic load_read;
  logic load_fill;
  logic load;
  logic [OFFSET_BITS:0] request_offset;
  logic start_copy;
  logic [1:0] count;
  logic [1:0] count_popped;
  logic [1:0] count_after;
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [BUFFER_DEPTH-1:0][DATA_BITS-1:0] entry_data;
  logic sent;
  logic fill_push;
  logic push;
  logic pop;
  logic wdata_clk;

  assign acked = |(bank_req & bank_ack);
  assign request_free = ~(|bank_req) | acked;

  // ask for a read only when its word, the word still coming from the bank
  // and the buffer contents all fit in the buffer. the sink's ready comes
  // late from the ports and only picks between the two sums
  logic [2:0] reserved;
  logic room_kept;
  logic room_sent;

  assign reserved = 3'(count) + 3'(push) + 3'(acked);
  assign room_kept = (reserved <= 3'd2);
  assign room_sent = (reserved <= 3'd3);
  assign load_read = reading & request_free & ~request_offset[OFFSET_BITS] & (room_kept | (sent & room_sent));
  assign load_fill = filling & request_free & entry_valid[0];
  assign load = load_read | load_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req <= '0;
    end else if (restart) begin
      bank_req <= '0;
    end else if (load) begin
      bank_req <= BANKS'(1) << request_offset[2:0];
    end else if (acked) begin
      bank_req <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_copy) begin
      request_offset <= '0;
    end else if (load) begin
      request_offset <= request_offset + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bank_we <= fill_job;
      bank_row <= {slot, request_offset[9:3]};
    end
  end

  xpe_clock_gate u_wdata_gate (
    .clk    (clk),
    .enable (load_fill),
    .scan_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= entry_data[0];
  end

  // read data in flight
  logic flight_valid;
  logic [BANKS-1:0] flight_bank;
  logic [DATA_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= reading & acked & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (acked) begin
      flight_bank <= bank_req;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data = read_data | (bank_rd_data[bank] & {DATA_BITS{flight_bank[bank]}});
    end
  end

  // output buffer, entry 0 is the head
  logic [DATA_BITS-1:0] push_data;
  logic [BUFFER_DEPTH-1:0] entry_shift;
  logic [BUFFER_DEPTH-1:0] entry_write;
  logic [BUFFER_DEPTH-1:0] entry_clk;
  logic [BUFFER_DEPTH-1:0] valid_next;

  assign sent = (fifo_wr_valid & fifo_wr_ready) | (spill_tvalid & spill_tready);
  assign fill_push = fill_tvalid & fill_tready;
  assign push = (reading & flight_valid) | fill_push;
  assign pop = sent | load_fill;
  assign push_data = fill_job ? fill_tdata : read_data;

  assign count_popped = count - 2'(pop);
  assign count_after = count_popped + 2'(push);

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = push & (count_popped == 2'(entry));
    assign valid_next[entry] = (count_after > 2'(entry));

    xpe_clock_gate u_gate (
      .clk    (clk),
      .enable (entry_shift[entry] | entry_write[entry]),
      .scan_en(scan_en),
      .gclk   (entry_clk[entry])
    );

    if (entry < BUFFER_DEPTH - 1) begin : g_shift
      assign entry_shift[entry] = pop & (count > 2'(entry + 1));

      // an entry shifts only while the one above it is valid, which keeps
      // the bank handshake off the select of the 128-bit mux
      always_ff @(posedge entry_clk[entry]) begin
        entry_data[entry] <= entry_valid[entry + 1] ? entry_data[entry + 1] : push_data;
      end
    end else begin : g_tail
      assign entry_shift[entry] = 1'b0;

      always_ff @(posedge entry_clk[entry]) begin
        entry_data[entry] <= push_data;
      end
    end
  end

  // the count duplicates entry_valid, whose bits also drive the 128-bit selects
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      entry_valid <= '0;
      fifo_wr_valid <= 1'b0;
      spill_tvalid <= 1'b0;
    end else if (restart) begin
      count <= '0;
      entry_valid <= '0;
      fifo_wr_valid <= 1'b0;
      spill_tvalid <= 1'b0;
    end else begin
      count <= count_after;
      entry_valid <= valid_next;
      fifo_wr_valid <= egress_job & valid_next[0];
      spill_tvalid <= spill_job & valid_next[0];
    end
  end

  assign fifo_wr_data = entry_data[0];
  assign spill_tdata = entry_data[0];

  // head offset
  logic [OFFSET_BITS-1:0] out_offset;
  logic last_sent;

  assign last_sent = sent & (out_offset == 10'd1023);
  assign spill_tuser = {stripe, out_offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_offset <= '0;
      spill_tlast <= 1'b0;
    end else if (start_copy) begin
      out_offset <= '0;
      spill_tlast <= 1'b0;
    end else if (sent) begin
      out_offset <= out_offset + 10'd1;
      spill_tlast <= (out_offset == 10'd1022);
    end
  end

  // fill stream
  logic fill_granted;
  logic fill_finish;
  logic fill_error_seen;
  logic [OFFSET_BITS:0] fill_count;
  logic fill_complete;

  assign fill_granted = fill_req_valid & fill_req_ready;
  assign fill_complete = fill_count[OFFSET_BITS] | (fill_push & (&fill_count[9:0]));
  assign fill_finish = filling & request_offset[OFFSET_BITS] & request_free & ~fill_error_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
      fill_tready <= 1'b0;
    end else begin
      fill_req_valid <= (take & (job_kind == JOB_FILL)) | (fill_req_valid & ~fill_req_ready);
      fill_tready <= fill_granted | (filling & ~fill_complete & (count_after != 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (start_copy) begin
      fill_count <= '0;
    end else if (fill_push) begin
      fill_count <= fill_count + 11'd1;
    end
  end

  // fill_tlast is only checked, the page is always 1024 beats
  always_ff @(posedge clk) begin
    if (rst | start_copy) begin
      fill_error_pending <= 1'b0;
      fill_error_seen <= 1'b0;
    end else if (fill_push & fill_tlast & (fill_count[9:0] != 10'd1023) & ~fill_error_seen) begin
      fill_error_pending <= 1'b1;
      fill_error_seen <= 1'b1;
    end else if (post_fill_error) begin
      fill_error_pending <= 1'b0;
    end
  end

  // steps
  assign start_copy = post_ready | (take & (job_kind == JOB_SPILL)) | fill_granted;

  always_comb begin
    step_next = step;
    case (step)
      STEP_IDLE: begin
        if (take) begin
          case (job_kind)
            JOB_EGRESS: step_next = STEP_ANNOUNCE;
            JOB_SPILL: step_next = STEP_COPY;
            default: step_next = STEP_FILL_REQUEST;
          endcase
        end
      end
      STEP_ANNOUNCE: begin
        if (post_ready) begin
          step_next = STEP_COPY;
        end
      end
      STEP_COPY: begin
        if (restart) begin
          step_next = STEP_RESTART;
        end else if (egress_job & last_sent) begin
          step_next = STEP_FINISH;
        end else if ((spill_job & last_sent) | fill_finish) begin
          step_next = STEP_IDLE;
        end
      end
      STEP_FINISH: begin
        if (restart) begin
          step_next = STEP_RESTART;
        end else if (post_sent) begin
          step_next = STEP_IDLE;
        end
      end
      STEP_RESTART: begin
        if (post_restart) begin
          step_next = STEP_ANNOUNCE;
        end
      end
      STEP_FILL_REQUEST: begin
        if (fill_granted) begin
          step_next = STEP_COPY;
        end
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      job_done <= 1'b0;
      page_sent_event <= 1'b0;
      spill_done_event <= 1'b0;
      fill_done_event <= 1'b0;
    end else begin
      step <= step_next;
      job_done <= post_sent | (reading & spill_job & last_sent) | fill_finish;
      page_sent_event <= post_sent;
      spill_done_event <= reading & spill_job & last_sent;
      fill_done_event <= fill_finish;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 2'd3));
      assert (count == 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]));
      assert ((bank_req & (bank_req - 1)) == 0);
    end
  end

endmodule
