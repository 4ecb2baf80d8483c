module ebro_xpe
  import xpe_pkg::*;
#(
  parameter int WORD_LINES = 64
) (
  // clocks, resets and test
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic nand_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic nand_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // host write stream
  input  logic host_tvalid,
  output logic host_tready,
  input  logic [127:0] host_tdata,
  input  logic [23:0] host_tuser,

  // relocation write stream
  input  logic reloc_tvalid,
  output logic reloc_tready,
  input  logic [127:0] reloc_tdata,
  input  logic [23:0] reloc_tuser,

  // spill to DRAM
  output logic spill_tvalid,
  input  logic spill_tready,
  output logic [127:0] spill_tdata,
  output logic [21:0] spill_tuser,
  output logic spill_tlast,

  // fill from DRAM
  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [11:0] fill_req_stripe,
  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic fill_tlast,

  // release notices
  output logic release_valid,
  input  logic release_ready,
  output logic [4:0] release_die,
  output logic [11:0] release_line,
  output logic [4:0] release_group,

  // read-return pass-through
  input  logic [255:0] readret_in_data,
  input  logic [15:0] readret_in_side,
  output logic [255:0] readret_out_data,
  output logic [15:0] readret_out_side,

  // scheduler
  input  logic sched_cmd_valid,
  output logic sched_cmd_ready,
  input  logic [63:0] sched_cmd_data,
  output logic sched_status_valid,
  input  logic sched_status_ready,
  output logic [63:0] sched_status_data,

  // parity egress
  output logic egress_tvalid,
  input  logic egress_tready,
  output logic [127:0] egress_tdata,
  output logic egress_tlast,

  // configuration
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp
);

  // clocks
  logic core_clk_int;
  logic cfg_clk_int;
  logic nand_clk_int;

  xpe_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk_int)
  );

  xpe_clock_mux u_cfg_clock_mux (
    .func_clk (cfg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (cfg_clk_int)
  );

  xpe_clock_mux u_nand_clock_mux (
    .func_clk (nand_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (nand_clk_int)
  );

  // resets
  logic core_rst;
  logic cfg_rst;
  logic nand_rst;

  xpe_reset_sync u_core_reset_sync (
    .clk     (core_clk_int),
    .rst_n_in(core_rst_n),
    .rst_out (core_rst)
  );

  xpe_reset_sync u_cfg_reset_sync (
    .clk     (cfg_clk_int),
    .rst_n_in(cfg_rst_n),
    .rst_out (cfg_rst)
  );

  xpe_reset_sync u_nand_reset_sync (
    .clk     (nand_clk_int),
    .rst_n_in(nand_rst_n),
    .rst_out (nand_rst)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // slot table view
  logic [SLOTS-1:0][2:0] slot_state;
  logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe;
  logic [SLOTS-1:0] slot_port;

  // ports, ingress and reorder queues
  logic host_enable;
  logic reloc_enable;
  logic [1:0] port_enable;
  logic [1:0] port_tvalid;
  logic [1:0] port_tready;
  logic [1:0][DATA_BITS-1:0] port_tdata;
  logic [1:0][TAG_BITS-1:0] port_tuser;

  assign port_enable = {reloc_enable, host_enable};
  assign port_tvalid = {reloc_tvalid, host_tvalid};
  assign port_tdata = {reloc_tdata, host_tdata};
  assign port_tuser = {reloc_tuser, host_tuser};
  assign host_tready = port_tready[0];
  assign reloc_tready = port_tready[1];

  logic [1:0][3:0] queue_free;
  logic [1:0] enq_valid;
  logic [1:0][DATA_BITS-1:0] enq_data;
  logic [1:0][OFFSET_BITS-1:0] enq_offset;
  logic [1:0][STRIPE_BITS-1:0] enq_stripe;
  logic [1:0] enq_first;
  logic [1:0] enq_last;
  logic [1:0] err_valid;
  logic [1:0] err_ready;
  logic [1:0][63:0] err_record;
  logic [1:0] err_event;

  logic [1:0] cand_valid;
  logic [1:0][2:0] cand_bank;
  logic [1:0][ROW_BITS-1:0] cand_row;
  logic [1:0] cand_slot;
  logic [1:0][DATA_BITS-1:0] cand_data;
  logic [1:0] cand_first;
  logic [1:0] cand_last;
  logic [1:0] cand_grant;

  logic [1:0] slot_req_valid;
  logic [1:0][STRIPE_BITS-1:0] slot_req_stripe;
  logic [1:0] slot_req_first;
  logic [1:0][SLOTS-1:0] slot_queued;

  logic [BANKS-1:0] bank_load;
  logic [BANKS-1:0] bank_from_reloc;
  logic [BANKS-1:0] steer_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] steer_row;
  logic [BANKS-1:0][DATA_BITS-1:0] steer_data;
  logic [BANKS-1:0] steer_first;
  logic [BANKS-1:0] steer_last;
  logic [BANKS-1:0] steer_slot;

  for (genvar port = 0; port < 2; port++) begin : g_port
    xpe_ingress #(
      .PORT(port[0])
    ) u_ingress (
      .clk        (core_clk_int),
      .rst        (core_rst),
      .port_enable(port_enable[port]),
      .s_tvalid   (port_tvalid[port]),
      .s_tready   (port_tready[port]),
      .s_tdata    (port_tdata[port]),
      .s_tuser    (port_tuser[port]),
      .slot_state (slot_state),
      .slot_stripe(slot_stripe),
      .slot_port  (slot_port),
      .queue_free (queue_free[port]),
      .enq_valid  (enq_valid[port]),
      .enq_data   (enq_data[port]),
      .enq_offset (enq_offset[port]),
      .enq_stripe (enq_stripe[port]),
      .enq_first  (enq_first[port]),
      .enq_last   (enq_last[port]),
      .err_valid  (err_valid[port]),
      .err_ready  (err_ready[port]),
      .err_record (err_record[port]),
      .err_event  (err_event[port])
    );

    xpe_reorder_queue #(
      .PORT(port[0])
    ) u_queue (
      .clk            (core_clk_int),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .enq_valid      (enq_valid[port]),
      .enq_data       (enq_data[port]),
      .enq_offset     (enq_offset[port]),
      .enq_stripe     (enq_stripe[port]),
      .enq_first      (enq_first[port]),
      .enq_last       (enq_last[port]),
      .free_count     (queue_free[port]),
      .slot_state     (slot_state),
      .slot_stripe    (slot_stripe),
      .slot_port      (slot_port),
      .bank_load      (bank_load),
      .bank_from_reloc(bank_from_reloc),
      .load_row       (cand_row),
      .cand_valid     (cand_valid[port]),
      .cand_bank      (cand_bank[port]),
      .cand_row       (cand_row[port]),
      .cand_slot      (cand_slot[port]),
      .cand_data      (cand_data[port]),
      .cand_first     (cand_first[port]),
      .cand_last      (cand_last[port]),
      .cand_grant     (cand_grant[port]),
      .slot_req_valid (slot_req_valid[port]),
      .slot_req_stripe(slot_req_stripe[port]),
      .slot_req_first (slot_req_first[port]),
      .slot_queued    (slot_queued[port])
    );
  end

  // bank arbiter and steering registers
  xpe_steer u_steer (
    .clk        (core_clk_int),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .cand_valid (cand_valid),
    .cand_bank  (cand_bank),
    .cand_row   (cand_row),
    .cand_slot  (cand_slot),
    .cand_data  (cand_data),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .cand_grant (cand_grant),
    .bank_load  (bank_load),
    .bank_from_reloc(bank_from_reloc),
    .steer_valid(steer_valid),
    .steer_row  (steer_row),
    .steer_data (steer_data),
    .steer_first(steer_first),
    .steer_last (steer_last),
    .steer_slot (steer_slot)
  );

  // parity banks
  logic [BANKS-1:0] bank_req;
  logic bank_we;
  logic [ROW_BITS-1:0] bank_row;
  logic [DATA_BITS-1:0] bank_wdata;
  logic [BANKS-1:0] bank_ack;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_rd_data;
  logic [BANKS-1:0] land_valid;
  logic [BANKS-1:0] land_slot;
  logic [BANKS-1:0] land_last;
  logic [BANKS-1:0][SLOTS-1:0] bank_slot_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    xpe_parity_bank u_bank (
      .clk        (core_clk_int),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .steer_valid(steer_valid[bank]),
      .steer_row  (steer_row[bank]),
      .steer_data (steer_data[bank]),
      .steer_first(steer_first[bank]),
      .steer_last (steer_last[bank]),
      .steer_slot (steer_slot[bank]),
      .flush_req  (bank_req[bank]),
      .flush_we   (bank_we),
      .flush_row  (bank_row),
      .flush_wdata(bank_wdata),
      .flush_ack  (bank_ack[bank]),
      .rd_data    (bank_rd_data[bank]),
      .land_valid (land_valid[bank]),
      .land_slot  (land_slot[bank]),
      .land_last  (land_last[bank]),
      .slot_busy  (bank_slot_busy[bank])
    );
  end

  // open-stripe table
  logic job_valid;
  logic [1:0] job_kind;
  logic job_slot;
  logic [STRIPE_BITS-1:0] job_stripe;
  logic job_ready;
  logic job_done;

  xpe_slot_table u_slot_table (
    .clk           (core_clk_int),
    .rst           (core_rst),
    .slot_state    (slot_state),
    .slot_stripe   (slot_stripe),
    .slot_port     (slot_port),
    .req_valid     (slot_req_valid),
    .req_stripe    (slot_req_stripe),
    .req_first     (slot_req_first),
    .queued        (slot_queued),
    .bank_slot_busy(bank_slot_busy),
    .land_valid    (land_valid),
    .land_slot     (land_slot),
    .land_last     (land_last),
    .job_valid     (job_valid),
    .job_kind      (job_kind),
    .job_slot      (job_slot),
    .job_stripe    (job_stripe),
    .job_ready     (job_ready),
    .job_done      (job_done)
  );

  // flush unit and egress FIFO
  logic fifo_wr_valid;
  logic [DATA_BITS-1:0] fifo_wr_data;
  logic fifo_wr_ready;
  logic fifo_empty;
  logic fifo_reset;
  logic flush_stat_valid;
  logic flush_stat_ready;
  logic [63:0] flush_stat_record;
  logic page_sent_event;
  logic spill_done_event;
  logic fill_done_event;

  xpe_flush u_flush (
    .clk             (core_clk_int),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .job_valid       (job_valid),
    .job_kind        (job_kind),
    .job_slot        (job_slot),
    .job_stripe      (job_stripe),
    .job_ready       (job_ready),
    .job_done        (job_done),
    .bank_req        (bank_req),
    .bank_we         (bank_we),
    .bank_row        (bank_row),
    .bank_wdata      (bank_wdata),
    .bank_ack        (bank_ack),
    .bank_rd_data    (bank_rd_data),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_ready   (fifo_wr_ready),
    .fifo_empty      (fifo_empty),
    .fifo_reset      (fifo_reset),
    .spill_tvalid    (spill_tvalid),
    .spill_tready    (spill_tready),
    .spill_tdata     (spill_tdata),
    .spill_tuser     (spill_tuser),
    .spill_tlast     (spill_tlast),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_stripe (fill_req_stripe),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_tready),
    .fill_tdata      (fill_tdata),
    .fill_tlast      (fill_tlast),
    .stat_valid      (flush_stat_valid),
    .stat_ready      (flush_stat_ready),
    .stat_record     (flush_stat_record),
    .page_sent_event (page_sent_event),
    .spill_done_event(spill_done_event),
    .fill_done_event (fill_done_event)
  );

  xpe_egress_fifo u_egress_fifo (
    .core_clk       (core_clk_int),
    .core_rst       (core_rst),
    .nand_clk       (nand_clk_int),
    .nand_rst       (nand_rst),
    .scan_en        (scan_en),
    .wr_valid       (fifo_wr_valid),
    .wr_data        (fifo_wr_data),
    .wr_ready       (fifo_wr_ready),
    .core_empty     (fifo_empty),
    .core_side_reset(fifo_reset),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tlast   (egress_tlast)
  );

  // scoreboard, scheduler and release interfaces
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic done_valid;
  logic [63:0] done_record;
  logic [1:0] rel_valid;
  logic [1:0][DIE_BITS-1:0] rel_die;
  logic [1:0][LINE_BITS-1:0] rel_line;
  logic [1:0][GROUP_BITS-1:0] rel_group;
  logic release_space_ok;
  logic [6:0] free_entries;

  xpe_sched_if u_sched_if (
    .clk               (core_clk_int),
    .rst               (core_rst),
    .sched_cmd_valid   (sched_cmd_valid),
    .sched_cmd_ready   (sched_cmd_ready),
    .sched_cmd_data    (sched_cmd_data),
    .sched_status_valid(sched_status_valid),
    .sched_status_ready(sched_status_ready),
    .sched_status_data (sched_status_data),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .release_space_ok  (release_space_ok),
    .done_valid        (done_valid),
    .done_record       (done_record),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_record        (err_record),
    .flush_valid       (flush_stat_valid),
    .flush_ready       (flush_stat_ready),
    .flush_record      (flush_stat_record)
  );

  xpe_scoreboard #(
    .WORD_LINES(WORD_LINES)
  ) u_scoreboard (
    .clk         (core_clk_int),
    .rst         (core_rst),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .done_valid  (done_valid),
    .done_record (done_record),
    .rel_valid   (rel_valid),
    .rel_die     (rel_die),
    .rel_line    (rel_line),
    .rel_group   (rel_group),
    .free_entries(free_entries)
  );

  xpe_release_if u_release_if (
    .clk          (core_clk_int),
    .rst          (core_rst),
    .rel_valid    (rel_valid),
    .rel_die      (rel_die),
    .rel_line     (rel_line),
    .rel_group    (rel_group),
    .cmd_taken    (cmd_valid),
    .space_ok     (release_space_ok),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_die  (release_die),
    .release_line (release_line),
    .release_group(release_group)
  );

  // configuration registers
  xpe_csr #(
    .WORD_LINES(WORD_LINES)
  ) u_csr (
    .cfg_clk           (cfg_clk_int),
    .cfg_rst           (cfg_rst),
    .core_clk          (core_clk_int),
    .core_rst          (core_rst),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .host_enable       (host_enable),
    .reloc_enable      (reloc_enable),
    .stripe_error_event(err_event),
    .page_sent_event   (page_sent_event),
    .spill_done_event  (spill_done_event),
    .fill_done_event   (fill_done_event),
    .slot_state        (slot_state),
    .slot_port         (slot_port),
    .free_entries      (free_entries)
  );

  // read-return pass-through
  xpe_readret_pipe u_readret (
    .clk     (core_clk_int),
    .rst     (core_rst),
    .in_data (readret_in_data),
    .in_side (readret_in_side),
    .out_data(readret_out_data),
    .out_side(readret_out_side)
  );

endmodule
