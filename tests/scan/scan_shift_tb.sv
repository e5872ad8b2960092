// Scan shift through all 16 chains of a stitched or finished netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int LIMIT = 4096;

  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [159:0] dsp_data;
  wire [3:0]  dsp_valid;
  wire        peer_out_valid;
  wire [11:0] peer_out_fccl;
  wire [3:0]  peer_out_vl;

  // Functional inputs held low, functional clocks stopped
  adige_lmon dut (
    .clk_core      (1'b0),
    .clk_fab       (1'b0),
    .clk_ref       (1'b0),
    .rst_core_n    (1'b0),
    .rst_fab_n     (1'b0),
    .rst_ref_n     (1'b0),
    .pcs_data      (160'd0),
    .pcs_valid     (4'd0),
    .dsp_data      (dsp_data),
    .dsp_valid     (dsp_valid),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .peer_in_valid (1'b0),
    .peer_in_vl    (4'd0),
    .peer_in_fccl  (12'd0),
    .peer_out_valid(peer_out_valid),
    .peer_out_vl   (peer_out_vl),
    .peer_out_fccl (peer_out_fccl),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  // Expected chain lengths in flops and inverting cells, one hexadecimal line a chain
  int lengths [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][LIMIT];
  int longest;
  int pattern_length;
  int checked;
  int errors;
  int shifts;
  int seed;
  string lengths_file;
  string inversions_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("inversions=%s", inversions_file)) begin
      $display("SCAN SHIFT FAIL no +lengths or +inversions file");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = 0;
      inversions[k] = -1;
    end
    $readmemh(lengths_file, lengths);
    $readmemh(inversions_file, inversions);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] <= 0 || inversions[k] < 0) begin
        $display("SCAN SHIFT FAIL chain %0d has no expected length or polarity", k);
        $finish;
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
    end
    pattern_length = longest + MARGIN;
    if (pattern_length + longest > LIMIT) begin
      $display("SCAN SHIFT FAIL chains longer than the bench allows");
      $finish;
    end

    // A different random pattern for each chain
    seed = 32'h5ca9;
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < LIMIT; i++) begin
        pattern[k][i] = $random(seed) & 1;
      end
    end

    // Shift and compare
    // The bit driven before shift s+1 leaves chain k after shift s+length. A lockup latch adds no shift,
    // and the polarity comes from every inverting cell on the chain (each SDFH, and any inverter that
    // timing repair placed on a scan path).
    checked = 0;
    errors = 0;
    for (shifts = 0; shifts <= pattern_length + longest; shifts++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic expected;
        index = shifts - lengths[k];
        if (index >= 0 && index < pattern_length) begin
          expected = pattern[k][index] ^ (inversions[k] % 2 == 1);
          checked++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch chain %0d bit %0d: scan_out %b, expected %b", k, index, scan_out[k], expected);
            end
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][shifts];
      end
      if (shifts % 256 == 0) begin
        $display("shift %0d, %0d bits checked, %0d errors", shifts, checked, errors);
        $fflush;
      end
    end

    $display("chains %0d, longest %0d flops, pattern %0d bits, %0d shifts, %0d bits checked, %0d errors",
      CHAINS, longest, pattern_length, shifts, checked, errors);
    if (errors == 0 && checked == CHAINS * pattern_length) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
