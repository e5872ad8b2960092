// X behaviour of the cell and register file models used by the X-propagation run
`timescale 1ns/10ps

module xprop_cells_tb;

  reg clk = 1'b0;
  reg data = 1'bx;
  reg unknown = 1'bx;
  reg reset_n = 1'bx;
  reg enable = 1'bx;
  reg scan_enable = 1'b0;
  reg scan_data = 1'bx;

  integer checks = 0;
  integer failures = 0;

  task check(input [8*24-1:0] name, input actual, input expected);
    begin
      checks = checks + 1;
      if (actual !== expected) begin
        failures = failures + 1;
        $display("CELLS FAIL %0s is %b, expected %b at %0t", name, actual, expected, $time);
      end
    end
  endtask

  // Plain flop
  wire plain_qn;
  DFFHQNx1_ASAP7_75t_R plain (.QN(plain_qn), .D(data), .CLK(clk));

  // Synchronous reset gates with an unknown data input
  wire and_y, nor_y, nand_y, or_y, ao21_y, oa21_y, oa211_y, aoi21_y, oai21_y;
  AND2x2_ASAP7_75t_R  gate_and   (.Y(and_y),   .A(unknown), .B(reset_n));
  NOR2x1_ASAP7_75t_R  gate_nor   (.Y(nor_y),   .A(unknown), .B(~reset_n));
  NAND2x1_ASAP7_75t_R gate_nand  (.Y(nand_y),  .A(unknown), .B(reset_n));
  OR2x2_ASAP7_75t_R   gate_or    (.Y(or_y),    .A(unknown), .B(~reset_n));
  AO21x1_ASAP7_75t_R  gate_ao21  (.Y(ao21_y),  .A1(unknown), .A2(unknown), .B(~reset_n));
  OA21x2_ASAP7_75t_R  gate_oa21  (.Y(oa21_y),  .A1(unknown), .A2(unknown), .B(reset_n));
  OA211x2_ASAP7_75t_R gate_oa211 (.Y(oa211_y), .A1(unknown), .A2(unknown), .B(reset_n), .C(unknown));
  AOI21x1_ASAP7_75t_R gate_aoi21 (.Y(aoi21_y), .A1(unknown), .A2(unknown), .B(~reset_n));
  OAI21x1_ASAP7_75t_R gate_oai21 (.Y(oai21_y), .A1(unknown), .A2(unknown), .B(reset_n));

  wire reset_qn;
  DFFHQNx1_ASAP7_75t_R reset_flop (.QN(reset_qn), .D(and_y), .CLK(clk));

  // Asynchronous reset flop
  wire async_qn;
  DFFASRHQNx1_ASAP7_75t_R async_flop (.QN(async_qn), .D(data), .RESETN(reset_n), .SETN(1'b1), .CLK(unknown));

  // Clock gate
  wire gated_clk;
  ICGx1_ASAP7_75t_R clock_gate (.GCLK(gated_clk), .ENA(enable), .SE(scan_enable), .CLK(clk));

  // Scan flop in functional mode
  wire scan_qn;
  SDFHx1_ASAP7_75t_R scan_flop (.QN(scan_qn), .D(data), .SE(scan_enable), .SI(scan_data), .CLK(clk));

  // Register file
  reg  [4:0]  raddr = 5'd0;
  reg         ren = 1'b0;
  reg  [4:0]  waddr = 5'd0;
  reg         wen = 1'b0;
  reg  [45:0] wdata = 46'd0;
  reg  [45:0] wmask = {46{1'b1}};
  wire [45:0] rdata;
  fakeregfile_32x46 regfile (
    .rdata_out(rdata), .raddr_in(raddr), .ren_in(ren), .wdata_in(wdata), .waddr_in(waddr),
    .wen_in(wen), .wmask_in(wmask), .rclk(clk), .wclk(clk)
  );

  task edge_clk;
    begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      #1;
    end
  endtask

  initial begin
    // Unknown data through a flop
    edge_clk;
    check("plain flop, D unknown", plain_qn, 1'bx);
    check("scan flop, D unknown", scan_qn, 1'bx);
    check("async flop, no reset", async_qn, 1'bx);

    // Known reset resolves the gates and the flops
    reset_n = 1'b0;
    data = 1'b1;
    #1;
    check("AND2 in reset", and_y, 1'b0);
    check("NOR2 in reset", nor_y, 1'b0);
    check("NAND2 in reset", nand_y, 1'b1);
    check("OR2 in reset", or_y, 1'b1);
    check("AO21 in reset", ao21_y, 1'b1);
    check("OA21 in reset", oa21_y, 1'b0);
    check("OA211 in reset", oa211_y, 1'b0);
    check("AOI21 in reset", aoi21_y, 1'b0);
    check("OAI21 in reset", oai21_y, 1'b1);
    check("async flop in reset", async_qn, 1'b1);
    edge_clk;
    check("flop behind AND2 reset", reset_qn, 1'b1);
    check("plain flop, D known", plain_qn, 1'b0);
    check("scan flop, SI unknown", scan_qn, 1'b0);

    // Released reset lets the unknown through again
    reset_n = 1'b1;
    edge_clk;
    check("flop after release", reset_qn, 1'bx);

    // Clock gate, unknown and known enable
    enable = 1'bx;
    #1 clk = 1'b1;
    #0.5 check("gated clock, enable unknown", gated_clk, 1'bx);
    #0.5 clk = 1'b0;
    enable = 1'b0;
    #1 clk = 1'b1;
    #0.5 check("gated clock, enable 0", gated_clk, 1'b0);
    #0.5 clk = 1'b0;
    enable = 1'b1;
    #1 clk = 1'b1;
    #0.5 check("gated clock, enable 1", gated_clk, 1'b1);
    #0.5 clk = 1'b0;
    #1;

    // Register file, known and unknown write enable, unknown read enable
    wen = 1'b1;
    waddr = 5'd3;
    wdata = 46'h1234;
    edge_clk;
    waddr = 5'd4;
    wdata = 46'd0;
    edge_clk;
    wen = 1'b0;
    ren = 1'b1;
    raddr = 5'd3;
    edge_clk;
    check("regfile known write", rdata === 46'h1234, 1'b1);
    wen = 1'bx;
    waddr = 5'd3;
    edge_clk;
    wen = 1'b0;
    edge_clk;
    check("regfile write enable X", rdata === {46{1'bx}}, 1'b1);
    raddr = 5'd4;
    edge_clk;
    check("regfile word left alone", rdata === 46'd0, 1'b1);
    ren = 1'bx;
    edge_clk;
    check("regfile read enable X", rdata === {46{1'bx}}, 1'b1);
    ren = 1'b1;
    raddr = 5'bx;
    edge_clk;
    check("regfile read address X", ^rdata === 1'bx, 1'b1);
    wen = 1'b1;
    waddr = 5'b0x100;
    edge_clk;
    wen = 1'b0;
    raddr = 5'd4;
    edge_clk;
    check("regfile write address X", rdata === {46{1'bx}}, 1'b1);

    if (failures == 0) begin
      $display("CELLS PASS %0d checks", checks);
      $finish;
    end
    $display("CELLS FAIL %0d of %0d checks", failures, checks);
    $fatal(1);
  end

endmodule
