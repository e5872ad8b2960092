// X check from 8 ns into reset to the end: dsp_valid, peer_out_valid, ahb_hreadyout and ahb_hresp every cycle, ahb_hrdata as each read ends, dsp_data and peer_out_vl/fccl while valid
`timescale 1ns/10ps

module xprop_tb;

  localparam real CHECK_START = 8.0;
  localparam integer TRAFFIC_CYCLES = 200;
  localparam integer READ_WAIT_LIMIT = 64;
  localparam integer STATUS_POLL_LIMIT = 40;
  localparam [31:0] ID_VALUE = 32'h4C4D_0100;

  // Clocks
  reg clk_core = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_ref = 1'b0;
  reg scan_clk = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #2.0 clk_fab = ~clk_fab;
  always #3.2 clk_ref = ~clk_ref;
  always #5.0 scan_clk = ~scan_clk;

  // Inputs, every one known from time 0
  reg          rst_core_n = 1'b0;
  reg          rst_fab_n = 1'b0;
  reg          rst_ref_n = 1'b0;
  reg  [159:0] pcs_data = 160'd0;
  reg  [3:0]   pcs_valid = 4'd0;
  reg          ahb_hsel = 1'b0;
  reg  [15:0]  ahb_haddr = 16'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  reg          peer_in_valid = 1'b0;
  reg  [3:0]   peer_in_vl = 4'd0;
  reg  [11:0]  peer_in_fccl = 12'd0;

  // Single-slave bus: HREADY is the slave's own during a data phase
  reg          data_phase = 1'b0;
  wire         ahb_hready;

  wire [159:0] dsp_data;
  wire [3:0]   dsp_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [15:0]  scan_out;
  wire         peer_out_valid;
  wire [3:0]   peer_out_vl;
  wire [11:0]  peer_out_fccl;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  adige_lmon dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid),
    .dsp_data      (dsp_data),
    .dsp_valid     (dsp_valid),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk_ref       (clk_ref),
    .rst_ref_n     (rst_ref_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .peer_out_valid(peer_out_valid),
    .peer_out_vl   (peer_out_vl),
    .peer_out_fccl (peer_out_fccl),
    .peer_in_valid (peer_in_valid),
    .peer_in_vl    (peer_in_vl),
    .peer_in_fccl  (peer_in_fccl)
  );

  // Verdict
  integer bit_index;

  task fail(input [8*48-1:0] name, input [159:0] value, input integer width);
    begin
      $write("XPROP FAIL %0s = ", name);
      for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1)
        $write("%b", value[bit_index]);
      $write(" at %0.1f ns\n", $realtime);
      $fatal(1);
    end
  endtask

  // Per-cycle checks, mid-cycle so that every output has settled
  reg     checking = 1'b0;
  integer cycles = 0;
  integer valid_words = 0;
  integer peer_reports = 0;
  integer lane;

  always @(negedge clk_core) begin
    if (checking) begin
      cycles = cycles + 1;
      if (^dsp_valid === 1'bx)
        fail("dsp_valid", dsp_valid, 4);
      if (^peer_out_valid === 1'bx)
        fail("peer_out_valid", peer_out_valid, 1);
      if (^ahb_hreadyout === 1'bx)
        fail("ahb_hreadyout", ahb_hreadyout, 1);
      if (^ahb_hresp === 1'bx)
        fail("ahb_hresp", ahb_hresp, 1);
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (dsp_valid[lane]) begin
          valid_words = valid_words + 1;
          if (^dsp_data[40*lane +: 40] === 1'bx)
            fail("dsp_data of a valid lane", dsp_data[40*lane +: 40], 40);
        end
      end
      if (peer_out_valid) begin
        peer_reports = peer_reports + 1;
        if (^{peer_out_vl, peer_out_fccl} === 1'bx)
          fail("peer_out_vl/fccl while valid", {peer_out_vl, peer_out_fccl}, 16);
      end
    end
  end

  // Pass-through: dsp_valid follows pcs_valid three edges later
  reg     compare = 1'b0;
  reg     [3:0] valid_history [0:2];
  integer compared = 0;

  always @(negedge clk_core) begin
    if (compare) begin
      compared = compared + 1;
      if (dsp_valid !== valid_history[2])
        fail("dsp_valid against pcs_valid 3 edges before", dsp_valid, 4);
    end
    valid_history[2] = valid_history[1];
    valid_history[1] = valid_history[0];
    valid_history[0] = pcs_valid;
  end

  // Lane traffic and peer reports, changed just after the core edge
  reg     traffic = 1'b0;
  integer seed = 7;
  integer word;
  integer traffic_cycles = 0;

  always @(posedge clk_core) begin
    #0.2;
    if (traffic) begin
      traffic_cycles = traffic_cycles + 1;
      pcs_valid = $random(seed);
      for (word = 0; word < 5; word = word + 1)
        pcs_data[32*word +: 32] = $random(seed);
      peer_in_valid = (traffic_cycles % 16) == 5;
      peer_in_vl = traffic_cycles % 4;
      peer_in_fccl = $random(seed);
    end else begin
      pcs_valid = 4'd0;
      peer_in_valid = 1'b0;
    end
  end

  // Single AHB read, address phase then data phase until HREADYOUT is 1
  reg [31:0] read_data;
  reg        read_error;
  integer    read_waits;
  integer    reads = 0;

  task ahb_read(input [15:0] address);
    begin
      @(posedge clk_fab);
      #1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(posedge clk_fab);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      data_phase = 1'b1;
      read_waits = 0;
      @(negedge clk_fab);
      while (ahb_hreadyout !== 1'b1) begin
        read_waits = read_waits + 1;
        if (read_waits > READ_WAIT_LIMIT)
          fail("ahb_hreadyout, read did not end", ahb_hreadyout, 1);
        @(negedge clk_fab);
      end
      if (^ahb_hrdata === 1'bx)
        fail("ahb_hrdata in the data phase", ahb_hrdata, 32);
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      reads = reads + 1;
      @(posedge clk_fab);
      #1;
      data_phase = 1'b0;
      $display("read 0x%04h: %s 0x%08h after %0d wait states at %0.1f ns",
               address, read_error ? "ERROR" : "OKAY ", read_data, read_waits, $realtime);
    end
  endtask

  // Hang guard
  initial begin
    #5000;
    fail("time-out at 5000 ns, last ahb_hreadyout", ahb_hreadyout, 1);
  end

  integer polls;
  real    ready_time;

  initial begin
    #CHECK_START;
    checking = 1'b1;

    // Release near 100 ns, rst_ref_n and rst_fab_n 1 ns after their clock edges
    #92.2;
    rst_ref_n = 1'b1;
    #0.1;
    rst_core_n = 1'b1;
    #2.7;
    rst_fab_n = 1'b1;

    // Fab-side register
    ahb_read(16'h0000);
    if (read_error || read_data !== ID_VALUE)
      fail("ahb_hrdata of ID", read_data, 32);

    // Core ready and configuration taken
    polls = 0;
    read_data = 32'hFFFF_FFFF;
    while (read_data[6:5] !== 2'b00) begin
      polls = polls + 1;
      if (polls > STATUS_POLL_LIMIT)
        fail("STATUS never showed the core ready", read_data, 32);
      ahb_read(16'h0014);
    end
    ready_time = $realtime;

    // Traffic with core-side reads
    @(posedge clk_core);
    traffic = 1'b1;
    repeat (4) @(posedge clk_core);
    compare = 1'b1;
    ahb_read(16'h0018);
    ahb_read(16'h8000);
    ahb_read(16'h8004);
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    traffic = 1'b0;
    repeat (20) @(posedge clk_core);
    ahb_read(16'h0014);
    repeat (20) @(posedge clk_core);

    $display("checked %0d clk_core cycles from %0.1f to %0.1f ns, %0d pass-through cycles compared",
             cycles, CHECK_START, $realtime, compared);
    $display("%0d traffic cycles, %0d valid lane words, %0d peer reports, %0d AHB reads, core ready by %0.1f ns",
             traffic_cycles, valid_words, peer_reports, reads, ready_time);
    $display("XPROP PASS");
    $finish;
  end

endmodule
