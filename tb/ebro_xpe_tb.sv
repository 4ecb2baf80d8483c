`timescale 1ns/1fs

module ebro_xpe_tb;

  import xpe_pkg::*;
  import xpe_ref_model::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_COMMANDS = 12'h00c;
  localparam bit [11:0] REG_STRIPE_ERRORS = 12'h010;
  localparam bit [11:0] REG_PAGES_SENT = 12'h014;
  localparam bit [11:0] REG_PAGES_PARKED = 12'h018;
  localparam bit [11:0] REG_STATUS = 12'h01c;

  localparam int ORDER_SEQUENTIAL = 0;
  localparam int ORDER_BANK_MAJOR = 1;
  localparam int ORDER_SHUFFLED = 2;
  localparam int ORDER_REVERSE = 3;

  localparam int MAX_ERRORS = 20;

  // clocks, resets and test pins
  real period_ns;
  real nand_period_ns;
  real scan_period_ns;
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

  // write streams
  logic host_tvalid;
  logic host_tready;
  logic [127:0] host_tdata;
  logic [23:0] host_tuser;
  logic reloc_tvalid;
  logic reloc_tready;
  logic [127:0] reloc_tdata;
  logic [23:0] reloc_tuser;

  // spill and fill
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

  // release notices
  logic release_valid;
  logic release_ready;
  logic [4:0] release_die;
  logic [11:0] release_line;
  logic [4:0] release_group;

  // read return
  logic [255:0] readret_in_data;
  logic [15:0] readret_in_side;
  logic [255:0] readret_out_data;
  logic [15:0] readret_out_side;

  // scheduler
  logic sched_cmd_valid;
  logic sched_cmd_ready;
  logic [63:0] sched_cmd_data;
  logic sched_status_valid;
  logic sched_status_ready;
  logic [63:0] sched_status_data;

  // egress
  logic egress_tvalid;
  logic egress_tready;
  logic [127:0] egress_tdata;
  logic egress_tlast;

  // configuration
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

  // run state
  string test_name;
  int seed;
  int errors;
  longint core_cycle;
  longint nand_cycle;
  bit checks_on;
  bit core_hold;
  int word_lines;
  int credits;
  int next_stripe;
  string phase;

  random_source traffic [2];
  random_source rng_board;
  random_source rng_readret;
  random_source rng_egress;
  random_source rng_spill;
  random_source rng_fill;
  random_source rng_release;
  random_source rng_status;
  random_source rng_csr;
  parity_model parity;
  scoreboard_model board;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", core_cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  // Each clock runs at its own period, and cfg_clk is divided 2:1 from core_clk's edges. scan_clk runs
  // only while the functional clocks are stopped. The time step of 1 fs keeps a 0.909 ns period exact, so
  // that no nand_clk edge ever falls on a core_clk edge.
  bit functional_clocks;
  bit scan_clock_on;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("nand_period_ns=%f", nand_period_ns)) nand_period_ns = 2.5;
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) scan_period_ns = 10.0;
    functional_clocks = 1;
    scan_clock_on = 0;
    core_clk = 0;
    cfg_clk = 0;
    nand_clk = 0;
    scan_clk = 0;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = functional_clocks;
        cfg_clk = functional_clocks & ~cfg_clk;
        #(period_ns / 2.0);
        core_clk = 0;
      end
      begin
        #(period_ns * 0.37);
        forever begin
          #(nand_period_ns / 2.0);
          nand_clk = functional_clocks & ~nand_clk;
        end
      end
      forever begin
        #(scan_period_ns / 2.0);
        scan_clk = scan_clock_on & ~scan_clk;
      end
    join
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge nand_clk) nand_cycle <= nand_cycle + 1;

  // write-port drivers
  typedef struct {
    bit [127:0] data;
    bit [23:0] tag;
    int gap;
    // refusal code, or -1 for a beat whose fold waits for the binding of its stripe
    int refuse;
    int mark;
  } beat_t;

  typedef struct {
    int stripe;
    int offset;
    int code;
  } refusal_t;

  beat_t beats [2][$];
  beat_t contested [2][$];
  refusal_t expected_refusals [2][$];
  logic [1:0] port_valid;
  logic [1:0][127:0] port_data;
  logic [1:0][23:0] port_tag;
  logic [1:0] port_ready;
  bit port_offered [2];
  bit port_hold [2];
  int port_wait [2];
  longint accepted_count [2];
  longint port_stalls [2];
  longint refused_seen;
  longint mark_cycle [int];

  assign host_tvalid = port_valid[0];
  assign host_tdata = port_data[0];
  assign host_tuser = port_tag[0];
  assign reloc_tvalid = port_valid[1];
  assign reloc_tdata = port_data[1];
  assign reloc_tuser = port_tag[1];
  assign port_ready = {reloc_tready, host_tready};

  function automatic void take_beat(int port, beat_t beat);
    refusal_t refusal;
    accepted_count[port]++;
    if (beat.mark != 0) mark_cycle[beat.mark] = core_cycle;
    if (beat.refuse < 0) begin
      contested[port].push_back(beat);
    end else if (beat.refuse != 0) begin
      refusal.stripe = tag_stripe(beat.tag);
      refusal.offset = tag_offset(beat.tag);
      refusal.code = beat.refuse;
      expected_refusals[port].push_back(refusal);
    end else begin
      parity.fold(tag_stripe(beat.tag), tag_offset(beat.tag), beat.data, beat.tag[23]);
    end
  endfunction

  task automatic drive_port(int port);
    beat_t beat;
    if (port_valid[port] && port_ready[port] === 1'b1) begin
      if (beats[port].size() > 0) begin
        beat = beats[port].pop_front();
        take_beat(port, beat);
      end
      port_offered[port] = 0;
      port_valid[port] <= 1'b0;
    end else if (port_valid[port]) begin
      port_stalls[port]++;
    end
    if (!core_hold && !port_hold[port] && !port_offered[port] && beats[port].size() > 0) begin
      if (port_wait[port] < beats[port][0].gap) begin
        port_wait[port]++;
      end else begin
        port_wait[port] = 0;
        port_valid[port] <= 1'b1;
        port_data[port] <= beats[port][0].data;
        port_tag[port] <= beats[port][0].tag;
        port_offered[port] = 1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checks_on) begin
      drive_port(0);
      drive_port(1);
    end
  end

  // scheduler command driver
  typedef struct {
    bit [63:0] record;
    bit [63:0] mask;
  } done_t;

  bit [63:0] commands [$];
  done_t expected_done [$];
  release_notice expected_release [$];
  bit command_offered;
  longint commands_taken;
  longint command_stalls;

  function automatic void take_command(bit [63:0] command);
    done_t done;
    board.execute(command);
    done.record = board.record;
    done.mask = board.record_mask;
    expected_done.push_back(done);
    foreach (board.notices[index]) expected_release.push_back(board.notices[index]);
    commands_taken++;
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (sched_cmd_valid && sched_cmd_ready === 1'b1) begin
        if (commands.size() > 0) take_command(commands.pop_front());
        command_offered = 0;
        sched_cmd_valid <= 1'b0;
      end else if (sched_cmd_valid) begin
        command_stalls++;
      end
      if (!core_hold && !command_offered && commands.size() > 0) begin
        sched_cmd_valid <= 1'b1;
        sched_cmd_data <= commands[0];
        command_offered = 1;
      end
    end
  end

  // status records
  int status_ready_percent;
  int flush_busy;
  int egress_stripe;
  bit parity_ready_seen [int];
  bit stripe_sent [int];
  int expected_fill_errors [$];
  longint pages_sent;
  longint flush_restarts;
  longint fill_errors_seen;
  longint done_seen;

  typedef struct {
    bit [127:0] beat [PAGE_BEATS];
    int generation;
  } egress_page_t;

  egress_page_t egress_pages [$];
  int egress_generation;

  task automatic check_egress_page(int stripe);
    egress_page_t page;
    int mismatches;
    int first_bad;
    if (egress_pages.size() == 0) begin
      fail($sformatf("PARITY_SENT for stripe %0d but no whole page reached egress", stripe));
      return;
    end
    page = egress_pages.pop_front();
    if (!parity.known(stripe)) begin
      fail($sformatf("PARITY_SENT for stripe %0d, which holds no beat", stripe));
      return;
    end
    mismatches = 0;
    first_bad = -1;
    for (int offset = 0; offset < PAGE_BEATS; offset++) begin
      if (page.beat[offset] !== parity.expected(stripe, offset)) begin
        mismatches++;
        if (first_bad < 0) first_bad = offset;
      end
    end
    if (mismatches != 0)
      fail($sformatf("egress page of stripe %0d: %0d beats wrong, first at offset %0d: expected %h, seen %h",
                     stripe, mismatches, first_bad, parity.expected(stripe, first_bad), page.beat[first_bad]));
  endtask

  task automatic take_status(bit [63:0] record);
    done_t done;
    refusal_t refusal;
    int kind;
    int stripe;
    int port;
    kind = int'(record[63:60]);
    stripe = int'(record[31:20]);
    case (kind)
      KIND_CMD_DONE: begin
        done_seen++;
        if (expected_done.size() == 0) begin
          fail($sformatf("CMD_DONE %h with no command outstanding", record));
        end else begin
          done = expected_done.pop_front();
          if ((record & done.mask) !== (done.record & done.mask))
            fail($sformatf("CMD_DONE %h, expected %h (mask %h)", record, done.record, done.mask));
        end
        credits += int'(record[55:54]);
      end

      KIND_STRIPE_ERROR: begin
        port = int'(record[19]);
        refused_seen++;
        if (expected_refusals[port].size() == 0) begin
          fail($sformatf("STRIPE_ERROR %h not expected", record));
        end else begin
          refusal = expected_refusals[port].pop_front();
          if (record !== stripe_error_record(refusal.code, refusal.stripe, port, refusal.offset))
            fail($sformatf("STRIPE_ERROR %h, expected %h", record,
                           stripe_error_record(refusal.code, refusal.stripe, port, refusal.offset)));
        end
      end

      KIND_PARITY_READY: begin
        if (record !== flush_record(KIND_PARITY_READY, stripe)) fail($sformatf("malformed PARITY_READY %h", record));
        if (flush_busy != 0) fail($sformatf("PARITY_READY for stripe %0d while stripe %0d is in egress", stripe, egress_stripe));
        flush_busy = 1;
        egress_stripe = stripe;
        parity_ready_seen[stripe] = 1;
      end

      KIND_FLUSH_RESTART: begin
        if (record !== flush_record(KIND_FLUSH_RESTART, stripe)) fail($sformatf("malformed FLUSH_RESTART %h", record));
        if (flush_busy == 0 || stripe != egress_stripe) fail($sformatf("FLUSH_RESTART for stripe %0d not in egress", stripe));
        flush_busy = 0;
        flush_restarts++;
        while (egress_pages.size() > 0 && egress_pages[0].generation != egress_generation) void'(egress_pages.pop_front());
      end

      KIND_PARITY_SENT: begin
        if (record !== flush_record(KIND_PARITY_SENT, stripe)) fail($sformatf("malformed PARITY_SENT %h", record));
        if (flush_busy == 0 || stripe != egress_stripe) fail($sformatf("PARITY_SENT for stripe %0d not in egress", stripe));
        flush_busy = 0;
        check_egress_page(stripe);
        parity.forget(stripe);
        stripe_sent[stripe] = 1;
        pages_sent++;
      end

      KIND_FILL_ERROR: begin
        fill_errors_seen++;
        if (record !== flush_record(KIND_FILL_ERROR, stripe)) fail($sformatf("malformed FILL_ERROR %h", record));
        if (expected_fill_errors.size() == 0) fail($sformatf("FILL_ERROR for stripe %0d not expected", stripe));
        else if (expected_fill_errors.pop_front() != stripe) fail($sformatf("FILL_ERROR names stripe %0d", stripe));
      end

      default: fail($sformatf("status record of unknown kind: %h", record));
    endcase
  endtask

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (sched_status_valid === 1'b1 && sched_status_ready) take_status(sched_status_data);
      sched_status_ready <= rng_status.chance(status_ready_percent);
    end
  end

  // release notices
  int release_ready_percent;
  longint releases_seen;

  always @(posedge core_clk) begin
    release_notice notice;
    if (checks_on) begin
      if (release_valid === 1'b1 && release_ready) begin
        releases_seen++;
        if (expected_release.size() == 0) begin
          fail($sformatf("release notice die %0d line %0d group %0d not expected", release_die, release_line, release_group));
        end else begin
          notice = expected_release.pop_front();
          if (release_die !== notice.die[4:0] || release_line !== notice.line[11:0] || release_group !== notice.group[4:0])
            fail($sformatf("release notice die %0d line %0d group %0d, expected die %0d line %0d group %0d",
                           release_die, release_line, release_group, notice.die, notice.line, notice.group));
        end
      end
      release_ready <= rng_release.chance(release_ready_percent);
    end
  end

  // dram, spill sink and fill source
  parity_page dram [int];
  int spill_ready_percent;
  int spill_offset;
  int spill_stripe;
  longint spills;
  bit spill_done [int];

  task automatic take_spill();
    int stripe;
    int offset;
    int mismatches;
    stripe = int'(spill_tuser[21:10]);
    offset = int'(spill_tuser[9:0]);
    if (offset != spill_offset) fail($sformatf("spill beat at offset %0d, expected %0d", offset, spill_offset));
    if (spill_offset == 0) begin
      spill_stripe = stripe;
      dram[stripe] = new();
    end else if (stripe != spill_stripe) begin
      fail($sformatf("spill page of stripe %0d carries stripe %0d", spill_stripe, stripe));
    end
    if (spill_tlast !== (offset == PAGE_BEATS - 1)) fail($sformatf("spill_tlast %b at offset %0d", spill_tlast, offset));
    if (dram.exists(spill_stripe)) dram[spill_stripe].beat[offset] = spill_tdata;
    spill_offset = (offset + 1) % PAGE_BEATS;
    if (offset == PAGE_BEATS - 1) begin
      spills++;
      spill_done[spill_stripe] = 1;
      if (!parity.known(spill_stripe)) begin
        fail($sformatf("spill of stripe %0d, which holds no beat", spill_stripe));
      end else begin
        mismatches = 0;
        for (int index = 0; index < PAGE_BEATS; index++)
          if (dram[spill_stripe].beat[index] !== parity.expected(spill_stripe, index)) mismatches++;
        if (mismatches != 0) fail($sformatf("spilled page of stripe %0d: %0d beats wrong", spill_stripe, mismatches));
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (spill_tvalid === 1'b1 && spill_tready) take_spill();
      spill_tready <= rng_spill.chance(spill_ready_percent);
    end
  end

  int fill_requests [$];
  int fill_req_ready_percent;
  bit fill_req_hold;
  int fill_valid_percent;
  int fill_error_beat;
  int fill_stripe;
  int fill_index;
  int fill_bad_beat;
  bit fill_active;
  bit fill_offered;
  int fill_idle_ready;
  longint fills;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (fill_req_valid === 1'b1 && fill_req_ready) fill_requests.push_back(int'(fill_req_stripe));
      fill_req_ready <= rng_fill.chance(fill_req_ready_percent) && !fill_req_hold;

      if (fill_tvalid && fill_tready === 1'b1) begin
        fill_offered = 0;
        fill_tvalid <= 1'b0;
        fill_index++;
        if (fill_index == PAGE_BEATS) begin
          fill_active = 0;
          fills++;
        end
      end

      if (!fill_active && !core_hold && fill_requests.size() > 0) begin
        fill_stripe = fill_requests.pop_front();
        fill_index = 0;
        fill_active = 1;
        fill_bad_beat = -1;
        if (!dram.exists(fill_stripe)) begin
          dram[fill_stripe] = new();
          foreach (dram[fill_stripe].beat[index]) dram[fill_stripe].beat[index] = rng_fill.wide();
          parity.merge(fill_stripe, dram[fill_stripe]);
        end
        if (fill_error_beat >= 0) begin
          fill_bad_beat = fill_error_beat;
          fill_error_beat = -1;
          expected_fill_errors.push_back(fill_stripe);
        end
      end

      if (fill_active && !fill_offered && !core_hold && rng_fill.chance(fill_valid_percent)) begin
        fill_tvalid <= 1'b1;
        fill_tdata <= dram[fill_stripe].beat[fill_index];
        fill_tlast <= (fill_index == PAGE_BEATS - 1) || (fill_index == fill_bad_beat);
        fill_offered = 1;
      end

      // one cycle of slack after the last beat
      if (fill_tready === 1'b1 && !fill_active && fill_requests.size() == 0 && !fill_req_valid) begin
        fill_idle_ready++;
        if (fill_idle_ready > 1) fail("fill_tready high with no refill in progress");
      end else begin
        fill_idle_ready = 0;
      end
    end
  end

  // egress sink (nand_clk)
  int egress_ready_percent;
  bit egress_hold;
  bit egress_ignore;
  bit egress_gap_check;
  longint egress_beats;
  longint egress_gaps;
  bit [127:0] egress_current [$];

  always @(posedge nand_clk) begin
    egress_page_t page;
    if (checks_on) begin
      if (egress_tvalid === 1'b1 && egress_tready && !egress_ignore) begin
        egress_beats++;
        egress_current.push_back(egress_tdata);
        if (egress_tlast !== (egress_current.size() == PAGE_BEATS))
          fail($sformatf("egress_tlast %b on beat %0d of a page", egress_tlast, egress_current.size() - 1));
        if (egress_current.size() == PAGE_BEATS) begin
          foreach (egress_current[index]) page.beat[index] = egress_current[index];
          page.generation = egress_generation;
          egress_pages.push_back(page);
          egress_current.delete();
        end
      end else if (egress_gap_check && egress_tready && egress_current.size() >= 16) begin
        egress_gaps++;
      end
      egress_tready <= !egress_hold && rng_egress.chance(egress_ready_percent);
    end
  end

  // read-return pass-through
  bit [271:0] readret_seen [2];
  int readret_history;
  longint readret_checks;
  bit [7:0] core_pin_history;
  bit [7:0] cfg_pin_history;
  bit [7:0] nand_pin_history;

  always @(posedge core_clk) begin
    bit [271:0] now_in;
    if (checks_on) begin
      now_in = {readret_in_side, readret_in_data};
      if (readret_history >= 2) begin
        readret_checks++;
        if (readret_out_data !== readret_seen[1][255:0])
          fail($sformatf("readret_out_data %h, expected %h", readret_out_data, readret_seen[1][255:0]));
        if (!core_pin_history[2] || !core_pin_history[3]) begin
          if (readret_out_side !== 16'h0) fail($sformatf("readret_out_side %h during core reset", readret_out_side));
        end else if (core_pin_history[1] && core_pin_history[2] && core_pin_history[3]) begin
          if (readret_out_side !== readret_seen[1][271:256])
            fail($sformatf("readret_out_side %h, expected %h", readret_out_side, readret_seen[1][271:256]));
        end else if (readret_out_side !== 16'h0 && readret_out_side !== readret_seen[1][271:256]) begin
          fail($sformatf("readret_out_side %h near a core reset", readret_out_side));
        end
      end
      readret_seen[1] = readret_seen[0];
      readret_seen[0] = now_in;
      if (readret_history < 2) readret_history++;
    end
    readret_in_data <= {rng_readret.next(), rng_readret.next(), rng_readret.next(), rng_readret.next()};
    readret_in_side <= rng_readret.next() & 16'hffff;
  end

  // ports idle in reset
  // History bit k holds the pin as sampled k + 1 edges earlier. A pin seen low three edges ago
  // has passed both synchronizer flops, and the registers have taken their synchronous reset.
  longint core_quiet_checks;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (!core_pin_history[2]) begin
        core_quiet_checks++;
        if ({host_tready, reloc_tready, fill_tready, sched_cmd_ready} !== 4'b0)
          fail($sformatf("core port ready in reset: host %b reloc %b fill %b sched_cmd %b",
                         host_tready, reloc_tready, fill_tready, sched_cmd_ready));
        if ({spill_tvalid, fill_req_valid, release_valid, sched_status_valid} !== 4'b0)
          fail($sformatf("core port valid in reset: spill %b fill_req %b release %b status %b",
                         spill_tvalid, fill_req_valid, release_valid, sched_status_valid));
      end else if ($isunknown({host_tready, reloc_tready, fill_tready, sched_cmd_ready, spill_tvalid,
                               fill_req_valid, release_valid, sched_status_valid})) begin
        fail("core port handshake unknown");
      end
    end
    core_pin_history <= {core_pin_history[6:0], core_rst_n};
  end

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (!cfg_pin_history[2]) begin
        if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== 5'b0)
          fail("CSR port active in cfg reset");
      end else if (!core_pin_history[1] && !core_pin_history[2] && !core_pin_history[3]) begin
        if ({csr_awready, csr_wready, csr_arready} !== 3'b0) fail("CSR port ready in core reset");
      end else if ($isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid})) begin
        fail("CSR handshake unknown");
      end
    end
    cfg_pin_history <= {cfg_pin_history[6:0], cfg_rst_n};
  end

  bit egress_fall_pending;
  longint egress_fall_deadline;

  always @(posedge nand_clk) begin
    if (checks_on) begin
      if (!nand_pin_history[2]) begin
        if (egress_tvalid !== 1'b0) fail("egress_tvalid high in nand reset");
      end else if ($isunknown(egress_tvalid)) begin
        fail("egress_tvalid unknown");
      end
      if (egress_tvalid === 1'b0) egress_fall_pending = 0;
      if (egress_fall_pending && nand_cycle > egress_fall_deadline) begin
        fail("egress_tvalid did not fall after a core reset");
        egress_fall_pending = 0;
      end
    end
    nand_pin_history <= {nand_pin_history[6:0], nand_rst_n};
  end

  // configuration master (cfg_clk)
  longint write_done_cycle;

  // Handshakes are judged at the falling edge before the rising edge that takes them. Every
  // access ends on a falling core_clk edge, so callers never race the rising-edge drivers.
  task automatic csr_write(bit [11:0] address, bit [31:0] value);
    bit address_done;
    bit data_done;
    bit [1:0] response;
    @(negedge cfg_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = value;
    csr_wstrb = 4'hf;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1;
      @(negedge cfg_clk);
      // address and data are junk once their valid is low
      if (address_done) begin
        csr_awvalid = 1'b0;
        csr_awaddr = 12'(rng_csr.next());
      end
      if (data_done) begin
        csr_wvalid = 1'b0;
        csr_wdata = 32'(rng_csr.next());
        csr_wstrb = 4'(rng_csr.next());
      end
    end
    csr_bready = 1'b1;
    while (csr_bvalid !== 1'b1) @(negedge cfg_clk);
    response = csr_bresp;
    @(negedge cfg_clk);
    csr_bready = 1'b0;
    if (response !== 2'b00) fail($sformatf("write to %h answered %b", address, response));
    write_done_cycle = core_cycle;
    @(negedge core_clk);
  endtask

  // The address and the data are offered in different cycles, and while a valid is low its bus
  // shows the opposite of the write's bit 0 (and the address of COMMAND), so that only a register
  // that loads exactly at the taking edge keeps the written value.
  task automatic csr_write_split(bit [11:0] address, bit [31:0] value, int lead, bit data_first);
    bit address_done;
    bit data_done;
    bit [1:0] response;
    @(negedge cfg_clk);
    csr_awvalid = !data_first;
    csr_awaddr = REG_COMMAND;
    csr_wvalid = data_first;
    csr_wdata = data_first ? value : {31'(rng_csr.next()), ~value[0]};
    csr_wstrb = 4'hf;
    if (!data_first) csr_awaddr = address;
    repeat (lead) @(negedge cfg_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = value;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1;
      @(negedge cfg_clk);
      if (address_done) begin
        csr_awvalid = 1'b0;
        csr_awaddr = REG_COMMAND;
      end
      if (data_done) begin
        csr_wvalid = 1'b0;
        csr_wdata = {31'(rng_csr.next()), ~value[0]};
      end
    end
    csr_bready = 1'b1;
    while (csr_bvalid !== 1'b1) @(negedge cfg_clk);
    response = csr_bresp;
    @(negedge cfg_clk);
    csr_bready = 1'b0;
    if (response !== 2'b00) fail($sformatf("write to %h answered %b", address, response));
    @(negedge core_clk);
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] value);
    bit [1:0] response;
    @(negedge cfg_clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    while (csr_arready !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    csr_arvalid = 1'b0;
    csr_araddr = 12'(rng_csr.next());
    csr_rready = 1'b1;
    while (csr_rvalid !== 1'b1) @(negedge cfg_clk);
    value = csr_rdata;
    response = csr_rresp;
    @(negedge cfg_clk);
    csr_rready = 1'b0;
    if (response !== 2'b00) fail($sformatf("read of %h answered %b", address, response));
    @(negedge core_clk);
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, value, expected & mask));
  endtask

  // counters are settled three core cycles after the write response
  task automatic settle_command();
    repeat (6) @(negedge core_clk);
  endtask

  // traffic building
  function automatic void page_order(int port, int order, output int offsets [PAGE_BEATS]);
    int swap;
    int other;
    for (int index = 0; index < PAGE_BEATS; index++) begin
      case (order)
        ORDER_BANK_MAJOR: offsets[index] = (index % 128) * 8 + index / 128;
        ORDER_REVERSE: offsets[index] = PAGE_BEATS - 1 - index;
        default: offsets[index] = index;
      endcase
    end
    if (order == ORDER_SHUFFLED) begin
      for (int index = PAGE_BEATS - 1; index > 0; index--) begin
        other = traffic[port].below(index + 1);
        swap = offsets[index];
        offsets[index] = offsets[other];
        offsets[other] = swap;
      end
    end
  endfunction

  function automatic beat_t make_beat(int port, int stripe, int offset, bit first, bit last);
    beat_t beat;
    beat.data = traffic[port].wide();
    beat.tag = beat_tag(stripe, offset, first, last);
    beat.gap = 0;
    beat.refuse = 0;
    beat.mark = 0;
    return beat;
  endfunction

  function automatic void push_page(int port, int stripe, bit first, bit last, int order,
                                    int gap_percent = 0, int mark_first = 0, int mark_last = 0);
    int offsets [PAGE_BEATS];
    beat_t beat;
    page_order(port, order, offsets);
    for (int index = 0; index < PAGE_BEATS; index++) begin
      beat = make_beat(port, stripe, offsets[index], first, last);
      if (gap_percent > 0 && traffic[port].chance(gap_percent)) beat.gap = 1 + traffic[port].below(3);
      if (index == 0) beat.mark = mark_first;
      if (index == PAGE_BEATS - 1) beat.mark = mark_last;
      beats[port].push_back(beat);
    end
  endfunction

  // pages of one stripe interleaved offset by offset, the first of them a first page when first is set
  function automatic void push_interleaved(int port, int stripe, int count, bit first, int order);
    int offsets [PAGE_BEATS];
    page_order(port, order, offsets);
    for (int index = 0; index < PAGE_BEATS; index++)
      for (int page = 0; page < count; page++)
        beats[port].push_back(make_beat(port, stripe, offsets[index], first && page == 0, 1'b0));
  endfunction

  // sequential offsets from first up to, not including, last
  function automatic void push_range(int port, int stripe, bit first_page, bit last_page, int first, int last);
    for (int offset = first; offset < last; offset++)
      beats[port].push_back(make_beat(port, stripe, offset, first_page, last_page));
  endfunction

  function automatic void push_refused(int port, int stripe, int offset, int code, int gap = 0);
    beat_t beat;
    beat = make_beat(port, stripe, offset, 1'b0, 1'b0);
    beat.refuse = code;
    beat.gap = gap;
    beats[port].push_back(beat);
  endfunction

  task automatic wait_port_idle(int port);
    while (beats[port].size() > 0 || port_offered[port]) @(negedge core_clk);
  endtask

  task automatic wait_sent(int stripe);
    while (!stripe_sent.exists(stripe)) @(negedge core_clk);
  endtask

  task automatic wait_parity_ready(int stripe);
    while (!parity_ready_seen.exists(stripe)) @(negedge core_clk);
  endtask

  task automatic wait_spills(longint target, int cycles, string what);
    longint deadline;
    deadline = core_cycle + cycles;
    while (spills < target && core_cycle < deadline) @(negedge core_clk);
    if (spills < target) fail($sformatf("%s: no spill within %0d cycles", what, cycles));
  endtask

  task automatic wait_fills(longint target, int cycles, string what);
    longint deadline;
    deadline = core_cycle + cycles;
    while (fills < target && core_cycle < deadline) @(negedge core_clk);
    if (fills < target) fail($sformatf("%s: no refill within %0d cycles", what, cycles));
  endtask

  task automatic wait_marks(int first, int second);
    while (!mark_cycle.exists(first) || !mark_cycle.exists(second)) @(negedge core_clk);
  endtask

  // scheduler helpers
  function automatic void push_command(bit [3:0] opcode, int die, int line, int group = 0, bit flag = 0);
    commands.push_back(command_word(opcode, die, line, group, flag));
  endfunction

  task automatic push_foggy(int die, int line, int group, bit last);
    while (credits == 0) @(negedge core_clk);
    credits--;
    push_command(OP_FOGGY, die, line, group, last);
  endtask

  task automatic wait_commands_done();
    while (commands.size() > 0 || command_offered || expected_done.size() > 0) @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    while (commands.size() > 0 || command_offered || expected_done.size() > 0 || expected_release.size() > 0 ||
           beats[0].size() > 0 || beats[1].size() > 0 || port_offered[0] || port_offered[1] ||
           expected_refusals[0].size() > 0 || expected_refusals[1].size() > 0 || flush_busy != 0 ||
           fill_active || fill_requests.size() > 0)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
  endtask

  // resets of one domain
  int core_resets;

  task automatic clear_core_state();
    parity.clear();
    board.clear();
    credits = word_lines;
    beats[0].delete();
    beats[1].delete();
    commands.delete();
    expected_done.delete();
    expected_release.delete();
    expected_refusals[0].delete();
    expected_refusals[1].delete();
    expected_fill_errors.delete();
    fill_requests.delete();
    fill_active = 0;
    fill_offered = 0;
    fill_error_beat = -1;
    spill_offset = 0;
    flush_busy = 0;
    egress_pages.delete();
    egress_current.delete();
    pages_sent = 0;
    spills = 0;
    fills = 0;
    refused_seen = 0;
  endtask

  // The caller may load new traffic after the return, while the core is still in reset. A pulse that would
  // not outlast a nand_clk period is lengthened, since the NAND side of the egress FIFO must see it.
  task automatic pulse_core_reset(int cycles);
    while (cycles * period_ns <= nand_period_ns) cycles++;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_hold = 1;
    egress_ignore = 1;
    port_valid <= 2'b00;
    port_offered[0] = 0;
    port_offered[1] = 0;
    port_wait[0] = 0;
    port_wait[1] = 0;
    sched_cmd_valid <= 1'b0;
    command_offered = 0;
    fill_tvalid <= 1'b0;
    fill_offered = 0;
    repeat (3) @(negedge core_clk);
    clear_core_state();
    core_hold = 0;
    repeat (cycles - 3) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_resets++;
    egress_fall_pending = 1;
    egress_fall_deadline = nand_cycle + 12;
    // beats of the old page can leave the NAND side until the reset has crossed to it
    fork
      begin
        repeat (10) @(posedge nand_clk);
        @(negedge nand_clk);
        egress_current.delete();
        egress_ignore = 0;
      end
    join_none
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_nand_reset(int cycles);
    @(negedge nand_clk);
    nand_rst_n = 1'b0;
    egress_ignore = 1;
    egress_current.delete();
    egress_generation++;
    repeat (cycles) @(negedge nand_clk);
    nand_rst_n = 1'b1;
    egress_ignore = 0;
  endtask

  // workload and stripe change
  task automatic test_workload();
    int host_old;
    int reloc_old;
    int host_new;
    int reloc_new;
    int pages;
    longint host_span;
    longint reloc_span;
    longint host_change;
    longint reloc_change;
    longint page_cycles;
    host_old = next_stripe;
    reloc_old = next_stripe + 1;
    host_new = next_stripe + 2;
    reloc_new = next_stripe + 3;
    next_stripe += 4;
    pages = 4;
    egress_gap_check = 1;

    phase = "sustained pages, relocation four banks behind";
    for (int page = 0; page < pages; page++) begin
      push_page(0, host_old, page == 0, page == pages - 1, ORDER_SEQUENTIAL, 0,
                page == 0 ? 1 : 0, page == pages - 1 ? 2 : 0);
      push_page(1, reloc_old, page == 0, page == pages - 1, ORDER_SEQUENTIAL, 0,
                page == 0 ? 3 : 0, page == pages - 1 ? 4 : 0);
    end
    beats[1][0].gap = 4;

    phase = "stripe change on both ports";
    push_page(0, host_new, 1'b1, 1'b0, ORDER_SEQUENTIAL, 0, 0, 5);
    push_page(0, host_new, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_new, 1'b1, 1'b0, ORDER_SEQUENTIAL, 0, 0, 6);
    push_page(1, reloc_new, 1'b0, 1'b1, ORDER_SEQUENTIAL);

    wait_marks(2, 4);
    host_span = mark_cycle[2] - mark_cycle[1] + 1;
    reloc_span = mark_cycle[4] - mark_cycle[3] + 1;
    page_cycles = (host_span + pages - 1) / pages;
    if ((reloc_span + pages - 1) / pages > page_cycles) page_cycles = (reloc_span + pages - 1) / pages;
    $display("host: %0d pages in %0d cycles, relocation: %0d pages in %0d cycles", pages, host_span, pages, reloc_span);
    $display("FIGURE page_cycles %0d", page_cycles);

    wait_marks(5, 6);
    host_change = mark_cycle[5] - mark_cycle[2] - PAGE_BEATS;
    reloc_change = mark_cycle[6] - mark_cycle[4] - PAGE_BEATS;
    $display("stripe change: host %0d cycles, relocation %0d cycles", host_change, reloc_change);
    $display("stripe change in nand_clk cycles: host %0.1f, relocation %0.1f", host_change * period_ns / nand_period_ns,
             reloc_change * period_ns / nand_period_ns);
    $display("FIGURE stripe_change_cycles %0d", host_change > reloc_change ? host_change : reloc_change);

    wait_sent(host_old);
    wait_sent(reloc_old);
    wait_sent(host_new);
    wait_sent(reloc_new);
    egress_gap_check = 0;
    $display("egress: %0d beats, %0d gaps inside pages", egress_beats, egress_gaps);
    if (egress_gaps != 0) fail($sformatf("%0d egress gaps inside pages with egress_tready high", egress_gaps));
  endtask

  // bank conflicts, forwarding, full queue and ordering
  task automatic test_banks();
    int host_a;
    int reloc_b;
    int host_c;
    int reloc_d;
    longint host_stalls;
    longint reloc_stalls;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    host_c = next_stripe + 2;
    reloc_d = next_stripe + 3;
    next_stripe += 4;

    phase = "both ports on one bank at a time";
    push_page(0, host_a, 1'b1, 1'b0, ORDER_BANK_MAJOR);
    push_page(1, reloc_b, 1'b1, 1'b0, ORDER_BANK_MAJOR);
    wait_port_idle(0);
    wait_port_idle(1);
    host_stalls = port_stalls[0];
    reloc_stalls = port_stalls[1];
    $display("conflict phase: host stalled %0d cycles, relocation %0d", host_stalls, reloc_stalls);
    if (host_stalls < PAGE_BEATS || reloc_stalls < PAGE_BEATS) fail("reorder queues never filled while both ports hit one bank");

    phase = "back-to-back beats on one row";
    push_interleaved(0, host_a, 3, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_b, 1'b0, 1'b0, ORDER_SEQUENTIAL);

    phase = "last pages complete with beats still queued";
    push_page(0, host_a, 1'b0, 1'b1, ORDER_BANK_MAJOR);
    push_page(1, reloc_b, 1'b0, 1'b1, ORDER_BANK_MAJOR);

    phase = "first and second page of one offset queued while the stripe waits for a slot";
    push_interleaved(0, host_c, 2, 1'b1, ORDER_BANK_MAJOR);
    push_page(0, host_c, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_interleaved(1, reloc_d, 2, 1'b1, ORDER_BANK_MAJOR);
    push_page(1, reloc_d, 1'b0, 1'b1, ORDER_SEQUENTIAL);

    wait_sent(host_a);
    wait_sent(reloc_b);
    wait_sent(host_c);
    wait_sent(reloc_d);

    test_banks_contested();
  endtask

  // one new stripe on both ports in one cycle
  task automatic test_banks_contested();
    int stripe;
    int winner;
    bit [31:0] status;
    beat_t beat;
    stripe = next_stripe;
    next_stripe++;

    phase = "one new stripe on both ports in one cycle";
    wait_quiet();
    for (int offset = 0; offset < 2; offset++) begin
      beat = make_beat(0, stripe, offset, 1'b1, 1'b0);
      beat.refuse = -1;
      beats[0].push_back(beat);
      beat = make_beat(1, stripe, offset + 2, 1'b1, 1'b0);
      beat.refuse = -1;
      beats[1].push_back(beat);
    end
    wait_port_idle(0);
    wait_port_idle(1);
    repeat (20) @(negedge core_clk);

    // the status register names the port of the only open slot
    csr_read(REG_STATUS, status);
    if (status[1:0] == 2'd1 && status[3:2] == 2'd0) winner = int'(status[4]);
    else if (status[3:2] == 2'd1 && status[1:0] == 2'd0) winner = int'(status[5]);
    else begin
      fail($sformatf("STATUS %h after both ports started one stripe, expected one open slot", status));
      winner = 0;
    end
    $display("contested stripe %0d bound to port %0d", stripe, winner);
    foreach (contested[winner][index])
      parity.fold(stripe, tag_offset(contested[winner][index].tag), contested[winner][index].data, 1'b1);
    contested[0].delete();
    contested[1].delete();

    phase = "the winning port completes the stripe";
    if (winner == 0) push_range(0, stripe, 1'b1, 1'b0, 2, PAGE_BEATS);
    else begin
      push_range(1, stripe, 1'b1, 1'b0, 0, 2);
      push_range(1, stripe, 1'b1, 1'b0, 4, PAGE_BEATS);
    end
    push_page(winner, stripe, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(stripe);
  endtask

  // refusals, park and refill
  task automatic test_stripes();
    int host_a;
    int reloc_b;
    int host_c;
    int reloc_d;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    host_c = next_stripe + 2;
    reloc_d = next_stripe + 3;
    next_stripe += 4;

    phase = "open a on host and b on relocation";
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_b, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    beats[1][0].gap = 4;
    wait_port_idle(0);
    wait_port_idle(1);

    phase = "a stripe open on the other port, both ports in one cycle";
    push_refused(0, reloc_b, 5, CODE_OTHER_PORT);
    push_refused(1, host_a, 9, CODE_OTHER_PORT);
    wait_port_idle(0);
    wait_port_idle(1);

    // egress is held so that b stays in egress for the next step
    phase = "last page of b lands behind queued beats";
    egress_hold = 1;
    push_page(0, host_a, 1'b0, 1'b0, ORDER_BANK_MAJOR);
    push_page(1, reloc_b, 1'b0, 1'b1, ORDER_BANK_MAJOR);
    wait_port_idle(0);
    wait_parity_ready(reloc_b);

    phase = "a stripe in egress";
    push_refused(1, reloc_b, 7, CODE_STRIPE_CLOSED);
    wait_port_idle(1);
    repeat (20) @(negedge core_clk);
    egress_hold = 0;
    wait_sent(reloc_b);

    phase = "open d on relocation, so that no slot is free";
    push_page(1, reloc_d, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    wait_port_idle(1);

    phase = "park a for c, then park c and refill a with a misplaced fill_tlast";
    fill_error_beat = 300;
    push_page(0, host_c, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(0, host_a, 1'b0, 1'b0, ORDER_SEQUENTIAL);
    push_page(0, host_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_port_idle(0);

    phase = "refill c once a leaves egress";
    push_page(0, host_c, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_d, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(host_a);
    wait_sent(host_c);
    wait_sent(reloc_d);
    wait_quiet();

    $display("spills %0d, refills %0d, fill errors %0d, refusals %0d", spills, fills, fill_errors_seen, refused_seen);
    if (spills != 2 || fills != 2) fail($sformatf("expected 2 spills and 2 refills, saw %0d and %0d", spills, fills));
    if (fill_errors_seen != 1) fail("FILL_ERROR not reported once");
    check_register(REG_PAGES_PARKED, 32'h0002_0002);
    check_register(REG_PAGES_SENT, 32'd4);
    check_register(REG_STRIPE_ERRORS, 32'd3);

    test_stripes_swapped();
    test_park_behind();
    test_park_refill();

    phase = "counters after parking";
    wait_quiet();
    $display("stripes: %0d spills, %0d refills, %0d refusals, %0d pages sent", spills, fills, refused_seen, pages_sent);
    check_register(REG_PAGES_PARKED, {fills[15:0], spills[15:0]});
    check_register(REG_PAGES_SENT, pages_sent[15:0]);
    check_register(REG_STRIPE_ERRORS, refused_seen[15:0]);
  endtask

  // refusals from the slot that the relocation port opened first
  task automatic test_stripes_swapped();
    int reloc_e;
    int host_f;
    reloc_e = next_stripe;
    host_f = next_stripe + 1;
    next_stripe += 2;

    phase = "relocation opens first";
    push_page(1, reloc_e, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    wait_port_idle(1);
    push_page(0, host_f, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    wait_port_idle(0);

    // the refusal records meet a CMD_DONE record in the same cycle
    phase = "refusals while every cycle brings a CMD_DONE";
    for (int index = 0; index < 300; index++) push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
    repeat (20) @(negedge core_clk);
    for (int index = 0; index < 6; index++) begin
      push_refused(0, reloc_e, 11 + index, CODE_OTHER_PORT, index);
      push_refused(1, host_f, 21 + index, CODE_OTHER_PORT, 2 * index);
    end
    wait_port_idle(0);
    wait_port_idle(1);
    wait_commands_done();

    // a slow status reader keeps the queue nearly full when the two records arrive together
    phase = "refusals and commands against a nearly full status queue";
    status_ready_percent = 30;
    for (int index = 0; index < 400; index++) push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
    repeat (20) @(negedge core_clk);
    for (int index = 0; index < 24; index++) begin
      push_refused(0, reloc_e, 40 + index, CODE_OTHER_PORT, index % 5);
      push_refused(1, host_f, 70 + index, CODE_OTHER_PORT, index % 3);
    end
    wait_port_idle(0);
    wait_port_idle(1);
    wait_commands_done();
    status_ready_percent = 100;

    phase = "host refuses its own stripe in egress";
    egress_hold = 1;
    push_page(0, host_f, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_port_idle(0);
    wait_parity_ready(host_f);
    push_refused(0, host_f, 33, CODE_STRIPE_CLOSED);
    wait_port_idle(0);
    repeat (20) @(negedge core_clk);
    egress_hold = 0;
    push_page(1, reloc_e, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(host_f);
    wait_sent(reloc_e);
  endtask

  // park for a stripe that DRAM never held, old stripe right behind
  task automatic test_park_behind();
    int host_a;
    int reloc_b;
    int host_p;
    longint spills_before;
    longint fills_before;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    host_p = next_stripe + 2;
    next_stripe += 3;

    phase = "both slots open";
    wait_quiet();
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_b, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    wait_port_idle(0);
    wait_port_idle(1);
    repeat (20) @(negedge core_clk);

    phase = "beat of a new stripe, old stripe right behind";
    spills_before = spills;
    fills_before = fills;
    fill_req_hold = 1;
    push_range(0, host_p, 1'b0, 1'b0, 5, 6);
    beats[0][beats[0].size() - 1].mark = 7;
    push_range(0, host_a, 1'b0, 1'b0, 5, 6);
    beats[0][beats[0].size() - 1].mark = 8;
    wait_port_idle(0);
    if (mark_cycle[8] != mark_cycle[7] + 1) fail("the old stripe's beat was not taken right behind the new one");
    wait_spills(spills_before + 1, 4000, "park of the old stripe");

    phase = "refill request held off";
    while (fill_req_valid !== 1'b1) @(negedge core_clk);
    repeat (8) @(negedge core_clk);
    if (fill_req_valid !== 1'b1) fail("fill_req_valid fell before fill_req_ready rose");
    fill_req_hold = 0;
    wait_fills(fills_before + 1, 4000, "refill of the new stripe");
    if (!spill_done.exists(host_a)) fail("the old stripe was not the one parked");

    phase = "old stripe resumes and completes";
    push_range(0, host_a, 1'b0, 1'b0, 0, 5);
    push_range(0, host_a, 1'b0, 1'b0, 6, PAGE_BEATS);
    push_page(0, host_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(0, host_p, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_b, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(host_a);
    wait_sent(host_p);
    wait_sent(reloc_b);
    if (spills != spills_before + 2 || fills != fills_before + 3)
      fail($sformatf("%0d spills and %0d refills, expected 2 and 3", spills - spills_before, fills - fills_before));
  endtask

  // refill of a parked stripe while the open one is parked
  task automatic test_park_refill();
    int reloc_c;
    int reloc_d;
    int reloc_e;
    int reloc_g;
    int parked;
    int kept;
    longint spills_before;
    longint fills_before;
    reloc_c = next_stripe;
    reloc_d = next_stripe + 1;
    reloc_e = next_stripe + 2;
    reloc_g = next_stripe + 3;
    next_stripe += 4;

    phase = "relocation opens both slots, then a third stripe";
    wait_quiet();
    spills_before = spills;
    fills_before = fills;
    push_page(1, reloc_c, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_d, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_e, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    wait_port_idle(1);
    wait_spills(spills_before + 1, 4000, "park for the third stripe");
    parked = spill_done.exists(reloc_c) ? reloc_c : reloc_d;
    kept = parked == reloc_c ? reloc_d : reloc_c;

    phase = "the stripe left open completes";
    push_page(1, kept, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(kept);
    repeat (20) @(negedge core_clk);

    // the refill's beats hold the lowest queue entries, so the new stripe's beat waits in a higher one
    phase = "refill of the parked stripe while a new stripe parks the open one";
    push_range(1, parked, 1'b0, 1'b0, 0, 3);
    push_range(1, reloc_g, 1'b1, 1'b0, 0, 1);
    wait_port_idle(1);
    wait_fills(fills_before + 1, 4000, "refill of the parked stripe");
    wait_spills(spills_before + 2, 4000, "park for the new stripe's first beat");
    if (!spill_done.exists(reloc_e)) fail("the open stripe was not the one parked");

    phase = "all three stripes complete";
    push_range(1, reloc_g, 1'b1, 1'b0, 1, PAGE_BEATS);
    push_range(1, parked, 1'b0, 1'b0, 3, PAGE_BEATS);
    push_page(1, parked, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_g, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_e, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(parked);
    wait_sent(reloc_g);
    wait_sent(reloc_e);
    if (spills != spills_before + 2 || fills != fills_before + 2)
      fail($sformatf("%0d spills and %0d refills, expected 2 and 2", spills - spills_before, fills - fills_before));
  endtask

  // scoreboard
  function automatic int line_group(int line);
    return line % 4;
  endfunction

  task automatic test_scoreboard();
    int dies;
    int lines;
    int closed_groups;
    longint stalls_before;
    dies = word_lines / 2;
    if (dies > 32) dies = 32;
    lines = 8;

    phase = "every die in step, two lines each";
    for (int line = 0; line < 2; line++)
      for (int die = 0; die < dies; die++) push_foggy(die, line, line_group(line), 1'b0);
    wait_commands_done();
    check_register(REG_STATUS, (word_lines - 2 * dies) << 8, 32'h0000_7f00);

    phase = "foggy without a credit";
    if (2 * dies == word_lines) begin
      push_command(OP_FOGGY, 0, 2, line_group(2), 1'b0);
      wait_commands_done();
    end

    for (int line = 0; line < lines; line++) begin
      for (int die = 0; die < dies; die++) begin
        if ((die == 0 && line == 0) || ((die == 1 || die == 2) && line == 3))
          push_command(OP_FINE_FAIL, die, line);
        else
          push_command(OP_FINE_PASS, die, line);
      end
      if (line == 3) begin
        push_command(OP_RESOLVE, 1, 3, 0, 1'b1);
        push_command(OP_RESOLVE, 2, 3, 0, 1'b0);
      end
      if (line + 2 < lines)
        for (int die = 0; die < dies; die++) push_foggy(die, line + 2, line_group(line + 2), line + 2 == lines - 1);
      if (line + 2 >= 4 && line + 2 < lines) push_command(OP_GROUP_CLOSE, 0, 0, line_group(line + 2 - 4));
    end
    wait_commands_done();
    check_register(REG_STATUS, word_lines << 8, 32'h0000_7f00);

    // the fine verifies of the top lines come back to back, two notices each, to fill the queue
    phase = "release queue held";
    release_ready_percent = 0;
    for (int die = 0; die < 6; die++) begin
      push_foggy(die, 16, 8, 1'b0);
      push_foggy(die, 17, 9, 1'b1);
    end
    for (int die = 0; die < 6; die++) push_command(OP_FINE_PASS, die, 16);
    for (int die = 0; die < 6; die++) push_command(OP_FINE_PASS, die, 17);
    stalls_before = command_stalls;
    repeat (300) @(negedge core_clk);
    if (command_stalls == stalls_before) fail("sched_cmd_ready never fell with release_ready held low");
    release_ready_percent = 100;
    wait_commands_done();

    phase = "status queue held";
    status_ready_percent = 0;
    for (int die = 0; die < 12; die++) push_command(OP_FINE_PASS, die, 40);
    stalls_before = command_stalls;
    repeat (300) @(negedge core_clk);
    if (command_stalls == stalls_before) fail("sched_cmd_ready never fell with sched_status_ready held low");
    status_ready_percent = 100;
    wait_commands_done();
    status_ready_percent = 50;
    release_ready_percent = 50;

    phase = "every refusal code";
    push_command(4'd0, 3, 3);
    push_command(4'd6, 3, 3);
    push_command(4'd15, 3, 3);
    push_command(OP_FINE_PASS, 30, 999);
    push_command(OP_FINE_FAIL, 30, 999);
    push_command(OP_RESOLVE, 30, 999, 0, 1'b1);
    push_foggy(5, 50, 12, 1'b0);
    push_foggy(5, 50, 12, 1'b0);
    push_command(OP_FINE_PASS, 5, 50);
    push_command(OP_GROUP_CLOSE, 0, 0, 12);
    push_foggy(5, 51, 12, 1'b0);
    push_command(OP_GROUP_CLOSE, 0, 0, 12);
    push_command(OP_GROUP_CLOSE, 0, 0, 20);
    push_foggy(5, 51, 13, 1'b1);
    push_command(OP_FINE_PASS, 5, 50);
    push_command(OP_FINE_PASS, 5, 51);
    push_command(OP_GROUP_CLOSE, 0, 0, 13);
    wait_commands_done();
    status_ready_percent = 100;
    release_ready_percent = 100;

    phase = "every group but one closed with lines waiting";
    wait_quiet();
    closed_groups = word_lines / 2 - 1;
    if (closed_groups > GROUPS - 1) closed_groups = GROUPS - 1;
    for (int group = 0; group < closed_groups; group++) begin
      push_foggy(group, 200, group, 1'b0);
      push_command(OP_GROUP_CLOSE, 0, 0, group);
    end

    phase = "last line of each die in the one remaining group";
    for (int die = 0; die < closed_groups; die++) push_foggy(die, 201, GROUPS - 1, 1'b1);
    for (int die = 0; die < closed_groups; die++) begin
      push_command(OP_FINE_PASS, die, 200);
      push_command(OP_FINE_PASS, die, 201);
    end
    push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
    wait_commands_done();
    check_register(REG_STATUS, word_lines << 8, 32'h0000_7f00);
  endtask

  // one domain reset in mid-traffic
  task automatic push_die_steps(int first_die, int count, int base_line);
    for (int die = first_die; die < first_die + count; die++) begin
      push_foggy(die, base_line, 1, 1'b0);
      push_foggy(die, base_line + 1, 2, 1'b0);
      push_command(OP_FINE_PASS, die, base_line);
      push_foggy(die, base_line + 2, 3, 1'b1);
      push_command(OP_FINE_PASS, die, base_line + 1);
    end
  endtask

  task automatic test_core_reset();
    int host_a;
    int reloc_b;
    int host_c;
    int reloc_d;
    bit [31:0] value;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    next_stripe += 2;

    phase = "reset during egress";
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(0, host_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    for (int page = 0; page < 4; page++) push_page(1, reloc_b, page == 0, 1'b0, ORDER_SEQUENTIAL, 5);
    push_die_steps(0, 4, 0);
    wait_parity_ready(host_a);
    while (egress_current.size() < 300) @(negedge core_clk);
    pulse_core_reset(3);

    phase = "new traffic offered while the core is still in reset";
    host_c = next_stripe;
    reloc_d = next_stripe + 1;
    next_stripe += 2;
    push_page(0, host_c, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(0, host_c, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_d, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_d, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_die_steps(4, 4, 10);
    csr_read(REG_PAGES_SENT, value);
    if (value !== 32'd0) fail($sformatf("PAGES_SENT %0d after core reset", value));
    wait_sent(host_c);
    wait_sent(reloc_d);
    wait_commands_done();

    phase = "reset while both ports stream and the scheduler is busy";
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    next_stripe += 2;
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SHUFFLED, 10);
    push_page(1, reloc_b, 1'b1, 1'b0, ORDER_SHUFFLED, 10);
    push_die_steps(0, 8, 20);
    repeat (400) @(negedge core_clk);
    push_die_steps(8, 8, 20);
    repeat (10) @(negedge core_clk);
    if (commands.size() == 0) fail("scheduler idle at the reset");
    pulse_core_reset(6);
    host_c = next_stripe;
    reloc_d = next_stripe + 1;
    next_stripe += 2;
    push_page(0, host_c, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_d, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    push_die_steps(0, 2, 20);
    wait_sent(host_c);
    wait_sent(reloc_d);
    wait_quiet();
    check_register(REG_PAGES_SENT, 32'd2);
  endtask

  task automatic test_cfg_reset();
    int host_a;
    int reloc_b;
    longint host_count;
    bit [31:0] value;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    next_stripe += 2;

    for (int page = 0; page < 3; page++) begin
      push_page(0, host_a, page == 0, page == 2, ORDER_SEQUENTIAL, 10);
      push_page(1, reloc_b, page == 0, page == 2, ORDER_SEQUENTIAL, 10);
    end
    push_die_steps(0, 6, 0);
    repeat (300) @(negedge core_clk);

    phase = "host disabled, then the cfg reset brings CONTROL back to 3";
    csr_write(REG_CONTROL, 32'h2);
    repeat (20) @(negedge core_clk);
    host_count = accepted_count[0];
    repeat (200) @(negedge core_clk);
    if (accepted_count[0] != host_count) fail("host port took beats while disabled");
    fork
      pulse_cfg_reset(3);
      begin
        @(negedge cfg_clk);
        csr_read(REG_CONTROL, value);
        if (value !== 32'h3) fail($sformatf("CONTROL %h after cfg reset", value));
      end
    join
    repeat (50) @(negedge core_clk);
    if (accepted_count[0] == host_count) fail("host port still stopped after cfg reset");
    check_register(REG_COMMANDS, 32'd0);
    wait_sent(host_a);
    wait_sent(reloc_b);
    wait_quiet();
    check_register(REG_PAGES_SENT, 32'd2);
  endtask

  // Twelve commands fill the status queue while sched_status_ready is held low, with some left to offer.
  // Should the queue take them all, more are sent until one stalls.
  task automatic keep_status_queue_full();
    if (commands.size() == 0 && !command_offered) push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
  endtask

  task automatic check_status_queue_full();
    if (!command_offered || sched_cmd_ready === 1'b1) fail("status queue not full at the reset");
  endtask

  task automatic test_nand_reset();
    int host_a;
    int reloc_b;
    int host_c;
    int host_d;
    int host_e;
    int host_f;
    int host_g;
    int host_h;
    int host_i;
    int host_j;
    longint reloc_count;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    host_c = next_stripe + 2;
    host_d = next_stripe + 3;
    host_e = next_stripe + 4;
    host_f = next_stripe + 5;
    host_g = next_stripe + 6;
    host_h = next_stripe + 7;
    host_i = next_stripe + 8;
    host_j = next_stripe + 9;
    next_stripe += 10;

    phase = "restart with a stripe waiting for the slot";
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(0, host_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(0, host_c, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(0, host_c, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    for (int page = 0; page < 6; page++) push_page(1, reloc_b, page == 0, page == 5, ORDER_SEQUENTIAL, 30);
    wait_parity_ready(host_a);
    while (egress_current.size() < 400) @(negedge core_clk);
    if (beats[0].size() == 0) fail("the next host stripe was not waiting for the slot at the reset");
    reloc_count = accepted_count[1];
    pulse_nand_reset(3);
    if (accepted_count[1] == reloc_count) fail("relocation traffic stopped during nand reset");
    wait_sent(host_a);
    if (flush_restarts != 1) fail($sformatf("%0d FLUSH_RESTART records after the first nand reset", flush_restarts));

    // relocation holds its last beats back if egress is slow to get there, so that its stripe is still open
    phase = "restart with nothing waiting";
    wait_parity_ready(host_c);
    while (egress_current.size() < 700) begin
      if (beats[1].size() <= 64) port_hold[1] = 1;
      @(negedge core_clk);
    end
    if (beats[1].size() == 0) fail("the relocation stripe had landed before the reset");
    pulse_nand_reset(4);
    port_hold[1] = 0;
    wait_sent(host_c);
    wait_sent(reloc_b);
    if (flush_restarts != 2) fail($sformatf("%0d FLUSH_RESTART records after the second nand reset", flush_restarts));

    phase = "restart with the last beats in the FIFO";
    push_page(0, host_d, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    wait_parity_ready(host_d);
    while (egress_current.size() < PAGE_BEATS - 64) @(negedge core_clk);
    pulse_nand_reset(3);
    wait_sent(host_d);
    if (flush_restarts != 3) fail($sformatf("%0d FLUSH_RESTART records after the third nand reset", flush_restarts));

    // PARITY_READY is still waiting behind a full status queue when the restart comes
    phase = "restart while the status queue is full";
    status_ready_percent = 0;
    for (int index = 0; index < 12; index++) push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
    push_page(0, host_e, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    while (egress_current.size() < 100) begin
      keep_status_queue_full();
      @(negedge core_clk);
    end
    check_status_queue_full();
    pulse_nand_reset(3);
    repeat (40) @(negedge core_clk);
    status_ready_percent = 100;
    wait_sent(host_e);
    wait_commands_done();
    if (flush_restarts != 4) fail($sformatf("%0d FLUSH_RESTART records after the fourth nand reset", flush_restarts));
    wait_quiet();

    // a reset outside the copy and finish steps must restart nothing
    phase = "reset with the flush unit idle";
    pulse_nand_reset(3);
    repeat (40) @(negedge core_clk);
    if (flush_restarts != 4) fail("FLUSH_RESTART after a nand reset with the flush unit idle");

    // PARITY_SENT of host_f waits in the flush unit's record register while host_g is announced
    phase = "reset while a waiting stripe is announced";
    push_page(0, host_f, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    push_page(0, host_g, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    wait_parity_ready(host_f);
    while (egress_current.size() < 600) @(negedge core_clk);
    status_ready_percent = 0;
    for (int index = 0; index < 12; index++) push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
    while (egress_current.size() != 0) begin
      keep_status_queue_full();
      @(negedge core_clk);
    end
    repeat (40) @(negedge core_clk);
    check_status_queue_full();
    pulse_nand_reset(3);
    repeat (20) @(negedge core_clk);
    pulse_nand_reset(4);
    repeat (40) @(negedge core_clk);
    status_ready_percent = 100;
    wait_sent(host_f);
    wait_sent(host_g);
    wait_commands_done();
    if (flush_restarts != 4) fail($sformatf("%0d FLUSH_RESTART records after resets outside the copy", flush_restarts));

    // the restart record waits behind PARITY_READY, and a second reset comes in the restart step
    phase = "reset in the restart step";
    status_ready_percent = 0;
    for (int index = 0; index < 12; index++) push_command(OP_GROUP_CLOSE, 0, 0, GROUPS - 1);
    push_page(0, host_h, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    push_page(0, host_i, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    while (egress_current.size() < 100) begin
      keep_status_queue_full();
      @(negedge core_clk);
    end
    check_status_queue_full();
    pulse_nand_reset(3);
    repeat (30) @(negedge core_clk);
    pulse_nand_reset(3);
    repeat (30) @(negedge core_clk);
    status_ready_percent = 100;
    wait_sent(host_h);
    if (flush_restarts != 5) fail($sformatf("%0d FLUSH_RESTART records after a reset in the restart step", flush_restarts));

    phase = "reset in the finish step with a stripe waiting";
    wait_parity_ready(host_i);
    push_page(0, host_j, 1'b1, 1'b1, ORDER_SEQUENTIAL);
    while (egress_current.size() < PAGE_BEATS - 32) @(negedge core_clk);
    if (beats[0].size() != 0) fail("the waiting stripe had not landed at the reset");
    pulse_nand_reset(3);
    wait_sent(host_i);
    wait_sent(host_j);
    wait_commands_done();
    if (flush_restarts != 6) fail($sformatf("%0d FLUSH_RESTART records after a reset in the finish step", flush_restarts));
    wait_quiet();
    check_register(REG_PAGES_SENT, 32'd10);
  endtask

  // configuration registers
  task automatic test_csr();
    int host_a;
    int reloc_b;
    longint host_count;
    longint reloc_count;
    bit [31:0] value;
    int errors_before;
    bit clear;
    host_a = next_stripe;
    reloc_b = next_stripe + 1;
    next_stripe += 2;

    phase = "reset values";
    check_register(REG_CONTROL, 32'h3);
    check_register(REG_COMMANDS, 32'h0);
    check_register(REG_STRIPE_ERRORS, 32'h0);
    check_register(REG_PAGES_SENT, 32'h0);
    check_register(REG_PAGES_PARKED, 32'h0);
    check_register(REG_STATUS, word_lines << 8);
    check_register(12'h020, 32'h0);
    check_register(12'hffc, 32'h0);
    csr_write(REG_ID, 32'hffff_ffff);
    csr_write(12'h040, 32'hffff_ffff);
    check_register(REG_ID, {16'h5845, 8'h00, word_lines[7:0]});
    csr_write(REG_CONTROL, 32'h0);
    check_register(REG_CONTROL, 32'h0);

    phase = "port enables";
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    push_page(1, reloc_b, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    repeat (100) @(negedge core_clk);
    if (accepted_count[0] != 0 || accepted_count[1] != 0) fail("a disabled port took beats");
    csr_write(REG_CONTROL, 32'h1);
    repeat (10) @(negedge core_clk);
    reloc_count = accepted_count[1];
    repeat (100) @(negedge core_clk);
    if (accepted_count[0] == 0) fail("host port idle with CONTROL 1");
    if (accepted_count[1] != reloc_count) fail("relocation port took beats with CONTROL 1");
    csr_write(REG_CONTROL, 32'h2);
    repeat (10) @(negedge core_clk);
    host_count = accepted_count[0];
    repeat (100) @(negedge core_clk);
    if (accepted_count[0] != host_count) fail("host port took beats with CONTROL 2");
    if (accepted_count[1] == reloc_count) fail("relocation port idle with CONTROL 2");
    csr_write(REG_CONTROL, 32'h3);
    wait_port_idle(0);
    wait_port_idle(1);
    repeat (20) @(negedge core_clk);

    phase = "two refused beats in one cycle count twice";
    push_refused(0, reloc_b, 100, CODE_OTHER_PORT);
    push_refused(1, host_a, 200, CODE_OTHER_PORT);
    wait_port_idle(0);
    wait_port_idle(1);
    repeat (20) @(negedge core_clk);
    check_register(REG_STRIPE_ERRORS, 32'd2);

    phase = "clear, then commands counted once each";
    csr_write(REG_COMMAND, 32'h1);
    settle_command();
    check_register(REG_STRIPE_ERRORS, 32'd0);
    check_register(REG_COMMANDS, 32'd1);
    repeat (4) csr_write(REG_COMMAND, 32'h0);
    settle_command();
    check_register(REG_COMMANDS, 32'd5);

    phase = "clear bit taken apart from address and data";
    errors_before = 0;
    for (int write = 0; write < 16; write++) begin
      push_refused(0, reloc_b, 300 + write, CODE_OTHER_PORT);
      wait_port_idle(0);
      repeat (20) @(negedge core_clk);
      errors_before++;
      clear = write[0] ^ write[3];
      csr_write_split(REG_COMMAND, {31'(rng_csr.next()), clear}, write[2:1], write[3]);
      if (write[0]) push_refused(1, host_a, 400 + write, CODE_OTHER_PORT);
      settle_command();
      wait_port_idle(1);
      repeat (20) @(negedge core_clk);
      if (clear) errors_before = 0;
      if (write[0]) errors_before++;
      check_register(REG_STRIPE_ERRORS, errors_before);
    end
    check_register(REG_COMMANDS, 32'd21);

    phase = "pages sent";
    push_page(0, host_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    push_page(1, reloc_b, 1'b0, 1'b1, ORDER_SEQUENTIAL);
    wait_sent(host_a);
    wait_sent(reloc_b);
    check_register(REG_PAGES_SENT, 32'd2);

    phase = "free entries";
    push_foggy(0, 0, 0, 1'b0);
    push_foggy(1, 0, 0, 1'b0);
    push_foggy(2, 0, 0, 1'b0);
    wait_commands_done();
    check_register(REG_STATUS, (word_lines - 3) << 8, 32'h0000_7f00);

    phase = "cfg reset alone after an odd number of writes";
    csr_write(REG_CONTROL, 32'h1);
    csr_write(REG_COMMAND, 32'h0);
    csr_write(REG_COMMAND, 32'h0);
    settle_command();
    check_register(REG_COMMANDS, 32'd23);
    pulse_cfg_reset(3);
    repeat (20) @(negedge core_clk);
    check_register(REG_CONTROL, 32'h3);
    check_register(REG_COMMANDS, 32'd23);
    repeat (40) @(negedge core_clk);
    check_register(REG_COMMANDS, 32'd23);

    phase = "core reset alone after an odd number of writes, read held off";
    csr_write(REG_CONTROL, 32'h1);
    csr_write(REG_COMMAND, 32'h0);
    settle_command();
    check_register(REG_COMMANDS, 32'd24);
    fork
      pulse_core_reset(12);
      begin
        repeat (5) @(negedge core_clk);
        check_register(REG_COMMANDS, 32'd0);
      end
    join
    repeat (40) @(negedge core_clk);
    check_register(REG_COMMANDS, 32'd0);
    check_register(REG_CONTROL, 32'h1);
    check_register(REG_STATUS, word_lines << 8);
    csr_write(REG_CONTROL, 32'h3);
    csr_write(REG_COMMAND, 32'h0);
    settle_command();
    check_register(REG_COMMANDS, 32'd1);
  endtask

  // read-return pass-through across resets
  task automatic test_readret();
    int host_a;
    host_a = next_stripe;
    next_stripe += 1;
    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
    repeat (200) @(negedge core_clk);
    pulse_core_reset(3);
    repeat (100) @(negedge core_clk);
    pulse_core_reset(9);
    repeat (100) @(negedge core_clk);
    pulse_cfg_reset(3);
    pulse_nand_reset(3);
    repeat (100) @(negedge core_clk);
    pulse_core_reset(4);
    repeat (300) @(negedge core_clk);
    $display("read return: %0d cycles checked across %0d core resets", readret_checks, core_resets);
    test_scan_clock();
  endtask

  // functional run on scan_clk. the bench's processes stop with the functional clocks, so this
  // task drives and checks the ports itself
  task automatic test_scan_clock();
    bit [271:0] presented [$];
    bit [127:0] page [PAGE_BEATS];
    bit [127:0] egress_seen [$];
    bit [63:0] records [$];
    bit [31:0] value;
    int stripe;
    int index;
    int cycles;
    int egress_cycles;
    bit egress_last [$];
    longint restart;

    phase = "functional run on scan_clk";
    wait_quiet();
    @(negedge core_clk);
    checks_on = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nand_rst_n = 1'b0;
    functional_clocks = 0;

    // the stopped clocks settle low before the clock mux turns to scan_clk
    #(scan_period_ns / 2.0 > nand_period_ns ? scan_period_ns / 2.0 : nand_period_ns);
    test_mode = 1'b1;
    scan_clock_on = 1;
    port_valid <= 2'b00;
    sched_cmd_valid <= 1'b0;
    fill_tvalid <= 1'b0;
    repeat (6) @(negedge scan_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    nand_rst_n = 1'b1;
    repeat (4) @(negedge scan_clk);
    sched_status_ready <= 1'b1;
    release_ready <= 1'b1;
    spill_tready <= 1'b1;
    fill_req_ready <= 1'b1;
    egress_tready <= 1'b1;

    phase = "read return on scan_clk";
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge scan_clk);
      if (cycle >= 2 && {readret_out_side, readret_out_data} !== presented[cycle - 2])
        fail($sformatf("read return on scan_clk, cycle %0d: %h, expected %h", cycle,
                       {readret_out_side, readret_out_data}, presented[cycle - 2]));
      presented.push_back({16'(rng_readret.next()), rng_readret.next(), rng_readret.next(), rng_readret.next(),
                           rng_readret.next()});
      readret_in_side <= presented[cycle][271:256];
      readret_in_data <= presented[cycle][255:0];
    end

    phase = "configuration read on scan_clk";
    @(negedge scan_clk);
    csr_arvalid = 1'b1;
    csr_araddr = REG_ID;
    cycles = 0;
    while (csr_arready !== 1'b1 && cycles < 20) begin
      @(negedge scan_clk);
      cycles++;
    end
    @(negedge scan_clk);
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    while (csr_rvalid !== 1'b1 && cycles < 40) begin
      @(negedge scan_clk);
      cycles++;
    end
    value = csr_rdata;
    @(negedge scan_clk);
    csr_rready = 1'b0;
    if (value !== {16'h5845, 8'h00, word_lines[7:0]}) fail($sformatf("ID reads %h on scan_clk", value));

    phase = "one page through the banks and egress on scan_clk";
    stripe = next_stripe;
    next_stripe++;
    foreach (page[offset]) page[offset] = traffic[0].wide();
    fork
      begin
        index = 0;
        cycles = 0;
        while (index < PAGE_BEATS && cycles < 4 * PAGE_BEATS) begin
          @(negedge scan_clk);
          cycles++;
          port_valid[0] <= 1'b1;
          port_data[0] <= page[index];
          port_tag[0] <= beat_tag(stripe, index, 1'b1, 1'b1);
          if (host_tready === 1'b1) index++;
        end
        @(negedge scan_clk);
        port_valid[0] <= 1'b0;
      end
      begin
        egress_cycles = 0;
        while ((egress_seen.size() < PAGE_BEATS || records.size() < 2) && egress_cycles < 8 * PAGE_BEATS) begin
          @(negedge scan_clk);
          egress_cycles++;
          if (egress_tvalid === 1'b1) begin
            egress_seen.push_back(egress_tdata);
            egress_last.push_back(egress_tlast);
          end
          if (sched_status_valid === 1'b1) records.push_back(sched_status_data);
        end
      end
    join
    if (egress_seen.size() != PAGE_BEATS) begin
      fail($sformatf("%0d egress beats on scan_clk, expected %0d", egress_seen.size(), PAGE_BEATS));
    end else begin
      foreach (egress_seen[offset]) begin
        if (egress_seen[offset] !== page[offset] || egress_last[offset] !== (offset == PAGE_BEATS - 1)) begin
          fail($sformatf("egress beat %0d on scan_clk: %h last %b", offset, egress_seen[offset], egress_last[offset]));
          break;
        end
      end
    end
    if (records.size() != 2 || records[0] !== flush_record(KIND_PARITY_READY, stripe) ||
        records[1] !== flush_record(KIND_PARITY_SENT, stripe))
      fail($sformatf("%0d status records on scan_clk, expected PARITY_READY and PARITY_SENT", records.size()));
    $display("scan_clk: %0d read-return cycles, ID %h, %0d egress beats, %0d records",
             presented.size(), value, egress_seen.size(), records.size());

    phase = "back to the functional clocks";
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nand_rst_n = 1'b0;
    scan_clock_on = 0;
    repeat (2) #(scan_period_ns);
    test_mode = 1'b0;
    functional_clocks = 1;
    restart = nand_cycle;
    repeat (6) @(negedge core_clk);
    while (nand_cycle < restart + 3) @(negedge core_clk);
    clear_core_state();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    nand_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    readret_history = 0;
    egress_current.delete();
    checks_on = 1;
  endtask

  // mixed random traffic
  int random_pages_left [2];
  longint random_stripes_closed;
  int random_stripes_total;

  typedef struct {
    int stripe;
    int pages_done;
    int pages_total;
  } open_stripe_t;

  task automatic wait_flush_idle();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge core_clk);
      if (pages_sent == random_stripes_closed && flush_busy == 0 && spill_offset == 0 && !fill_active &&
          fill_requests.size() == 0 && spill_tvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic random_port(int port, int page_budget);
    open_stripe_t open [$];
    open_stripe_t chosen;
    int pick;
    int current;
    int order;
    current = -1;
    while (page_budget > 0 || open.size() > 0) begin
      if (open.size() == 0 || (open.size() < 2 && page_budget > 0 && traffic[port].chance(25))) begin
        chosen.stripe = next_stripe;
        next_stripe++;
        random_stripes_total++;
        chosen.pages_done = 0;
        chosen.pages_total = 2 + traffic[port].below(3);
        open.push_back(chosen);
        pick = open.size() - 1;
      end else if (open.size() > 1 && traffic[port].chance(30)) begin
        pick = traffic[port].below(open.size());
      end else begin
        pick = 0;
        foreach (open[index]) if (open[index].stripe == current) pick = index;
      end

      // A stripe left earlier can still wait for its park behind an egress, and a beat for a
      // stripe that is not open has no defined outcome. Wait until the flush unit is idle.
      if (open[pick].stripe != current && open[pick].pages_done > 0) wait_flush_idle();
      current = open[pick].stripe;
      order = traffic[port].below(4);
      push_page(port, current, open[pick].pages_done == 0, open[pick].pages_done == open[pick].pages_total - 1,
                order, traffic[port].below(3) * 10);
      open[pick].pages_done++;
      if (page_budget > 0) page_budget--;
      if (open[pick].pages_done == open[pick].pages_total) begin
        random_stripes_closed++;
        open.delete(pick);
        current = -1;
      end
      while (beats[port].size() > 512) @(negedge core_clk);
    end
  endtask

  task automatic random_scheduler(int steps);
    int next_foggy [8];
    int next_fine [8];
    int held_line [8];
    int group;
    int since_close;
    int die;
    int line;
    longint taken;
    for (int index = 0; index < 8; index++) begin
      next_foggy[index] = 0;
      next_fine[index] = 0;
      held_line[index] = -1;
    end
    group = 0;
    since_close = 0;
    for (int step = 0; step < steps; step++) begin
      die = rng_board.below(8);
      line = next_fine[die];
      taken = commands_taken;
      if (rng_board.chance(5)) begin
        case (rng_board.below(4))
          0: push_command(4'd6 + rng_board.below(10), die, line);
          1: push_command(OP_FINE_PASS, 20 + rng_board.below(12), rng_board.below(4096));
          2: push_command(OP_RESOLVE, 20 + rng_board.below(12), rng_board.below(4096), 0, 1'b1);
          default: push_command(OP_GROUP_CLOSE, 0, 0, 16 + rng_board.below(16));
        endcase
      end else if (held_line[die] >= 0) begin
        push_command(OP_RESOLVE, die, held_line[die], 0, rng_board.chance(50));
        held_line[die] = -1;
      end else if (since_close > 10 && board.group_state[(group + 1) % 16] == 0) begin
        push_command(OP_GROUP_CLOSE, 0, 0, group);
        group = (group + 1) % 16;
        since_close = 0;
      end else if (next_foggy[die] <= next_fine[die] + 1 && credits > 0) begin
        push_foggy(die, next_foggy[die], group, next_foggy[die] % 6 == 5);
        next_foggy[die]++;
        since_close++;
      end else if (line < next_foggy[die] && (line + 1 < next_foggy[die] || line % 6 == 5)) begin
        if (rng_board.chance(15)) begin
          if (board.holds_lower(die, line)) held_line[die] = line;
          push_command(OP_FINE_FAIL, die, line);
        end else begin
          push_command(OP_FINE_PASS, die, line);
        end
        next_fine[die]++;
      end else begin
        @(negedge core_clk);
        continue;
      end
      while (commands_taken == taken) @(negedge core_clk);
    end
  endtask

  task automatic test_random();
    bit [31:0] value;
    status_ready_percent = 60 + rng_board.below(41);
    release_ready_percent = 60 + rng_board.below(41);
    egress_ready_percent = 50 + rng_board.below(51);
    spill_ready_percent = 50 + rng_board.below(51);
    fill_req_ready_percent = 50 + rng_board.below(51);
    fill_valid_percent = 60 + rng_board.below(41);
    fork
      random_port(0, 8);
      random_port(1, 8);
      random_scheduler(800);
      begin
        repeat (20) begin
          repeat (700) @(negedge core_clk);
          csr_read(REG_STATUS, value);
        end
      end
    join
    while (pages_sent < random_stripes_total) @(negedge core_clk);
    wait_quiet();
    $display("random: %0d stripes, %0d pages sent, %0d spills, %0d refills, %0d commands, %0d notices",
             random_stripes_total, pages_sent, spills, fills, commands_taken, releases_seen);
    if (pages_sent != random_stripes_total) fail($sformatf("%0d stripes but %0d pages sent", random_stripes_total, pages_sent));
    check_register(REG_PAGES_SENT, pages_sent[15:0]);
    check_register(REG_PAGES_PARKED, {fills[15:0], spills[15:0]});
    check_register(REG_STRIPE_ERRORS, 32'd0);
  endtask

  // watchdog
  // The limits are core_clk cycles at 1 GHz beside nand_clk at 400 MHz and scan_clk at 100 MHz. Parts of
  // each run are paced by nand_clk, so a limit stretches with whichever clock is slower than that.
  initial begin
    longint limit;
    real stretch;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload": limit = 60000;
      "banks": limit = 80000;
      "stripes": limit = 160000;
      "scoreboard": limit = 40000;
      "core_reset": limit = 60000;
      "cfg_reset": limit = 60000;
      "nand_reset": limit = 80000;
      "csr": limit = 60000;
      "readret": limit = 60000;
      default: limit = 200000;
    endcase
    #1;
    stretch = period_ns;
    if (nand_period_ns / 2.5 > stretch) stretch = nand_period_ns / 2.5;
    if (scan_period_ns / 10.0 > stretch) stretch = scan_period_ns / 10.0;
    #(stretch * limit);
    $display("ERROR watchdog: run %s still busy after %0.0f ns, at %s", name, stretch * limit, phase);
    $display("queued beats %0d %0d, commands %0d, records due %0d, notices due %0d, refusals due %0d %0d",
             beats[0].size(), beats[1].size(), commands.size(), expected_done.size(), expected_release.size(),
             expected_refusals[0].size(), expected_refusals[1].size());
    $display("accepted %0d %0d, egress busy %0d, egress page beats %0d, spills %0d, fills %0d, fill active %0d, credits %0d",
             accepted_count[0], accepted_count[1], flush_busy, egress_current.size(), spills, fills, fill_active, credits);
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  initial begin
    bit [31:0] identity;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    traffic[0] = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
    traffic[1] = new(64'(seed) * 64'd1_000_033 + 64'(test_name.len()));
    rng_board = new(64'(seed) + 64'd10);
    rng_readret = new(64'(seed) + 64'd11);
    rng_egress = new(64'(seed) + 64'd12);
    rng_spill = new(64'(seed) + 64'd13);
    rng_fill = new(64'(seed) + 64'd14);
    rng_release = new(64'(seed) + 64'd15);
    rng_status = new(64'(seed) + 64'd16);
    rng_csr = new(64'(seed) + 64'd17);
    parity = new();
    board = new(64);

    errors = 0;
    core_cycle = 0;
    nand_cycle = 0;
    checks_on = 0;
    core_hold = 0;
    next_stripe = 16 + 256 * (seed % 8);
    egress_generation = 0;
    status_ready_percent = 100;
    release_ready_percent = 100;
    egress_ready_percent = 100;
    spill_ready_percent = 100;
    fill_req_ready_percent = 100;
    fill_valid_percent = 100;
    fill_error_beat = -1;
    egress_hold = 0;
    fill_req_hold = 0;
    egress_ignore = 0;
    egress_gap_check = 0;
    core_pin_history = '0;
    cfg_pin_history = '0;
    nand_pin_history = '0;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nand_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    port_valid = '0;
    port_data = '0;
    port_tag = '0;
    sched_cmd_valid = 1'b0;
    sched_cmd_data = '0;
    sched_status_ready = 1'b0;
    release_ready = 1'b0;
    spill_tready = 1'b0;
    fill_req_ready = 1'b0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
    egress_tready = 1'b0;
    readret_in_data = '0;
    readret_in_side = '0;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;

    // all three resets together, released in mid-cycle
    repeat (12) @(negedge core_clk);
    checks_on = 1;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    nand_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    csr_read(REG_ID, identity);
    word_lines = int'(identity[7:0]);
    if (identity[31:8] !== 24'h5845_00 || word_lines < 32 || word_lines > 80) begin
      fail($sformatf("ID reads %h", identity));
      word_lines = 64;
    end
    board = new(word_lines);
    credits = word_lines;
    $display("run %s, seed %0d, WORD_LINES %0d", test_name, seed, word_lines);

    case (test_name)
      "workload": test_workload();
      "banks": test_banks();
      "stripes": test_stripes();
      "scoreboard": test_scoreboard();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "nand_reset": test_nand_reset();
      "csr": test_csr();
      "readret": test_readret();
      "random": test_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    phase = "final drain";
    wait_quiet();

    // nothing left outstanding
    if (expected_done.size() != 0) fail($sformatf("%0d CMD_DONE records missing", expected_done.size()));
    if (expected_release.size() != 0) fail($sformatf("%0d release notices missing", expected_release.size()));
    if (egress_pages.size() != 0) fail($sformatf("%0d egress pages without PARITY_SENT", egress_pages.size()));
    if (egress_current.size() != 0) fail($sformatf("%0d egress beats of an unfinished page", egress_current.size()));
    if (spill_offset != 0) fail("spill page left unfinished");
    $display("beats host %0d relocation %0d, commands %0d, notices %0d, pages sent %0d",
             accepted_count[0], accepted_count[1], commands_taken, releases_seen, pages_sent);
    $display("read-return checks %0d, core reset cycles checked %0d", readret_checks, core_quiet_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
