// Adige-LMON top-level testbench
`timescale 1ns/1ps

// Pass and fail tallies by check name. The detail text is formatted only on a failure, which keeps the
// per-cycle checks cheap.
`define CHECK(condition, name, detail) \
  begin \
    if (condition) bench_log::pass(name); \
    else bench_log::fail(name, detail); \
  end

class bench_log;
  static int passes [string];
  static int failures [string];
  static string order [$];
  static int errors = 0;

  static function void enter(input string name);
    if (!passes.exists(name)) begin
      passes[name] = 0;
      failures[name] = 0;
      order.push_back(name);
    end
  endfunction

  static function void pass(input string name);
    enter(name);
    passes[name] += 1;
  endfunction

  static function void fail(input string name, input string detail);
    enter(name);
    failures[name] += 1;
    errors += 1;
    if (failures[name] <= 12) $display("CHECK %s FAIL at %0.1f ns: %s", name, $realtime, detail);
  endfunction

  static bit finished = 1'b0;

  static function void finish();
    if (finished) return;
    finished = 1'b1;
    foreach (order[i]) begin
      string name = order[i];
      if (failures[name] == 0) $display("CHECK %s: PASS (%0d)", name, passes[name]);
      else $display("CHECK %s: FAIL (%0d of %0d)", name, failures[name], passes[name] + failures[name]);
    end
    $display("simulated %0.1f ns", $realtime);
    if (errors == 0 && order.size() > 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  static function void abort(input string reason);
    fail("ABORT", reason);
    finish();
  endfunction
endclass

typedef struct {
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;
  logic [1:0]  trans;
  logic [2:0]  burst;
  logic        select;
  logic [3:0]  prot;
  logic        lock;
  logic [31:0] wdata;
} bench_request_t;

typedef struct {
  logic [31:0] rdata;
  logic        error;
  int          waits;
  realtime     address_time;
  realtime     end_time;
  int          line;
} bench_response_t;

// Pure functions as class members, so that each is compiled once
class bench_bus;
  static function bench_request_t request(input logic [15:0] address, input bit write, input logic [31:0] wdata);
    bench_request_t value;
    value.address = address;
    value.write = write;
    value.size = 3'd2;
    value.trans = 2'b10;
    value.burst = 3'd0;
    value.select = 1'b1;
    value.prot = 4'b0011;
    value.lock = 1'b0;
    value.wdata = wdata;
    return value;
  endfunction

  static function logic [15:0] counter_address(input int bank, input int index, input int copy, input int word);
    return 16'h8000 + 16'(bank * 16'h800) + 16'(index * 16) + 16'(copy * 8) + 16'(word * 4);
  endfunction

  static function int counter_slot(input int bank, input int index);
    return bank < 13 ? bank * 16 + index : 208 + index;
  endfunction
endclass

module adige_lmon_tb;

  localparam int DATA_VLS = 4;
  localparam int COUNTERS = 13 * 16 + 64;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int PEER_DEPTH = 1 << 14;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_PARAM = 16'h0004;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0008;
  localparam logic [15:0] ADDRESS_EPOCH = 16'h000C;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0014;
  localparam logic [15:0] ADDRESS_SNAP_COUNT = 16'h0018;
  localparam logic [15:0] ADDRESS_EPOCH_TIME_LO = 16'h001C;
  localparam logic [15:0] ADDRESS_EPOCH_TIME_HI = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h4C4D_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0002;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR = 32'h2;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Core reset latencies in clk_core edges, counted from the first edge after rst_core_n moves
  localparam int STRETCH_RELEASE_EDGE = 26;
  localparam int TREE_LEVELS = 2;
  localparam int CORE_RELEASE_EDGE = STRETCH_RELEASE_EDGE + TREE_LEVELS + 1;

  // Figures from the interface specification; AHB waits are wait states, as the specification counts them
  localparam int READ_WAIT_PLAN = 16;
  localparam int IDLE_READ_WAITS = 6;
  localparam int SNAP_COUNT_WAITS_MIN = 5;
  localparam int SNAP_COUNT_WAITS_MAX = 6;
  localparam int COMMAND_WAITS_MIN = 6;
  localparam int COMMAND_WAITS_MAX = 8;
  localparam int CONFIG_SECOND_WAITS_MIN = 5;
  localparam int CONFIG_SECOND_WAITS_MAX = 6;
  localparam int ERROR_WAITS = 1;
  localparam real READY_BOUND_NS = 100.0;
  localparam real TICK_SNAPSHOT_NS = 20.0;
  localparam int EPOCH_TIME_FAB_CYCLES = 6;
  localparam int EPOCH_DIVISION_REF_CYCLES = 49;

  // Longest drain of old updates before a snapshot. A snapshot read waits for the same drain, and the read plan
  // of 16 wait states leaves 10 above the 6 of an idle bank.
  localparam int DRAIN_WAITS = READ_WAIT_PLAN - IDLE_READ_WAITS;

  // Inputs driven from procedures change this fraction of a period after the clock edge. Verilator lets a flop
  // see a nonblocking assignment made by a timed procedure at the same edge, so nothing is driven on the edge.
  localparam real DRIVE_FRACTION = 0.25;

  // Bench limits
  localparam int AHB_WAIT_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 600;
  localparam int READY_POLL_LIMIT = 200;
  localparam int STATUS_POLL_LIMIT = 50;
  localparam int LOCK_LOSS_READS = 16;

  // An EPOCH write is placed where the window from the write to the STATUS read that shows it taken can be this
  // long without hiding which tick comes first. Every change of interval that the runs make has such a place.
  localparam int EPOCH_WRITE_ROOM = 12;

  // Clocks
  real core_period;
  real fab_period;
  real ref_period;
  real scan_period;
  bit functional_clocks_on = 1'b1;
  bit scan_clock_on = 1'b0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ref = 1'b0;
  logic scan_clk = 1'b0;

  // Design ports
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_ref_n = 1'b0;
  logic [159:0] pcs_data = '0;
  logic [3:0]   pcs_valid = '0;
  logic [159:0] dsp_data;
  logic [3:0]   dsp_valid;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         peer_out_valid;
  logic [3:0]   peer_out_vl;
  logic [11:0]  peer_out_fccl;
  logic         peer_in_valid = 1'b0;
  logic [3:0]   peer_in_vl = '0;
  logic [11:0]  peer_in_fccl = '0;

  // Single slave on the bus, so HREADY is the slave's own HREADYOUT
  wire ahb_hready = ahb_hreadyout;

  // DATA_VLS stays at its default, which the expected counts assume
  adige_lmon dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .dsp_data(dsp_data),
    .dsp_valid(dsp_valid),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk_ref(clk_ref),
    .rst_ref_n(rst_ref_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .peer_out_valid(peer_out_valid),
    .peer_out_vl(peer_out_vl),
    .peer_out_fccl(peer_out_fccl),
    .peer_in_valid(peer_in_valid),
    .peer_in_vl(peer_in_vl),
    .peer_in_fccl(peer_in_fccl)
  );

  // Run state
  string test_name;
  longint core_edge = 0;

  function automatic void note(input string text);
    $display("NOTE %0.1f ns: %s", $realtime, text);
  endfunction

  // Case files
  logic [183:0] stim_mem [STIM_DEPTH];
  logic [79:0]  expect_mem [COUNTERS];
  logic [16:0]  peer_mem [PEER_DEPTH];
  logic [31:0]  peer_count_mem [1];
  logic [31:0]  switch_mem [1];
  int stim_length = 0;
  int stim_encoding = 0;
  int switched_encoding = 0;
  int peer_length = 0;
  int switch_line = -1;
  logic [31:0]  after_mem [1];
  int after_line = -1;

  // The cases of the checkout that holds this file, so that a patched copy of the bench reads its own
  function automatic string case_folder();
    string path = `__FILE__;
    int slash = -1;
    for (int i = 0; i < path.len(); i++) if (path[i] == "/") slash = i;
    return slash < 0 ? "../tests/cases/" : {path.substr(0, slash - 1), "/../tests/cases/"};
  endfunction

  task automatic load_case(input string name, input bit need_switch);
    string prefix = {case_folder(), name};
    int errors_before = bench_log::errors;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = {1'b1, 183'b0};
    end
    switch_mem[0] = 32'hFFFF_FFFF;

    $readmemh({prefix, ".stim.hex"}, stim_mem);
    if (need_switch) begin
      $readmemh({prefix, ".switch.hex"}, switch_mem);
    end

    // Stimulus length from the first untouched entry
    stim_length = 0;
    while (stim_length < STIM_DEPTH && !stim_mem[stim_length][183]) begin
      stim_length++;
    end
    `CHECK(stim_length > 0, "FILES", {prefix, ".stim.hex missing or empty"});
    `CHECK(stim_length < STIM_DEPTH, "FILES", {prefix, ".stim.hex longer than the bench's stimulus memory"});
    if (stim_length > 0) begin
      `CHECK(stim_mem[stim_length - 1] == '0, "FILES", {prefix, ".stim.hex does not end with an all-zero line"});
    end

    if (need_switch) begin
      `CHECK(switch_mem[0] != 32'hFFFF_FFFF && int'(switch_mem[0]) < stim_length, "FILES",
            {prefix, ".switch.hex missing or beyond the stimulus"});
      switch_line = int'(switch_mem[0]);
    end

    load_expected(prefix);
    note($sformatf("case %s: %0d stimulus cycles, %0d peer reports", name, stim_length, peer_length));
    if (bench_log::errors != errors_before) bench_log::abort("case files unusable");
  endtask

  // A second case in the same run, from a full reset like the first
  task automatic next_case(input string name);
    load_case(name, 1'b0);
    stim_encoding = case_encoding(0, stim_length);
  endtask

  // Expected counters and peer reports. The resets run swaps in a second set for the traffic after a core reset.
  task automatic load_expected(input string prefix);
    int errors_before = bench_log::errors;
    for (int i = 0; i < COUNTERS; i++) begin
      expect_mem[i] = {80{1'b1}};
    end
    for (int i = 0; i < PEER_DEPTH; i++) begin
      peer_mem[i] = {1'b1, 16'b0};
    end
    peer_count_mem[0] = 32'hFFFF_FFFF;

    $readmemh({prefix, ".expect.hex"}, expect_mem);
    $readmemh({prefix, ".peer.hex"}, peer_mem);
    $readmemh({prefix, ".peercount.hex"}, peer_count_mem);

    // Expected counters in bank and index order
    for (int i = 0; i < COUNTERS; i++) begin
      int bank = i < 208 ? i / 16 : 13;
      int index = i < 208 ? i % 16 : i - 208;
      `CHECK(expect_mem[i][79:72] == bank[7:0] && expect_mem[i][71:64] == index[7:0], "FILES",
            $sformatf("%s.expect.hex line %0d is not bank %0d index %0d", prefix, i + 1, bank, index));
    end

    // Peer reports
    `CHECK(peer_count_mem[0] != 32'hFFFF_FFFF, "FILES", {prefix, ".peercount.hex missing"});
    peer_length = 0;
    while (peer_length < PEER_DEPTH && !peer_mem[peer_length][16]) begin
      peer_length++;
    end
    if (peer_count_mem[0] != 32'hFFFF_FFFF) begin
      `CHECK(peer_length == int'(peer_count_mem[0]), "FILES",
            $sformatf("%s.peer.hex has %0d reports, peercount says %0d", prefix, peer_length, peer_count_mem[0]));
    end
    if (bench_log::errors != errors_before) bench_log::abort({prefix, " files unusable"});
  endtask

  // Encoding of the stimulus, found from its own bits: 64b/66b shows a sync header every 66 bits,
  // 8b/10b shows commas at one offset modulo 10
  bit lane_stream [65536];

  function automatic int lane_bits(input int lane, input int first_line, input int last_line);
    int bits = 0;
    for (int line = first_line; line < last_line && bits + 40 <= 65536; line++) begin
      if (stim_mem[line][160 + lane]) begin
        for (int b = 0; b < 40; b++) begin
          lane_stream[bits + b] = stim_mem[line][40 * lane + b];
        end
        bits += 40;
      end
    end
    return bits;
  endfunction

  function automatic bit looks_64b66b(input int bits);
    for (int start = 0; start + 66 * 129 <= bits; start += 66 * 96) begin
      for (int offset = 0; offset < 66; offset++) begin
        int good = 0;
        for (int block = 0; block < 128; block++) begin
          int p = start + offset + 66 * block;
          if (lane_stream[p] != lane_stream[p + 1]) good++;
        end
        if (good >= 124) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit looks_8b10b(input int bits);
    int histogram [10];
    int total = 0;
    int best = 0;
    foreach (histogram[i]) histogram[i] = 0;
    for (int p = 0; p + 7 <= bits; p++) begin
      bit [6:0] window;
      for (int b = 0; b < 7; b++) window[6 - b] = lane_stream[p + b];
      if (window == 7'b0011111 || window == 7'b1100000) begin
        histogram[p % 10] += 1;
        total += 1;
      end
    end
    foreach (histogram[i]) if (histogram[i] > best) best = histogram[i];
    return best >= 8 && best * 10 >= total * 8;
  endfunction

  function automatic int detect_encoding(input int first_line, input int last_line);
    int votes_64 = 0;
    int votes_8 = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int bits = lane_bits(lane, first_line, last_line);
      if (looks_64b66b(bits)) votes_64++;
      else if (looks_8b10b(bits)) votes_8++;
    end
    if (votes_64 > 0 && votes_8 == 0) return 1;
    if (votes_8 > 0 && votes_64 == 0) return 0;
    return -1;
  endfunction

  function automatic int case_encoding(input int first_line, input int last_line);
    int encoding = detect_encoding(first_line, last_line);
    `CHECK(encoding >= 0, "FILES", $sformatf("encoding of stimulus lines %0d to %0d not recognised",
                                            first_line, last_line));
    note($sformatf("stimulus lines %0d to %0d are %0s", first_line, last_line, encoding == 1 ? "64b/66b" : "8b/10b"));
    return encoding < 0 ? 0 : encoding;
  endfunction

  // Stimulus player and per-cycle checkers, all on clk_core
  localparam int PLAY_IDLE = 0;
  localparam int PLAY_STIM = 1;
  localparam int PLAY_FILL = 2;

  int play_mode = PLAY_IDLE;
  int play_line = 0;
  int play_end = 0;

  bit peer_check_on = 1'b0;
  string peer_check_name = "PEER";
  int peer_seen = 0;

  // Reset model: asynchronous assertion, synchroniser and stretch release, two register levels
  int core_reset_events = 0;
  int reset_events_seen = 0;
  bit stretch_active = 1'b1;
  int release_edges = 0;
  bit tree_level [TREE_LEVELS];
  bit unit_reset_previous = 1'b0;
  int reset_window = 0;

  // Pass-through model: three stages
  logic [3:0]   model_valid [3];
  bit           model_known [3];
  logic [159:0] model_data [3];

  always @(negedge rst_core_n or posedge scan_mode) begin
    core_reset_events = core_reset_events + 1;
  end

  // The reset tree is unknown until rst_core_n has acted, so nothing is compared before that
  initial begin
    foreach (tree_level[i]) tree_level[i] = 1'b0;
    for (int s = 0; s < 3; s++) begin
      model_valid[s] = '0;
      model_known[s] = 1'b0;
      model_data[s] = '0;
    end
  end

  always @(posedge clk_core) begin
    bit reset_now;
    string label;

    core_edge = core_edge + 1;
    label = reset_window > 0 ? "R12 reset latency" : "PASSTHRU";

    // Outputs now show what the pipeline held after the previous edge
    if (!scan_mode && model_known[2]) begin
      `CHECK(dsp_valid == model_valid[2], label,
            $sformatf("edge %0d: dsp_valid %b, expected %b", core_edge, dsp_valid, model_valid[2]));
      for (int lane = 0; lane < 4; lane++) begin
        if (model_valid[2][lane]) begin
          `CHECK(dsp_data[40 * lane +: 40] == model_data[2][40 * lane +: 40], label,
                $sformatf("edge %0d: lane %0d dsp_data %h, expected %h", core_edge, lane,
                          dsp_data[40 * lane +: 40], model_data[2][40 * lane +: 40]));
        end
      end
    end
    if (!scan_mode && unit_reset_previous) begin
      `CHECK(!peer_out_valid, "R12 reset latency", $sformatf("edge %0d: peer_out_valid 1 in core reset", core_edge));
    end

    // Peer reports
    if (peer_check_on && !scan_mode && peer_out_valid) begin
      if (peer_seen < peer_length) begin
        `CHECK({peer_out_vl, peer_out_fccl} == peer_mem[peer_seen][15:0], peer_check_name,
              $sformatf("report %0d: vl %0d fccl %03h, expected vl %0d fccl %03h", peer_seen,
                        peer_out_vl, peer_out_fccl, peer_mem[peer_seen][15:12], peer_mem[peer_seen][11:0]));
      end else begin
        `CHECK(1'b0, peer_check_name, $sformatf("report %0d beyond the %0d expected: vl %0d fccl %03h", peer_seen,
                                               peer_length, peer_out_vl, peer_out_fccl));
      end
      peer_seen++;
    end

    // Scan leaves every flop at its reset value, and the core counts its release from the first edge after
    if (scan_mode) begin
      foreach (tree_level[i]) tree_level[i] = 1'b1;
      for (int s = 0; s < 3; s++) begin
        model_valid[s] = '0;
        model_known[s] = 1'b1;
      end
    end

    // Reset distribution
    reset_now = tree_level[TREE_LEVELS - 1];
    for (int level = TREE_LEVELS - 1; level > 0; level--) begin
      tree_level[level] = tree_level[level - 1];
    end
    if (reset_events_seen != core_reset_events) begin
      reset_events_seen = core_reset_events;
      stretch_active = 1'b1;
      release_edges = 0;
    end
    tree_level[0] = stretch_active;
    if (!rst_core_n || scan_mode) begin
      stretch_active = 1'b1;
      release_edges = 0;
    end else if (stretch_active) begin
      release_edges++;
      if (release_edges >= STRETCH_RELEASE_EDGE) stretch_active = 1'b0;
    end
    if (stretch_active || reset_now) reset_window = 8;
    else if (reset_window > 0) reset_window--;

    // Valid stages are reset, data stages are not
    for (int s = 2; s > 0; s--) begin
      model_data[s] = model_data[s - 1];
      model_valid[s] = reset_now ? 4'b0 : model_valid[s - 1];
      model_known[s] = reset_now ? 1'b1 : model_known[s - 1];
    end
    model_data[0] = pcs_data;
    model_valid[0] = reset_now ? 4'b0 : pcs_valid;
    model_known[0] = 1'b1;
    unit_reset_previous = reset_now;

    // Next inputs
    if (play_mode == PLAY_STIM && play_line < play_end) begin
      logic [183:0] line;
      line = stim_mem[play_line];
      pcs_data <= line[159:0];
      pcs_valid <= line[163:160];
      peer_in_fccl <= line[175:164];
      peer_in_vl <= line[179:176];
      peer_in_valid <= line[180];
      play_line = play_line + 1;
    end else if (play_mode == PLAY_FILL) begin
      pcs_data <= '0;
      pcs_valid <= 4'hF;
      peer_in_valid <= 1'b0;
    end else begin
      pcs_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      pcs_valid <= '0;
      peer_in_valid <= 1'b0;
      peer_in_vl <= '0;
      peer_in_fccl <= '0;
    end
  end

  // Time base model: after the k-th clk_ref edge that samples rst_ref_n high the count is k. Ticks under the
  // interval the time base holds start at tick_model_from, the first multiple after its division.
  longint ref_count = 0;
  longint tick_model_epoch = 0;
  longint tick_model_from = 0;
  int model_ticks = 0;
  realtime last_tick_time = -1.0e6;
  longint last_tick_count = 0;

  // EPOCH as written on the fab side, which the time base loads again after its reset
  logic [31:0] epoch_register = 32'h0;

  always @(posedge clk_ref) begin
    if (scan_mode || !rst_ref_n) begin
      ref_count = 0;
      tick_model_epoch = 0;
    end else begin
      ref_count = ref_count + 1;
      if (tick_model_epoch != 0 && ref_count % tick_model_epoch == 0 && ref_count >= tick_model_from) begin
        model_ticks++;
        last_tick_time = $realtime;
        last_tick_count = ref_count;
      end
    end
  end

  // Fab reset: the slave's outputs rest from the first edge that samples rst_fab_n low
  bit fab_reset_sampled = 1'b0;

  always @(posedge clk_fab) begin
    if (!scan_mode && fab_reset_sampled && !rst_fab_n) begin
      `CHECK(ahb_hreadyout && !ahb_hresp && ahb_hrdata == '0, "R7 fab reset outputs",
            $sformatf("in fab reset: hreadyout %b hresp %b hrdata %08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    fab_reset_sampled = !rst_fab_n && !scan_mode;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic ref_cycles(input int count);
    repeat (count) @(posedge clk_ref);
  endtask

  task automatic fab_drive_point();
    @(posedge clk_fab);
    #(fab_period * DRIVE_FRACTION);
  endtask

  task automatic ref_drive_point();
    @(posedge clk_ref);
    #(ref_period * DRIVE_FRACTION);
  endtask

  // Plays lines [first, last) of the stimulus; returns at once when wait_done is 0
  task automatic play(input int first, input int last, input bit wait_done);
    @(posedge clk_core);
    play_line = first;
    play_end = last;
    play_mode = PLAY_STIM;
    if (wait_done) wait_play_done();
  endtask

  task automatic wait_play_done();
    wait (play_line >= play_end);
    @(posedge clk_core);
    play_mode = PLAY_IDLE;
  endtask

  task automatic wait_line(input int line);
    wait (play_line >= line || play_mode != PLAY_STIM);
  endtask

  // AHB-Lite master: a queue of transfers issued back to back with the usual address and data pipeline

  bench_request_t ahb_requests [$];
  bench_response_t ahb_responses [$];

  task automatic ahb_drive_address(input bench_request_t request);
    ahb_hsel = request.select;
    ahb_haddr = request.address;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_hburst = request.burst;
    ahb_hprot = request.prot;
    ahb_hmastlock = request.lock;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
  endtask

  // Runs ahb_requests and fills ahb_responses. Responses are sampled at the clk_fab edge and the next transfer is
  // driven at the drive point after it. With start_now set the caller stands at a drive point, so the first address
  // phase is sampled at the next edge. One master process serves every caller, so that its body is compiled once.
  event ahb_go;
  event ahb_done;
  bit ahb_start_now = 1'b0;

  task automatic ahb_run(input bit start_now);
    ahb_start_now = start_now;
    -> ahb_go;
    @(ahb_done);
  endtask

  initial begin : ahb_master
    int count;
    int address_slot;
    int data_slot;
    int waits;
    bit error_wait;
    realtime address_time;
    bench_response_t response;

    forever begin
      @(ahb_go);
      count = ahb_requests.size();
      ahb_responses.delete();
      if (!ahb_start_now) fab_drive_point();
      ahb_drive_address(ahb_requests[0]);
      address_slot = 0;
      data_slot = -1;
      waits = 0;
      error_wait = 1'b0;
      address_time = 0;

      forever begin
        @(posedge clk_fab);
        if (!rst_fab_n) bench_log::abort("AHB sequence ran into a fab reset");
        if (ahb_hreadyout) begin
          if (data_slot >= 0) begin
            response.rdata = ahb_hrdata;
            response.error = ahb_hresp;
            response.waits = waits;
            response.address_time = address_time;
            response.end_time = $realtime;
            response.line = play_line;
            if (ahb_requests[data_slot].trans[1] && ahb_requests[data_slot].select) begin
              `CHECK(ahb_hresp == error_wait, "AHB protocol",
                     $sformatf("%0s at %04h", ahb_hresp ? "ERROR without its first cycle" : "OKAY after an ERROR cycle",
                               ahb_requests[data_slot].address));
            end else begin
              `CHECK(!ahb_hresp && waits == 0, "AHB protocol",
                    $sformatf("IDLE or BUSY at %04h not answered with a zero-wait OKAY",
                              ahb_requests[data_slot].address));
            end
            ahb_responses.push_back(response);
          end
          data_slot = address_slot < count ? address_slot : -1;
          address_slot++;
          address_time = $realtime;
          waits = 0;
          error_wait = 1'b0;
          #(fab_period * DRIVE_FRACTION);
          if (data_slot >= 0) begin
            ahb_hwdata = ahb_requests[data_slot].wdata;
          end
          if (address_slot < count) begin
            ahb_drive_address(ahb_requests[address_slot]);
          end else begin
            ahb_drive_idle();
          end
          if (data_slot < 0) break;
        end else begin
          `CHECK(!error_wait, "AHB protocol", "ERROR response longer than two cycles");
          error_wait = ahb_hresp;
          waits++;
          if (waits > AHB_WAIT_LIMIT) begin
            bench_log::abort($sformatf("AHB transfer at %04h hung for %0d clk_fab cycles",
                                ahb_requests[data_slot].address, waits));
          end
        end
      end
      ahb_requests.delete();
      -> ahb_done;
    end
  end

  task automatic ahb_single(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output bench_response_t response);
    bench_request_t request = bench_bus::request(address, write, wdata);
    request.size = size;
    ahb_requests.delete();
    ahb_requests.push_back(request);
    ahb_run(1'b0);
    response = ahb_responses[0];
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    bench_response_t response;
    ahb_single(address, 1'b0, 32'h0, 3'd2, response);
    rdata = response.rdata;
    error = response.error;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata, output bit error);
    bench_response_t response;
    ahb_single(address, 1'b1, wdata, 3'd2, response);
    error = response.error;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit error;
    ahb_read(address, rdata, error);
    `CHECK(!error && rdata == expected, name,
          $sformatf("read %04h gave %08h%0s, expected %08h", address, rdata, error ? " ERROR" : "", expected));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] rdata, input string name);
    bit error;
    ahb_read(address, rdata, error);
    `CHECK(!error, name, $sformatf("read %04h answered ERROR", address));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] wdata, input string name);
    bit error;
    ahb_write(address, wdata, error);
    `CHECK(!error, name, $sformatf("write %08h to %04h answered ERROR", wdata, address));
  endtask

  // The ERROR response is exactly two cycles, the first with ahb_hreadyout low
  task automatic expect_error(input logic [15:0] address, input bit write, input logic [2:0] size,
                              input string name, input string what);
    bench_response_t response;
    ahb_single(address, write, 32'hFFFF_FFFF, size, response);
    `CHECK(response.error && response.waits == ERROR_WAITS, name,
           $sformatf("%s (%s %04h size %0d) answered %s after %0d wait states, expected a two-cycle ERROR", what,
                     write ? "write" : "read", address, size, response.error ? "ERROR" : "OKAY", response.waits));
  endtask

  // Counters
  function automatic logic [63:0] expected_count(input int bank, input int index);
    return expect_mem[bench_bus::counter_slot(bank, index)][63:0];
  endfunction

  int counter_read_max_waits = 0;
  int snapshot_read_max_waits = 0;
  int counter_low_waits = 0;

  // Low word then high word, the high word from the latch of the low read, in one process for every caller
  event counter_go;
  event counter_done;
  int counter_bank;
  int counter_index;
  int counter_copy;
  logic [63:0] counter_result;
  bit counter_error;

  task automatic read_counter(input int bank, input int index, input int copy, output logic [63:0] value,
                              output bit error);
    counter_bank = bank;
    counter_index = index;
    counter_copy = copy;
    -> counter_go;
    @(counter_done);
    value = counter_result;
    error = counter_error;
  endtask

  initial begin : counter_reader
    bench_response_t low;
    bench_response_t high;
    forever begin
      @(counter_go);
      ahb_single(bench_bus::counter_address(counter_bank, counter_index, counter_copy, 0), 1'b0, 32'h0, 3'd2, low);
      ahb_single(bench_bus::counter_address(counter_bank, counter_index, counter_copy, 1), 1'b0, 32'h0, 3'd2, high);
      counter_result = {high.rdata, low.rdata};
      counter_error = low.error || high.error;
      counter_low_waits = low.waits;
      if (!low.error) begin
        if (counter_copy == 0 && low.waits > counter_read_max_waits) counter_read_max_waits = low.waits;
        if (counter_copy == 1 && low.waits > snapshot_read_max_waits) snapshot_read_max_waits = low.waits;
      end
      `CHECK(high.error || high.waits == 0, "R19 counter latch",
             $sformatf("high word of bank %0d index %0d copy %0d took %0d wait states after its low word",
                       counter_bank, counter_index, counter_copy, high.waits));
      -> counter_done;
    end
  end

  task automatic counter_value(input int bank, input int index, input int copy, output logic [63:0] value,
                               input string name);
    bit error;
    read_counter(bank, index, copy, value, error);
    `CHECK(!error, name, $sformatf("bank %0d index %0d copy %0d answered ERROR", bank, index, copy));
    if (bank != 13) begin
      `CHECK(value[63:46] == '0, name, $sformatf("bank %0d index %0d copy %0d has bits above 45: %h",
                                                bank, index, copy, value));
    end
  endtask

  // CLEAR with no traffic: both copies of every counter that the case moved read zero
  task automatic clear_moved(input string name);
    command(COMMAND_CLEAR, name);
    for (int i = 0; i < COUNTERS; i++) begin
      int bank = expect_mem[i][79:72];
      int index = expect_mem[i][71:64];
      if (expect_mem[i][63:0] != 0) begin
        for (int copy = 0; copy < 2; copy++) begin
          logic [63:0] value;
          counter_value(bank, index, copy, value, name);
          `CHECK(value == 0, name, $sformatf("bank %0d index %0d copy %0d reads %0d after CLEAR", bank, index, copy,
                                             value));
        end
      end
    end
  endtask

  // Compares every counter copy with the expected file, or with zero
  task automatic check_counters(input string name, input int copy, input bit zero);
    int mismatches = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      int bank = expect_mem[i][79:72];
      int index = expect_mem[i][71:64];
      logic [63:0] expected = zero ? 64'd0 : expect_mem[i][63:0];
      logic [63:0] value;
      counter_value(bank, index, copy, value, name);
      `CHECK(value == expected, name, $sformatf("bank %0d index %0d copy %0d: %0d, expected %0d", bank, index,
                                               copy, value, expected));
      if (value != expected) mismatches++;
      `CHECK(counter_low_waits == IDLE_READ_WAITS, "idle bank read wait",
             $sformatf("bank %0d index %0d copy %0d read with no traffic took %0d wait states, expected %0d", bank,
                       index, copy, counter_low_waits, IDLE_READ_WAITS));
    end
    note($sformatf("%s: %0d counters read (copy %0d), %0d differ", name, COUNTERS, copy, mismatches));
  endtask

  // Resets and start-up
  // HRESETn and rst_ref_n move just after an edge of their clock, as their synchronous sources do
  task automatic set_fab_reset(input bit level);
    fab_drive_point();
    rst_fab_n = level;
  endtask

  task automatic set_ref_reset(input bit level);
    ref_drive_point();
    rst_ref_n = level;
  endtask

  // rst_core_n moves between clk_core edges, as an asynchronous input does
  longint core_release_edge = 0;
  realtime core_release_time = 0;

  task automatic set_core_reset(input bit level);
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = level;
    if (level) begin
      core_release_edge = core_edge + CORE_RELEASE_EDGE;
      core_release_time = $realtime;
    end
  endtask

  // Polls STATUS from the unit release at edge 29 until core-side accesses are served, and times it from the
  // release of rst_core_n. STATUS[5] has fallen by the end of the first read that shows it 0.
  task automatic wait_core_ready(input string name);
    logic [31:0] value;
    bit error;
    int polls = 0;
    realtime ready_time;
    wait (core_edge >= core_release_edge);
    ready_time = 0;
    while (ready_time == 0) begin
      for (int i = 0; i < 8; i++) ahb_requests.push_back(bench_bus::request(ADDRESS_STATUS, 1'b0, 32'h0));
      ahb_run(1'b0);
      foreach (ahb_responses[i]) begin
        if (ready_time == 0 && !ahb_responses[i].error && !ahb_responses[i].rdata[5]) begin
          ready_time = ahb_responses[i].end_time;
        end
      end
      polls += 8;
      if (polls > READY_POLL_LIMIT) bench_log::abort("STATUS[5] never fell after core reset");
    end
    ahb_read(ADDRESS_SNAP_COUNT, value, error);
    `CHECK(!error, name, "core-side read answered ERROR after STATUS[5] fell");
    `CHECK(ready_time - core_release_time <= READY_BOUND_NS, name,
          $sformatf("STATUS[5] fell %0.1f ns after the release of rst_core_n, bound %0.0f ns",
                    ready_time - core_release_time, READY_BOUND_NS));
    note($sformatf("core ready %0.1f ns after the release of rst_core_n", ready_time - core_release_time));
  endtask

  // CONFIG is written once the core is ready, so a 64b/66b case counts one encoding change
  task automatic start_design(input int encoding);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ref_n = 1'b0;
    fab_cycles(3);

    // First transfer in the first cycle after HRESETn
    set_fab_reset(1'b1);
    ahb_requests.push_back(bench_bus::request(ADDRESS_ID, 1'b0, 32'h0));
    ahb_run(1'b1);
    `CHECK(!ahb_responses[0].error && ahb_responses[0].rdata == ID_VALUE, "R7 first cycle after rst_fab_n",
           $sformatf("ID read in the first cycle gave %08h", ahb_responses[0].rdata));

    write_ok(ADDRESS_EPOCH, 32'h0, "STARTUP");
    epoch_register = 32'h0;
    set_ref_reset(1'b1);
    set_core_reset(1'b1);
    wait_core_ready("STARTUP");
    configure(encoding, 1'b1, "STARTUP");
  endtask

  // Returns once STATUS shows the configuration taken by the core
  task automatic configure(input int encoding, input bit enable, input string name);
    logic [31:0] readback;
    int polls = 0;
    write_ok(ADDRESS_CONFIG, {30'b0, enable, encoding[0]}, name);
    read_ok(ADDRESS_CONFIG, readback, name);
    `CHECK(readback == {30'b0, enable, encoding[0]}, name, $sformatf("CONFIG reads %08h", readback));
    do begin
      read_ok(ADDRESS_STATUS, readback, name);
      polls++;
    end while (readback[6] && polls < STATUS_POLL_LIMIT);
    `CHECK(!readback[6], name, $sformatf("STATUS[6] still shows the CONFIG write pending after %0d reads", polls));
  endtask

  task automatic drain();
    core_cycles(DRAIN_CYCLES);
  endtask

  // The whole case from reset, every counter and peer report checked
  task automatic run_case(input string counters_name, input int encoding);
    start_design(encoding);
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b1);
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, peer_check_name,
          $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));
    check_counters(counters_name, 0, 1'b0);
  endtask

  // Common steps
  realtime last_snapshot_command_end = -1.0e6;
  int command_count [2] = '{0, 0};
  int command_fewest_waits [2] = '{1000, 1000};
  int command_most_waits [2] = '{0, 0};

  // Old updates are left to drain only shortly after another snapshot: an epoch tick, whose snapshot follows
  // within 20 ns, or an earlier SNAPSHOT command, which ends once its snapshot is taken
  task automatic command(input logic [31:0] value, input string name);
    bench_response_t response;
    int limit = COMMAND_WAITS_MAX;
    realtime drain_time = DRAIN_WAITS * fab_period;
    ahb_single(ADDRESS_COMMAND, 1'b1, value, 3'd2, response);
    `CHECK(!response.error, name, $sformatf("COMMAND %0h answered ERROR", value));
    if (value[0]) begin
      if (last_tick_time >= response.address_time - TICK_SNAPSHOT_NS - drain_time ||
          last_snapshot_command_end >= response.address_time - drain_time) begin
        limit += DRAIN_WAITS;
      end
      last_snapshot_command_end = response.end_time;
    end
    begin
      int kind = limit > COMMAND_WAITS_MAX ? 1 : 0;
      command_count[kind]++;
      if (response.waits < command_fewest_waits[kind]) command_fewest_waits[kind] = response.waits;
      if (response.waits > command_most_waits[kind]) command_most_waits[kind] = response.waits;
    end
    `CHECK(response.error || (response.waits >= COMMAND_WAITS_MIN && response.waits <= limit), "COMMAND wait states",
          $sformatf("COMMAND %0h write took %0d wait states, expected %0d to %0d", value, response.waits,
                    COMMAND_WAITS_MIN, limit));
  endtask

  task automatic snap_count(output int value, input string name);
    bench_response_t response;
    ahb_single(ADDRESS_SNAP_COUNT, 1'b0, 32'h0, 3'd2, response);
    `CHECK(!response.error, name, "SNAP_COUNT read answered ERROR");
    `CHECK(response.error || (response.waits >= SNAP_COUNT_WAITS_MIN && response.waits <= SNAP_COUNT_WAITS_MAX),
          "SNAP_COUNT wait states", $sformatf("SNAP_COUNT read took %0d wait states, expected %0d to %0d",
                                              response.waits, SNAP_COUNT_WAITS_MIN, SNAP_COUNT_WAITS_MAX));
    value = int'(response.rdata);
  endtask

  function automatic longint first_multiple(input longint count, input longint epoch);
    return (count + epoch - 1) / epoch * epoch;
  endfunction

  function automatic longint next_tick_after(input longint count);
    longint target = first_multiple(count + 1, tick_model_epoch);
    return target < tick_model_from ? tick_model_from : target;
  endfunction

  // A new interval reaches the time base at some count after window_start and no later than the STATUS read that
  // shows it taken. Ticks of the old interval stop there, and the first tick of the new one is the first multiple
  // at least 49 cycles after the arrival, so the bench knows the ticks only when the window holds no multiple of
  // the old interval and every arrival in it gives the same first tick.
  task automatic epoch_taken(input longint window_start, input longint old_epoch, input longint new_epoch,
                             input string name);
    logic [31:0] status;
    int polls = 0;
    longint window_end;
    do begin
      read_ok(ADDRESS_STATUS, status, name);
      polls++;
    end while (status[6] && polls < STATUS_POLL_LIMIT);
    window_end = ref_count;
    `CHECK(!status[6], name, $sformatf("STATUS[6] still 1 after %0d reads following EPOCH %0d", polls, new_epoch));
    if (old_epoch != 0) begin
      longint next_old = first_multiple(window_start + 1, old_epoch);
      `CHECK(next_old > window_end, "EPOCH write placement",
             $sformatf("EPOCH %0d taken between counts %0d and %0d, across the old tick at %0d", new_epoch,
                       window_start, window_end, next_old));
    end
    if (new_epoch != 0) begin
      longint first_early = first_multiple(window_start + 1 + EPOCH_DIVISION_REF_CYCLES, new_epoch);
      longint first_late = first_multiple(window_end + EPOCH_DIVISION_REF_CYCLES, new_epoch);
      `CHECK(first_early == first_late, "EPOCH write placement",
             $sformatf("EPOCH %0d taken between counts %0d and %0d, so its first tick is at %0d or %0d", new_epoch,
                       window_start, window_end, first_early, first_late));
      tick_model_from = first_late;
    end
    tick_model_epoch = new_epoch;
    note($sformatf("EPOCH %0d taken between clk_ref counts %0d and %0d, first tick at %0d", new_epoch, window_start,
                   window_end, new_epoch != 0 ? tick_model_from : 0));
  endtask

  // Written where the window after the write has room before the next old tick and before the division could
  // move the first new tick
  task automatic set_epoch(input logic [31:0] value, input string name);
    longint old_epoch = tick_model_epoch;
    longint new_epoch = value;
    longint start;
    longint room;
    longint old_room;
    longint new_room;
    int tries = 0;
    do begin
      @(posedge clk_ref);
      start = ref_count;
      room = EPOCH_WRITE_ROOM;
      if (old_epoch != 0) begin
        old_room = first_multiple(start + 1, old_epoch) - 1 - start;
        if (old_room < room) room = old_room;
      end
      if (new_epoch != 0) begin
        new_room = first_multiple(start + 1 + EPOCH_DIVISION_REF_CYCLES, new_epoch) - EPOCH_DIVISION_REF_CYCLES - start;
        if (new_room < room) room = new_room;
      end
      tries++;
    end while (room < EPOCH_WRITE_ROOM && tries < 4096);
    `CHECK(room >= EPOCH_WRITE_ROOM, "EPOCH write placement",
           $sformatf("no clk_ref count leaves room to change EPOCH from %0d to %0d", old_epoch, new_epoch));
    write_ok(ADDRESS_EPOCH, value, name);
    epoch_register = value;
    epoch_taken(start, old_epoch, new_epoch, name);
  endtask

  // After rst_ref_n rises the time base loads EPOCH again, from a count of 0
  task automatic follow_ref_release(input string name);
    epoch_taken(0, 0, epoch_register, name);
  endtask

  // Returns halfway between two ticks, where SNAP_COUNT and EPOCH_TIME are settled
  task automatic wait_between_ticks();
    if (tick_model_epoch != 0) begin
      longint epoch = tick_model_epoch;
      @(posedge clk_ref);
      wait (ref_count % epoch == epoch / 2);
    end
  endtask

  // Times the snapshot of the next tick: a SNAP_COUNT read that ends before the tick has not got it, and one whose
  // address phase is at least 20 ns after the clk_ref edge of the tick has
  task automatic tick_snapshot(input string name);
    longint target;
    int count_before;
    int count_after;
    realtime tick_time;
    realtime delay;
    bench_response_t response;

    @(posedge clk_ref);
    target = next_tick_after(ref_count + 8);
    wait (ref_count == target - 8);
    snap_count(count_before, name);
    `CHECK(ref_count < target, name, $sformatf("SNAP_COUNT read before the tick at %0d ended at count %0d", target,
                                              ref_count));
    wait (ref_count == target);
    tick_time = last_tick_time;
    `CHECK(last_tick_count == target, name, $sformatf("bench tick model at %0d, wanted %0d", last_tick_count, target));
    delay = tick_time + TICK_SNAPSHOT_NS - fab_period - $realtime;
    if (delay > 0) #(delay);
    ahb_single(ADDRESS_SNAP_COUNT, 1'b0, 32'h0, 3'd2, response);
    count_after = int'(response.rdata);
    `CHECK(!response.error && response.address_time >= tick_time + TICK_SNAPSHOT_NS &&
           count_after == count_before + 1, name,
           $sformatf("tick at count %0d: SNAP_COUNT %0d before it, %0d from an address phase %0.1f ns after it",
                     target, count_before, count_after, response.address_time - tick_time));
    note($sformatf("tick at count %0d: SNAP_COUNT %0d then %0d, read from %0.1f ns after the tick", target,
                   count_before, count_after, response.address_time - tick_time));
  endtask

  // Holds the core in reset with idle lanes and brings it back with the given encoding
  task automatic restart_core(input int encoding, input string name);
    play_mode = PLAY_IDLE;
    set_core_reset(1'b0);
    core_cycles(8);
    set_core_reset(1'b1);
    wait_core_ready(name);
    configure(encoding, 1'b1, name);
  endtask

  // Busiest counters of the case: the largest expected value in banks 8, 9, 10 and 12
  int watch_bank [4];
  int watch_index [4];

  task automatic choose_watch();
    int banks [4] = '{9, 8, 12, 10};
    for (int w = 0; w < 4; w++) begin
      logic [63:0] best = 0;
      watch_bank[w] = banks[w];
      watch_index[w] = 0;
      for (int index = 0; index < 16; index++) begin
        if (expected_count(banks[w], index) > best) begin
          best = expected_count(banks[w], index);
          watch_index[w] = index;
        end
      end
      note($sformatf("watching bank %0d index %0d, expected total %0d", watch_bank[w], watch_index[w], best));
    end
  endtask

  // A line near the wanted one with no peer report nearby, where the stimulus can be paused
  int reports_before [STIM_DEPTH + 1];

  function automatic int quiet_line(input int wanted);
    reports_before[0] = 0;
    for (int line = 0; line < stim_length; line++) begin
      reports_before[line + 1] = reports_before[line] + int'(stim_mem[line][180]);
    end
    for (int line = wanted; line < stim_length - 1; line++) begin
      int low = line < 400 ? 0 : line - 400;
      int high = line + 400 > stim_length ? stim_length : line + 400;
      if (reports_before[high] == reports_before[low]) return line;
    end
    return -1;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "enc64": begin
        test_counts("enc64", "enc64 counters", "PEER");
        clear_moved("R4 clear after 64b/66b");
        next_case("lrhdamage64");
        test_counts("lrhdamage64", "R16 damaged LRH 64b/66b counters", "lrhdamage64 peer reports");
      end
      "errors": begin
        test_counts("errors", "R5 R15 errors counters", "R1 peer reports");
        next_case("variant");
        test_counts("variant", "ICRC variant fields and raw packets counters", "variant peer reports");
        next_case("disparity");
        test_counts("disparity", "disparity by sub-block counters", "disparity peer reports");
        next_case("longglobal");
        test_counts("longglobal", "long global packets counters", "longglobal peer reports");
      end
      "fcburst": begin
        test_counts("fcburst", "R2 R15 fcburst counters", "R1 R2 peer reports");
        next_case("minpkt");
        test_counts("minpkt", "minimum packets counters", "minpkt peer reports");
        next_case("creditstorm");
        test_counts("creditstorm", "credit error storm counters", "creditstorm peer reports");
        next_case("creditslots");
        test_counts("creditslots", "four credit events in a word counters", "creditslots peer reports");
      end
      "overflow": begin
        test_counts("overflow", "R11 overflow counters", "PEER");
        next_case("flood");
        test_flood();
      end
      "flood": test_flood();
      "lockslip": begin
        test_counts("lockslip", "R16 lockslip counters", "PEER");
        next_case("lrhdamage");
        test_counts("lrhdamage", "R16 damaged LRH 8b/10b counters", "lrhdamage peer reports");
        next_case("comdisparity");
        test_counts("comdisparity", "flagged COM counters", "comdisparity peer reports");
        next_case("training");
        test_counts("training", "training runs counters", "training peer reports");
        next_case("tsdamage");
        test_counts("tsdamage", "damaged first TS1 counters", "tsdamage peer reports");
        next_case("skipnext");
        test_counts("skipnext", "SKIP next to a TS1 counters", "skipnext peer reports");
        next_case("relockmid");
        test_counts("relockmid", "relock in a TS1 run counters", "relockmid peer reports");
        next_case("relocklate");
        test_counts("relocklate", "relock before the TS2 run counters", "relocklate peer reports");
        next_case("relockearly");
        test_counts("relockearly", "relock of the earliest lane in a TS1 run counters", "relockearly peer reports");
        next_case("skipunknown");
        test_counts("skipunknown", "unknown set before a SKIP in one lane word counters", "skipunknown peer reports");
      end
      "snapshots": test_snapshots();
      "resets": test_resets();
      "encchange": begin
        test_encchange();
        next_case("skew");
        test_counts("skew", "ten-word skew 8b/10b counters", "skew peer reports");
        next_case("skew64");
        test_counts("skew64", "ten-word skew 64b/66b counters", "skew64 peer reports");
        next_case("tsflip64");
        test_counts("tsflip64", "flipped lane number in a 64b/66b TS1 counters", "tsflip64 peer reports");
      end
      "ahb": begin
        test_ahb();
        next_case("storm");
        test_storm();
      end
      "storm": test_storm();
      "timebase": test_timebase();
      "scanexit": test_scanexit();
      default: bench_log::abort({"unknown test ", name});
    endcase
  endtask

  // Sustained 8b/10b at one deskewed word every two cycles
  task automatic test_workload();
    int encoding;
    int first_valid = -1;
    int last_valid = -1;
    int lane_words = 0;
    int errors_before;
    longint carried_bytes;
    longint counted_bytes = 0;
    real cycles;
    real words;

    encoding = stim_encoding;
    `CHECK(encoding == 0, "WORKLOAD", "the workload stimulus is not 8b/10b");
    for (int line = 0; line < stim_length; line++) begin
      logic [3:0] valid = stim_mem[line][163:160];
      `CHECK(valid == 4'h0 || valid == 4'hF, "WORKLOAD", $sformatf("line %0d: lanes not valid together", line));
      if (valid != 4'h0) begin
        if (first_valid < 0) first_valid = line;
        last_valid = line;
        lane_words++;
      end
    end

    errors_before = bench_log::errors;
    run_case("workload counters", encoding);

    // Two lane words per lane make one deskewed word
    cycles = real'(last_valid - first_valid + 1);
    words = real'(lane_words) / 2.0;
    carried_bytes = longint'(lane_words) * 16;
    for (int index = 0; index < 16; index++) begin
      counted_bytes += expected_count(9, index) + 2 * expected_count(8, index);
    end
    counted_bytes += 8 * peer_length;
    for (int lane = 0; lane < 4; lane++) begin
      counted_bytes += 4 * expected_count(4 + lane, 2) + 16 * (expected_count(4 + lane, 0) + expected_count(4 + lane, 1));
    end
    note($sformatf("workload: %0.0f cycles, %0d lane words per lane, %0.1f deskewed words, %0d of %0d bytes counted as packets and ordered sets",
                   cycles, lane_words, words, counted_bytes, carried_bytes));
    if (bench_log::errors == errors_before && words > 0) begin
      $display("FIGURE cycles_per_word %0.3f", cycles / words);
    end else begin
      note("cycles_per_word not given, because the counters did not confirm the workload");
    end
  endtask

  task automatic test_counts(input string name, input string counters_name, input string peer_name);
    int encoding;
    encoding = stim_encoding;
    peer_check_name = peer_name;
    run_case(counters_name, encoding);
  endtask

  // Encoding change in mid-traffic at the line given by the case
  task automatic test_encchange();
    int first;
    int second;
    logic [31:0] readback;
    first = stim_encoding;
    second = switched_encoding;
    `CHECK(second != first, "FILES", "encchange stimulus has one encoding on both sides of the switch line");
    note($sformatf("encoding %0d, then %0d from line %0d", first, second, switch_line));

    start_design(first);
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b0);
    wait_line(switch_line);
    write_ok(ADDRESS_CONFIG, {30'b0, 1'b1, second[0]}, "R8 encoding change");
    note($sformatf("CONFIG.ENCODING written at line %0d", play_line));
    wait_play_done();
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, "PEER", $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));
    read_ok(ADDRESS_CONFIG, readback, "R8 encoding change");
    `CHECK(readback == {30'b0, 1'b1, second[0]}, "R8 encoding change", $sformatf("CONFIG reads %08h", readback));
    check_counters("R8 encchange counters", 0, 1'b0);

    // And back again: the first part of the case relocks, realigns and counts packets once more
    begin
      logic [63:0] changes;
      logic [63:0] aligned;
      logic [63:0] packets = 0;
      logic [63:0] value;
      configure(first, 1'b1, "R8 encoding change back");
      play(0, switch_line, 1'b1);
      drain();
      counter_value(4, 14, 0, changes, "R8 encoding change back");
      `CHECK(changes == expected_count(4, 14) + 1, "R8 encoding change back",
             $sformatf("encoding changes %0d, expected %0d", changes, expected_count(4, 14) + 1));
      counter_value(4, 13, 0, aligned, "R8 encoding change back");
      `CHECK(aligned > expected_count(4, 13), "R8 encoding change back", "no alignment gained after the change back");
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] locks;
        logic [63:0] realigns;
        counter_value(lane, 2, 0, locks, "R8 encoding change back");
        counter_value(lane, 4, 0, realigns, "R8 encoding change back");
        `CHECK(locks + realigns > expected_count(lane, 2) + expected_count(lane, 4), "R8 encoding change back",
               $sformatf("lane %0d did not lock after the change back", lane));
      end
      for (int index = 0; index < 16; index++) begin
        counter_value(8, index, 0, value, "R8 encoding change back");
        packets += value - expected_count(8, index);
      end
      `CHECK(packets > 0, "R8 encoding change back", "no packet counted after the change back");
      note($sformatf("after the change back: %0d more packets, %0d alignments", packets, aligned));
    end
  endtask

  // One probe: live, snapshot command, snapshot, live, snapshot again
  logic [63:0] last_snapshot [4];

  task automatic snapshot_probe(input int w, input bit epochs_on);
    int prior;
    int later;
    logic [63:0] live_before;
    logic [63:0] live_after;
    logic [63:0] first;
    logic [63:0] second;
    int bank = watch_bank[w];
    int index = watch_index[w];

    snap_count(prior, "R3 snapshot probe");
    counter_value(bank, index, 0, live_before, "R3 snapshot probe");
    command(COMMAND_SNAPSHOT, "R3 snapshot probe");
    counter_value(bank, index, 1, first, "R3 snapshot probe");
    counter_value(bank, index, 0, live_after, "R3 snapshot probe");
    counter_value(bank, index, 1, second, "R3 snapshot probe");
    snap_count(later, "R3 snapshot probe");

    `CHECK(live_before <= first && first <= live_after, "R3 snapshot between request and completion",
          $sformatf("bank %0d index %0d: live %0d before, snapshot %0d, live %0d after", bank, index, live_before,
                    first, live_after));
    if (!epochs_on) begin
      `CHECK(later == prior + 1, "R13 one snapshot per command", $sformatf("SNAP_COUNT %0d then %0d", prior, later));
    end
    if (later == prior + 1 || !epochs_on) begin
      `CHECK(first == second, "S1 snapshot read after an update",
            $sformatf("bank %0d index %0d: snapshot read %0d, then %0d", bank, index, first, second));
    end
    `CHECK(first >= last_snapshot[w], "R13 snapshots in order",
          $sformatf("bank %0d index %0d: snapshot %0d after %0d", bank, index, first, last_snapshot[w]));
    last_snapshot[w] = second;
  endtask

  // A snapshot command aimed at each position around an epoch tick
  task automatic snapshot_sweep(input int trials, input int epoch);
    int prior;
    int later;
    int commands = 0;
    int ticks_before;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] live;
    logic [31:0] epoch_time;
    int w = 0;

    set_epoch(epoch, "R13 snapshot sweep");
    ticks_before = model_ticks;
    snap_count(prior, "R13 snapshot sweep");
    for (int trial = 0; trial < trials; trial++) begin
      int sample_before;
      int sample_after;
      longint period = epoch;
      wait (ref_count % period == period - 2 && ref_count + 2 >= tick_model_from);
      fab_cycles(trial % 5);
      command(COMMAND_SNAPSHOT, "R13 snapshot sweep");
      commands++;
      snap_count(sample_before, "R13 snapshot sweep");
      counter_value(watch_bank[w], watch_index[w], 1, first, "R13 snapshot sweep");
      counter_value(watch_bank[w], watch_index[w], 0, live, "R13 snapshot sweep");
      counter_value(watch_bank[w], watch_index[w], 1, second, "R13 snapshot sweep");
      snap_count(sample_after, "R13 snapshot sweep");
      if (sample_before == sample_after) begin
        `CHECK(first == second, "R13 snapshot read at each offset",
              $sformatf("trial %0d: bank %0d index %0d snapshot read %0d, then %0d", trial, watch_bank[w],
                        watch_index[w], first, second));
      end
      `CHECK(first <= live, "R13 snapshot read at each offset",
            $sformatf("trial %0d: snapshot %0d above live %0d read after it", trial, first, live));
      `CHECK(first >= last_snapshot[w], "R13 snapshots in order",
            $sformatf("trial %0d: snapshot %0d after %0d", trial, first, last_snapshot[w]));
      last_snapshot[w] = second;
      read_ok(ADDRESS_EPOCH_TIME_LO, epoch_time, "R13 snapshot sweep");
      `CHECK(epoch_time % epoch == 0, "R18 EPOCH_TIME on a multiple",
            $sformatf("EPOCH_TIME %0d is not a multiple of %0d", epoch_time, epoch));
      w = (w + 1) % 4;
    end
    // A tick and a command can make one snapshot, but two ticks or two commands never do
    set_epoch(0, "R13 snapshot sweep");
    core_cycles(40);
    snap_count(later, "R13 snapshot sweep");
    `CHECK(later - prior <= (model_ticks - ticks_before) + commands && later - prior >= model_ticks - ticks_before &&
           later - prior >= commands, "R13 SNAP_COUNT over the sweep",
          $sformatf("SNAP_COUNT rose by %0d with %0d ticks and %0d commands", later - prior, model_ticks - ticks_before,
                    commands));
    note($sformatf("snapshot sweep: %0d commands, %0d ticks, %0d snapshots", commands, model_ticks - ticks_before,
                   later - prior));
  endtask

  // Live reads of the busy counters back to back while traffic runs
  task automatic read_polling(input int until_line);
    logic [63:0] previous [4];
    int reads = 0;
    int w = 0;
    int max_before = counter_read_max_waits;
    foreach (previous[i]) previous[i] = 0;
    counter_read_max_waits = 0;
    while (play_line < until_line && play_mode == PLAY_STIM) begin
      logic [63:0] value;
      counter_value(watch_bank[w], watch_index[w], 0, value, "R9 polling");
      `CHECK(value >= previous[w], "R9 polling", $sformatf("bank %0d index %0d went back from %0d to %0d",
                                                         watch_bank[w], watch_index[w], previous[w], value));
      previous[w] = value;
      reads++;
      w = (w + 1) % 4;
    end
    `CHECK(counter_read_max_waits <= READ_WAIT_PLAN, "R9 read wait",
          $sformatf("longest live counter read %0d wait states, planned %0d", counter_read_max_waits,
                    READ_WAIT_PLAN));
    note($sformatf("R9: %0d live reads under traffic, longest %0d wait states (bound %0d)", reads,
                   counter_read_max_waits, READ_WAIT_PLAN));
    if (max_before > counter_read_max_waits) counter_read_max_waits = max_before;
  endtask

  // Epoch of the updates that meet a snapshot. The cut is internal, so the same case is replayed from a core
  // reset with the traffic started one clk_core cycle later in each trial and the SNAPSHOT command at the same
  // clk_fab edge. Each step then moves the cut one cycle earlier in every bank's stream of updates, and each
  // counter's snapshot copy can only lose updates from one step to the next.
  localparam int CUT_STEPS = 12;
  localparam int CUT_MOVES_MIN = 4;

  int cut_watch [$];
  logic [63:0] cut_snapshot [CUT_STEPS + 1][COUNTERS];

  task automatic cut_trial(input int trial, input int delay, input int command_fab, input int encoding);
    string name = "epoch cut sweep";
    int count;
    restart_core(encoding, name);
    fab_drive_point();
    fork
      begin
        core_cycles(delay);
        play(0, stim_length, 1'b1);
      end
      begin
        fab_cycles(command_fab);
        command(COMMAND_SNAPSHOT, name);
      end
    join
    drain();
    snap_count(count, name);
    `CHECK(count == 1, name, $sformatf("trial %0d: SNAP_COUNT %0d after one command from reset", trial, count));
    foreach (cut_watch[w]) begin
      int slot = cut_watch[w];
      int bank = expect_mem[slot][79:72];
      int index = expect_mem[slot][71:64];
      logic [63:0] live;
      counter_value(bank, index, 1, cut_snapshot[trial][slot], name);
      counter_value(bank, index, 0, live, name);
      `CHECK(live == expect_mem[slot][63:0] && cut_snapshot[trial][slot] <= live, "epoch cut live after snapshot",
             $sformatf("traffic delay %0d: bank %0d index %0d snapshot %0d, live %0d, expected total %0d", delay,
                       bank, index, cut_snapshot[trial][slot], live, expect_mem[slot][63:0]));
    end
  endtask

  task automatic cut_sweep(input int encoding);
    int command_fab;
    int moves = 0;
    int moved_steps = 0;
    string crossed = "an update after the cut is in epoch 0 or one before it in epoch 1";

    // Every counter that the case moves
    cut_watch.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      if (expect_mem[i][63:0] != 0) cut_watch.push_back(i);
    end

    // Command in the back-to-back minimum packets, where the flow banks take an update in most cycles
    command_fab = stim_length * 3 / 5 / 4;
    for (int trial = 0; trial <= CUT_STEPS; trial++) begin
      cut_trial(trial, trial % CUT_STEPS, command_fab, encoding);
    end

    foreach (cut_watch[w]) begin
      int slot = cut_watch[w];
      int bank = expect_mem[slot][79:72];
      int index = expect_mem[slot][71:64];
      `CHECK(cut_snapshot[CUT_STEPS][slot] == cut_snapshot[0][slot], "epoch cut repeatable",
             $sformatf("bank %0d index %0d: snapshot %0d, then %0d from the same trial", bank, index,
                       cut_snapshot[0][slot], cut_snapshot[CUT_STEPS][slot]));
      for (int step = 0; step + 1 < CUT_STEPS; step++) begin
        logic [63:0] earlier = cut_snapshot[step][slot];
        logic [63:0] later = cut_snapshot[step + 1][slot];
        `CHECK(later <= earlier, "epoch cut order",
               $sformatf("bank %0d index %0d, snapshot 1: %0d at traffic delay %0d, %0d at delay %0d, so %s", bank,
                         index, earlier, step, later, step + 1, crossed));
        if (later < earlier) moves++;
      end
    end
    for (int step = 0; step + 1 < CUT_STEPS; step++) begin
      bit moved = 1'b0;
      foreach (cut_watch[w]) begin
        if (cut_snapshot[step + 1][cut_watch[w]] != cut_snapshot[step][cut_watch[w]]) moved = 1'b1;
      end
      if (moved) moved_steps++;
    end
    `CHECK(moved_steps >= CUT_MOVES_MIN, "epoch cut sweep",
           $sformatf("the cut passed updates at %0d of %0d steps, fewer than %0d", moved_steps, CUT_STEPS - 1,
                     CUT_MOVES_MIN));
    note($sformatf("epoch cut sweep: %0d counters, command at clk_fab cycle %0d, %0d counter moves in %0d of %0d steps",
                   cut_watch.size(), command_fab, moves, moved_steps, CUT_STEPS - 1));
  endtask

  task automatic test_snapshots();
    int encoding;
    int pause_line;
    int clear_line;
    logic [63:0] at_pause [COUNTERS];
    logic [63:0] value;
    logic [63:0] before_clear [4];
    logic [63:0] after_clear [4];

    encoding = stim_encoding;
    choose_watch();
    foreach (last_snapshot[i]) last_snapshot[i] = 0;
    pause_line = quiet_line(stim_length * 11 / 20);
    `CHECK(pause_line > 0, "FILES", "no line without peer reports nearby to pause the stimulus");
    note($sformatf("stimulus paused at line %0d", pause_line));

    // First pass: probes and polling under traffic, a clear at a quiescent point, every count exact
    start_design(encoding);
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, pause_line, 1'b0);
    wait_line(stim_length / 5);
    for (int probe = 0; probe < 3 && play_line < pause_line - 300; probe++) begin
      snapshot_probe(probe % 4, 1'b0);
    end
    read_polling(pause_line);
    wait_play_done();
    drain();

    command(COMMAND_SNAPSHOT, "R4 clear at a quiescent point");
    for (int i = 0; i < COUNTERS; i++) begin
      counter_value(expect_mem[i][79:72], expect_mem[i][71:64], 1, at_pause[i], "R4 clear at a quiescent point");
    end
    command(COMMAND_CLEAR, "R4 clear at a quiescent point");
    for (int w = 0; w < 4; w++) begin
      counter_value(watch_bank[w], watch_index[w], 0, value, "R4 clear at a quiescent point");
      `CHECK(value == 0, "R4 clear at a quiescent point", $sformatf("live %0d after clear", value));
      counter_value(watch_bank[w], watch_index[w], 1, value, "R4 clear at a quiescent point");
      `CHECK(value == 0, "R4 clear at a quiescent point", $sformatf("snapshot %0d after clear", value));
      last_snapshot[w] = 0;
    end

    play(pause_line, stim_length, 1'b0);
    core_cycles(100);
    for (int probe = 0; probe < 3 && play_line < stim_length - 300; probe++) begin
      snapshot_probe(probe % 4, 1'b0);
    end
    read_polling(stim_length);
    wait_play_done();
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, "PEER", $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));

    // Snapshot at the pause plus live after the clear make the expected total, so no count was lost or doubled
    for (int i = 0; i < COUNTERS; i++) begin
      int bank = expect_mem[i][79:72];
      int index = expect_mem[i][71:64];
      logic [63:0] live;
      logic [63:0] expected = expect_mem[i][63:0];
      counter_value(bank, index, 0, live, "R3 R4 R9 snapshots counters");
      `CHECK(at_pause[i] + live == expected, "R3 R4 R9 snapshots counters",
             $sformatf("bank %0d index %0d: snapshot at pause %0d + live after clear %0d, expected total %0d", bank,
                       index, at_pause[i], live, expected));
    end

    // Second pass: snapshot commands aimed around epoch ticks while the stimulus loops
    restart_core(encoding, "R13 snapshot sweep");
    foreach (last_snapshot[i]) last_snapshot[i] = 0;
    fork
      begin
        for (int loop = 0; loop < 3; loop++) play(0, stim_length, 1'b1);
      end
      snapshot_sweep(16, 13);
    join

    // Third pass: clear while the busy counters are updated
    restart_core(encoding, "R4 clear under traffic");
    clear_line = stim_length * 7 / 10;
    play(0, stim_length, 1'b0);
    wait_line(clear_line);
    command(COMMAND_SNAPSHOT, "R4 clear under traffic");
    for (int w = 0; w < 4; w++) begin
      counter_value(watch_bank[w], watch_index[w], 1, before_clear[w], "R4 clear under traffic");
    end
    command(COMMAND_CLEAR, "R4 clear under traffic");
    for (int w = 0; w < 4; w++) begin
      counter_value(watch_bank[w], watch_index[w], 0, after_clear[w], "R4 clear under traffic");
    end
    wait_play_done();
    drain();
    for (int w = 0; w < 4; w++) begin
      logic [63:0] total = expected_count(watch_bank[w], watch_index[w]);
      counter_value(watch_bank[w], watch_index[w], 0, value, "R4 clear under traffic");
      `CHECK(before_clear[w] > 0, "R4 clear under traffic",
             $sformatf("bank %0d index %0d had not moved before the clear", watch_bank[w], watch_index[w]));
      `CHECK(value + before_clear[w] <= total && value >= after_clear[w], "R4 clear under traffic",
             $sformatf("bank %0d index %0d: snapshot before clear %0d, live after clear %0d, final %0d, total %0d",
                       watch_bank[w], watch_index[w], before_clear[w], after_clear[w], value, total));
    end
    note($sformatf("clear under traffic at line %0d", clear_line));
    `CHECK(snapshot_read_max_waits <= READ_WAIT_PLAN, "R13 snapshot read wait",
           $sformatf("longest snapshot read %0d wait states, planned %0d", snapshot_read_max_waits, READ_WAIT_PLAN));
    note($sformatf("longest snapshot read %0d wait states", snapshot_read_max_waits));

    // Fourth pass: the same traffic against the same snapshot, one cycle later in each trial
    cut_sweep(encoding);
  endtask

  // A core reset clears the lock of every lane at one clk_core edge. The four lock bits cross through alike
  // synchronisers, which the simulation resolves alike, so the first STATUS read that shows a lane unlocked
  // must show all four unlocked. rst_core_n falls after each of the four clk_core edges of a clk_fab cycle in
  // turn, so that one of the four resets has a clk_fab edge between any two neighbouring clk_core edges.
  task automatic lock_loss_phases(input int encoding);
    string name = "core reset clears every lock at once";
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] status;
      int polls = 0;
      int first_clear = -1;
      restart_core(encoding, name);
      play(0, stim_length, 1'b0);
      do begin
        read_ok(ADDRESS_STATUS, status, name);
        polls++;
      end while (status[3:0] != 4'hF && polls < READY_POLL_LIMIT);
      `CHECK(status[3:0] == 4'hF, name, $sformatf("phase %0d: STATUS %08h, the lanes never all locked", phase,
                                                  status));
      for (int i = 0; i < LOCK_LOSS_READS; i++) begin
        ahb_requests.push_back(bench_bus::request(ADDRESS_STATUS, 1'b0, 32'h0));
      end
      fork
        ahb_run(1'b0);
        begin
          fab_cycles(4);
          core_cycles(phase + 1);
          #(core_period * 0.3);
          rst_core_n = 1'b0;
        end
      join
      play_mode = PLAY_IDLE;
      foreach (ahb_responses[i]) begin
        if (first_clear < 0 && ahb_responses[i].rdata[3:0] != 4'hF) first_clear = i;
      end
      `CHECK(first_clear > 0 && ahb_responses[first_clear].rdata[3:0] == 4'h0, name,
             $sformatf("phase %0d: STATUS[3:0] %b in read %0d of %0d, the first to show a lane unlocked", phase,
                       first_clear < 0 ? 4'hF : ahb_responses[first_clear].rdata[3:0], first_clear, LOCK_LOSS_READS));
      note($sformatf("phase %0d: every lock bit clear from read %0d of the STATUS burst", phase, first_clear));
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    localparam int EPOCH_RESETS = 37;
    int encoding;
    int snaps;
    int expected_snaps;
    int ticks_base;
    int snaps_mark;
    int ticks_mark;
    int commands = 0;
    logic [31:0] value32;
    logic [63:0] value;
    logic [63:0] lock_count;
    bit seen_not_ready;
    bench_response_t in_flight;
    realtime reset_time;

    encoding = stim_encoding;
    choose_watch();
    start_design(encoding);

    // Core reset in the first stretch of traffic, with a counter read in flight
    after_mem[0] = 32'hFFFF_FFFF;
    $readmemh({case_folder(), "resets.after.hex"}, after_mem);
    after_line = int'(after_mem[0]);
    `CHECK(after_mem[0] != 32'hFFFF_FFFF && after_line > 0 && after_line < stim_length, "FILES",
          "resets.after.hex missing or beyond the stimulus");
    if (bench_log::errors != 0) bench_log::abort("case files unusable");
    play(0, after_line, 1'b0);
    wait_line(after_line / 2);
    fork
      ahb_single(bench_bus::counter_address(watch_bank[0], watch_index[0], 0, 0), 1'b0, 32'h0, 3'd2, in_flight);
      begin
        fab_cycles(2);
        set_core_reset(1'b0);
        reset_time = $realtime;
      end
    join
    fab_cycles(1);
    `CHECK(in_flight.end_time < reset_time || in_flight.error, "R14 access in flight at core reset",
           $sformatf("counter read from %0.1f ns, in flight when the core reset started at %0.1f ns, answered OKAY",
                     in_flight.address_time, reset_time));
    note($sformatf("counter read in flight at core reset answered %s after %0d wait states",
                   in_flight.error ? "ERROR" : "OKAY", in_flight.waits));

    // Core side refused during the reset, configuration writes complete at once
    expect_error(ADDRESS_SNAP_COUNT, 1'b0, 3'd2, "R14 core side in core reset", "SNAP_COUNT read in core reset");
    expect_error(ADDRESS_COMMAND, 1'b1, 3'd2, "R14 core side in core reset", "COMMAND write in core reset");
    expect_error(bench_bus::counter_address(9, 0, 0, 0), 1'b0, 3'd2, "R14 core side in core reset",
                 "counter read in core reset");
    read_ok(ADDRESS_STATUS, value32, "R14 core side in core reset");
    `CHECK(value32[5], "R14 core side in core reset", $sformatf("STATUS %08h in core reset", value32));
    `CHECK(value32[6], "STATUS[6] until the configuration is taken", $sformatf("STATUS %08h in core reset", value32));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b1, ~encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b1, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b0, encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b1, encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_run(1'b0);
    // CONFIG completes at once while the core is in reset, and EPOCH because no earlier EPOCH write is in transfer
    for (int i = 0; i < 4; i++) begin
      `CHECK(!ahb_responses[i].error && ahb_responses[i].waits == 0, "S3 configuration writes in core reset",
             $sformatf("write %0d: %0s after %0d wait states", i, ahb_responses[i].error ? "ERROR" : "OKAY",
                       ahb_responses[i].waits));
    end
    `CHECK(ahb_responses[4].rdata == {30'b0, 1'b1, encoding[0]}, "S3 configuration writes in core reset",
          $sformatf("CONFIG reads %08h after the writes", ahb_responses[4].rdata));

    // Release, with a core-side read and a configuration read in the first clk_fab cycle after it. The lanes
    // carry nothing from here until the second stretch, which the core must see as from a fresh start.
    play_mode = PLAY_IDLE;
    set_core_reset(1'b1);
    fab_drive_point();
    ahb_requests.push_back(bench_bus::request(ADDRESS_SNAP_COUNT, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_run(1'b1);
    `CHECK(ahb_responses[0].error && ahb_responses[0].waits == ERROR_WAITS, "R14 first access after core reset",
           $sformatf("SNAP_COUNT read before STATUS[5] fell answered %s after %0d wait states",
                     ahb_responses[0].error ? "ERROR" : "OKAY", ahb_responses[0].waits));
    `CHECK(!ahb_responses[1].error && ahb_responses[1].rdata == {30'b0, 1'b1, encoding[0]},
          "R14 first access after core reset", $sformatf("CONFIG read gave %08h", ahb_responses[1].rdata));
    wait_core_ready("R14 core ready after reset");
    snap_count(snaps, "R14 core ready after reset");
    `CHECK(snaps == 0, "R14 core ready after reset", $sformatf("SNAP_COUNT %0d after core reset", snaps));

    // The second stretch: every lane relocks and every counter and peer report is that of a fresh start
    load_expected({case_folder(), "resets.after"});
    peer_seen = 0;
    peer_check_name = "S5 peer reports after core reset";
    peer_check_on = 1'b1;
    play(after_line, stim_length, 1'b1);
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, peer_check_name,
          $sformatf("%0d peer reports seen after the core reset, %0d expected", peer_seen, peer_length));
    check_counters("S5 counters after core reset", 0, 1'b0);
    load_expected({case_folder(), "resets"});
    peer_check_name = "PEER";

    // A 1 ns pulse on rst_core_n with the lanes valid
    play_mode = PLAY_FILL;
    command(COMMAND_SNAPSHOT, "S4 short core reset pulse");
    core_cycles(200);
    counter_value(0, 2, 0, lock_count, "S4 short core reset pulse");
    snap_count(snaps, "S4 short core reset pulse");
    note($sformatf("before the pulse: lane 0 locks %0d, SNAP_COUNT %0d", lock_count, snaps));
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    #(1.0);
    rst_core_n = 1'b1;
    core_release_edge = core_edge + CORE_RELEASE_EDGE;
    core_release_time = $realtime;
    seen_not_ready = 1'b0;
    for (int i = 0; i < 12; i++) begin
      ahb_requests.push_back(bench_bus::request(ADDRESS_STATUS, 1'b0, 32'h0));
    end
    ahb_run(1'b0);
    foreach (ahb_responses[i]) if (ahb_responses[i].rdata[5]) seen_not_ready = 1'b1;
    `CHECK(seen_not_ready, "S4 short core reset pulse", "STATUS[5] never rose after a 1 ns rst_core_n pulse");
    wait_core_ready("S4 short core reset pulse");
    snap_count(snaps, "S4 short core reset pulse");
    `CHECK(snaps == 0, "S4 short core reset pulse", $sformatf("SNAP_COUNT %0d after the pulse", snaps));
    for (int bank = 0; bank < 8; bank += 4) begin
      for (int index = 0; index < 16; index++) begin
        for (int copy = 0; copy < 2; copy++) begin
          counter_value(bank, index, copy, value, "S4 short core reset pulse");
          `CHECK(value == 0, "S4 short core reset pulse", $sformatf("bank %0d index %0d copy %0d %0d after the pulse",
                                                                   bank, index, copy, value));
        end
      end
    end
    play_mode = PLAY_IDLE;

    lock_loss_phases(encoding);

    // Whole case with a ref reset and a fab reset in mid-traffic
    restart_core(encoding, "R6 resets alone");
    set_epoch(EPOCH_RESETS, "R6 resets alone");
    ticks_base = model_ticks;
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b0);

    // R18 checks one snapshot per tick; R6 checks bounds that only a snapshot nobody asked for can break
    wait_line(stim_length / 4);
    wait_between_ticks();
    snap_count(snaps, "R18 one snapshot per tick");
    `CHECK(snaps == model_ticks - ticks_base, "R18 one snapshot per tick",
           $sformatf("SNAP_COUNT %0d after %0d ticks", snaps, model_ticks - ticks_base));
    snaps_mark = snaps;
    ticks_mark = model_ticks;
    read_ok(ADDRESS_EPOCH_TIME_LO, value32, "R6 ref reset alone");
    set_ref_reset(1'b0);
    ref_cycles(6);
    begin
      bench_response_t response;
      ahb_single(ADDRESS_EPOCH, 1'b1, EPOCH_RESETS, 3'd2, response);
      `CHECK(!response.error && response.waits == 0, "R14 EPOCH write in ref reset",
            $sformatf("EPOCH write in ref reset: %s after %0d wait states", response.error ? "ERROR" : "OKAY",
                      response.waits));
      epoch_register = EPOCH_RESETS;
    end
    ref_cycles(10);
    begin
      logic [31:0] status;
      read_ok(ADDRESS_STATUS, status, "R6 ref reset alone");
      `CHECK(status[6], "STATUS[6] until the configuration is taken", $sformatf("STATUS %08h in ref reset", status));
    end
    snap_count(snaps, "R6 ref reset alone");
    `CHECK(snaps == snaps_mark, "R6 ref reset alone",
           $sformatf("SNAP_COUNT %0d in ref reset, %0d before it", snaps, snaps_mark));
    read_expect(ADDRESS_EPOCH_TIME_LO, value32, "R6 ref reset alone");
    set_ref_reset(1'b1);
    fab_drive_point();
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b1, EPOCH_RESETS));
    ahb_run(1'b1);
    `CHECK(!ahb_responses[0].error && ahb_responses[0].rdata == EPOCH_RESETS && !ahb_responses[1].error,
          "R7 first access after rst_ref_n", $sformatf("EPOCH read %08h%0s", ahb_responses[0].rdata,
                                                       ahb_responses[0].error ? " ERROR" : ""));
    follow_ref_release("R6 ref reset alone");
    wait_line(stim_length / 2);
    wait_between_ticks();
    snap_count(snaps, "R6 ref reset alone");
    `CHECK(snaps - snaps_mark <= model_ticks - ticks_mark, "R6 ref reset alone",
           $sformatf("SNAP_COUNT rose by %0d over a ref reset with %0d ticks", snaps - snaps_mark,
                     model_ticks - ticks_mark));
    `CHECK(snaps == model_ticks - ticks_base, "R18 one snapshot per tick",
           $sformatf("SNAP_COUNT %0d after %0d ticks around a ref reset", snaps, model_ticks - ticks_base));
    read_ok(ADDRESS_EPOCH_TIME_LO, value32, "R6 ref reset alone");
    `CHECK(value32 != 0 && value32 % EPOCH_RESETS == 0 && value32 <= ref_count, "R18 count restarts at release",
          $sformatf("EPOCH_TIME %0d with %0d clk_ref cycles since release", value32, ref_count));

    // Fab reset with a COMMAND in flight: carried out at most once
    command(COMMAND_SNAPSHOT, "R6 fab reset alone");
    commands++;
    wait_between_ticks();
    snap_count(snaps_mark, "R6 fab reset alone");
    ticks_mark = model_ticks;
    fab_drive_point();
    ahb_drive_address(bench_bus::request(ADDRESS_COMMAND, 1'b1, COMMAND_SNAPSHOT));
    fab_drive_point();
    ahb_hwdata = COMMAND_SNAPSHOT;
    ahb_drive_idle();
    set_fab_reset(1'b0);
    fab_cycles(10);
    set_fab_reset(1'b1);
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b0, 32'h0));
    ahb_run(1'b1);
    `CHECK(!ahb_responses[0].error && ahb_responses[0].rdata == {30'b0, 1'b1, encoding[0]},
          "R7 first access after rst_fab_n", $sformatf("CONFIG read %08h", ahb_responses[0].rdata));
    `CHECK(!ahb_responses[1].error && ahb_responses[1].rdata == EPOCH_RESETS, "R7 first access after rst_fab_n",
          $sformatf("EPOCH read %08h", ahb_responses[1].rdata));
    wait_between_ticks();
    snap_count(snaps, "R6 fab reset alone");
    `CHECK(snaps - snaps_mark <= model_ticks - ticks_mark + 1, "R6 fab reset alone",
           $sformatf("SNAP_COUNT rose by %0d over a fab reset with %0d ticks and one command cut by it",
                     snaps - snaps_mark, model_ticks - ticks_mark));
    expected_snaps = model_ticks - ticks_base + commands;
    `CHECK(snaps == expected_snaps || snaps == expected_snaps + 1, "R18 one snapshot per tick",
           $sformatf("SNAP_COUNT %0d, expected %0d or %0d with the command cut by the reset", snaps, expected_snaps,
                     expected_snaps + 1));
    if (snaps == expected_snaps + 1) commands++;
    snaps_mark = snaps;
    ticks_mark = model_ticks;

    // Fab reset with a counter read in flight, which must not hang the core side
    wait_line(stim_length * 3 / 4);
    wait_between_ticks();
    snap_count(snaps_mark, "R6 fab reset alone");
    ticks_mark = model_ticks;
    fab_drive_point();
    ahb_drive_address(bench_bus::request(bench_bus::counter_address(watch_bank[0], watch_index[0], 0, 0), 1'b0, 32'h0));
    fab_drive_point();
    ahb_drive_idle();
    set_fab_reset(1'b0);
    fab_cycles(10);
    set_fab_reset(1'b1);
    counter_value(watch_bank[1], watch_index[1], 0, value, "R6 fab reset alone");

    wait_play_done();
    set_epoch(0, "R6 resets alone");
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, "PEER", $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));
    snap_count(snaps, "R6 fab reset alone");
    `CHECK(snaps - snaps_mark <= model_ticks - ticks_mark, "R6 fab reset alone",
           $sformatf("SNAP_COUNT rose by %0d over a fab reset with a read in flight and %0d ticks",
                     snaps - snaps_mark, model_ticks - ticks_mark));
    `CHECK(snaps == model_ticks - ticks_base + commands, "R18 one snapshot per tick",
           $sformatf("SNAP_COUNT %0d, expected %0d", snaps, model_ticks - ticks_base + commands));
    check_counters("R6 R7 R14 resets counters", 0, 1'b0);

    // A fab reset keeps the core's configuration, here a non-default one
    write_ok(ADDRESS_CONFIG, {30'b0, 1'b0, encoding[0]}, "S2 fab reset keeps configuration");
    fab_cycles(8);
    set_fab_reset(1'b0);
    fab_cycles(6);
    set_fab_reset(1'b1);
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_run(1'b1);
    `CHECK(!ahb_responses[0].error && ahb_responses[0].rdata == {30'b0, 1'b0, encoding[0]},
          "S2 fab reset keeps configuration", $sformatf("CONFIG reads %08h after a fab reset", ahb_responses[0].rdata));
    begin
      logic [63:0] prior [8];
      logic [63:0] later [8];
      longint moved = 0;
      for (int k = 0; k < 8; k++) counter_value(4 + k % 4, k / 4, 0, prior[k], "S2 fab reset keeps configuration");
      play(0, stim_length / 5, 1'b1);
      drain();
      for (int k = 0; k < 8; k++) begin
        counter_value(4 + k % 4, k / 4, 0, later[k], "S2 fab reset keeps configuration");
        `CHECK(later[k] == prior[k], "S2 fab reset keeps configuration",
              $sformatf("bank %0d index %0d moved with MONITOR_ENABLE 0", 4 + k % 4, k / 4));
      end

      // First-cycle write after another fab reset turns counting back on
      set_fab_reset(1'b0);
      fab_cycles(6);
      set_fab_reset(1'b1);
      ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b1, encoding[0]}));
      ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
      ahb_run(1'b1);
      `CHECK(!ahb_responses[0].error && ahb_responses[1].rdata == {30'b0, 1'b1, encoding[0]},
            "R7 first access after rst_fab_n", $sformatf("CONFIG reads %08h after a first-cycle write",
                                                         ahb_responses[1].rdata));
      play(0, stim_length / 5, 1'b1);
      drain();
      for (int k = 0; k < 8; k++) begin
        counter_value(4 + k % 4, k / 4, 0, later[k], "R7 first access after rst_fab_n");
        moved += later[k] - prior[k];
      end
      `CHECK(moved > 0, "R7 first access after rst_fab_n", "no ordered set counted after the first-cycle write");
    end

    // CONFIG taken after a core reset is no encoding change, whatever its ENCODING
    play_mode = PLAY_IDLE;
    configure(1, 1'b1, "encoding change before a core reset");
    counter_value(4, 14, 0, value, "encoding change before a core reset");
    `CHECK(value == 1, "encoding change before a core reset",
           $sformatf("bank 4 index 14 reads %0d after one change to 64b/66b", value));
    set_core_reset(1'b0);
    reset_time = $realtime;
    core_cycles(2);
    set_core_reset(1'b1);
    note($sformatf("rst_core_n low for %0.1f ns with ENCODING 1", $realtime - reset_time));
    wait_core_ready("no encoding change at a core reset");
    read_expect(ADDRESS_CONFIG, 32'h3, "no encoding change at a core reset");
    for (int pass = 0; pass < 2; pass++) begin
      counter_value(4, 14, 0, value, "no encoding change at a core reset");
      `CHECK(value == 0, "no encoding change at a core reset",
             $sformatf("bank 4 index 14 reads %0d %0s the core reset with ENCODING 1", value,
                       pass == 0 ? "just after" : "200 cycles after"));
      core_cycles(200);
    end
  endtask

  // Registers, every error case, bursts, back-to-back configuration, the high-word latch
  task automatic test_ahb();
    int encoding;
    logic [31:0] value32;
    logic [63:0] value;
    logic [63:0] prior [4];
    logic [63:0] later [4];
    bench_response_t response;
    bench_request_t request;
    longint moved;

    encoding = stim_encoding;
    choose_watch();

    // Reset values with the core still in reset
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ref_n = 1'b0;
    fab_cycles(3);
    set_fab_reset(1'b1);
    ahb_requests.push_back(bench_bus::request(ADDRESS_ID, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_PARAM, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH_TIME_LO, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH_TIME_HI, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_STATUS, 1'b0, 32'h0));
    ahb_run(1'b1);
    epoch_register = 32'h0;
    `CHECK(ahb_responses[0].rdata == ID_VALUE, "AHB reset values", $sformatf("ID %08h", ahb_responses[0].rdata));
    `CHECK(ahb_responses[1].rdata == DATA_VLS, "R20 PARAM", $sformatf("PARAM %08h", ahb_responses[1].rdata));
    `CHECK(ahb_responses[2].rdata == CONFIG_RESET, "AHB reset values", $sformatf("CONFIG %08h", ahb_responses[2].rdata));
    `CHECK(ahb_responses[3].rdata == 0, "AHB reset values", $sformatf("EPOCH %08h", ahb_responses[3].rdata));
    `CHECK(ahb_responses[4].rdata == 0 && ahb_responses[5].rdata == 0, "AHB reset values", "EPOCH_TIME not 0");

    // Neither the core nor the time base has taken its configuration yet
    `CHECK(ahb_responses[6].rdata[6:0] == 7'b110_0000, "AHB reset values",
          $sformatf("STATUS %08h with the core and the time base in reset", ahb_responses[6].rdata));
    foreach (ahb_responses[i]) begin
      `CHECK(!ahb_responses[i].error && ahb_responses[i].waits == 0, "AHB zero-wait fab-side reads",
            $sformatf("read %0d: %0d wait states%s", i, ahb_responses[i].waits, ahb_responses[i].error ? ", ERROR" : ""));
    end
    expect_error(ADDRESS_COMMAND, 1'b0, 3'd2, "AHB error cases", "COMMAND read with the core in reset");
    expect_error(ADDRESS_SNAP_COUNT, 1'b0, 3'd2, "AHB error cases", "SNAP_COUNT read with the core in reset");
    expect_error(ADDRESS_COMMAND, 1'b1, 3'd2, "AHB error cases", "COMMAND write with the core in reset");
    expect_error(bench_bus::counter_address(0, 0, 0, 0), 1'b0, 3'd2, "AHB error cases", "counter read with the core in reset");
    write_ok(ADDRESS_CONFIG, {30'b0, 1'b1, encoding[0]}, "AHB configuration");
    set_ref_reset(1'b1);
    set_core_reset(1'b1);
    wait_core_ready("AHB core ready");
    read_expect(ADDRESS_SNAP_COUNT, 0, "AHB reset values");
    for (int bank = 0; bank < 14; bank += 13) begin
      counter_value(bank, 0, 0, value, "AHB reset values");
      `CHECK(value == 0, "AHB reset values", $sformatf("bank %0d index 0 live %0d after reset", bank, value));
      counter_value(bank, 0, 1, value, "AHB reset values");
      `CHECK(value == 0, "AHB reset values", $sformatf("bank %0d index 0 snapshot %0d after reset", bank, value));
    end

    // The case's traffic, the densest legal, with VLs above DATA_VLS and live reads all the way through
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b0);
    read_polling(stim_length);
    wait_play_done();
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, "PEER", $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));
    check_counters("R9 R20 ahb counters", 0, 1'b0);

    // Error cases
    expect_error(bench_bus::counter_address(9, 0, 0, 0), 1'b1, 3'd2, "AHB error cases", "write to a live counter");
    expect_error(bench_bus::counter_address(9, 0, 1, 1), 1'b1, 3'd2, "AHB error cases", "write to a snapshot counter");
    expect_error(bench_bus::counter_address(13, 63, 0, 0), 1'b1, 3'd2, "AHB error cases", "write to bank 13");
    expect_error(ADDRESS_ID, 1'b0, 3'd0, "AHB error cases", "byte read");
    expect_error(16'h0001, 1'b0, 3'd0, "AHB error cases", "byte read");
    expect_error(ADDRESS_ID, 1'b0, 3'd1, "AHB error cases", "halfword read");
    expect_error(16'h0002, 1'b0, 3'd1, "AHB error cases", "halfword read");
    expect_error(ADDRESS_ID, 1'b0, 3'd3, "AHB error cases", "doubleword read");
    expect_error(ADDRESS_CONFIG, 1'b1, 3'd0, "AHB error cases", "byte write");
    expect_error(ADDRESS_EPOCH, 1'b1, 3'd1, "AHB error cases", "halfword write");
    expect_error(bench_bus::counter_address(9, 0, 0, 0), 1'b0, 3'd1, "AHB error cases", "halfword counter read");
    expect_error(16'h0002, 1'b0, 3'd2, "AHB error cases", "unaligned read");
    expect_error(16'h000A, 1'b1, 3'd2, "AHB error cases", "unaligned write");
    expect_error(bench_bus::counter_address(9, 0, 0, 0) + 16'h1, 1'b0, 3'd2, "AHB error cases", "unaligned counter read");
    expect_error(16'h0024, 1'b0, 3'd2, "AHB error cases", "unmapped read");
    expect_error(16'h0024, 1'b1, 3'd2, "AHB error cases", "unmapped write");
    expect_error(16'h0100, 1'b0, 3'd2, "AHB error cases", "unmapped read");
    expect_error(16'h4000, 1'b0, 3'd2, "AHB error cases", "unmapped read");
    expect_error(16'h7FFC, 1'b0, 3'd2, "AHB error cases", "unmapped read");
    expect_error(bench_bus::counter_address(14, 0, 0, 0), 1'b0, 3'd2, "AHB error cases", "bank 14 read");
    expect_error(bench_bus::counter_address(15, 5, 1, 1), 1'b0, 3'd2, "AHB error cases", "bank 15 read");
    expect_error(bench_bus::counter_address(0, 16, 0, 0), 1'b0, 3'd2, "AHB error cases", "bank 0 index 16 read");
    expect_error(bench_bus::counter_address(12, 127, 1, 0), 1'b0, 3'd2, "AHB error cases", "bank 12 index 127 read");
    expect_error(bench_bus::counter_address(13, 64, 0, 0), 1'b0, 3'd2, "AHB error cases", "bank 13 index 64 read");
    expect_error(ADDRESS_COMMAND, 1'b0, 3'd2, "AHB error cases", "COMMAND read");
    expect_error(ADDRESS_ID, 1'b1, 3'd2, "AHB error cases", "write to ID");
    expect_error(ADDRESS_PARAM, 1'b1, 3'd2, "AHB error cases", "write to PARAM");
    expect_error(ADDRESS_STATUS, 1'b1, 3'd2, "AHB error cases", "write to STATUS");
    expect_error(ADDRESS_SNAP_COUNT, 1'b1, 3'd2, "AHB error cases", "write to SNAP_COUNT");
    expect_error(ADDRESS_EPOCH_TIME_LO, 1'b1, 3'd2, "AHB error cases", "write to EPOCH_TIME_LO");
    expect_error(ADDRESS_EPOCH_TIME_HI, 1'b1, 3'd2, "AHB error cases", "write to EPOCH_TIME_HI");

    // Nothing moved by the refused transfers
    read_expect(ADDRESS_ID, ID_VALUE, "AHB error changes nothing");
    read_expect(ADDRESS_CONFIG, {30'b0, 1'b1, encoding[0]}, "AHB error changes nothing");
    read_expect(ADDRESS_EPOCH, 0, "AHB error changes nothing");
    read_expect(ADDRESS_SNAP_COUNT, 0, "AHB error changes nothing");
    counter_value(9, 0, 0, value, "AHB error changes nothing");
    `CHECK(value == expected_count(9, 0), "AHB error changes nothing", $sformatf("bank 9 index 0 live %0d", value));
    counter_value(13, 63, 0, value, "AHB error changes nothing");
    `CHECK(value == expected_count(13, 63), "AHB error changes nothing", $sformatf("bank 13 index 63 live %0d", value));

    // IDLE, BUSY, unselected, burst and sideband variations
    request = bench_bus::request(ADDRESS_ID, 1'b0, 32'h0);
    request.trans = HTRANS_IDLE;
    ahb_requests.push_back(request);
    request.trans = HTRANS_BUSY;
    ahb_requests.push_back(request);
    request = bench_bus::request(ADDRESS_CONFIG, 1'b1, 32'h0);
    request.select = 1'b0;
    ahb_requests.push_back(request);
    ahb_run(1'b0);
    read_expect(ADDRESS_CONFIG, {30'b0, 1'b1, encoding[0]}, "AHB unselected write ignored");
    for (int i = 0; i < 4; i++) begin
      request = bench_bus::request(16'(4 * i), 1'b0, 32'h0);
      request.trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      request.burst = 3'd3;
      request.prot = 4'b0000;
      request.lock = 1'b1;
      ahb_requests.push_back(request);
      if (i == 1) begin
        request.trans = HTRANS_BUSY;
        request.address = 16'h0008;
        ahb_requests.push_back(request);
      end
    end
    ahb_run(1'b0);
    `CHECK(ahb_responses[0].rdata == ID_VALUE && ahb_responses[1].rdata == DATA_VLS &&
          ahb_responses[3].rdata == {30'b0, 1'b1, encoding[0]} && ahb_responses[4].rdata == 0,
          "AHB burst as single transfers", $sformatf("INCR4 read %08h %08h %08h %08h", ahb_responses[0].rdata,
                                                     ahb_responses[1].rdata, ahb_responses[3].rdata,
                                                     ahb_responses[4].rdata));

    // Wide counter: the high word comes from the latch of the low read, a high read without one goes to the core
    play(0, stim_length / 3, 1'b0);
    wait_line(stim_length / 6);
    ahb_single(bench_bus::counter_address(watch_bank[0], watch_index[0], 0, 0), 1'b0, 32'h0, 3'd2, response);
    value[31:0] = response.rdata;
    core_cycles(300);
    ahb_single(bench_bus::counter_address(watch_bank[0], watch_index[0], 0, 1), 1'b0, 32'h0, 3'd2, response);
    `CHECK(!response.error && response.waits == 0 && response.rdata == 0, "R19 wide counter latch",
          $sformatf("high word after the low word: %08h after %0d wait states", response.rdata, response.waits));
    ahb_single(bench_bus::counter_address(watch_bank[1], watch_index[1], 1, 1), 1'b0, 32'h0, 3'd2, response);
    `CHECK(!response.error && response.waits > 0, "R19 wide counter latch",
          $sformatf("high word with no matching latch answered after %0d wait states", response.waits));
    ahb_single(bench_bus::counter_address(watch_bank[0], watch_index[0], 0, 1), 1'b0, 32'h0, 3'd2, response);
    `CHECK(!response.error && response.waits > 0, "R19 wide counter latch",
          $sformatf("high word after the latch moved answered after %0d wait states", response.waits));
    read_ok(ADDRESS_EPOCH_TIME_LO, value32, "R19 wide counter latch");
    read_expect(ADDRESS_EPOCH_TIME_HI, 0, "R19 wide counter latch");
    wait_play_done();
    drain();

    // A second CONFIG write right after the first waits until the core has taken the first
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b0, encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b1, encoding[0]}));
    ahb_run(1'b0);
    `CHECK(!ahb_responses[0].error && ahb_responses[0].waits == 0 && !ahb_responses[1].error &&
           ahb_responses[1].waits >= CONFIG_SECOND_WAITS_MIN && ahb_responses[1].waits <= CONFIG_SECOND_WAITS_MAX,
           "R14 second CONFIG write",
           $sformatf("CONFIG writes back to back: %0d and %0d wait states, expected 0 and %0d to %0d",
                     ahb_responses[0].waits, ahb_responses[1].waits, CONFIG_SECOND_WAITS_MIN, CONFIG_SECOND_WAITS_MAX));
    read_expect(ADDRESS_CONFIG, {30'b0, 1'b1, encoding[0]}, "R14 second CONFIG write");

    // Configuration writes back to back: the core must end with the last one, counting off
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b0, encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b1, 32'h1234));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b1, encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b1, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b1, {30'b0, 1'b0, encoding[0]}));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_STATUS, 1'b0, 32'h0));
    ahb_run(1'b0);
    for (int i = 0; i < 5; i++) begin
      `CHECK(!ahb_responses[i].error, "R14 configuration writes back to back", $sformatf("write %0d ERROR", i));
    end
    `CHECK(ahb_responses[5].rdata == {30'b0, 1'b0, encoding[0]} && ahb_responses[6].rdata == 0,
          "R14 configuration writes back to back",
          $sformatf("CONFIG %08h EPOCH %08h after the writes", ahb_responses[5].rdata, ahb_responses[6].rdata));
    begin
      int polls = 0;
      do begin
        read_ok(ADDRESS_STATUS, value32, "R14 configuration writes back to back");
        polls++;
      end while (value32[6] && polls < STATUS_POLL_LIMIT);
      `CHECK(!value32[6], "R14 configuration writes back to back", $sformatf("STATUS %08h still pending", value32));
      note($sformatf("configuration taken after %0d STATUS reads", polls));
    end
    for (int w = 0; w < 4; w++) counter_value(watch_bank[w], watch_index[w], 0, prior[w], "R14 configuration writes back to back");
    counter_value(4, 14, 0, value, "R14 configuration writes back to back");
    `CHECK(value == expected_count(4, 14), "R14 configuration writes back to back",
          $sformatf("encoding changes %0d after writes of one ENCODING value", value));
    play(0, stim_length / 3, 1'b1);
    drain();
    for (int w = 0; w < 4; w++) begin
      counter_value(watch_bank[w], watch_index[w], 0, later[w], "R14 configuration writes back to back");
      `CHECK(later[w] == prior[w], "R14 configuration writes back to back",
            $sformatf("bank %0d index %0d moved with MONITOR_ENABLE 0 last written", watch_bank[w], watch_index[w]));
    end
    write_ok(ADDRESS_CONFIG, {30'b0, 1'b1, encoding[0]}, "R14 configuration writes back to back");
    play(0, stim_length / 3, 1'b1);
    drain();
    moved = 0;
    for (int w = 0; w < 4; w++) begin
      counter_value(watch_bank[w], watch_index[w], 0, later[w], "R14 configuration writes back to back");
      moved += later[w] - prior[w];
    end
    `CHECK(moved > 0, "R14 configuration writes back to back", "counting did not resume with MONITOR_ENABLE 1");
  endtask

  // Error storm on bank 13. The case gives the storm's first and end lines and, every cut_step lines, the
  // count of each of bank 13's counters over the updates that the stimulus has carried before that line.
  localparam int CUT_DEPTH = 1 << 16;
  localparam int ERROR_COUNTERS = 64;
  localparam int STORM_COUNTERS_MAX = 14;
  localparam int STORM_SETTLE_LINES = 160;
  localparam int STORM_SNAPSHOTS = 2;
  localparam int STORM_EPOCH = 19;
  localparam int STORM_TICKS = 12;
  localparam int STORM_LIVE_READS_MIN = 6;
  localparam int STORM_SNAPSHOT_READS_MIN = 2;
  localparam int STORM_LANE_READS_MIN = 16;
  localparam real STORM_WATCHDOG_US = 60.0;

  logic [31:0] window_mem [7];
  logic [31:0] cut_mem [CUT_DEPTH];
  int storm_first = 0;
  int storm_end = 0;
  int cut_step = 1;
  int cut_rows = 1;
  int bursts_first = 0;
  int bursts_end = 0;
  int runs_first = 0;
  int runs_end = 0;

  task automatic load_storm(input string prefix);
    int errors_before = bench_log::errors;
    foreach (window_mem[i]) window_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < CUT_DEPTH; i++) cut_mem[i] = 32'hFFFF_FFFF;
    $readmemh({prefix, ".window.hex"}, window_mem);
    $readmemh({prefix, ".cut.hex"}, cut_mem);
    `CHECK(window_mem[4] != 32'hFFFF_FFFF && window_mem[2] != 0 && window_mem[0] < window_mem[1] &&
           window_mem[1] <= window_mem[3] && window_mem[3] < window_mem[4] && int'(window_mem[4]) < stim_length,
           "FILES", {prefix, ".window.hex missing or beyond the stimulus"});
    if (bench_log::errors == errors_before) begin
      storm_first = int'(window_mem[0]);
      storm_end = int'(window_mem[1]);
      cut_step = int'(window_mem[2]);
      bursts_first = int'(window_mem[3]);
      bursts_end = int'(window_mem[4]);
      runs_first = int'(window_mem[5]);
      runs_end = int'(window_mem[6]);
      cut_rows = (stim_length + cut_step - 1) / cut_step + 1;
      `CHECK(cut_rows * ERROR_COUNTERS <= CUT_DEPTH, "FILES", {prefix, ".cut.hex longer than the bench's memory"});
    end
    if (bench_log::errors == errors_before) begin
      int last = (cut_rows - 1) * ERROR_COUNTERS;
      `CHECK(cut_mem[last + ERROR_COUNTERS - 1] != 32'hFFFF_FFFF &&
             (last + ERROR_COUNTERS == CUT_DEPTH || cut_mem[last + ERROR_COUNTERS] == 32'hFFFF_FFFF), "FILES",
             $sformatf("%s.cut.hex does not hold %0d rows", prefix, cut_rows));
      for (int index = 0; index < ERROR_COUNTERS; index++) begin
        `CHECK(64'(cut_mem[last + index]) == expected_count(13, index), "FILES",
               $sformatf("%s.cut.hex ends with %0d for bank 13 index %0d, expected total %0d", prefix,
                         cut_mem[last + index], index, expected_count(13, index)));
      end
    end
    if (bench_log::errors != errors_before) bench_log::abort("storm files unusable");
  endtask

  // Bank 13's updates that the stimulus can have carried before this line
  function automatic logic [63:0] cut_bound(input int index, input int line);
    int row = (line + cut_step - 1) / cut_step;
    if (row > cut_rows - 1) row = cut_rows - 1;
    return 64'(cut_mem[row * ERROR_COUNTERS + index]);
  endfunction

  // Counters read in the storm, and what each read must respect
  int storm_watch [$];
  logic [63:0] storm_live_last [ERROR_COUNTERS];
  logic [63:0] storm_floor [ERROR_COUNTERS];
  logic [63:0] storm_snapshot_last [COUNTERS];
  int storm_live_waits = 0;
  int storm_snapshot_waits = 0;
  int storm_live_reads [ERROR_COUNTERS];
  int storm_snapshot_reads [ERROR_COUNTERS];
  int storm_lone_reads = 0;
  int storm_settled_reads = 0;
  logic [63:0] lane_live_last [COUNTERS];

  // Each snapshot is taken inside its window, and holds no update that the stimulus carried after line_to
  realtime snapshot_from [$];
  realtime snapshot_to [$];
  int snapshot_line_to [$];

  // Live reads of bank 13 by end time, and the snapshot epoch in which each counter was last read settled
  realtime live_times [ERROR_COUNTERS][$];
  logic [63:0] live_values [ERROR_COUNTERS][$];
  int settled_epoch [COUNTERS];
  logic [63:0] settled_value [COUNTERS];

  // A snapshot taken after this time holds at least the live reads that ended before it
  function automatic logic [63:0] live_before(input int index, input realtime limit);
    logic [63:0] value = 0;
    foreach (live_times[index][i]) if (live_times[index][i] < limit) value = live_values[index][i];
    return value;
  endfunction

  typedef struct {
    int bank;
    int index;
    int copy;
    bit pair;
  } storm_read_t;

  storm_read_t storm_plan [$];

  // A pair is the low word and then the high word from its latch; otherwise the high word is read alone
  function automatic void plan_read(input int index, input int copy, input bit pair, input int bank = 13);
    storm_read_t read;
    read.bank = bank;
    read.index = index;
    read.copy = copy;
    read.pair = pair;
    storm_plan.push_back(read);
  endfunction

  // Lane banks B take ordered sets in the storm; their snapshot copies are read after each SNAPSHOT command
  function automatic void plan_set_snapshots();
    for (int bank = 4; bank < 8; bank++) begin
      for (int index = 0; index < 4; index++) plan_read(index, 1, 1'b1, bank);
    end
  endfunction

  function automatic void storm_live(input int index, input logic [63:0] value, input bench_response_t low,
                                     input string where);
    logic [63:0] sent = cut_bound(index, low.line);
    if (low.waits > storm_live_waits) storm_live_waits = low.waits;
    if (low.line < storm_end) storm_live_reads[index]++;
    `CHECK(value >= storm_live_last[index], "storm live read order",
           $sformatf("%s: %0d after %0d", where, value, storm_live_last[index]));
    `CHECK(value >= storm_floor[index], "storm live read after a snapshot read",
           $sformatf("%s: %0d, below the snapshot copy %0d read before it", where, value, storm_floor[index]));
    `CHECK(value <= sent, "storm live read within the updates sent",
           $sformatf("%s: %0d, and the stimulus has carried %0d", where, value, sent));
    storm_live_last[index] = value;
    live_times[index].push_back(low.end_time);
    live_values[index].push_back(value);
  endfunction

  // The read returns the copy of the last snapshot before it is granted, somewhere between its address phase and
  // its answer. It is settled when no snapshot window meets that span.
  function automatic void storm_snapshot(input int bank, input int index, input logic [63:0] value,
                                         input bench_response_t low, input string where);
    int slot = bench_bus::counter_slot(bank, index);
    logic [63:0] floor_value = 0;
    logic [63:0] ceiling = 0;
    int earliest = 0;
    int latest = 0;
    foreach (snapshot_to[w]) if (snapshot_to[w] <= low.address_time) earliest = w + 1;
    foreach (snapshot_from[w]) if (snapshot_from[w] < low.end_time) latest = w + 1;
    `CHECK(value >= storm_snapshot_last[slot], "storm snapshot order",
           $sformatf("%s: %0d after %0d", where, value, storm_snapshot_last[slot]));
    if (bank == 13) begin
      logic [63:0] sent = cut_bound(index, low.line);
      if (earliest > 0) floor_value = live_before(index, snapshot_from[earliest - 1]);
      if (latest > 0) ceiling = cut_bound(index, snapshot_line_to[latest - 1]);
      if (low.waits > storm_snapshot_waits) storm_snapshot_waits = low.waits;
      if (low.line < storm_end) storm_snapshot_reads[index]++;
      `CHECK(value >= floor_value && value <= ceiling && value <= sent, "storm snapshot against the cut",
             $sformatf("%s, snapshot %0d to %0d: %0d, outside %0d (live before) to %0d (carried by the snapshot) and %0d (carried now)",
                       where, earliest, latest, value, floor_value, ceiling, sent));
      if (value > storm_floor[index]) storm_floor[index] = value;
    end else begin
      `CHECK(value <= expected_count(bank, index) && low.waits <= READ_WAIT_PLAN, "storm lane bank snapshot",
             $sformatf("%s: %0d after %0d wait states, total %0d", where, value, low.waits,
                       expected_count(bank, index)));
    end
    if (earliest == latest) begin
      if (settled_epoch[slot] == earliest) begin
        `CHECK(value == settled_value[slot], "S1 storm snapshot read again",
               $sformatf("%s: %0d, then %0d, both after snapshot %0d", where, settled_value[slot], value, earliest));
      end
      settled_epoch[slot] = earliest;
      settled_value[slot] = value;
      storm_settled_reads++;
    end
    storm_snapshot_last[slot] = value;
  endfunction

  function automatic void storm_pair(input storm_read_t read, input bench_response_t low, input bench_response_t high);
    logic [63:0] value = {high.rdata, low.rdata};
    string where = $sformatf("bank %0d index %0d copy %0d answered at line %0d", read.bank, read.index, read.copy,
                             low.line);
    `CHECK(!low.error && !high.error, "storm read answered", {where, " with ERROR"});
    `CHECK(high.waits == 0 && high.rdata == 0, "R19 storm high word latch",
           $sformatf("%s: high word %08h after %0d wait states", where, high.rdata, high.waits));
    if (read.copy == 1) storm_snapshot(read.bank, read.index, value, low, where);
    else if (read.bank == 13) storm_live(read.index, value, low, where);
    else begin
      int slot = bench_bus::counter_slot(read.bank, read.index);
      `CHECK(value >= lane_live_last[slot] && value <= expected_count(read.bank, read.index) &&
             low.waits <= READ_WAIT_PLAN, "storm lane bank live read",
             $sformatf("%s: %0d after %0d wait states, after %0d, total %0d", where, value, low.waits,
                       lane_live_last[slot], expected_count(read.bank, read.index)));
      lane_live_last[slot] = value;
    end
  endfunction

  // A high word alone matches no latch, so it is fetched from the core like a low word
  function automatic void storm_lone(input storm_read_t read, input bench_response_t high);
    string where = $sformatf("bank 13 index %0d copy %0d high word alone, answered at line %0d", read.index, read.copy,
                             high.line);
    `CHECK(!high.error && high.waits > 0 && high.rdata == 0, "R19 storm high word latch",
           $sformatf("%s: %08h after %0d wait states%s", where, high.rdata, high.waits, high.error ? ", ERROR" : ""));
    if (read.copy == 0 && high.waits > storm_live_waits) storm_live_waits = high.waits;
    if (read.copy == 1 && high.waits > storm_snapshot_waits) storm_snapshot_waits = high.waits;
    if (high.line < storm_end) storm_lone_reads++;
  endfunction

  // The planned reads back to back in one sequence, checked once they are all answered
  task automatic storm_reads(input bit start_now);
    int slot = 0;
    ahb_requests.delete();
    foreach (storm_plan[i]) begin
      if (storm_plan[i].pair) begin
        ahb_requests.push_back(bench_bus::request(bench_bus::counter_address(storm_plan[i].bank, storm_plan[i].index,
                                                                             storm_plan[i].copy, 0), 1'b0, 32'h0));
      end
      ahb_requests.push_back(bench_bus::request(bench_bus::counter_address(storm_plan[i].bank, storm_plan[i].index,
                                                                           storm_plan[i].copy, 1), 1'b0, 32'h0));
    end
    ahb_run(start_now);
    foreach (storm_plan[i]) begin
      if (storm_plan[i].pair) begin
        storm_pair(storm_plan[i], ahb_responses[slot], ahb_responses[slot + 1]);
        slot += 2;
      end else begin
        storm_lone(storm_plan[i], ahb_responses[slot]);
        slot += 1;
      end
    end
    storm_plan.delete();
  endtask

  // Every live copy, then one snapshot copy and the live high word of the same counter alone. While epoch ticks
  // fall, every snapshot copy as well, each right after its live copy.
  task automatic storm_sweep(input int sweep, input bit every_snapshot);
    int target = storm_watch[sweep % storm_watch.size()];
    foreach (storm_watch[w]) begin
      plan_read(storm_watch[w], 0, 1'b1);
      if (every_snapshot) plan_read(storm_watch[w], 1, 1'b1);
    end
    plan_read(target, 1, 1'b1);
    plan_read(target, 0, 1'b0);
    storm_reads(1'b0);
  endtask

  // SNAPSHOT, then at once a live read while the old updates drain, the snapshot copies of the lane banks B, every
  // snapshot copy, every live copy and every snapshot copy again, which the updates since the snapshot must have
  // left alone. The lane banks are read again before the next snapshot.
  task automatic storm_command_snapshot(input bit again);
    realtime from;
    if (again) begin
      plan_set_snapshots();
      storm_reads(1'b0);
    end
    from = $realtime;
    command(COMMAND_SNAPSHOT, "storm snapshot");
    snapshot_from.push_back(from);
    snapshot_to.push_back($realtime);
    snapshot_line_to.push_back(play_line);
    `CHECK(play_line > storm_first && play_line < storm_end, "storm snapshot during the storm",
           $sformatf("SNAPSHOT command ended at line %0d, the storm is on lines %0d to %0d", play_line, storm_first,
                     storm_end));
    plan_read(storm_watch[0], 0, 1'b1);
    plan_set_snapshots();
    foreach (storm_watch[w]) plan_read(storm_watch[w], 1, 1'b1);
    foreach (storm_watch[w]) plan_read(storm_watch[w], 0, 1'b1);
    foreach (storm_watch[w]) plan_read(storm_watch[w], 1, 1'b1);
    storm_reads(1'b1);
  endtask

  task automatic test_storm();
    int encoding;
    int commands = 0;
    int snapshots_done = 0;
    int ticks_before = 0;
    int ticks = 0;
    bit ticks_on = 1'b0;
    bit ticks_done = 1'b0;
    int sweep = 0;
    int length;
    int snaps;
    int quiet = -1;
    int errors_before = bench_log::errors;
    string moved = "";

    encoding = stim_encoding;
    load_storm({case_folder(), "storm"});
    length = storm_end - storm_first;

    // The counters that the storm moves, and one beside them that it must leave at zero
    storm_watch.delete();
    snapshot_from.delete();
    snapshot_to.delete();
    snapshot_line_to.delete();
    for (int slot = 0; slot < COUNTERS; slot++) begin
      storm_snapshot_last[slot] = 0;
      settled_epoch[slot] = -1;
      lane_live_last[slot] = 0;
    end
    for (int index = 0; index < ERROR_COUNTERS; index++) begin
      if (expected_count(13, index) != 0) begin
        storm_watch.push_back(index);
        moved = {moved, $sformatf(" %0d", index)};
      end else if (quiet < 0 && index > 0 && expected_count(13, index - 1) != 0) begin
        quiet = index;
      end
      storm_live_last[index] = 0;
      storm_floor[index] = 0;
      storm_live_reads[index] = 0;
      storm_snapshot_reads[index] = 0;
      live_times[index].delete();
      live_values[index].delete();
    end
    `CHECK(storm_watch.size() > 0 && storm_watch.size() <= STORM_COUNTERS_MAX && quiet > 0, "FILES",
           $sformatf("storm case moves %0d of bank 13's counters, expected 1 to %0d", storm_watch.size(),
                     STORM_COUNTERS_MAX));
    if (bench_log::errors != errors_before) bench_log::abort("storm case unusable");
    note($sformatf("storm on lines %0d to %0d, bank 13 indices moved:%s, index %0d read as well", storm_first,
                   storm_end, moved, quiet));
    storm_watch.push_back(quiet);

    fork
      begin
        real limit_us;
        if (!$value$plusargs("storm_watchdog_us=%f", limit_us)) limit_us = STORM_WATCHDOG_US;
        #(limit_us * 1000.0);
        bench_log::abort($sformatf("storm watchdog after %0.1f us", limit_us));
      end
    join_none

    start_design(encoding);
    peer_seen = 0;
    peer_check_name = "storm peer reports";
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b0);

    // Tick windows from the bench's time base model
    fork
      forever begin
        @(model_ticks);
        snapshot_from.push_back(last_tick_time);
        snapshot_to.push_back(last_tick_time + TICK_SNAPSHOT_NS);
        snapshot_line_to.push_back(play_line + int'($ceil(TICK_SNAPSHOT_NS / core_period)) + 1);
      end
    join_none

    // Reads back to back through the storm: SNAPSHOT commands in its first half, epoch ticks after them
    wait_line(storm_first + STORM_SETTLE_LINES);
    while (play_line < storm_end) begin
      if (snapshots_done < STORM_SNAPSHOTS && play_line >= storm_first + length * (snapshots_done + 1) / 6) begin
        storm_command_snapshot(snapshots_done > 0);
        commands++;
        snapshots_done++;
      end else if (snapshots_done == STORM_SNAPSHOTS && !ticks_on && play_line >= storm_first + length / 2) begin
        plan_set_snapshots();
        storm_reads(1'b0);
        set_epoch(STORM_EPOCH, "storm epoch ticks");
        ticks_before = model_ticks;
        ticks_on = 1'b1;
      end else if (ticks_on && !ticks_done && model_ticks - ticks_before >= STORM_TICKS) begin
        set_epoch(0, "storm epoch ticks");
        ticks = model_ticks - ticks_before;
        ticks_done = 1'b1;
        `CHECK(play_line < storm_end, "storm snapshot during the storm",
               $sformatf("%0d ticks by line %0d, after the storm", ticks, play_line));
      end else begin
        storm_sweep(sweep, ticks_on && !ticks_done);
        sweep++;
      end
    end
    if (ticks_on && !ticks_done) begin
      set_epoch(0, "storm epoch ticks");
      ticks = model_ticks - ticks_before;
    end
    `CHECK(snapshots_done == STORM_SNAPSHOTS && ticks_done && ticks >= STORM_TICKS, "storm snapshot during the storm",
           $sformatf("%0d SNAPSHOT commands of %0d and %0d epoch ticks of %0d fell in the storm", snapshots_done,
                     STORM_SNAPSHOTS, ticks_done ? ticks : 0, STORM_TICKS));
    foreach (storm_watch[w]) begin
      int index = storm_watch[w];
      `CHECK(storm_live_reads[index] >= STORM_LIVE_READS_MIN && storm_snapshot_reads[index] >= STORM_SNAPSHOT_READS_MIN,
             "storm reads made", $sformatf("bank 13 index %0d read %0d times live and %0d times in the snapshot copy in the storm, expected %0d and %0d",
                                           index, storm_live_reads[index], storm_snapshot_reads[index],
                                           STORM_LIVE_READS_MIN, STORM_SNAPSHOT_READS_MIN));
    end
    begin
      int live_total = 0;
      int snapshot_total = 0;
      foreach (storm_watch[w]) begin
        live_total += storm_live_reads[storm_watch[w]];
        snapshot_total += storm_snapshot_reads[storm_watch[w]];
      end
      note($sformatf("storm: %0d sweeps, %0d live and %0d snapshot reads of 64 bits (%0d of these settled) and %0d high words alone, %0d SNAPSHOT commands and %0d ticks",
                     sweep, live_total, snapshot_total, storm_settled_reads, storm_lone_reads, snapshots_done, ticks));
    end

    // The longest waits, held to the plan
    $display("FIGURE storm_read_waits %0d", storm_live_waits);
    $display("FIGURE storm_snapshot_read_waits %0d", storm_snapshot_waits);
    `CHECK(storm_live_waits <= READ_WAIT_PLAN, "storm read wait",
           $sformatf("longest live read of bank 13 in the storm %0d wait states, planned %0d", storm_live_waits,
                     READ_WAIT_PLAN));
    `CHECK(storm_snapshot_waits <= READ_WAIT_PLAN, "storm snapshot read wait",
           $sformatf("longest snapshot read of bank 13 in the storm %0d wait states, planned %0d", storm_snapshot_waits,
                     READ_WAIT_PLAN));

    // Code faults after the storm: indices 0 and 1 of the lane banks A read back to back, with a SNAPSHOT
    // among them
    wait_line(bursts_first);
    begin
      bit snapshot_done = 1'b0;
      int lane_reads = 0;
      while (play_line < bursts_end) begin
        if (!snapshot_done && play_line >= (bursts_first + bursts_end) / 2) begin
          realtime from = $realtime;
          command(COMMAND_SNAPSHOT, "storm snapshot");
          commands++;
          snapshot_from.push_back(from);
          snapshot_to.push_back($realtime);
          snapshot_line_to.push_back(play_line);
          for (int copy = 1; copy >= 0; copy--) begin
            for (int bank = 0; bank < 4; bank++) for (int index = 0; index < 2; index++) plan_read(index, copy, 1'b1, bank);
          end
          for (int bank = 0; bank < 4; bank++) for (int index = 0; index < 2; index++) plan_read(index, 1, 1'b1, bank);
          storm_reads(1'b1);
          snapshot_done = 1'b1;
        end else begin
          for (int bank = 0; bank < 4; bank++) for (int index = 0; index < 2; index++) plan_read(index, 0, 1'b1, bank);
          storm_reads(1'b0);
          lane_reads += 8;
        end
      end
      `CHECK(snapshot_done && lane_reads >= STORM_LANE_READS_MIN, "storm reads made",
             $sformatf("%0d live reads of the lane banks A during the code faults%s", lane_reads,
                       snapshot_done ? "" : ", and no SNAPSHOT"));
      note($sformatf("code faults on lines %0d to %0d: %0d live reads of the lane banks A", bursts_first, bursts_end,
                     lane_reads));
    end

    // Every count once the storm has drained, and a snapshot of bank 13 that holds them all
    wait_play_done();
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, peer_check_name, $sformatf("%0d peer reports seen, %0d expected", peer_seen,
                                                                peer_length));
    check_counters("storm counters", 0, 1'b0);
    command(COMMAND_SNAPSHOT, "storm snapshot after the storm");
    commands++;
    for (int index = 0; index < ERROR_COUNTERS; index++) begin
      logic [63:0] value;
      counter_value(13, index, 1, value, "storm snapshot after the storm");
      `CHECK(value == expected_count(13, index), "storm snapshot after the storm",
             $sformatf("bank 13 index %0d snapshot %0d, expected %0d", index, value, expected_count(13, index)));
    end
    snap_count(snaps, "storm SNAP_COUNT");
    `CHECK(snaps == commands + ticks, "storm SNAP_COUNT", $sformatf("SNAP_COUNT %0d after %0d commands and %0d ticks",
                                                                    snaps, commands, ticks));

    clear_moved("storm clear");
  endtask

  // Error flood on every counter that bank 13's inputs reach, with no snapshot, then SKIPs back to back
  localparam int FLOOD_COUNTERS = 20;
  localparam int FLOOD_LIVE_READS_MIN = 2;
  localparam int FLOOD_SKIP_MARGIN = 100;
  localparam int FLOOD_RUN_READS_MIN = 60;

  task automatic test_flood();
    int encoding = stim_encoding;
    int sweeps = 0;
    int snaps;
    int errors_before = bench_log::errors;
    int skips_before;
    int command_line;
    logic [63:0] skip_snapshot [4];

    load_storm({case_folder(), "flood"});
    storm_watch.delete();
    snapshot_from.delete();
    snapshot_to.delete();
    snapshot_line_to.delete();
    storm_live_waits = 0;
    for (int slot = 0; slot < COUNTERS; slot++) begin
      storm_snapshot_last[slot] = 0;
      settled_epoch[slot] = -1;
      lane_live_last[slot] = 0;
    end
    for (int index = 0; index < ERROR_COUNTERS; index++) begin
      if (expected_count(13, index) != 0) storm_watch.push_back(index);
      storm_live_last[index] = 0;
      storm_floor[index] = 0;
      storm_live_reads[index] = 0;
      live_times[index].delete();
      live_values[index].delete();
    end
    `CHECK(storm_watch.size() == FLOOD_COUNTERS, "FILES",
           $sformatf("flood case moves %0d of bank 13's counters, expected %0d", storm_watch.size(), FLOOD_COUNTERS));
    `CHECK(bursts_end < runs_first && runs_first < runs_end && runs_end < stim_length, "FILES",
           "flood.window.hex gives no code runs after the SKIPs");
    if (bench_log::errors != errors_before) bench_log::abort("flood case unusable");
    note($sformatf("flood on lines %0d to %0d, SKIPs on lines %0d to %0d", storm_first, storm_end, bursts_first,
                   bursts_end));

    start_design(encoding);
    peer_seen = 0;
    peer_check_name = "flood peer reports";
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b0);

    // Every moved counter live, back to back through the flood
    wait_line(storm_first + STORM_SETTLE_LINES);
    while (play_line < storm_end) begin
      foreach (storm_watch[w]) plan_read(storm_watch[w], 0, 1'b1);
      storm_reads(1'b0);
      sweeps++;
    end
    foreach (storm_watch[w]) begin
      `CHECK(storm_live_reads[storm_watch[w]] >= FLOOD_LIVE_READS_MIN, "flood reads made",
             $sformatf("bank 13 index %0d read %0d times live in the flood, expected %0d", storm_watch[w],
                       storm_live_reads[storm_watch[w]], FLOOD_LIVE_READS_MIN));
    end
    `CHECK(storm_live_waits <= READ_WAIT_PLAN, "flood read wait",
           $sformatf("longest live read of bank 13 in the flood %0d wait states, planned %0d", storm_live_waits,
                     READ_WAIT_PLAN));
    note($sformatf("flood: %0d sweeps of live reads, longest %0d wait states", sweeps, storm_live_waits));

    // SNAPSHOT halfway through the SKIPs. Every lane bank B takes an update in each cycle, and the snapshot
    // must still be taken within the command's wait states.
    wait_line((bursts_first + bursts_end) / 2);
    command(COMMAND_SNAPSHOT, "flood snapshot in SKIPs");
    command_line = play_line;
    `CHECK(command_line < bursts_end - FLOOD_SKIP_MARGIN, "flood snapshot in SKIPs",
           $sformatf("SNAPSHOT command ended at line %0d, the SKIPs end at line %0d", command_line, bursts_end));
    for (int lane = 0; lane < 4; lane++) begin
      counter_value(4 + lane, 2, 1, skip_snapshot[lane], "flood snapshot in SKIPs");
    end

    // Code runs: lane 3's code violations live, back to back, so that reads fall on every phase of the runs
    wait_line(runs_first);
    begin
      int run_reads = 0;
      while (play_line < runs_end) begin
        plan_read(0, 0, 1'b1, 3);
        storm_reads(1'b0);
        run_reads++;
      end
      `CHECK(run_reads >= FLOOD_RUN_READS_MIN, "flood reads made",
             $sformatf("%0d live reads of bank 3 index 0 in the code runs, expected %0d", run_reads,
                       FLOOD_RUN_READS_MIN));
      note($sformatf("code runs on lines %0d to %0d: %0d live reads of bank 3 index 0", runs_first, runs_end,
                     run_reads));
    end

    wait_play_done();
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, peer_check_name, $sformatf("%0d peer reports seen, %0d expected", peer_seen,
                                                                peer_length));
    check_counters("flood counters", 0, 1'b0);

    // The snapshot holds the whole flood and only part of the SKIPs
    for (int index = 0; index < ERROR_COUNTERS; index++) begin
      logic [63:0] value;
      counter_value(13, index, 1, value, "flood snapshot of bank 13");
      `CHECK(value == expected_count(13, index), "flood snapshot of bank 13",
             $sformatf("bank 13 index %0d snapshot %0d, expected %0d", index, value, expected_count(13, index)));
    end
    skips_before = int'(expected_count(4, 2)) - (bursts_end - bursts_first) / 2 - FLOOD_SKIP_MARGIN;
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] value;
      counter_value(4 + lane, 2, 1, value, "flood snapshot in SKIPs");
      `CHECK(value == skip_snapshot[lane], "flood snapshot in SKIPs",
             $sformatf("bank %0d index 2 snapshot %0d, read %0d during the SKIPs", 4 + lane, value,
                       skip_snapshot[lane]));
      `CHECK(value > skips_before && value + FLOOD_SKIP_MARGIN < expected_count(4 + lane, 2), "flood snapshot in SKIPs",
             $sformatf("bank %0d index 2 snapshot %0d, outside %0d to %0d", 4 + lane, value, skips_before + 1,
                       expected_count(4 + lane, 2) - FLOOD_SKIP_MARGIN - 1));
    end
    snap_count(snaps, "flood SNAP_COUNT");
    `CHECK(snaps == 1, "flood SNAP_COUNT", $sformatf("SNAP_COUNT %0d after one command", snaps));

    clear_moved("flood clear");
  endtask

  // Epoch ticks counted from the release of rst_ref_n
  task automatic watch_tick(input int epoch, input string name);
    longint target;
    realtime tick_time;
    logic [31:0] prior;
    logic [31:0] expected;

    // Aim just before the next tick
    `CHECK(tick_model_epoch == epoch, name, $sformatf("time base model holds EPOCH %0d, wanted %0d", tick_model_epoch,
                                                     epoch));
    @(posedge clk_ref);
    target = next_tick_after(ref_count + 3);
    wait (ref_count == target - 3);
    read_ok(ADDRESS_EPOCH_TIME_LO, prior, name);
    wait (ref_count == target - 1);
    expected = 32'(target);
    for (int i = 0; i < 14; i++) ahb_requests.push_back(bench_bus::request(ADDRESS_EPOCH_TIME_LO, 1'b0, 32'h0));
    ahb_run(1'b0);
    tick_time = last_tick_time;
    `CHECK(last_tick_count == target, name, $sformatf("bench tick model at %0d, wanted %0d", last_tick_count, target));
    foreach (ahb_responses[i]) begin
      bench_response_t response = ahb_responses[i];
      if (response.rdata == expected) begin
        `CHECK(response.end_time > tick_time, name, $sformatf("EPOCH_TIME %0d seen before its tick", expected));
      end else begin
        `CHECK(response.rdata == prior && response.address_time < tick_time + EPOCH_TIME_FAB_CYCLES * fab_period,
              name, $sformatf("EPOCH_TIME %0d at %0.1f ns after the tick at count %0d, expected %0d within %0d clk_fab cycles",
                              response.rdata, response.address_time - tick_time, target, expected,
                              EPOCH_TIME_FAB_CYCLES));
      end
    end
    begin
      realtime seen = -1.0;
      foreach (ahb_responses[i]) if (seen < 0 && ahb_responses[i].rdata == expected) seen = ahb_responses[i].address_time;
      if (seen < 0) note($sformatf("tick at count %0d (clk_ref edge at %0.1f ns): EPOCH_TIME not updated within %0.1f ns",
                                   target, tick_time, ahb_responses[ahb_responses.size() - 1].address_time - tick_time));
      else note($sformatf("tick at count %0d (clk_ref edge at %0.1f ns): EPOCH_TIME read from an address phase %0.1f ns later",
                          target, tick_time, seen - tick_time));
    end
    read_expect(ADDRESS_EPOCH_TIME_HI, 0, name);
  endtask

  task automatic test_timebase();
    localparam int FIRST_EPOCH = 40;
    localparam int SECOND_EPOCH = 23;
    int encoding;
    int snaps;
    int snaps_before;
    int ticks_base;
    logic [31:0] value32;
    logic [31:0] time_before;
    bench_response_t response;

    encoding = stim_encoding;

    // EPOCH written while rst_ref_n is asserted, as the four instances need
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ref_n = 1'b0;
    fab_cycles(3);
    set_fab_reset(1'b1);
    write_ok(ADDRESS_CONFIG, {30'b0, 1'b1, encoding[0]}, "timebase start");
    ahb_single(ADDRESS_EPOCH, 1'b1, FIRST_EPOCH, 3'd2, response);
    `CHECK(!response.error && response.waits == 0, "R14 EPOCH write in ref reset",
          $sformatf("EPOCH write in ref reset: %0d wait states", response.waits));
    epoch_register = FIRST_EPOCH;
    set_core_reset(1'b1);
    wait_core_ready("timebase start");

    // The core has taken CONFIG, the time base in reset has not taken EPOCH
    read_ok(ADDRESS_STATUS, value32, "STATUS[6] until the configuration is taken");
    `CHECK(value32[6:5] == 2'b10, "STATUS[6] until the configuration is taken",
           $sformatf("STATUS %08h with the core ready and the time base in reset", value32));
    ticks_base = model_ticks;
    set_ref_reset(1'b1);
    follow_ref_release("timebase start");
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b0);

    // The division hides the tick at E, so the first is at 2E
    `CHECK(tick_model_from == 2 * FIRST_EPOCH, "timebase first tick after the division",
           $sformatf("first tick expected at %0d, the specification gives %0d", tick_model_from, 2 * FIRST_EPOCH));
    wait (ref_count >= FIRST_EPOCH + 20);
    read_expect(ADDRESS_EPOCH_TIME_LO, 0, "timebase first tick after the division");
    snap_count(snaps, "timebase first tick after the division");
    `CHECK(snaps == 0 && ref_count < 2 * FIRST_EPOCH, "timebase first tick after the division",
           $sformatf("SNAP_COUNT %0d at clk_ref count %0d", snaps, ref_count));

    // Ticks at 2E, 3E, 4E and 5E, with EPOCH_TIME timed on two and the snapshot on the other two
    for (int k = 1; k <= 4; k++) begin
      if (k <= 2) watch_tick(FIRST_EPOCH, "R18 ticks from rst_ref_n release");
      else tick_snapshot("timebase snapshot within 20 ns of a tick");
      wait_between_ticks();
      snap_count(snaps, "timebase snapshot count");
      `CHECK(snaps == model_ticks - ticks_base && snaps == k, "timebase snapshot count",
            $sformatf("SNAP_COUNT %0d after tick %0d", snaps, k));
    end

    // A new interval: ticks on its multiples of the same count, from the first after the division
    set_epoch(SECOND_EPOCH, "timebase new EPOCH");
    for (int k = 0; k < 3; k++) watch_tick(SECOND_EPOCH, "timebase new EPOCH");
    wait_between_ticks();
    snap_count(snaps, "timebase snapshot count");
    `CHECK(snaps == model_ticks - ticks_base, "timebase snapshot count",
          $sformatf("SNAP_COUNT %0d after %0d ticks", snaps, model_ticks - ticks_base));

    // No ticks while rst_ref_n is low, EPOCH_TIME kept, count restarted at release
    read_ok(ADDRESS_EPOCH_TIME_LO, time_before, "timebase ref reset");
    set_ref_reset(1'b0);
    snaps_before = snaps;
    ref_cycles(3 * SECOND_EPOCH);
    snap_count(snaps, "timebase no ticks in ref reset");
    `CHECK(snaps == snaps_before, "timebase no ticks in ref reset",
          $sformatf("SNAP_COUNT %0d in ref reset, %0d before", snaps, snaps_before));
    read_expect(ADDRESS_EPOCH_TIME_LO, time_before, "timebase no ticks in ref reset");
    read_expect(ADDRESS_EPOCH, SECOND_EPOCH, "timebase no ticks in ref reset");
    read_ok(ADDRESS_STATUS, value32, "STATUS[6] until the configuration is taken");
    `CHECK(value32[6], "STATUS[6] until the configuration is taken", $sformatf("STATUS %08h in ref reset", value32));
    set_ref_reset(1'b1);
    follow_ref_release("R18 ticks from rst_ref_n release");
    watch_tick(SECOND_EPOCH, "R18 ticks from rst_ref_n release");
    read_ok(ADDRESS_EPOCH_TIME_LO, value32, "R18 ticks from rst_ref_n release");
    `CHECK(value32 == tick_model_from, "R18 ticks from rst_ref_n release",
          $sformatf("first EPOCH_TIME after the release %0d, expected %0d", value32, tick_model_from));
    watch_tick(SECOND_EPOCH, "R18 ticks from rst_ref_n release");

    // EPOCH 0 stops the ticks
    wait_between_ticks();
    set_epoch(0, "timebase EPOCH 0");
    core_cycles(20);
    snap_count(snaps_before, "timebase EPOCH 0");
    ref_cycles(3 * SECOND_EPOCH);
    snap_count(snaps, "timebase EPOCH 0");
    `CHECK(snaps == snaps_before, "timebase EPOCH 0", $sformatf("SNAP_COUNT %0d after EPOCH 0, %0d before", snaps,
                                                                snaps_before));

    wait_play_done();
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, "PEER", $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));
    check_counters("timebase counters", 0, 1'b0);

    // One more tick after the traffic: its snapshot holds every count
    set_epoch(FIRST_EPOCH, "timebase snapshot of all counters");
    watch_tick(FIRST_EPOCH, "timebase snapshot of all counters");
    set_epoch(0, "timebase snapshot of all counters");
    core_cycles(20);
    check_counters("timebase snapshot of all counters", 1, 1'b0);
  endtask

  // Scan shift with random data, then the exit sequence and a normal run
  task automatic test_scanexit();
    int encoding;
    logic [31:0] value32;

    encoding = stim_encoding;
    start_design(encoding);
    play(0, stim_length / 4, 1'b0);
    core_cycles(200);

    // Shift with random chain data while the lanes carry traffic
    set_fab_reset(1'b0);
    set_ref_reset(1'b0);
    #(core_period * 0.3);
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    repeat (40) begin
      @(negedge scan_clk);
      scan_en = $urandom_range(0, 3) != 0;
      scan_in = 16'($urandom);
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) @(negedge scan_clk);
    wait_play_done();

    // Clocks stopped while scan_mode falls, then the functional clocks start
    scan_clock_on = 1'b0;
    functional_clocks_on = 1'b0;
    #(scan_period * 2.0);
    scan_mode = 1'b0;
    #(scan_period);
    play_mode = PLAY_FILL;
    functional_clocks_on = 1'b1;
    core_release_edge = core_edge + CORE_RELEASE_EDGE;
    core_release_time = $realtime;
    epoch_register = 32'h0;

    // The first transfer after HRESETn and the core's own release
    fab_cycles(2);
    set_fab_reset(1'b1);
    ahb_requests.push_back(bench_bus::request(ADDRESS_ID, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_CONFIG, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_SNAP_COUNT, 1'b0, 32'h0));
    ahb_requests.push_back(bench_bus::request(ADDRESS_STATUS, 1'b0, 32'h0));
    ahb_run(1'b1);
    `CHECK(!ahb_responses[0].error && ahb_responses[0].rdata == ID_VALUE, "R17 first AHB read after scan",
          $sformatf("ID read %08h", ahb_responses[0].rdata));
    `CHECK(!ahb_responses[1].error && ahb_responses[1].rdata == CONFIG_RESET, "R17 first AHB read after scan",
          $sformatf("CONFIG read %08h", ahb_responses[1].rdata));
    `CHECK(ahb_responses[2].error && ahb_responses[2].waits == ERROR_WAITS, "R17 first AHB read after scan",
           $sformatf("SNAP_COUNT before the core left reset answered %s after %0d wait states",
                     ahb_responses[2].error ? "ERROR" : "OKAY", ahb_responses[2].waits));
    `CHECK(!ahb_responses[3].error && ahb_responses[3].rdata[6:4] == 3'b110,
           "STATUS[6] until the configuration is taken", $sformatf("STATUS %08h with the core and the time base in reset after scan", ahb_responses[3].rdata));
    set_ref_reset(1'b1);
    wait_core_ready("R17 core release after scan");
    read_expect(ADDRESS_SNAP_COUNT, 0, "R17 first AHB read after scan");
    read_expect(ADDRESS_EPOCH_TIME_LO, 0, "R17 first AHB read after scan");
    read_ok(ADDRESS_STATUS, value32, "R17 first AHB read after scan");
    `CHECK(value32[5:4] == 2'b00, "R17 first AHB read after scan", $sformatf("STATUS %08h after scan", value32));
    follow_ref_release("STATUS[6] until the configuration is taken");
    scan_in = '0;

    // A normal run of the case from a clean core reset
    play_mode = PLAY_IDLE;
    restart_core(encoding, "scanexit restart");
    peer_seen = 0;
    peer_check_on = 1'b1;
    play(0, stim_length, 1'b1);
    drain();
    peer_check_on = 1'b0;
    `CHECK(peer_seen == peer_length, "PEER", $sformatf("%0d peer reports seen, %0d expected", peer_seen, peer_length));
    check_counters("R17 scanexit counters", 0, 1'b0);
  endtask

  // Watchdog on simulated time
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 1500.0;
    #(limit_us * 1000.0);
    bench_log::abort($sformatf("watchdog after %0.0f us", limit_us));
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fab_period = core_period * 4.0;
    ref_period = core_period * 6.4;
    scan_period = core_period * 10.0;

    // Edges of the three functional clocks never coincide
    fork
      forever begin
        #(core_period / 2.0);
        if (functional_clocks_on || clk_core) clk_core = ~clk_core;
      end
      begin
        #(core_period * 0.25);
        forever begin
          #(fab_period / 2.0);
          if (functional_clocks_on || clk_fab) clk_fab = ~clk_fab;
        end
      end
      begin
        #(core_period * 0.15);
        forever begin
          #(ref_period / 2.0);
          if (functional_clocks_on || clk_ref) clk_ref = ~clk_ref;
        end
      end
      begin
        #(core_period * 0.35);
        forever begin
          #(scan_period / 2.0);
          if (scan_clock_on || scan_clk) scan_clk = ~scan_clk;
        end
      end
    join_none

    note($sformatf("test %s: clk_core %0.3f ns, clk_fab %0.3f ns, clk_ref %0.3f ns, scan_clk %0.3f ns", test_name,
                   core_period, fab_period, ref_period, scan_period));
    load_case(test_name, test_name == "encchange");
    if (test_name == "encchange") begin
      stim_encoding = case_encoding(0, switch_line);
      switched_encoding = detect_encoding(switch_line, stim_length);
      if (switched_encoding < 0) switched_encoding = 1 - stim_encoding;
    end else begin
      stim_encoding = case_encoding(0, stim_length);
    end
    run_test(test_name);
    for (int kind = 0; kind < 2; kind++) begin
      if (command_count[kind] > 0) begin
        note($sformatf("%0d COMMAND writes %0s: %0d to %0d wait states", command_count[kind],
                       kind == 1 ? "near another snapshot" : "with no snapshot near", command_fewest_waits[kind],
                       command_most_waits[kind]));
      end
    end
    bench_log::finish();
  end

endmodule
