// Four-state register file models for the X-propagation run
//
// The models in rtl/models take an unknown write or read enable as 0, which would hide an X on those
// pins, so here an unknown enable or address makes the words it may reach unknown under the mask.

module xprop_regfile #(
  parameter WORDS = 32,
  parameter WIDTH = 46,
  parameter ADDRESS_WIDTH = 5
) (
  output reg  [WIDTH-1:0]         rdata_out,
  input  wire [ADDRESS_WIDTH-1:0] raddr_in,
  input  wire                     ren_in,
  input  wire [WIDTH-1:0]         wdata_in,
  input  wire [ADDRESS_WIDTH-1:0] waddr_in,
  input  wire                     wen_in,
  input  wire [WIDTH-1:0]         wmask_in,
  input  wire                     rclk,
  input  wire                     wclk
);

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg             match;
  integer         word;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < WORDS; word = word + 1) begin
        match = (waddr_in == word) & wen_in;
        if (match === 1'b1)
          memory[word] <= (memory[word] & ~wmask_in) | (wdata_in & wmask_in);
        else if (match !== 1'b0)
          memory[word] <= (memory[word] & ~wmask_in) | ({WIDTH{1'bx}} & wmask_in);
      end
    end
  end

  // Read port, old word on a read of the address being written
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {WIDTH{1'bx}};
  end

endmodule

module fakeregfile_32x46 (
  output [45:0] rdata_out,
  input  [4:0]  raddr_in,
  input         ren_in,
  input  [45:0] wdata_in,
  input  [4:0]  waddr_in,
  input         wen_in,
  input  [45:0] wmask_in,
  input         rclk,
  input         wclk
);

  xprop_regfile #(
    .WORDS(32),
    .WIDTH(46),
    .ADDRESS_WIDTH(5)
  ) regfile (
    .rdata_out(rdata_out),
    .raddr_in (raddr_in),
    .ren_in   (ren_in),
    .wdata_in (wdata_in),
    .waddr_in (waddr_in),
    .wen_in   (wen_in),
    .wmask_in (wmask_in),
    .rclk     (rclk),
    .wclk     (wclk)
  );

endmodule

module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input  [63:0] wdata_in,
  input  [6:0]  waddr_in,
  input         wen_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         wclk
);

  xprop_regfile #(
    .WORDS(128),
    .WIDTH(64),
    .ADDRESS_WIDTH(7)
  ) regfile (
    .rdata_out(rdata_out),
    .raddr_in (raddr_in),
    .ren_in   (ren_in),
    .wdata_in (wdata_in),
    .waddr_in (waddr_in),
    .wen_in   (wen_in),
    .wmask_in (wmask_in),
    .rclk     (rclk),
    .wclk     (wclk)
  );

endmodule
