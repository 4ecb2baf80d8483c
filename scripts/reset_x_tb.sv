`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int CORE_OUTPUTS = 9;
  localparam int CFG_OUTPUTS = 5;
  localparam int NAND_OUTPUTS = 2;

  logic core_clk;
  logic cfg_clk;
  logic nand_clk;
  logic scan_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic nand_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic host_tvalid;
  logic host_tready;
  logic [127:0] host_tdata;
  logic [23:0] host_tuser;
  logic reloc_tvalid;
  logic reloc_tready;
  logic [127:0] reloc_tdata;
  logic [23:0] reloc_tuser;

  logic spill_tvalid;
  logic spill_tready;
  logic [127:0] spill_tdata;
  logic [21:0] spill_tuser;
  logic spill_tlast;
  logic fill_req_valid;
  logic fill_req_ready;
  logic [11:0] fill_req_stripe;
  logic fill_tvalid;
  logic fill_tready;
  logic [127:0] fill_tdata;
  logic fill_tlast;

  logic release_valid;
  logic release_ready;
  logic [4:0] release_die;
  logic [11:0] release_line;
  logic [4:0] release_group;

  logic [255:0] readret_in_data;
  logic [15:0] readret_in_side;
  logic [255:0] readret_out_data;
  logic [15:0] readret_out_side;

  logic sched_cmd_valid;
  logic sched_cmd_ready;
  logic [63:0] sched_cmd_data;
  logic sched_status_valid;
  logic sched_status_ready;
  logic [63:0] sched_status_data;

  logic egress_tvalid;
  logic egress_tready;
  logic [127:0] egress_tdata;
  logic egress_tlast;

  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  ebro_xpe dut (.*);

  // control outputs by domain
  wire [CORE_OUTPUTS-1:0] core_controls = {host_tready, reloc_tready, spill_tvalid, spill_tlast, fill_req_valid,
                                           fill_tready, release_valid, sched_cmd_ready, sched_status_valid};
  wire [CFG_OUTPUTS-1:0] cfg_controls = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
  wire [NAND_OUTPUTS-1:0] nand_controls = {egress_tvalid, egress_tlast};

  string core_names [CORE_OUTPUTS] = '{"host_tready", "reloc_tready", "spill_tvalid", "spill_tlast", "fill_req_valid",
                                       "fill_tready", "release_valid", "sched_cmd_ready", "sched_status_valid"};
  string cfg_names [CFG_OUTPUTS] = '{"csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid"};
  string nand_names [NAND_OUTPUTS] = '{"egress_tvalid", "egress_tlast"};

  // clocks as in the testbench
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    nand_clk = 0;
    scan_clk = 0;
    fork
      forever begin
        #(PERIOD_NS / 2.0);
        core_clk = 1;
        cfg_clk = ~cfg_clk;
        #(PERIOD_NS / 2.0);
        core_clk = 0;
      end
      begin
        #(PERIOD_NS * 0.37);
        forever begin
          #(PERIOD_NS * 1.25);
          nand_clk = ~nand_clk;
        end
      end
    join
  end

  // a domain's registers take their reset at the third rising edge after its pin falls, and its
  // outputs are checked at every falling edge from then on
  int core_edges;
  int cfg_edges;
  int nand_edges;
  int unknown_count;
  int checks;
  bit [CORE_OUTPUTS-1:0] core_reported;
  bit [CFG_OUTPUTS-1:0] cfg_reported;
  bit [NAND_OUTPUTS-1:0] nand_reported;

  initial begin
    core_edges = 0;
    cfg_edges = 0;
    nand_edges = 0;
    unknown_count = 0;
    egress_beats = 0;
    checks = 0;
    core_reported = '0;
    cfg_reported = '0;
    nand_reported = '0;
  end

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;
  always @(posedge nand_clk) nand_edges <= nand_edges + 1;

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      checks++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_controls[CORE_OUTPUTS - 1 - index])) begin
          unknown_count++;
          if (!core_reported[index]) $display("UNKNOWN %s at %0t, core edge %0d", core_names[index], $time, core_edges);
          core_reported[index] = 1;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3) begin
      checks++;
      for (int index = 0; index < CFG_OUTPUTS; index++) begin
        if ($isunknown(cfg_controls[CFG_OUTPUTS - 1 - index])) begin
          unknown_count++;
          if (!cfg_reported[index]) $display("UNKNOWN %s at %0t, cfg edge %0d", cfg_names[index], $time, cfg_edges);
          cfg_reported[index] = 1;
        end
      end
    end
  end

  always @(negedge nand_clk) begin
    if (nand_edges >= 3) begin
      checks++;
      for (int index = 0; index < NAND_OUTPUTS; index++) begin
        if ($isunknown(nand_controls[NAND_OUTPUTS - 1 - index])) begin
          unknown_count++;
          if (!nand_reported[index]) $display("UNKNOWN %s at %0t, nand edge %0d", nand_names[index], $time, nand_edges);
          nand_reported[index] = 1;
        end
      end
    end
  end

  int egress_beats;

  always @(posedge nand_clk) if (egress_tvalid === 1'b1 && egress_tready === 1'b1) egress_beats <= egress_beats + 1;

  // stimulus
  task automatic send_beats(int port, int stripe, int count, bit last);
    for (int offset = 0; offset < count; offset++) begin
      @(negedge core_clk);
      if (port == 0) begin
        host_tvalid = 1'b1;
        host_tdata = {4{32'(offset * 7 + stripe)}};
        host_tuser = {1'b1, last, 12'(stripe), 10'(offset)};
      end else begin
        reloc_tvalid = 1'b1;
        reloc_tdata = {4{32'(offset * 11 + stripe)}};
        reloc_tuser = {1'b1, last, 12'(stripe), 10'(offset)};
      end
      while ((port == 0 ? host_tready : reloc_tready) !== 1'b1) @(negedge core_clk);
    end
    @(negedge core_clk);
    if (port == 0) host_tvalid = 1'b0;
    else reloc_tvalid = 1'b0;
  endtask

  task automatic send_command(bit [63:0] command);
    @(negedge core_clk);
    sched_cmd_valid = 1'b1;
    sched_cmd_data = command;
    while (sched_cmd_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    sched_cmd_valid = 1'b0;
  endtask

  task automatic read_register(bit [11:0] address);
    @(negedge cfg_clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    while (csr_arready !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    csr_arvalid = 1'b0;
    while (csr_rvalid !== 1'b1) @(negedge cfg_clk);
  endtask

  task automatic pulse_reset(int domain, int cycles);
    @(negedge core_clk);
    case (domain)
      0: core_rst_n = 1'b0;
      1: cfg_rst_n = 1'b0;
      default: nand_rst_n = 1'b0;
    endcase
    repeat (cycles * (domain == 0 ? 1 : 3)) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    nand_rst_n = 1'b1;
  endtask

  // a handshake that never completes ends the run
  initial begin
    #(PERIOD_NS * 8000.0);
    $display("%0d unknown, run still busy at %0t", unknown_count, $time);
    $display("RESET X FAIL");
    $fatal(1);
  end

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nand_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_tvalid = 1'b0;
    host_tdata = '0;
    host_tuser = '0;
    reloc_tvalid = 1'b0;
    reloc_tdata = '0;
    reloc_tuser = '0;
    spill_tready = 1'b1;
    fill_req_ready = 1'b1;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
    release_ready = 1'b1;
    readret_in_data = '0;
    readret_in_side = '0;
    sched_cmd_valid = 1'b0;
    sched_cmd_data = '0;
    sched_status_ready = 1'b1;
    egress_tready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b1;

    // the testbench's reset
    repeat (18) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    nand_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    // traffic through registers that have no reset
    fork
      send_beats(0, 5, 1024, 1'b1);
      send_beats(1, 6, 24, 1'b0);
      begin
        send_command({4'd1, 5'd3, 12'd0, 5'd2, 1'b0, 37'd0});
        send_command({4'd5, 5'd0, 12'd0, 5'd9, 1'b0, 37'd0});
      end
      read_register(12'h000);
    join
    while (egress_beats < 1024) @(negedge core_clk);
    repeat (50) @(negedge core_clk);

    // each domain reset alone
    pulse_reset(0, 3);
    repeat (30) @(negedge core_clk);
    pulse_reset(1, 3);
    repeat (30) @(negedge core_clk);
    pulse_reset(2, 3);
    repeat (100) @(negedge core_clk);

    $display("%0d checks of %0d control outputs, %0d unknown, %0d egress beats", checks,
             CORE_OUTPUTS + CFG_OUTPUTS + NAND_OUTPUTS, unknown_count, egress_beats);
    if (unknown_count != 0) begin
      $display("RESET X FAIL");
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
