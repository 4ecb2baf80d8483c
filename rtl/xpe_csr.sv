module xpe_csr
  import xpe_pkg::*;
#(
  parameter int WORD_LINES = 64
) (
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic core_clk,
  input  logic core_rst,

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
  output logic [1:0] csr_rresp,

  output logic host_enable,
  output logic reloc_enable,
  input  logic [1:0] stripe_error_event,
  input  logic page_sent_event,
  input  logic spill_done_event,
  input  logic fill_done_event,
  input  logic [SLOTS-1:0][2:0] slot_state,
  input  logic [SLOTS-1:0] slot_port,
  input  logic [6:0] free_entries
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_COMMANDS = 10'h003;
  localparam logic [9:0] ADDR_STRIPE_ERRORS = 10'h004;
  localparam logic [9:0] ADDR_PAGES_SENT = 10'h005;
  localparam logic [9:0] ADDR_PAGES_PARKED = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h007;

  localparam logic [31:0] ID_VALUE = {16'h5845, 8'h00, 8'(WORD_LINES)};

  // either domain in reset
  logic core_idle;

  assign core_idle = cfg_rst | core_rst;

  // write channel
  // The ready registers rise one cycle after both valids are seen, so the
  // address and data are taken together and no port input reaches a ready
  // output combinationally.
  logic write_ready;
  logic write_taken;

  always_ff @(posedge cfg_clk) begin
    if (core_idle) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~csr_bvalid & csr_awvalid & csr_wvalid;
    end
  end

  assign csr_awready = write_ready & ~cfg_rst;
  assign csr_wready = write_ready & ~cfg_rst;
  assign write_taken = csr_awready & csr_awvalid & csr_wvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      csr_bvalid <= 1'b0;
    end else if (write_taken) begin
      csr_bvalid <= 1'b1;
    end else if (csr_bready) begin
      csr_bvalid <= 1'b0;
    end
  end

  assign csr_bresp = 2'b00;

  // control
  logic [1:0] control;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      control <= 2'b11;
    end else if (write_taken && csr_awaddr[11:2] == ADDR_CONTROL) begin
      control <= csr_wdata[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    host_enable <= control[0];
    reloc_enable <= control[1];
  end

  // command, cfg side
  logic command_toggle;
  logic command_clear;

  always_ff @(posedge cfg_clk) begin
    if (core_idle) begin
      command_toggle <= 1'b0;
    end else if (write_taken && csr_awaddr[11:2] == ADDR_COMMAND) begin
      command_toggle <= ~command_toggle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_taken && csr_awaddr[11:2] == ADDR_COMMAND) begin
      command_clear <= csr_wdata[0];
    end
  end

  // cfg phase in the core domain
  logic cfg_tick;
  logic tick_sample;
  logic tick_previous;
  logic cfg_phase;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_tick <= 1'b0;
    end else begin
      cfg_tick <= ~cfg_tick;
    end
  end

  always_ff @(posedge core_clk) begin
    tick_sample <= cfg_tick;
    tick_previous <= tick_sample;
  end

  assign cfg_phase = tick_sample ^ tick_previous;

  // command, core side
  logic command_seen;
  logic command_run;

  assign command_run = cfg_phase & (command_toggle ^ command_seen) & ~core_idle;

  always_ff @(posedge core_clk) begin
    if (core_idle) begin
      command_seen <= 1'b0;
    end else if (command_run) begin
      command_seen <= command_toggle;
    end
  end

  // core counters
  logic [15:0] commands;
  logic [15:0] stripe_errors;
  logic [15:0] pages_sent;
  logic [15:0] pages_spilled;
  logic [15:0] pages_refilled;
  logic [15:0] new_errors;

  assign new_errors = 16'(stripe_error_event[0]) + 16'(stripe_error_event[1]);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commands <= '0;
      stripe_errors <= '0;
      pages_sent <= '0;
      pages_spilled <= '0;
      pages_refilled <= '0;
    end else begin
      commands <= commands + 16'(command_run);
      if (command_run && command_clear) begin
        stripe_errors <= new_errors;
      end else begin
        stripe_errors <= stripe_errors + new_errors;
      end
      pages_sent <= pages_sent + 16'(page_sent_event);
      pages_spilled <= pages_spilled + 16'(spill_done_event);
      pages_refilled <= pages_refilled + 16'(fill_done_event);
    end
  end

  // status view
  logic [SLOTS-1:0][1:0] slot_view;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (slot_state[slot])
        SLOT_FREE: slot_view[slot] = 2'd0;
        SLOT_OPEN: slot_view[slot] = 2'd1;
        SLOT_COMPLETE: slot_view[slot] = 2'd3;
        SLOT_EGRESS: slot_view[slot] = 2'd3;
        default: slot_view[slot] = 2'd2;
      endcase
    end
  end

  // read channel
  logic read_ready;
  logic read_taken;
  logic [31:0] read_value;

  always_ff @(posedge cfg_clk) begin
    if (core_idle) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= ~read_ready & ~csr_rvalid & csr_arvalid;
    end
  end

  assign csr_arready = read_ready & ~cfg_rst;
  assign read_taken = csr_arready & csr_arvalid;

  always_comb begin
    case (csr_araddr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {30'd0, control};
      ADDR_COMMANDS: read_value = {16'd0, commands};
      ADDR_STRIPE_ERRORS: read_value = {16'd0, stripe_errors};
      ADDR_PAGES_SENT: read_value = {16'd0, pages_sent};
      ADDR_PAGES_PARKED: read_value = {pages_refilled, pages_spilled};
      ADDR_STATUS: read_value = {17'd0, free_entries, 2'd0, slot_port[1], slot_port[0], slot_view[1], slot_view[0]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      csr_rvalid <= 1'b0;
    end else if (read_taken) begin
      csr_rvalid <= 1'b1;
    end else if (csr_rready) begin
      csr_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_taken) begin
      csr_rdata <= read_value;
    end
  end

  assign csr_rresp = 2'b00;

endmodule
