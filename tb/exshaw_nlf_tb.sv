// Self-checking top-level testbench of exshaw_nlf
`timescale 1ns/1ps

module exshaw_nlf_tb;

  // ISSUED is checked against the params.hex line of this lane count, which
  // must follow the default LANES of exshaw_nlf.
  localparam int LANES = 2;

  localparam int MAX_ATOMS = 1024;
  localparam int MAX_EDGES = 65536;
  localparam bit [31:0] ID_VALUE = 32'h4E4C4601;

  // Register map
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_CONTROL     = 8'h01;
  localparam bit [7:0] REG_STATUS      = 8'h02;
  localparam bit [7:0] REG_GRID        = 8'h03;
  localparam bit [7:0] REG_ATOMS       = 8'h04;
  localparam bit [7:0] REG_BOX_X       = 8'h05;
  localparam bit [7:0] REG_BOX_Y       = 8'h06;
  localparam bit [7:0] REG_BOX_Z       = 8'h07;
  localparam bit [7:0] REG_CUTOFF_SQ   = 8'h08;
  localparam bit [7:0] REG_SEG_SHIFT   = 8'h09;
  localparam bit [7:0] REG_LOAD_TARGET = 8'h0A;
  localparam bit [7:0] REG_ISSUED      = 8'h0B;
  localparam bit [7:0] REG_ACTIVE      = 8'h0C;
  localparam bit [7:0] REG_EDGES       = 8'h0D;
  localparam bit [7:0] REG_LAST        = 8'h0D;

  // STATUS bits
  localparam bit [31:0] STATUS_BUSY    = 32'h1;
  localparam bit [31:0] STATUS_DONE    = 32'h2;
  localparam bit [31:0] STATUS_REFUSED = 32'h4;

  // A start on reset values is refused for NX below 3 and SEG_SHIFT 0
  localparam bit [31:0] STATUS_RESET_START = 32'h0000_1104;

  // Load targets
  localparam bit [1:0] TARGET_POSITIONS = 2'd0;
  localparam bit [1:0] TARGET_CELLS     = 2'd1;
  localparam bit [1:0] TARGET_TABLE     = 2'd2;
  localparam bit [1:0] TARGET_NONE      = 2'd3;

  // Bench timing
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS  = 1.337;
  localparam real REG_SAMPLE_NS = 0.4;
  localparam real REG_RESET_NS  = 0.8;
  localparam real REG_DRIVE_NS  = 1.2;
  localparam int  REG_TIMEOUT   = 64;
  localparam int  STUCK_CYCLES  = 6000;

  // Edge ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LIGHT  = 2;
  localparam int READY_HOST   = 3;
  localparam int READY_BURSTS = 4;

  // Load ready rules
  localparam int RULE_NONE = 0;
  localparam int RULE_HIGH = 1;
  localparam int RULE_LOW  = 2;

  // Cases
  localparam string CASE_WORKLOAD = "workload";
  localparam string CASE_CLOSE    = "close_pairs";
  localparam string CASE_MEDIUM   = "edge_rounding";
  localparam string CASE_SMALL    = "edge_long_cutoff";

  function automatic string edge_case_name(int number);
    case (number)
      0: return "edge_cells";
      1: return "edge_full";
      2: return "edge_long_cutoff";
      3: return "edge_rounding";
      4: return "edge_sparse";
      5: return "edge_dense";
      6: return "full_dense";
      default: return "";
    endcase
  endfunction

  function automatic string refused_case_name(int number);
    case (number)
      0: return "refused_grid_small";
      1: return "refused_grid_large";
      2: return "refused_atoms";
      3: return "refused_cutoff";
      4: return "refused_shift_low";
      5: return "refused_shift_high";
      6: return "refused_shift_range";
      7: return "refused_all";
      default: return "";
    endcase
  endfunction

  // Clocks
  real clk_period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  real clk_sample_ns = 0.235;
  real clk_reset_ns = 0.565;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin : core_clock
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period_ns = value;
    end
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    clk_sample_ns = clk_period_ns * 0.25;
    clk_reset_ns = clk_period_ns * 0.6;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // reg_clk runs at an odd phase to clk
  initial begin : register_clock
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Design under test
  `include "tb/exshaw_nlf_dut.svh"

  // Errors and end of test
  int cycle = 0;
  int error_count = 0;
  real watchdog_ns = 100000.0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_test();
      end
    end
  end

  // Own xorshift generators, so that +seed alone fixes every random sequence
  bit [31:0] agent_random = 32'h2545F491;
  bit [31:0] host_random = 32'h9E3779B9;

  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int host_range(int low, int high);
    return low + int'(next_random(host_random) % 32'(high - low + 1));
  endfunction

  // Case data
  string case_name = "";
  logic [31:0] case_params [0:13];
  logic [63:0] case_positions [0:MAX_ATOMS-1];
  logic [31:0] case_cells [0:255];
  logic [255:0] case_table [0:63];
  logic [244:0] case_edges [0:MAX_EDGES-1];
  int case_atoms = 0;
  int case_edge_count = 0;

  // Atom numbers as loaded, for checks that retag atoms through the load port
  int number_index [0:1023];
  logic [9:0] current_number [0:MAX_ATOMS-1];
  bit remap_numbers = 1'b0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit [31:0] expected_issued();
    return case_params[13 - LANES];
  endfunction

  function automatic bit numbers_unique();
    for (int index = 0; index < case_atoms; index++) begin
      if (number_index[int'(case_positions[index][57:48])] != index) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] retagged_record(int index, logic [9:0] number);
    logic [63:0] record;
    record = case_positions[index];
    record[57:48] = number;
    return record;
  endfunction

  function automatic logic [244:0] expected_edge(int position);
    logic [244:0] record;
    int center;
    int neighbor;
    record = case_edges[position];
    if (remap_numbers) begin
      center = number_index[int'(record[9:0])];
      neighbor = number_index[int'(record[19:10])];
      if (center >= 0) begin
        record[9:0] = current_number[center];
      end
      if (neighbor >= 0) begin
        record[19:10] = current_number[neighbor];
      end
    end
    return record;
  endfunction

  // Core-side agent state
  int ready_mode = READY_ALWAYS;
  bit ready_level = 1'b1;
  int ready_regime = 0;
  int ready_regime_left = 0;
  int load_ready_rule = RULE_NONE;

  bit run_armed = 1'b0;
  bit run_aborted = 1'b0;
  int expected_total = 0;
  int edges_received = 0;
  int edge_mismatches = 0;
  bit stray_valid_reported = 1'b0;

  typedef struct packed {
    logic [63:0] data;
    logic        retag;
    logic [9:0]  index;
    logic [9:0]  number;
  } load_beat_t;

  load_beat_t load_queue [$];
  int load_gap_percent = 0;
  int load_beats_transferred = 0;

  bit prev_edge_valid = 1'b0;
  logic [244:0] prev_edge_data = '0;
  bit prev_edge_ready = 1'b0;
  bit prev_load_ready = 1'b0;
  bit prev_core_suspended = 1'b1;
  bit core_reset_acted = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int load_ready_fall_cycle = -1;
  int load_ready_fall_reset_edges = 0;

  // Load beats taken at edges 1 to 3 of the last core reset, edge 1 in bit 0
  bit [2:0] reset_load_edges = '0;

  // Edge at which a core reset withdraws the load stream, which then waits
  // until load_paused is cleared
  localparam int PAUSE_NONE = 0;
  localparam int PAUSE_FALL = 1;
  localparam int PAUSE_RISE = 2;

  int load_pause = PAUSE_NONE;
  bit load_paused = 1'b0;

  // edge_i_ready is held low once this many edges have left, -1 for never
  int hold_from_edge = -1;
  int last_edge_cycle = -1;
  int load_ready_rise_cycle = -1;

  function automatic string agreement(bit equal);
    return equal ? "ok" : "differ";
  endfunction

  function automatic void collect_edge(logic [244:0] record);
    logic [244:0] expected;
    if (!run_armed) begin
      fail($sformatf("edge transferred with no run in progress: %h", record));
      return;
    end
    if (edges_received >= expected_total) begin
      fail($sformatf("edge %0d beyond the %0d expected for %s: %h", edges_received,
                     expected_total, case_name, record));
      edges_received++;
      return;
    end
    expected = expected_edge(edges_received);
    if (record !== expected) begin
      edge_mismatches++;
      fail($sformatf("%s edge %0d differs: center %0d/%0d neighbor %0d/%0d first %0d/%0d radial %s l1 %s l2 %s",
                     case_name, edges_received, record[9:0], expected[9:0],
                     record[19:10], expected[19:10], record[20], expected[20],
                     agreement(record[116:21] === expected[116:21]),
                     agreement(record[164:117] === expected[164:117]),
                     agreement(record[244:165] === expected[244:165])));
      if (edge_mismatches <= 3) begin
        $display("    received %h", record);
        $display("    expected %h", expected);
      end
    end
    edges_received++;
    if (edges_received == expected_total) begin
      last_edge_cycle = cycle;
      if (load_ready_rule == RULE_LOW) begin
        load_ready_rule = RULE_NONE;
      end
    end
  endfunction

  function automatic bit choose_ready();
    bit [31:0] draw;
    draw = next_random(agent_random);
    case (ready_mode)
      READY_HOST: return ready_level;
      READY_LIGHT: return (draw % 100) < 90;

      // a long stall now and then fills the FIFO even where survivors are sparse
      READY_BURSTS: return (cycle % 1200) < 950 && (draw % 100) < 90;
      READY_RANDOM: begin
        if (ready_regime_left == 0) begin
          ready_regime = int'(next_random(agent_random) % 5);
          ready_regime_left = 1 + int'(next_random(agent_random) % 48);
        end
        ready_regime_left--;
        case (ready_regime)
          0: return 1'b1;
          1: return 1'b0;
          2: return draw[7];
          3: return (draw % 100) < 85;
          default: return (draw % 100) < 15;
        endcase
      end
      default: return 1'b1;
    endcase
  endfunction

  // Rising edges of a port's clock since its reset pin last changed, edge 1
  // first, from the pin's level at each edge
  function automatic void track_reset(input logic level, ref int low_edges, ref int high_edges);
    if (!level) begin
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      if (high_edges < 1000000) begin
        high_edges++;
      end
    end
  endfunction

  // Core-side agent. After each clk edge it samples the outputs, checks both
  // valid/ready ports and drives edge_i_ready and the load beats.
  always @(posedge clk) begin : core_agent
    logic core_level;
    logic scan_level;
    bit edge_transfer;
    bit load_transfer;
    bit ready_quiet;
    bit core_quiet;
    bit core_suspended;
    bit load_barred;
    bit judge_transfers;
    load_beat_t beat;
    core_level = rst_n;
    scan_level = scan_mode;
    #(clk_sample_ns);
    cycle++;

    // transfers at the edge just passed
    edge_transfer = prev_edge_valid && prev_edge_ready;
    load_transfer = load_i_valid && prev_load_ready;

    // Core reset windows, in edges since rst_n changed. load_o_ready is 0 in
    // the values set from edge 3 after the fall to edge 3 after the rise, so
    // no beat is taken from edge 4 after the fall to edge 4 after the rise.
    // edge_o_valid is 0 from edge 4 after the fall.
    track_reset(core_level, core_low_edges, core_high_edges);
    ready_quiet = (!core_level && core_low_edges >= 3) || (core_level && core_high_edges <= 3);
    core_quiet = (!core_level && core_low_edges >= 4) || (core_level && core_high_edges <= 3);
    core_suspended = !core_level || core_high_edges <= 3;
    load_barred = (!core_level && core_low_edges >= 4) || (core_level && core_high_edges <= 4);

    // scan_mode bypasses the synchronizers, so rst_n acts at edge 1 of either change
    if (scan_level) begin
      ready_quiet = !core_level;
      core_quiet = !core_level;
      core_suspended = !core_level;
      load_barred = (!core_level && core_low_edges >= 2) || (core_level && core_high_edges == 1);
    end

    // A transfer at this edge was offered in the values that the edge before
    // set, so it is judged only if the first reset had acted by then.
    judge_transfers = core_reset_acted;
    if (core_quiet) begin
      core_reset_acted = 1'b1;
    end

    // edge port. Until the first reset has reached the ports, edge_o_valid
    // holds whatever the flops powered up with, so nothing is judged there.
    if (edge_transfer && judge_transfers) begin
      collect_edge(prev_edge_data);
    end
    if (!core_suspended && !prev_core_suspended && prev_edge_valid && !prev_edge_ready) begin
      if (!edge_o_valid) begin
        fail("edge_o_valid fell without a transfer");
      end else if (edge_o_data !== prev_edge_data) begin
        fail("edge_o_data changed without a transfer");
      end
    end
    if (core_quiet && edge_o_valid) begin
      fail("edge_o_valid is 1 during a core reset");
    end
    if (core_quiet && run_armed) begin
      run_armed = 1'b0;
      run_aborted = 1'b1;
    end
    if (!core_suspended && edge_o_valid && !run_armed && !stray_valid_reported) begin
      fail("edge_o_valid is 1 with no run in progress");
      stray_valid_reported = 1'b1;
    end

    // load port
    if (!core_level && core_low_edges == 1) begin
      reset_load_edges = '0;
    end
    if (load_transfer && !core_level && core_low_edges <= 3) begin
      reset_load_edges[core_low_edges - 1] = 1'b1;
    end
    if (load_transfer && load_barred && judge_transfers) begin
      fail($sformatf("load beat transferred at edge %0d after rst_n %s", core_level ? core_high_edges : core_low_edges,
                     core_level ? "rose" : "fell"));
    end
    if (load_transfer) begin
      if (load_queue.size() == 0) begin
        fail("bench: load transfer with an empty queue");
      end else begin
        beat = load_queue.pop_front();
        if (beat.retag) begin
          current_number[beat.index] = beat.number;
        end
        load_beats_transferred++;
      end
    end
    if (ready_quiet && load_o_ready && core_reset_acted) begin
      fail($sformatf("load_o_ready is 1 in the value set by edge %0d after rst_n %s",
                     core_level ? core_high_edges : core_low_edges, core_level ? "rose" : "fell"));
    end
    if (core_level && core_high_edges == 4 && !load_o_ready) begin
      fail("load_o_ready is 0 in the first cycle after the core reset ends");
    end
    if (!core_suspended && load_ready_rule == RULE_HIGH && !load_o_ready) begin
      fail("load_o_ready is 0 with no run active");
    end
    if (!core_suspended && load_ready_rule == RULE_LOW && load_o_ready) begin
      fail("load_o_ready is 1 during a run");
    end
    if (prev_load_ready && !load_o_ready && load_ready_fall_cycle < 0) begin
      load_ready_fall_cycle = cycle;
      load_ready_fall_reset_edges = core_low_edges;
    end
    if (!prev_load_ready && load_o_ready && last_edge_cycle >= 0 && load_ready_rise_cycle < 0) begin
      load_ready_rise_cycle = cycle;
    end

    // drive the next cycle
    prev_edge_valid = edge_o_valid;
    prev_edge_data = edge_o_data;
    edge_i_ready = choose_ready();
    if (hold_from_edge >= 0 && edges_received >= hold_from_edge) begin
      edge_i_ready = 1'b0;
    end
    prev_edge_ready = edge_i_ready;
    if ((load_pause == PAUSE_FALL && !core_level && core_low_edges == 4) ||
        (load_pause == PAUSE_RISE && core_level && core_high_edges == 4)) begin
      load_paused = 1'b1;
    end
    if (load_paused) begin
      load_i_valid = 1'b0;
    end else if (load_transfer || !load_i_valid) begin
      if (load_queue.size() > 0 && int'(next_random(agent_random) % 100) >= load_gap_percent) begin
        load_i_valid = 1'b1;
        load_i_data = load_queue[0].data;
      end else begin
        load_i_valid = 1'b0;
        load_i_data = {next_random(agent_random), next_random(agent_random)};
      end
    end
    prev_load_ready = load_o_ready;
    prev_core_suspended = core_suspended;
  end

  // Register-port monitor. The request passes the input register and two
  // flops on clk, and the acknowledge two flops on reg_clk and the output
  // register, so reg_o_ack rises no sooner than the fourth reg_clk edge of a
  // request. A request held across a reset counts from the end of the reset.
  localparam int REG_ACK_EDGES = 4;

  bit host_write = 1'b0;
  bit reg_prev_ack = 1'b0;
  bit reg_prev_request = 1'b0;
  logic [31:0] reg_prev_rdata = '0;
  bit reg_prev_suspended = 1'b1;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  int reg_request_edges = 0;
  bit reg_request_served = 1'b0;
  bit reg_request_in_reset = 1'b0;

  always @(posedge reg_clk) begin : register_monitor
    logic reg_level;
    logic reg_scan_level;
    logic reg_request;
    bit reg_quiet;
    bit reg_suspended;
    bit ack_rise;
    // The request is taken at the edge, as the block samples it, because a
    // host that lowers it together with reg_rst_n can do so just after an edge.
    reg_level = reg_rst_n;
    reg_scan_level = scan_mode;
    reg_request = reg_i_req;
    #(REG_SAMPLE_NS);
    track_reset(reg_level, reg_low_edges, reg_high_edges);
    reg_quiet = (!reg_level && reg_low_edges >= 4) || (reg_level && reg_high_edges <= 2);
    reg_suspended = !reg_level || reg_high_edges <= 2;

    // scan_mode bypasses the synchronizer, so reg_rst_n acts at edge 1 of either change
    if (reg_scan_level) begin
      reg_quiet = !reg_level;
      reg_suspended = !reg_level;
    end

    ack_rise = !reg_prev_ack && reg_o_ack;
    if (reg_quiet && reg_o_ack) begin
      fail("reg_o_ack is 1 during a register-port reset");
    end

    // one acknowledge for each request, after the crossing
    if (reg_request && !reg_prev_request) begin
      reg_request_in_reset = !reg_level;
    end
    if (ack_rise && reg_request && reg_request_in_reset && !reg_level) begin
      fail("reg_o_ack rose in a register-port reset for a request raised during it");
    end
    reg_request_edges = (reg_level && reg_request) ? reg_request_edges + 1 : 0;
    if (reg_level && ack_rise && reg_request) begin
      if (reg_request_served) begin
        fail("reg_o_ack rose a second time for a request that stayed up");
      end else if (reg_request_edges < REG_ACK_EDGES) begin
        fail($sformatf("reg_o_ack rose at reg_clk edge %0d of a request, sooner than the crossing allows",
                       reg_request_edges));
      end
    end
    reg_request_served = reg_request && (reg_request_served || reg_o_ack);

    if (!reg_suspended && !reg_prev_suspended) begin
      if (ack_rise && !reg_request) begin
        fail("reg_o_ack rose with no request");
      end
      if (reg_prev_ack && !reg_o_ack && reg_request) begin
        fail("reg_o_ack fell while the request was high");
      end
      if (reg_prev_ack && reg_o_ack && !host_write && reg_o_rdata !== reg_prev_rdata) begin
        fail("reg_o_rdata changed while reg_o_ack was 1");
      end
    end
    reg_prev_ack = reg_o_ack;
    reg_prev_request = reg_request;
    reg_prev_rdata = reg_o_rdata;
    reg_prev_suspended = reg_suspended;
  end

  // Register host, a 4-phase master on reg_clk. Every access runs in this
  // one process and callers only post it, because Verilator inlines each
  // task at every call and the bench would otherwise build for minutes.
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_DONE  = 1;
  localparam int CHECK_VALUE = 2;

  bit host_ack_seen = 1'b0;
  real host_req_time = 0.0;
  real host_ack_time = 0.0;
  int host_edges_at_req = 0;
  int host_edges_at_ack = 0;
  int host_cycle_at_req = 0;
  int host_cycle_at_ack = 0;

  bit host_request_write = 1'b0;
  bit [7:0] host_request_address = '0;
  bit [31:0] host_request_data = '0;
  int host_request_check = CHECK_NONE;
  bit [31:0] host_request_expected = '0;
  string host_request_what = "";
  bit [31:0] host_result_data = '0;
  bit host_result_completed = 1'b0;
  int host_request_serial = 0;
  int host_done_serial = 0;

  // host_keep_request holds an acknowledged request up until it is cleared,
  // and host_through_reset lets a request rise and wait through reg_rst_n low
  bit host_keep_request = 1'b0;
  bit host_through_reset = 1'b0;

  task automatic reg_cycle();
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
  endtask

  function automatic void host_release();
    reg_i_req = 1'b0;
    reg_i_write = next_random(host_random) % 2 == 1;
    reg_i_addr = 8'(next_random(host_random));
    reg_i_wdata = next_random(host_random);
  endfunction

  initial begin : register_host
    int waited;
    forever begin
      reg_cycle();
      if (host_request_serial != host_done_serial) begin
        host_result_completed = 1'b0;
        host_ack_seen = 1'b0;
        host_result_data = '0;

        // acknowledge of the last access low
        waited = 0;
        while (reg_o_ack && reg_rst_n) begin
          reg_cycle();
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail("reg_o_ack stays 1 before a request");
            finish_test();
          end
        end

        // request
        if (reg_rst_n || host_through_reset) begin
          host_write = host_request_write;
          reg_i_req = 1'b1;
          reg_i_write = host_request_write;
          reg_i_addr = host_request_address;
          reg_i_wdata = host_request_data;
          host_req_time = $realtime;
          host_edges_at_req = edges_received;
          host_cycle_at_req = cycle;

          // acknowledge
          waited = 0;
          forever begin
            reg_cycle();
            if ((!reg_rst_n && !host_through_reset) || reg_o_ack) begin
              break;
            end
            waited++;
            if (waited > REG_TIMEOUT) begin
              fail($sformatf("no acknowledge for a %s of 0x%02h", host_request_write ? "write" : "read",
                             host_request_address));
              finish_test();
            end
          end
          if (reg_rst_n && reg_o_ack) begin
            host_result_data = reg_o_rdata;
            host_ack_seen = 1'b1;
            host_ack_time = $realtime;
            host_edges_at_ack = edges_received;
            host_cycle_at_ack = cycle;
            host_result_completed = 1'b1;
          end
          while (host_keep_request) begin
            reg_cycle();
          end
          host_release();

          // acknowledge low again
          waited = 0;
          while (reg_rst_n && reg_o_ack && host_result_completed) begin
            reg_cycle();
            waited++;
            if (waited > REG_TIMEOUT) begin
              fail($sformatf("reg_o_ack stays 1 after the request of 0x%02h fell", host_request_address));
              finish_test();
            end
          end
        end

        // checks asked by the caller
        if (host_request_check != CHECK_NONE && !host_result_completed) begin
          fail($sformatf("%s of 0x%02h did not complete", host_request_write ? "write" : "read",
                         host_request_address));
        end else if (host_request_check == CHECK_VALUE && host_result_data !== host_request_expected) begin
          fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", host_request_what,
                         host_request_address, host_result_data, host_request_expected));
        end
        host_done_serial = host_request_serial;
      end
    end
  end

  task automatic host_post(input bit write, input bit [7:0] address, input bit [31:0] data,
                           input int check, input bit [31:0] expected, input string what);
    host_request_write = write;
    host_request_address = address;
    host_request_data = data;
    host_request_check = check;
    host_request_expected = expected;
    host_request_what = what;
    host_request_serial++;
    while (host_done_serial != host_request_serial) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit completed);
    host_post(write, address, data, CHECK_NONE, '0, "");
    read_data = host_result_data;
    completed = host_result_completed;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    host_post(1'b1, address, data, CHECK_DONE, '0, "");
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    host_post(1'b0, address, next_random(host_random), CHECK_DONE, '0, "");
    data = host_result_data;
  endtask

  task automatic expect_reg(input bit [7:0] address, input bit [31:0] expected, input string what);
    host_post(1'b0, address, next_random(host_random), CHECK_VALUE, expected, what);
  endtask

  // Bits held by each writable register
  function automatic bit [31:0] field_mask(bit [7:0] address);
    case (address)
      REG_GRID:        return 32'h003F_3F3F;
      REG_ATOMS:       return 32'h0000_07FF;
      REG_BOX_X:       return 32'h0000_FFFF;
      REG_BOX_Y:       return 32'h0000_FFFF;
      REG_BOX_Z:       return 32'h0000_FFFF;
      REG_CUTOFF_SQ:   return 32'hFFFF_FFFF;
      REG_SEG_SHIFT:   return 32'h0000_001F;
      REG_LOAD_TARGET: return 32'h03FF_0003;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [31:0] load_target(bit [1:0] memory, int address);
    return {6'd0, 10'(address), 14'd0, memory};
  endfunction

  // Parameter value of the case for a register
  function automatic bit [31:0] case_register(bit [7:0] address);
    return case_params[int'(address) - int'(REG_GRID)];
  endfunction

  task automatic expect_case_params(input string what);
    for (bit [7:0] address = REG_GRID; address <= REG_SEG_SHIFT; address++) begin
      expect_reg(address, case_register(address) & field_mask(address), what);
    end
  endtask

  // Resets
  real rst_n_fall_ns = 0.0;
  real rst_n_rise_ns = 0.0;

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_reset_ns);
    rst_n = 1'b0;
    rst_n_fall_ns = $realtime;
    load_ready_rule = RULE_NONE;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_reset_ns);
    rst_n = 1'b1;
    rst_n_rise_ns = $realtime;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    core_reset_release();
  endtask

  // A core reset that falls fall_ns after a clk edge, is low at the next
  // low_edges rising edges and rises rise_ns after the last of them
  task automatic core_reset_at(input real fall_ns, input int low_edges, input real rise_ns);
    @(posedge clk);
    #(fall_ns);
    rst_n = 1'b0;
    rst_n_fall_ns = $realtime;
    load_ready_rule = RULE_NONE;
    repeat (low_edges) @(posedge clk);
    #(rise_ns);
    rst_n = 1'b1;
    rst_n_rise_ns = $realtime;
    if (rst_n_rise_ns - rst_n_fall_ns < 4.0 * clk_period_ns) begin
      fail("bench: rst_n was low for less than 4 cycles");
    end
  endtask

  // Offsets within a clk cycle, in 24ths of the period, odd so that none
  // meets an edge of clk
  function automatic real cycle_offset(int step);
    return clk_period_ns * real'(2 * (step % 12) + 1) / 24.0;
  endfunction

  real reg_rst_n_fall_ns = 0.0;
  real reg_rst_n_rise_ns = 0.0;

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #(REG_RESET_NS);
    reg_rst_n = 1'b0;
    reg_rst_n_fall_ns = $realtime;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
    reg_rst_n_rise_ns = $realtime;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    reg_reset_assert();
    repeat (cycles) @(posedge reg_clk);
    reg_reset_release();
  endtask

  task automatic reset_both();
    repeat (6) @(posedge reg_clk);
    fork
      reg_reset_release();
      core_reset_release();
    join
    repeat (4) @(posedge reg_clk);
    load_ready_rule = RULE_HIGH;
  endtask

  // Changed only with both resets high and settled, so that neither reset
  // output moves when the bypass switches
  task automatic set_scan_mode(input bit level);
    @(posedge clk);
    #(clk_reset_ns);
    scan_mode = level;
  endtask

  task automatic wait_for_request();
    int waited;
    waited = 0;
    while (!reg_i_req) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail("bench: no register request to meet");
        finish_test();
      end
    end
  endtask

  // A register write raised three cycles into a core reset
  task automatic write_in_core_reset(input bit [7:0] address, input bit [31:0] data);
    fork
      core_reset_pulse(14);
      begin
        while (rst_n) begin
          @(posedge clk);
        end
        repeat (3) @(posedge clk);
        reg_write(address, data);
      end
    join
  endtask

  // A register access met by a register-port reset, which falls the given
  // number of reg_clk cycles after the request rises
  task automatic access_in_reg_reset(input bit write, input bit [7:0] address, input bit [31:0] data,
                                     input int delay, input int length, output bit [31:0] read_data,
                                     output bit completed, output bit acknowledged);
    fork
      reg_access(write, address, data, read_data, completed);
      begin
        wait_for_request();
        repeat (delay) @(posedge reg_clk);
        reg_reset_assert();
        acknowledged = host_ack_seen;
        repeat (length) @(posedge reg_clk);
        reg_reset_release();
      end
    join
  endtask

  task automatic access_after_reg_reset();
    reg_cycle();
    expect_reg(REG_ID, ID_VALUE, "first access after a register-port reset");
  endtask

  task automatic wait_for_acknowledge();
    int waited;
    waited = 0;
    while (!host_ack_seen) begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("bench: no acknowledge to hold");
        finish_test();
      end
    end
  endtask

  // An acknowledged request kept up across a register-port reset of length
  // reg_clk cycles, lowered release_delay cycles after it ends (-1: 2 cycles
  // into it)
  task automatic access_held_over_reg_reset(input bit write, input bit [7:0] address, input bit [31:0] data,
                                            input bit [31:0] expected, input int length,
                                            input int release_delay, input string what);
    host_keep_request = 1'b1;
    fork
      host_post(write, address, data, write ? CHECK_DONE : CHECK_VALUE, expected, what);
      begin
        wait_for_request();
        wait_for_acknowledge();
        reg_reset_assert();
        if (release_delay < 0) begin
          repeat (2) @(posedge reg_clk);
          host_keep_request = 1'b0;
          repeat (length - 3) @(posedge reg_clk);
        end else begin
          repeat (length - 1) @(posedge reg_clk);
        end
        reg_reset_release();
        repeat (release_delay > 0 ? release_delay : 0) @(posedge reg_clk);
        host_keep_request = 1'b0;
      end
    join
  endtask

  // A read of ID met by a register-port reset that falls fall_delay ns after
  // the request, then a write of CUTOFF_SQ raised in the reset. The read is
  // lowered together with the fall, or after edge 1 if lower_at_fall is 0,
  // and the write after the next edge at which reg_o_ack is seen low. Any
  // acknowledge seen while the write is up ends it, as for a real host.
  //
  // This host registers reg_o_ack, reg_o_rdata and reg_rst_n at each edge, as
  // a host across the port's output delay does, so it acts one edge later than
  // the host process would. The pins are driven here for that reason.
  task automatic write_after_dropped_read(input real fall_delay, input bit lower_at_fall, input bit [31:0] value,
                                          output bit read_in_flight, output bit write_on_time);
    bit read_up;
    bit write_up;
    bit finished;
    bit ack;
    logic [31:0] rdata;
    int waited;
    int raise_edge;

    // read
    reg_cycle();
    host_write = 1'b0;
    reg_i_req = 1'b1;
    reg_i_write = 1'b0;
    reg_i_addr = REG_ID;
    reg_i_wdata = next_random(host_random);
    read_up = 1'b1;
    read_in_flight = 1'b0;
    write_on_time = 1'b0;
    fork
      begin
        #(fall_delay);
        reg_rst_n = 1'b0;
        reg_rst_n_fall_ns = $realtime;
        read_in_flight = read_up;
        if (lower_at_fall && read_up) begin
          host_release();
          read_up = 1'b0;
        end
        repeat (5) @(posedge reg_clk);
        reg_reset_release();
      end
      begin
        write_up = 1'b0;
        finished = 1'b0;
        waited = 0;
        raise_edge = lower_at_fall ? 1 : 2;
        while (!finished) begin
          // The outputs are read at the falling edge, which gives the value
          // that the next rising edge registers without racing the block's flops.
          @(negedge reg_clk);
          ack = reg_o_ack;
          rdata = reg_o_rdata;
          reg_cycle();
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("no acknowledge for a write raised in a register-port reset %0.2f ns after a read",
                           fall_delay));
            finish_test();
          end

          // read, until its acknowledge or edge 1 of the reset
          if (read_up) begin
            if (ack && rdata !== ID_VALUE) begin
              fail($sformatf("ID reads 0x%08h at reg_clk edge %0d after reg_rst_n fell", rdata, reg_low_edges));
            end
            if (ack || reg_low_edges >= 1) begin
              host_release();
              read_up = 1'b0;
            end

          // write, once the fall has been seen and reg_o_ack is low
          end else if (!write_up) begin
            if (reg_low_edges >= 1 && !ack) begin
              if (!reg_rst_n) begin
                write_on_time = reg_low_edges == raise_edge;
              end else begin
                fail("bench: the write rose after the register-port reset");
              end
              host_write = 1'b1;
              reg_i_req = 1'b1;
              reg_i_write = 1'b1;
              reg_i_addr = REG_CUTOFF_SQ;
              reg_i_wdata = value;
              write_up = 1'b1;
            end

          // Its acknowledge, set no sooner than edge 3 after the rise and so
          // seen at edge 4 or later. Edges count where the host sees it.
          end else if (ack) begin
            if (reg_low_edges > 0) begin
              fail($sformatf("reg_o_ack is 1 for a write raised in a register-port reset, seen at reg_clk edge %0d after reg_rst_n fell (reg_o_rdata 0x%08h, fall %0.2f ns after the read)",
                             reg_low_edges, rdata, fall_delay));
            end else if (reg_high_edges <= 3) begin
              fail($sformatf("reg_o_ack is 1 for a write raised in a register-port reset, seen at reg_clk edge %0d after reg_rst_n rose (fall %0.2f ns after the read)",
                             reg_high_edges, fall_delay));
            end
            host_release();
            write_up = 1'b0;
            finished = 1'b1;
          end
        end

        // acknowledge low again
        waited = 0;
        while (ack) begin
          @(negedge reg_clk);
          ack = reg_o_ack;
          reg_cycle();
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail("reg_o_ack stays 1 after a write raised in a register-port reset fell");
            finish_test();
          end
        end
      end
    join
  endtask

  // Load stream
  function automatic void queue_beat(logic [63:0] data);
    load_queue.push_back('{data: data, retag: 1'b0, index: 10'd0, number: 10'd0});
  endfunction

  function automatic void queue_retag(logic [63:0] data, int index, logic [9:0] number);
    load_queue.push_back('{data: data, retag: 1'b1, index: 10'(index), number: number});
  endfunction

  function automatic void queue_junk(int count);
    for (int beat = 0; beat < count; beat++) begin
      queue_beat({next_random(host_random), next_random(host_random)});
    end
  endfunction

  // Plain beats, so the numbers of the atoms are not retagged
  task automatic stream_positions();
    reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 0));
    for (int index = 0; index < case_atoms; index++) begin
      queue_beat(case_positions[index]);
    end
  endtask

  task automatic wait_load_drain();
    int waited;
    waited = 0;
    while (load_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail("load stream stalled");
        finish_test();
      end
    end
    repeat (2) @(posedge clk);
  endtask

  // Keeps only a beat that is already offered, as the sender must
  function automatic void load_flush();
    while (load_queue.size() > (load_i_valid ? 1 : 0)) begin
      void'(load_queue.pop_back());
    end
  endfunction

  // Runs
  int run_start_cycle = 0;
  int run_done_cycle = 0;
  real run_start_ns = 0.0;
  real run_end_ns = 0.0;
  longint run_issued = 0;
  longint run_active = 0;

  function automatic void arm_run();
    run_armed = 1'b1;
    run_aborted = 1'b0;
    stray_valid_reported = 1'b0;
    expected_total = case_edge_count;
    edges_received = 0;
    edge_mismatches = 0;
    last_edge_cycle = -1;
    load_ready_rise_cycle = -1;
    load_ready_rule = RULE_NONE;
  endfunction

  function automatic void disarm_run();
    run_armed = 1'b0;
    load_ready_rule = RULE_HIGH;
  endfunction

  task automatic wait_for_edges(input int count);
    while (edges_received < count) begin
      @(posedge clk);
    end
  endtask

  task automatic hold_output(input int cycles);
    ready_mode = READY_HOST;
    ready_level = 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // Core reset of a given length in a stream of transfers, with EDGES and
  // STATUS read first after it
  task automatic core_reset_in_stream(input int cycles, input int transfers, input string what);
    int edges_at_reset;
    write_params();
    start_run(1'b1);
    wait_for_edges(expected_total / 2);

    // long enough to fill the FIFO and the basis pipeline, so records leave
    // in every cycle of the reset until it takes effect
    hold_output(200);
    ready_level = 1'b1;
    core_reset_assert();
    edges_at_reset = edges_received;
    repeat (cycles) @(posedge clk);
    core_reset_release();
    if (edges_received - edges_at_reset < transfers) begin
      fail($sformatf("bench: the %s met fewer than %0d transfers", what, transfers));
    end
    expect_reg(REG_EDGES, 32'h0, $sformatf("EDGES first read after the %s", what));
    expect_reg(REG_STATUS, 32'h0, $sformatf("STATUS after the %s", what));
    load_ready_rule = RULE_HIGH;
    ready_mode = READY_RANDOM;
    note($sformatf("%s met the stream: %0d edges left after rst_n fell", what, edges_received - edges_at_reset));
  endtask

  // Run procedures, one process for the same reason as the register host
  localparam int DO_LOAD_CASE      = 1;
  localparam int DO_LOAD_POSITIONS = 2;
  localparam int DO_LOAD_CELLS     = 3;
  localparam int DO_LOAD_TABLE     = 4;
  localparam int DO_WRITE_PARAMS   = 5;
  localparam int DO_START          = 6;
  localparam int DO_WAIT_DONE      = 7;
  localparam int DO_CHECK_RUN      = 8;
  localparam int DO_RUN_HELD_END   = 9;

  int procedure_command = 0;
  string procedure_text = "";
  bit procedure_flag = 1'b0;
  int procedure_serial = 0;
  int procedure_done = 0;

  initial begin : run_procedures
    forever begin
      @(posedge clk);
      if (procedure_serial != procedure_done) begin
        case (procedure_command)
          DO_LOAD_CASE:      do_load_case(procedure_text);
          DO_LOAD_POSITIONS: do_load_positions();
          DO_LOAD_CELLS:     do_load_cells();
          DO_LOAD_TABLE:     do_load_table();
          DO_WRITE_PARAMS:   do_write_params();
          DO_START:          do_start(procedure_flag);
          DO_WAIT_DONE:      do_wait_done();
          DO_CHECK_RUN:      do_check_run();
          DO_RUN_HELD_END:   do_run_held_end();
          default:           fail("bench: unknown procedure");
        endcase
        procedure_done = procedure_serial;
      end
    end
  end

  task automatic call_procedure(input int command, input string text, input bit flag);
    procedure_command = command;
    procedure_text = text;
    procedure_flag = flag;
    procedure_serial++;
    while (procedure_done != procedure_serial) begin
      @(posedge clk);
    end
  endtask

  task automatic load_case(input string name);
    call_procedure(DO_LOAD_CASE, name, 1'b0);
  endtask

  task automatic load_positions();
    call_procedure(DO_LOAD_POSITIONS, "", 1'b0);
  endtask

  task automatic load_cells();
    call_procedure(DO_LOAD_CELLS, "", 1'b0);
  endtask

  task automatic load_table();
    call_procedure(DO_LOAD_TABLE, "", 1'b0);
  endtask

  task automatic load_memories();
    load_positions();
    load_cells();
    load_table();
  endtask

  task automatic write_params();
    call_procedure(DO_WRITE_PARAMS, "", 1'b0);
  endtask

  task automatic start_run(input bit accepted);
    call_procedure(DO_START, "", accepted);
  endtask

  task automatic wait_run_done();
    call_procedure(DO_WAIT_DONE, "", 1'b0);
  endtask

  task automatic check_run();
    call_procedure(DO_CHECK_RUN, "", 1'b0);
  endtask

  task automatic run_held_end();
    call_procedure(DO_RUN_HELD_END, "", 1'b0);
  endtask

  task automatic run_case();
    start_run(1'b1);
    wait_run_done();
    check_run();
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    load_memories();
    write_params();
  endtask

  task automatic load_and_run(input string name);
    prepare_case(name);
    run_case();
  endtask

  task automatic do_load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    case_name = name;
    foreach (case_params[i]) begin
      case_params[i] = '0;
    end
    foreach (case_edges[i]) begin
      case_edges[i] = '0;
    end
    if (!file_exists({folder, "/params.hex"}) || !file_exists({folder, "/edges.hex"})) begin
      fail($sformatf("case %s is missing params.hex or edges.hex", name));
      finish_test();
    end
    $readmemh({folder, "/params.hex"}, case_params);
    case_atoms = int'(case_params[7]);
    case_edge_count = int'(case_params[8]);
    if (case_atoms > MAX_ATOMS || case_edge_count > MAX_EDGES) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_test();
    end
    if (case_atoms > 0) begin
      $readmemh({folder, "/positions.hex"}, case_positions);
    end
    if (file_exists({folder, "/cells.hex"})) begin
      $readmemh({folder, "/cells.hex"}, case_cells);
    end
    if (file_exists({folder, "/table.hex"})) begin
      $readmemh({folder, "/table.hex"}, case_table);
    end
    if (case_edge_count > 0) begin
      $readmemh({folder, "/edges.hex"}, case_edges);
    end

    // number to index map
    foreach (number_index[i]) begin
      number_index[i] = -1;
    end
    for (int index = 0; index < case_atoms; index++) begin
      int number;
      number = int'(case_positions[index][57:48]);
      current_number[index] = case_positions[index][57:48];
      number_index[number] = (number_index[number] == -1) ? index : -2;
    end
    remap_numbers = 1'b0;
    note($sformatf("case %s: %0d atoms, %0d edges, ISSUED %0d for LANES = %0d", name,
                   case_atoms, case_edge_count, expected_issued(), LANES));
  endtask

  task automatic do_load_positions();
    reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 0));
    for (int index = 0; index < case_atoms; index++) begin
      queue_retag(case_positions[index], index, case_positions[index][57:48]);
    end
    wait_load_drain();
  endtask

  // The upper half of a cell beat is ignored, so it carries noise
  task automatic do_load_cells();
    reg_write(REG_LOAD_TARGET, load_target(TARGET_CELLS, 0));
    for (int row = 0; row < 256; row++) begin
      queue_beat({next_random(host_random), case_cells[row]});
    end
    wait_load_drain();
  endtask

  task automatic do_load_table();
    reg_write(REG_LOAD_TARGET, load_target(TARGET_TABLE, 0));
    for (int row = 0; row < 64; row++) begin
      for (int part = 0; part < 4; part++) begin
        queue_beat(case_table[row][part*64 +: 64]);
      end
    end
    wait_load_drain();
  endtask

  task automatic do_write_params();
    for (bit [7:0] address = REG_GRID; address <= REG_SEG_SHIFT; address++) begin
      reg_write(address, case_register(address));
    end
  endtask

  task automatic do_start(input bit accepted);
    if (accepted) begin
      arm_run();
    end else begin
      load_ready_rule = RULE_HIGH;
    end
    reg_write(REG_CONTROL, 32'h1);
    run_start_cycle = host_cycle_at_req;
    run_start_ns = host_req_time;
    if (accepted && !run_aborted && edges_received < expected_total) begin
      load_ready_rule = RULE_LOW;
    end
  endtask

  task automatic do_wait_done();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] issued_seen;
    int progress_cycle;
    int edges_seen;
    issued_seen = '0;
    progress_cycle = cycle;
    edges_seen = edges_received;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        if (run_armed && !run_aborted && host_edges_at_ack < expected_total) begin
          fail($sformatf("BUSY fell with %0d of %0d edges transferred", host_edges_at_ack, expected_total));
        end
        break;
      end

      // counters read during a run
      reg_read(REG_EDGES, value);
      if (!run_aborted && (int'(value) < host_edges_at_req || int'(value) > host_edges_at_ack)) begin
        fail($sformatf("EDGES reads %0d during the run, while %0d to %0d edges were transferred",
                       value, host_edges_at_req, host_edges_at_ack));
      end
      reg_read(REG_ISSUED, value);
      if (value < issued_seen || value > expected_issued()) begin
        fail($sformatf("ISSUED reads %0d during the run after %0d, final %0d", value, issued_seen,
                       expected_issued()));
      end
      if (value != issued_seen || edges_received != edges_seen) begin
        progress_cycle = cycle;
      end
      issued_seen = value;
      edges_seen = edges_received;
      if (cycle - progress_cycle > STUCK_CYCLES) begin
        fail($sformatf("run of %s makes no progress: %0d of %0d edges, ISSUED %0d", case_name,
                       edges_received, expected_total, value));
        finish_test();
      end
    end
    run_done_cycle = host_cycle_at_ack;
    run_end_ns = host_ack_time;
  endtask

  task automatic do_check_run();
    bit [31:0] value;
    repeat (100) @(posedge clk);
    if (edges_received != expected_total) begin
      fail($sformatf("%s: %0d edges received, %0d expected", case_name, edges_received, expected_total));
    end
    expect_reg(REG_STATUS, case_params[12], {case_name, " STATUS after the run"});
    expect_reg(REG_EDGES, case_params[8], {case_name, " EDGES"});
    reg_read(REG_ISSUED, value);
    run_issued = longint'(value);
    if (value != expected_issued()) begin
      fail($sformatf("%s: ISSUED %0d, expected %0d for LANES = %0d (lines for 4, 3, 2 lanes: %0d %0d %0d)",
                     case_name, value, expected_issued(), LANES, case_params[9], case_params[10],
                     case_params[11]));
    end
    reg_read(REG_ACTIVE, value);
    run_active = longint'(value);
    if (run_issued > 0 && (run_active < run_issued ||
                           run_active > longint'(run_done_cycle) - longint'(run_start_cycle))) begin
      fail($sformatf("%s: ACTIVE %0d outside %0d to %0d", case_name, run_active, run_issued,
                     run_done_cycle - run_start_cycle));
    end
    disarm_run();
    note($sformatf("run %s: %0d edges, %0d mismatches, ISSUED %0d, ACTIVE %0d, %0d cycles", case_name,
                   edges_received, edge_mismatches, run_issued, run_active, run_done_cycle - run_start_cycle));
  endtask

  // The last few edges wait at the output while the walker issues its last
  // group, and then the very last edge waits again on its own. The run must
  // stay active until that edge has been transferred.
  task automatic do_run_held_end();
    bit [31:0] value;
    bit [31:0] issued_seen;
    bit [31:0] active_held;
    int remaining;
    int progress_cycle;
    int waited;
    int held_cycle;
    remaining = host_range(1, 8);
    if (remaining > case_edge_count) begin
      remaining = case_edge_count;
    end
    hold_from_edge = case_edge_count - remaining;
    do_start(1'b1);

    // walker done, last edges held
    issued_seen = '0;
    progress_cycle = cycle;
    forever begin
      reg_read(REG_ISSUED, value);
      if (value == expected_issued()) begin
        break;
      end
      if (value != issued_seen) begin
        progress_cycle = cycle;
      end
      issued_seen = value;
      if (cycle - progress_cycle > STUCK_CYCLES) begin
        fail($sformatf("%s: ISSUED stays at %0d of %0d before the held edges", case_name, value,
                       expected_issued()));
        finish_test();
      end
    end
    waited = 0;
    while (edges_received < hold_from_edge) begin
      @(posedge clk);
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail($sformatf("%s: %0d of %0d edges before the hold", case_name, edges_received, hold_from_edge));
        finish_test();
      end
    end
    held_cycle = cycle;
    repeat (100) @(posedge clk);
    expect_reg(REG_STATUS, STATUS_BUSY, {case_name, " STATUS with the last edges held"});
    expect_reg(REG_ISSUED, expected_issued(), {case_name, " ISSUED with the last edges held"});
    reg_read(REG_ACTIVE, active_held);
    expect_reg(REG_EDGES, 32'(hold_from_edge), {case_name, " EDGES with the last edges held"});
    if (remaining > 0 && !edge_o_valid) begin
      fail($sformatf("%s: no edge waits at the output with %0d held", case_name, remaining));
    end

    // all but the last edge
    if (remaining > 1) begin
      hold_from_edge = case_edge_count - 1;
      wait_for_edges(hold_from_edge);
      repeat (40) @(posedge clk);
      expect_reg(REG_STATUS, STATUS_BUSY, {case_name, " STATUS with one edge held"});
      expect_reg(REG_ACTIVE, active_held, {case_name, " ACTIVE after the last group"});
      if (!edge_o_valid) begin
        fail($sformatf("%s: the last edge is not at the output", case_name));
      end
    end
    hold_from_edge = -1;
    do_wait_done();
    do_check_run();
    if (run_active != longint'(active_held)) begin
      fail($sformatf("%s: ACTIVE %0d after the run, %0d once the walker was done", case_name, run_active,
                     active_held));
    end
    if (remaining > 0 && (load_ready_rise_cycle < 0 || load_ready_rise_cycle < last_edge_cycle)) begin
      fail($sformatf("%s: load_o_ready rose in cycle %0d, the last edge left in cycle %0d", case_name,
                     load_ready_rise_cycle, last_edge_cycle));
    end
    note($sformatf("%s: last %0d of the edges held, the last left %0d cycles after the hold and load_o_ready rose %0d cycles later",
                   case_name, remaining, last_edge_cycle - held_cycle, load_ready_rise_cycle - last_edge_cycle));
  endtask

  // Sustained workload
  task automatic test_workload();
    longint tenths;
    watchdog_ns = 60000.0;
    ready_mode = READY_ALWAYS;
    load_and_run(CASE_WORKLOAD);
    if (run_active == 0) begin
      fail("ACTIVE is 0 after the workload");
      return;
    end
    tenths = (run_issued * 1000 + run_active / 2) / run_active;
    $display("FIGURE issue_pct %0d.%0d", tenths / 10, tenths % 10);
    $display("FIGURE run_start_ns %0d", longint'(run_start_ns));
    $display("FIGURE run_end_ns %0d", longint'(run_end_ns));
    if (run_issued * 100 < run_active * 95) begin
      fail($sformatf("issue share %0d.%0d%% is below 95%%", tenths / 10, tenths % 10));
    end
  endtask

  // Random edge back-pressure on close pairs
  task automatic test_backpressure();
    watchdog_ns = 60000.0;
    ready_mode = READY_RANDOM;
    load_gap_percent = 30;
    prepare_case(CASE_CLOSE);
    load_gap_percent = 0;
    run_case();
  endtask

  // Long stretches of edge_i_ready low in mid-run
  task automatic test_longstall();
    bit [31:0] status;
    bit [31:0] issued_early;
    bit [31:0] issued_late;
    bit [31:0] edges_count;
    int stall_cycles;
    int stall_start;
    int stalls;
    watchdog_ns = 30000.0;
    ready_mode = READY_HOST;
    ready_level = 1'b1;
    prepare_case(CASE_MEDIUM);
    start_run(1'b1);
    stalls = 0;
    while (edges_received < expected_total - 8 && stalls < 4) begin
      repeat (host_range(30, 150)) @(posedge clk);
      if (edges_received >= expected_total - 8) begin
        break;
      end

      // stall
      stall_cycles = host_range(450, 700);
      stall_start = cycle;
      ready_level = 1'b0;
      stalls++;
      repeat (300) @(posedge clk);
      reg_read(REG_ISSUED, issued_early);
      reg_read(REG_STATUS, status);
      if (status != STATUS_BUSY) begin
        fail($sformatf("STATUS 0x%08h during an output stall", status));
      end
      while (cycle - stall_start < stall_cycles - 40) begin
        @(posedge clk);
      end
      reg_read(REG_ISSUED, issued_late);
      reg_read(REG_EDGES, edges_count);
      if (int'(edges_count) != edges_received) begin
        fail($sformatf("EDGES %0d during a stall, %0d transferred", edges_count, edges_received));
      end
      if (expected_total - edges_received > 64 && issued_late != issued_early) begin
        fail($sformatf("the walker kept issuing during a long output stall: ISSUED %0d then %0d",
                       issued_early, issued_late));
      end
      note($sformatf("stall of %0d cycles at edge %0d, ISSUED %0d", cycle - stall_start, edges_received,
                     issued_late));
      ready_level = 1'b1;
    end
    if (stalls < 2) begin
      fail("the run ended before two long stalls");
    end
    wait_run_done();
    check_run();
  endtask

  // Core reset alone
  task automatic test_reset_core();
    bit [31:0] value;
    bit completed;
    bit begun;
    int latency;
    int begun_trials;
    int window_trials;
    watchdog_ns = 60000.0;
    ready_mode = READY_RANDOM;
    load_case(CASE_MEDIUM);
    if (!numbers_unique()) begin
      fail("case atom numbers are not unique");
      return;
    end
    load_memories();
    write_params();

    // mid-run, with a register read in flight
    start_run(1'b1);
    wait_for_edges(expected_total / 3);
    hold_output(40);
    if (!edge_o_valid) begin
      fail("bench: no record waits on the edge port before the core reset");
    end
    fork
      reg_access(1'b0, REG_STATUS, 32'h0, value, completed);
      begin
        wait_for_request();
        repeat (2) @(posedge reg_clk);
        core_reset_assert();
        repeat (8) @(posedge clk);

        // a load beat waits for the end of the reset, atom 0 retagged
        remap_numbers = 1'b1;
        queue_retag(retagged_record(0, current_number[0] ^ 10'h2AA), 0, current_number[0] ^ 10'h2AA);
        core_reset_release();
      end
    join
    if (!completed) begin
      fail("a register read met by a core reset did not complete");
    end else if (value != STATUS_BUSY && value != 32'h0) begin
      fail($sformatf("STATUS read across a core reset gives 0x%08h", value));
    end
    if (!run_aborted) begin
      fail("the run was not stopped by the core reset");
    end
    ready_mode = READY_RANDOM;
    repeat (8) @(posedge clk);
    if (load_queue.size() != 0) begin
      fail("the load beat offered at the end of the core reset was not taken");
    end
    note($sformatf("mid-run core reset after %0d of %0d edges", edges_received, expected_total));

    // reset values
    expect_reg(REG_STATUS, 32'h0, "STATUS after a core reset");
    for (bit [7:0] address = REG_GRID; address <= REG_SEG_SHIFT; address++) begin
      expect_reg(address, 32'h0, "parameter after a core reset");
    end
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 1), "LOAD_TARGET after one beat");
    expect_reg(REG_ISSUED, 32'h0, "ISSUED after a core reset");
    expect_reg(REG_ACTIVE, 32'h0, "ACTIVE after a core reset");
    expect_reg(REG_EDGES, 32'h0, "EDGES after a core reset");

    // a write raised during the reset waits for its end
    write_in_core_reset(REG_BOX_X, 32'h0000_1234);
    if (host_ack_time <= rst_n_rise_ns) begin
      fail("a register access was acknowledged while the core was in reset");
    end
    expect_reg(REG_BOX_X, 32'h0000_1234, "write raised during a core reset");
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 0), "LOAD_TARGET after a core reset");
    load_ready_rule = RULE_HIGH;

    // the memories are kept through the resets
    write_params();
    run_case();

    // mid-load
    stream_positions();
    while (load_queue.size() > case_atoms / 2) begin
      @(posedge clk);
    end
    core_reset_pulse(6);
    wait_load_drain();
    load_ready_rule = RULE_HIGH;
    load_positions();
    remap_numbers = 1'b0;
    note("mid-load core reset, positions reloaded");

    // The core must perform a start once even when rst_n falls between its
    // acknowledge and reg_clk sampling it. The bench cannot see that instant,
    // so it times the fall of load_o_ready after a start and then sweeps the
    // reset across it. The reset clears load_o_ready from edge 3 after rst_n
    // falls, so a fall at edge 1 or 2 means that the start had begun.
    write_params();
    load_ready_fall_cycle = -1;
    run_case();
    latency = load_ready_fall_cycle - run_start_cycle;
    begun_trials = 0;
    window_trials = 0;
    for (int delay = latency - 5; delay <= latency + 1; delay++) begin
      write_params();
      arm_run();
      load_ready_fall_cycle = -1;
      fork
        reg_access(1'b1, REG_CONTROL, 32'h1, value, completed);
        begin
          wait_for_request();
          repeat (delay > 0 ? delay : 0) @(posedge clk);
          core_reset_pulse(6);
        end
      join
      repeat (8) @(posedge clk);
      disarm_run();
      begun = load_ready_fall_cycle >= 0 && load_ready_fall_reset_edges <= 2;
      if (!completed) begin
        fail("a start met by a core reset did not complete");
      end
      reg_read(REG_STATUS, value);
      if (begun) begin
        begun_trials++;
        if (host_ack_time > rst_n_fall_ns) begin
          window_trials++;
        end
        if (value != 32'h0) begin
          fail($sformatf("a start begun before a core reset left STATUS 0x%08h, so it was performed again", value));
        end
      end else if (value != 32'h0 && value != STATUS_RESET_START) begin
        fail($sformatf("STATUS 0x%08h after a start met by a core reset", value));
      end
    end
    if (window_trials == 0) begin
      fail("bench: no core reset fell between a start and reg_clk seeing its acknowledge");
    end
    note($sformatf("start met by a core reset: %0d of 7 trials begun, %0d inside the acknowledge window",
                   begun_trials, window_trials));
    expect_reg(REG_GRID, 32'h0, "GRID after a core reset");

    // a start that the core had not begun is performed once after the reset
    write_in_core_reset(REG_CONTROL, 32'h1);
    load_ready_rule = RULE_HIGH;
    repeat (20) @(posedge clk);
    expect_reg(REG_STATUS, STATUS_RESET_START, "start raised during a core reset");

    // a core reset in a stream of transfers, EDGES read first after it
    core_reset_in_stream(6, 2, "core reset");

    // The shortest legal core reset, four cycles, met by a stream of
    // transfers. The reset acts from the fourth edge after rst_n falls, and
    // the transfer at that edge must not reach EDGES.
    core_reset_in_stream(3, 4, "shortest core reset");

    // a clean run afterwards
    write_params();
    run_case();
  endtask

  // Register-port reset alone
  task automatic test_reset_reg();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] status;
    bit completed;
    bit ack_before_reset;
    bit started;
    int start_cycle;
    watchdog_ns = 60000.0;
    ready_mode = READY_RANDOM;
    prepare_case(CASE_MEDIUM);

    // mid-run and mid-access
    start_run(1'b1);
    wait_for_edges(expected_total / 4);
    access_in_reg_reset(1'b0, REG_STATUS, 32'h0, 2, 5, value, completed, ack_before_reset);

    // an access in the first cycle after the reset ends
    access_after_reg_reset();
    reg_read(REG_STATUS, status);
    if (status != STATUS_BUSY && status != STATUS_DONE) begin
      fail($sformatf("STATUS 0x%08h after a register-port reset in mid-run", status));
    end

    // mid-run, host idle
    repeat (200) @(posedge clk);
    reg_reset_pulse(4);
    access_after_reg_reset();
    if (run_aborted) begin
      fail("a register-port reset stopped the run");
    end
    expect_case_params("parameter after a register-port reset");
    wait_run_done();
    check_run();

    // a load stream goes on through a register-port reset
    stream_positions();
    repeat (case_atoms / 3) @(posedge clk);
    reg_reset_pulse(4);
    wait_load_drain();
    reg_cycle();
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, case_atoms), "after a load across a register-port reset");

    // writes met by the reset at every step of the handshake
    for (int step = 0; step < 12; step++) begin
      reg_read(REG_BOX_Y, old_value);
      new_value = 32'(16'h1357 + 16'(step) * 16'h0911);
      access_in_reg_reset(1'b1, REG_BOX_Y, new_value, step, 4, value, completed, ack_before_reset);
      access_after_reg_reset();
      reg_read(REG_BOX_Y, value);
      if (ack_before_reset && value != new_value) begin
        fail($sformatf("write acknowledged before a register-port reset was lost (step %0d)", step));
      end else if (value != new_value && value != old_value) begin
        fail($sformatf("BOX_Y reads 0x%08h after a register-port reset (step %0d)", value, step));
      end
    end
    reg_write(REG_BOX_Y, case_register(REG_BOX_Y));

    // start met by the reset
    arm_run();
    access_in_reg_reset(1'b1, REG_CONTROL, 32'h1, 3, 4, value, completed, ack_before_reset);
    start_cycle = host_cycle_at_req;
    reg_cycle();
    repeat (300) @(posedge clk);
    reg_read(REG_STATUS, status);
    started = status[0] || edges_received > 0;
    if (started) begin
      note("the start met by a register-port reset was performed");
      run_start_cycle = start_cycle;
      wait_run_done();
      check_run();
    end else begin
      note("the start met by a register-port reset was not performed");
      if (status != STATUS_DONE) begin
        fail($sformatf("STATUS 0x%08h after a start dropped by a register-port reset", status));
      end
      disarm_run();
    end

    // a clean run afterwards
    run_case();
  endtask

  // Register-port reset while the host keeps its request up
  task automatic test_reset_reg_held();
    bit [31:0] value;
    bit [31:0] box_x;
    bit [31:0] first_value;
    bit [31:0] second_value;
    bit completed;
    bit in_flight;
    bit write;
    int length;
    int delay;
    real fall_delay;
    bit on_time;
    int in_flight_count;
    int on_time_count;
    int trials;
    string lowered;
    watchdog_ns = 60000.0;
    ready_mode = READY_LIGHT;
    prepare_case(CASE_SMALL);
    box_x = case_register(REG_BOX_X);

    // acknowledged request held across the reset, lowered in it or after it
    for (int release_delay = -1; release_delay <= 8; release_delay++) begin
      length = 4 + (release_delay + 1) % 3;
      write = release_delay % 2 == 0;
      if (write) begin
        box_x = 32'(16'h0C35 + 16'(release_delay) * 16'h0515);
        access_held_over_reg_reset(1'b1, REG_BOX_X, box_x, '0, length, release_delay, "");
      end else begin
        access_held_over_reg_reset(1'b0, REG_GRID, next_random(host_random), case_register(REG_GRID), length,
                                   release_delay, "read held across a register-port reset");
      end
      second_value = 32'(16'h2468 + 16'(release_delay + 1) * 16'h0733);
      reg_write(REG_BOX_Y, second_value);
      expect_reg(REG_BOX_Y, second_value, $sformatf("write after a request held %0d cycles past a register-port reset",
                                                    release_delay));
      expect_reg(REG_CUTOFF_SQ, case_register(REG_CUTOFF_SQ),
                 $sformatf("read after a request held %0d cycles past a register-port reset", release_delay));
      expect_reg(REG_BOX_X, box_x, "write acknowledged before a register-port reset");
    end
    note("acknowledged requests held across register-port resets, lowered from 2 cycles into the reset to 8 after it");

    // a request raised just before the reset and held through it is new
    for (int trial = 0; trial < 2; trial++) begin
      write = trial == 0;
      host_through_reset = 1'b1;
      fork
        if (write) begin
          host_post(1'b1, REG_BOX_Z, 32'h0000_5A5A, CHECK_DONE, '0, "");
        end else begin
          host_post(1'b0, REG_ATOMS, next_random(host_random), CHECK_VALUE, case_register(REG_ATOMS),
                    "read held through a register-port reset");
        end
        begin
          wait_for_request();
          reg_reset_assert();
          in_flight = !host_ack_seen;
          repeat (4) @(posedge reg_clk);
          reg_reset_release();
        end
      join
      host_through_reset = 1'b0;
      if (!in_flight) begin
        fail("bench: the request was acknowledged before the register-port reset");
      end
      if (write) begin
        expect_reg(REG_BOX_Z, 32'h0000_5A5A, "write held through a register-port reset");
      end
      expect_reg(REG_CUTOFF_SQ, case_register(REG_CUTOFF_SQ), "read after a request held through a register-port reset");
    end

    // A request in flight when the reset falls, 1 or 3 edges after it rose,
    // is lowered at once, and the next one is raised while reg_rst_n is still
    // low and held until its acknowledge. No acknowledge of the first may
    // reach the second.
    for (int trial = 0; trial < 12; trial++) begin
      delay = (trial % 6 < 4) ? trial % 6 / 2 + 1 : 4;
      write = trial % 2 == 0;
      reg_read(REG_BOX_X, box_x);
      first_value = 32'(16'h7E01 + 16'(trial) * 16'h0101);
      second_value = 32'(16'h1C3B + 16'(trial) * 16'h0A0A);
      fork
        begin
          reg_access(1'b1, REG_BOX_X, first_value, value, completed);
          repeat (delay - 1) @(posedge reg_clk);
          host_through_reset = 1'b1;
          if (write) begin
            host_post(1'b1, REG_BOX_Y, second_value, CHECK_DONE, '0, "");
          end else begin
            host_post(1'b0, REG_ATOMS, next_random(host_random), CHECK_VALUE, case_register(REG_ATOMS),
                      $sformatf("read raised %0d cycles into a register-port reset", delay));
          end
          host_through_reset = 1'b0;
        end
        begin
          wait_for_request();
          repeat (trial < 6 ? 0 : 2) @(posedge reg_clk);
          reg_reset_assert();
          in_flight = !host_ack_seen;
          repeat (5) @(posedge reg_clk);
          reg_reset_release();
        end
      join
      if (!in_flight) begin
        fail("bench: the first request was acknowledged before the register-port reset");
      end
      if (host_req_time > reg_rst_n_rise_ns) begin
        fail("bench: the second request rose after the register-port reset");
      end
      if (write) begin
        expect_reg(REG_BOX_Y, second_value, $sformatf("write raised %0d cycles into a register-port reset", delay));
      end
      expect_reg(REG_CUTOFF_SQ, case_register(REG_CUTOFF_SQ),
                 $sformatf("read after a request raised %0d cycles into a register-port reset", delay));
      reg_read(REG_BOX_X, value);
      if (value != box_x && value != first_value) begin
        fail($sformatf("BOX_X reads 0x%08h after a write dropped by a register-port reset", value));
      end
    end
    note("requests raised 1, 2 and 4 cycles into register-port resets");

    // START held across the reset after its run has ended
    for (int trial = 0; trial < 2; trial++) begin
      delay = (trial == 0) ? 1 : 8;
      write_params();
      arm_run();
      host_keep_request = 1'b1;
      fork
        host_post(1'b1, REG_CONTROL, 32'h1, CHECK_DONE, '0, "");
        begin
          wait_for_request();
          wait_for_acknowledge();
          run_start_cycle = host_cycle_at_req;
          load_ready_rule = RULE_LOW;
          wait_for_edges(expected_total);
          while (!load_o_ready) begin
            @(posedge clk);
          end
          run_done_cycle = cycle;
          load_ready_fall_cycle = -1;
          repeat (20) @(posedge clk);
          reg_reset_assert();
          repeat (4) @(posedge reg_clk);
          reg_reset_release();
          repeat (delay) @(posedge reg_clk);
          host_keep_request = 1'b0;
        end
      join

      // a START repeated after the reset would have reached the core by now
      repeat (200) @(posedge clk);
      if (load_ready_fall_cycle >= 0) begin
        fail($sformatf("load_o_ready fell again after a START held %0d cycles past a register-port reset", delay));
      end
      expect_reg(REG_STATUS, STATUS_DONE, "STATUS after a START held across a register-port reset");
      expect_reg(REG_ISSUED, expected_issued(), "ISSUED after a START held across a register-port reset");
      check_run();
    end

    // Write raised just after a read dropped by the reset, with the fall swept
    // over the crossing of the read's acknowledge. A new value in each trial
    // keeps a lost write from reading back as the last one.
    watchdog_ns = $realtime + 40000.0;
    in_flight_count = 0;
    on_time_count = 0;
    trials = 0;
    for (int step = 0; step <= 80; step++) begin
      fall_delay = 8.0 + 0.25 * real'(step);
      for (int lower = 1; lower >= 0; lower--) begin
        value = 32'h0118_9CD7 + 32'(trials) * 32'h0003_5A4B;
        lowered = "at edge 1";
        if (lower == 1) begin
          lowered = "at the fall";
        end
        write_after_dropped_read(fall_delay, lower == 1, value, in_flight, on_time);
        expect_reg(REG_CUTOFF_SQ, value, $sformatf("write raised after a read dropped %s by a register-port reset %0.2f ns after it",
                                                   lowered, fall_delay));
        in_flight_count += int'(in_flight);
        on_time_count += int'(on_time);
        trials++;
      end
    end
    if (in_flight_count == 0) begin
      fail("bench: no read was in flight when the register-port reset fell");
    end
    reg_write(REG_CUTOFF_SQ, case_register(REG_CUTOFF_SQ));
    note($sformatf("writes raised after reads dropped by register-port resets: %0d trials, %0d reads in flight, %0d writes at the first edge allowed",
                   trials, in_flight_count, on_time_count));
  endtask

  // Core reset while load beats stream in every cycle
  task automatic test_reset_load();
    real fall_ns;
    real rise_ns;
    int low_edges;
    int stream_start;
    int taken;
    int target;
    int rows;
    int edge3_trials;
    int trials;
    bit [9:0] mask;
    logic [9:0] tag;
    watchdog_ns = 60000.0;
    ready_mode = READY_LIGHT;
    load_case(CASE_SMALL);
    if (!numbers_unique()) begin
      fail("case atom numbers are not unique");
      return;
    end
    load_memories();
    edge3_trials = 0;
    trials = 0;

    // Memory 3 drops its beats, so this sweep of phases and lengths leaves
    // the memories as they are. The stream stops at edge 4 after rst_n
    // rises, since LOAD_TARGET is back at 0 by then.
    load_pause = PAUSE_RISE;
    for (int trial = 0; trial < 12; trial++) begin
      fall_ns = cycle_offset(trial);
      rise_ns = cycle_offset(7 * trial + 5);
      low_edges = 4 + trial % 5;
      if (low_edges == 4 && rise_ns < fall_ns) begin
        low_edges = 5;
      end
      reg_write(REG_LOAD_TARGET, load_target(TARGET_NONE, 0));
      queue_junk(40);
      load_paused = 1'b0;
      repeat (8 + trial % 3) @(posedge clk);
      core_reset_at(fall_ns, low_edges, rise_ns);
      repeat (6) @(posedge clk);
      if (!load_paused) begin
        fail("bench: the load stream did not stop after the core reset");
      end
      trials++;
      edge3_trials += reset_load_edges[2];
      expect_reg(REG_LOAD_TARGET, 32'h0, "LOAD_TARGET after a core reset in a load stream");
      load_flush();
      note($sformatf("core reset at %0.3f ns into a cycle, %0d edges low, beats at edges 3 to 1: %b", fall_ns,
                     low_edges, reset_load_edges));
    end

    // Positions, every atom retagged. The beats taken up to edge 3 must be
    // in the banks, so the load resumes at the next atom and the run must
    // match the model. The stream stops at edge 4 after rst_n falls, so that
    // a port that opens early after the reset cannot hide a lost beat.
    load_pause = PAUSE_FALL;
    remap_numbers = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      mask = 10'h2AA >> trial;
      reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 0));
      stream_start = load_beats_transferred;
      for (int index = 0; index < case_atoms; index++) begin
        tag = case_positions[index][57:48] ^ mask;
        queue_retag(retagged_record(index, tag), index, tag);
      end
      load_paused = 1'b0;
      target = 10 + 13 * trial;
      while (load_beats_transferred - stream_start < target) begin
        @(posedge clk);
      end
      core_reset_at(cycle_offset(3 * trial + 1), 4 + trial, cycle_offset(3 * trial + 2));
      repeat (6) @(posedge clk);
      taken = load_beats_transferred - stream_start;
      trials++;
      edge3_trials += reset_load_edges[2];
      expect_reg(REG_LOAD_TARGET, 32'h0, "LOAD_TARGET after a core reset in a positions load");
      load_flush();
      write_params();
      reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, taken));
      for (int index = taken; index < case_atoms; index++) begin
        tag = case_positions[index][57:48] ^ mask;
        queue_retag(retagged_record(index, tag), index, tag);
      end
      load_paused = 1'b0;
      wait_load_drain();
      note($sformatf("positions load cut by a core reset after %0d atoms, beats at edges 3 to 1: %b", taken,
                     reset_load_edges));
      run_case();
    end

    // Interpolation table over a table of noise. The reset falls so that
    // the fourth beat of a row is offered at edge 3, the last edge that can
    // take a beat, and the row that it cuts is sent again from its first beat.
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(REG_LOAD_TARGET, load_target(TARGET_TABLE, 0));
      queue_junk(256);
      load_paused = 1'b0;
      wait_load_drain();
      reg_write(REG_LOAD_TARGET, load_target(TARGET_TABLE, 0));
      stream_start = load_beats_transferred;
      for (int row = 0; row < 64; row++) begin
        for (int part = 0; part < 4; part++) begin
          queue_beat(case_table[row][part*64 +: 64]);
        end
      end
      target = (trial == 0) ? 4 * 53 + 3 : 4 * 57 + 3;
      while (load_beats_transferred - stream_start < target) begin
        @(posedge clk);
      end
      core_reset_at(cycle_offset(5 * trial + 9), 6, cycle_offset(5 * trial + 4));
      repeat (6) @(posedge clk);
      taken = load_beats_transferred - stream_start;
      rows = taken / 4;
      trials++;
      edge3_trials += reset_load_edges[2];
      expect_reg(REG_LOAD_TARGET, 32'h0, "LOAD_TARGET after a core reset in a table load");
      load_flush();
      write_params();
      reg_write(REG_LOAD_TARGET, load_target(TARGET_TABLE, rows));
      for (int row = rows; row < 64; row++) begin
        for (int part = 0; part < 4; part++) begin
          queue_beat(case_table[row][part*64 +: 64]);
        end
      end
      load_paused = 1'b0;
      wait_load_drain();
      note($sformatf("table load cut by a core reset after %0d beats, %0d rows whole", taken, rows));
      run_case();
    end
    load_pause = PAUSE_NONE;
    if (edge3_trials == 0) begin
      fail("bench: no core reset met a load beat at edge 3");
    end
    note($sformatf("%0d of %0d core resets took a load beat at edge 3", edge3_trials, trials));
  endtask

  // Registers, load targets and requests that meet
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] written [0:255];
    bit [31:0] target_before;
    int segment;
    int stream_start;
    int new_address;
    int queued;
    int taken;
    int first_address;
    logic [9:0] tag;
    watchdog_ns = 90000.0;
    ready_mode = READY_LIGHT;
    load_case(CASE_MEDIUM);
    if (!numbers_unique() || case_atoms > 900) begin
      fail("case does not suit the register test");
      return;
    end

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    for (bit [7:0] address = REG_CONTROL; address <= REG_LAST; address++) begin
      expect_reg(address, 32'h0, "reset value");
    end

    // write and read back
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (bit [7:0] address = REG_GRID; address <= REG_SEG_SHIFT; address++) begin
        case (pattern)
          0: written[address] = 32'hFFFF_FFFF;
          3: written[address] = 32'h0;
          default: written[address] = next_random(host_random);
        endcase
        reg_write(address, written[address]);
      end
      written[REG_LOAD_TARGET] = load_target(TARGET_POSITIONS, host_range(0, 1023));
      reg_write(REG_LOAD_TARGET, written[REG_LOAD_TARGET]);
      for (bit [7:0] address = REG_GRID; address <= REG_LOAD_TARGET; address++) begin
        expect_reg(address, written[address] & field_mask(address), "read back");
      end
    end

    // address bits above the memory's width read 0
    for (int memory = 0; memory < 4; memory++) begin
      value = {6'd0, 10'(host_range(0, 1023)), 14'd0, 2'(memory)};
      reg_write(REG_LOAD_TARGET, value | 32'hFC00_FFFC);
      value[25:16] = value[25:16] & ((memory == 1) ? 10'h0FF : (memory == 2) ? 10'h03F : 10'h3FF);
      expect_reg(REG_LOAD_TARGET, value, "LOAD_TARGET read back");
    end

    // CONTROL bits other than START do nothing
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    repeat (20) @(posedge clk);
    expect_reg(REG_STATUS, 32'h0, "STATUS after CONTROL without START");
    expect_reg(REG_CONTROL, 32'h0, "CONTROL");

    // unlisted addresses read 0 and ignore writes
    for (bit [7:0] address = REG_GRID; address <= REG_SEG_SHIFT; address++) begin
      written[address] = 32'(address) * 32'h0101_0101 + 32'h0012_3400;
      reg_write(address, written[address]);
    end
    for (int address = int'(REG_LAST) + 1; address < 256; address++) begin
      reg_write(8'(address), next_random(host_random));
    end
    for (bit [7:0] address = REG_GRID; address <= REG_SEG_SHIFT; address++) begin
      expect_reg(address, written[address] & field_mask(address), "after writes to unlisted addresses");
    end
    expect_reg(REG_ID, ID_VALUE, "ID after writes to unlisted addresses");
    expect_reg(REG_STATUS, 32'h0, "STATUS after writes to unlisted addresses");
    for (int address = int'(REG_LAST) + 1; address < 256; address++) begin
      expect_reg(8'(address), 32'h0, "unlisted address");
    end

    // every memory through its target
    load_positions();
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, case_atoms % 1024), "after the positions");
    load_cells();
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_CELLS, 0), "after 256 cell rows");

    // a table row restarts when LOAD_TARGET is written
    reg_write(REG_LOAD_TARGET, load_target(TARGET_TABLE, 0));
    queue_junk(3);
    wait_load_drain();
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_TABLE, 0), "after three table beats");
    load_table();
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_TABLE, 0), "after 64 table rows");

    // a partial row is never written
    for (int part = 1; part < 4; part++) begin
      segment = int'((case_params[5] >> case_params[6]) * 32'(part) / 4);
      reg_write(REG_LOAD_TARGET, load_target(TARGET_TABLE, segment));
      queue_junk(3);
      wait_load_drain();
      expect_reg(REG_LOAD_TARGET, load_target(TARGET_TABLE, segment), "after a partial table row");
    end

    // memory 3 drops its beats and wraps its address at 1024
    reg_write(REG_LOAD_TARGET, load_target(TARGET_NONE, 1020));
    queue_junk(16);
    wait_load_drain();
    target_before = load_target(TARGET_NONE, 12);
    expect_reg(REG_LOAD_TARGET, target_before, "after 16 beats to memory 3");

    // writes and a start during a run are ignored, with the output held
    write_params();
    ready_mode = READY_HOST;
    ready_level = 1'b0;
    start_run(1'b1);
    expect_case_params("parameter during a run");
    for (bit [7:0] address = REG_GRID; address <= REG_LOAD_TARGET; address++) begin
      reg_write(address, ~case_register(address));
    end
    reg_write(REG_CONTROL, 32'h1);
    expect_case_params("parameter written during a run");
    expect_reg(REG_LOAD_TARGET, target_before, "LOAD_TARGET written during a run");
    expect_reg(REG_STATUS, STATUS_BUSY, "STATUS after a start during a run");
    expect_reg(REG_EDGES, 32'h0, "EDGES with the output held");
    if (edges_received != 0) begin
      fail("edges left while edge_i_ready was 0");
    end
    ready_mode = READY_LIGHT;
    wait_run_done();
    check_run();
    repeat (300) @(posedge clk);
    expect_reg(REG_STATUS, STATUS_DONE, "STATUS well after a run with an ignored start");

    // read-only registers ignore writes
    for (bit [7:0] address = REG_ID; address <= REG_LAST; address++) begin
      if (address == REG_ID || address == REG_STATUS || address >= REG_ISSUED) begin
        reg_read(address, value);
        reg_write(address, ~value);
        expect_reg(address, value, "read-only register after a write");
      end
    end

    // start while load beats stream in
    remap_numbers = 1'b1;
    first_address = 1022;
    reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, first_address));
    stream_start = load_beats_transferred;
    queue_junk(2);
    for (int index = 0; index < 48 && index < case_atoms; index++) begin
      tag = current_number[index] ^ 10'h2AA;
      queue_retag(retagged_record(index, tag), index, tag);
    end
    queued = load_queue.size();
    start_run(1'b1);
    taken = load_beats_transferred - stream_start;
    if (taken >= queued) begin
      fail("the start waited for the whole load stream");
    end else if (taken <= 2) begin
      fail("bench: the start came before the load stream reached the atoms");
    end
    note($sformatf("start met by the load stream, %0d of %0d beats taken before its acknowledge", taken, queued));
    wait_run_done();
    check_run();
    load_flush();
    wait_load_drain();
    taken = load_beats_transferred - stream_start;
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, (first_address + taken) % 1024),
               "LOAD_TARGET after a start met by beats");

    // LOAD_TARGET written while beats stream in
    reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 0));
    new_address = 960;
    queued = 40;
    for (int index = 0; index < queued; index++) begin
      queue_beat(retagged_record(index, current_number[index] ^ 10'h155));
    end
    reg_write(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, new_address));
    wait_load_drain();
    reg_read(REG_LOAD_TARGET, value);
    taken = int'(value[25:16]) - new_address;
    if (value[1:0] != TARGET_POSITIONS || taken < 0 || taken > queued) begin
      fail($sformatf("LOAD_TARGET reads 0x%08h after a write met by beats", value));
    end else if (taken == 0 || taken == queued) begin
      fail("bench: the LOAD_TARGET write did not meet the load stream");
    end else begin
      for (int index = 0; index < queued - taken; index++) begin
        current_number[index] = current_number[index] ^ 10'h155;
      end
      note($sformatf("LOAD_TARGET write met the stream: %0d beats before, %0d after", queued - taken, taken));
    end
    run_case();
  endtask

  // Walker and basis edge cases
  task automatic test_edges();
    string ready;
    watchdog_ns = 300000.0;
    ready_mode = READY_BURSTS;
    if ($value$plusargs("ready=%s", ready)) begin
      if (ready == "random") begin
        ready_mode = READY_RANDOM;
      end else if (ready != "bursts") begin
        fail($sformatf("unknown ready mode %s", ready));
        return;
      end
    end
    for (int number = 0; edge_case_name(number) != ""; number++) begin
      prepare_case(edge_case_name(number));
      run_held_end();
    end
  endtask

  // Refused starts
  task automatic test_refused();
    bit [31:0] counters [0:2];
    watchdog_ns = 30000.0;
    ready_mode = READY_LIGHT;
    load_and_run(CASE_SMALL);
    for (int index = 0; index < 3; index++) begin
      reg_read(REG_ISSUED + 8'(index), counters[index]);
    end
    for (int number = 0; refused_case_name(number) != ""; number++) begin
      load_case(refused_case_name(number));
      if (!(case_params[12] & STATUS_REFUSED) || case_edge_count != 0) begin
        fail($sformatf("case %s is not a refused start", case_name));
      end
      write_params();
      start_run(1'b0);
      repeat (100) @(posedge clk);
      expect_reg(REG_STATUS, case_params[12], {case_name, " STATUS"});
      for (int index = 0; index < 3; index++) begin
        expect_reg(REG_ISSUED + 8'(index), counters[index], "counter after a refused start");
      end
    end
    load_and_run(CASE_SMALL);
  endtask

  // Load and edge port levels in the values set by the next clk edge
  task automatic expect_core_ports(input bit load_ready, input bit edge_valid, input string what);
    @(posedge clk);
    #(clk_sample_ns);
    if (load_o_ready !== load_ready) begin
      fail($sformatf("load_o_ready is %b %s", load_o_ready, what));
    end
    if (edge_o_valid !== edge_valid) begin
      fail($sformatf("edge_o_valid is %b %s", edge_o_valid, what));
    end
  endtask

  // Resets in scan mode, scan_en held at 0
  task automatic test_scan_bypass();
    int waited;
    int beats_before;
    watchdog_ns = 30000.0;
    ready_mode = READY_HOST;
    ready_level = 1'b0;
    prepare_case(CASE_SMALL);

    // a run with its first record held at the edge port
    start_run(1'b1);
    waited = 0;
    while (!edge_o_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("bench: no record reached the edge port");
        finish_test();
      end
    end
    set_scan_mode(1'b1);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      expect_core_ports(1'b0, 1'b1, $sformatf("at clk edge %0d after scan_mode rose in a run", edge_number));
    end

    // core resets, the first in the run and the second with both ports idle
    for (int trial = 0; trial < 2; trial++) begin
      expect_core_ports(trial == 1, trial == 0, "before a core reset in scan mode");
      core_reset_assert();
      for (int edge_number = 1; edge_number <= 5; edge_number++) begin
        expect_core_ports(1'b0, 1'b0, $sformatf("at clk edge %0d after rst_n fell in scan mode", edge_number));
      end

      // A beat offered across the release must go at edge 2, since
      // load_o_ready rises at edge 1. It rewrites atom 0 with its own record.
      queue_beat(case_positions[0]);
      beats_before = load_beats_transferred;
      load_ready_rule = RULE_HIGH;
      core_reset_release();
      expect_core_ports(1'b1, 1'b0, "at clk edge 1 after rst_n rose in scan mode");
      @(posedge clk);
      #(2.0 * clk_sample_ns);
      if (load_beats_transferred != beats_before + 1) begin
        fail("the load beat offered at the end of a core reset in scan mode was not taken at edge 2");
        finish_test();
      end
      expect_reg(REG_STATUS, 32'h0, "STATUS after a core reset in scan mode");
      expect_reg(REG_EDGES, 32'h0, "EDGES after a core reset in scan mode");
    end

    // register-port reset with a read acknowledged and held
    host_keep_request = 1'b1;
    fork
      host_post(1'b0, REG_ID, next_random(host_random), CHECK_VALUE, ID_VALUE,
                "ID read held over a register-port reset in scan mode");
      begin
        wait_for_request();
        wait_for_acknowledge();
        reg_reset_assert();
        if (!reg_o_ack) begin
          fail("bench: reg_o_ack is 0 before the register-port reset");
        end
        @(posedge reg_clk);
        #(REG_SAMPLE_NS);
        if (reg_o_ack) begin
          fail("reg_o_ack is 1 at reg_clk edge 1 after reg_rst_n fell in scan mode");
        end
        host_keep_request = 1'b0;
        repeat (3) @(posedge reg_clk);
        reg_reset_release();
      end
    join
    access_after_reg_reset();
    expect_reg(REG_LOAD_TARGET, load_target(TARGET_POSITIONS, 1), "LOAD_TARGET after a beat in scan mode");

    // functional mode after a reset of both domains
    set_scan_mode(1'b0);
    core_reset_assert();
    reg_reset_assert();
    reset_both();
    access_after_reg_reset();
    ready_mode = READY_LIGHT;
    write_params();
    run_case();
  endtask

  // Test selection
  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    agent_random = agent_random ^ (32'(seed) * 32'h0001_0DCD);
    host_random = host_random ^ (32'(seed) * 32'h0019_660D);
    if (agent_random == 0) agent_random = 32'h1;
    if (host_random == 0) host_random = 32'h1;
    #(0.001);
    $display("exshaw_nlf_tb: test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns, ISSUED against the LANES = %0d line",
             test_name, seed, clk_period_ns, REG_PERIOD_NS, LANES);
    reset_both();
    case (test_name)
      "workload":       test_workload();
      "backpressure":   test_backpressure();
      "longstall":      test_longstall();
      "reset_core":     test_reset_core();
      "reset_reg":      test_reset_reg();
      "reset_reg_held": test_reset_reg_held();
      "reset_load":     test_reset_load();
      "registers":      test_registers();
      "edges":          test_edges();
      "refused":        test_refused();
      "scan_bypass":    test_scan_bypass();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_test();
  end

endmodule
