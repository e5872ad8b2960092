// One 8b/10b symbol decoder. Legality is given for both entry disparities so that the running-disparity
// chain outside can pick one per symbol without waiting for the table logic.
module lmon_decode_8b10b (
  input  logic [9:0] symbol,
  output logic [7:0] data,
  output logic       control,
  output logic       legal_negative,
  output logic       legal_positive,
  output logic       six_positive_end,
  output logic       six_negative_end,
  output logic       four_positive_end,
  output logic       four_negative_end
);

  // Wire order: symbol[0] is a, symbol[9] is j
  logic [5:0] abcdei;
  logic [3:0] fghj;

  assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 6b sub-block: {value, legal for negative and positive entry, disparity up and down, K28}
  logic [9:0]  six;
  logic [4:0]  x;
  logic        six_negative;
  logic        six_positive;
  logic        six_up;
  logic        six_down;
  logic        k28;

  always_comb begin
    case (abcdei)
      6'b100111: six = {5'd0,  2'b10, 2'b10, 1'b0};
      6'b011000: six = {5'd0,  2'b01, 2'b01, 1'b0};
      6'b011101: six = {5'd1,  2'b10, 2'b10, 1'b0};
      6'b100010: six = {5'd1,  2'b01, 2'b01, 1'b0};
      6'b101101: six = {5'd2,  2'b10, 2'b10, 1'b0};
      6'b010010: six = {5'd2,  2'b01, 2'b01, 1'b0};
      6'b110001: six = {5'd3,  2'b11, 2'b00, 1'b0};
      6'b110101: six = {5'd4,  2'b10, 2'b10, 1'b0};
      6'b001010: six = {5'd4,  2'b01, 2'b01, 1'b0};
      6'b101001: six = {5'd5,  2'b11, 2'b00, 1'b0};
      6'b011001: six = {5'd6,  2'b11, 2'b00, 1'b0};
      6'b111000: six = {5'd7,  2'b10, 2'b00, 1'b0};
      6'b000111: six = {5'd7,  2'b01, 2'b00, 1'b0};
      6'b111001: six = {5'd8,  2'b10, 2'b10, 1'b0};
      6'b000110: six = {5'd8,  2'b01, 2'b01, 1'b0};
      6'b100101: six = {5'd9,  2'b11, 2'b00, 1'b0};
      6'b010101: six = {5'd10, 2'b11, 2'b00, 1'b0};
      6'b110100: six = {5'd11, 2'b11, 2'b00, 1'b0};
      6'b001101: six = {5'd12, 2'b11, 2'b00, 1'b0};
      6'b101100: six = {5'd13, 2'b11, 2'b00, 1'b0};
      6'b011100: six = {5'd14, 2'b11, 2'b00, 1'b0};
      6'b010111: six = {5'd15, 2'b10, 2'b10, 1'b0};
      6'b101000: six = {5'd15, 2'b01, 2'b01, 1'b0};
      6'b011011: six = {5'd16, 2'b10, 2'b10, 1'b0};
      6'b100100: six = {5'd16, 2'b01, 2'b01, 1'b0};
      6'b100011: six = {5'd17, 2'b11, 2'b00, 1'b0};
      6'b010011: six = {5'd18, 2'b11, 2'b00, 1'b0};
      6'b110010: six = {5'd19, 2'b11, 2'b00, 1'b0};
      6'b001011: six = {5'd20, 2'b11, 2'b00, 1'b0};
      6'b101010: six = {5'd21, 2'b11, 2'b00, 1'b0};
      6'b011010: six = {5'd22, 2'b11, 2'b00, 1'b0};
      6'b111010: six = {5'd23, 2'b10, 2'b10, 1'b0};
      6'b000101: six = {5'd23, 2'b01, 2'b01, 1'b0};
      6'b110011: six = {5'd24, 2'b10, 2'b10, 1'b0};
      6'b001100: six = {5'd24, 2'b01, 2'b01, 1'b0};
      6'b100110: six = {5'd25, 2'b11, 2'b00, 1'b0};
      6'b010110: six = {5'd26, 2'b11, 2'b00, 1'b0};
      6'b110110: six = {5'd27, 2'b10, 2'b10, 1'b0};
      6'b001001: six = {5'd27, 2'b01, 2'b01, 1'b0};
      6'b001110: six = {5'd28, 2'b11, 2'b00, 1'b0};
      6'b101110: six = {5'd29, 2'b10, 2'b10, 1'b0};
      6'b010001: six = {5'd29, 2'b01, 2'b01, 1'b0};
      6'b011110: six = {5'd30, 2'b10, 2'b10, 1'b0};
      6'b100001: six = {5'd30, 2'b01, 2'b01, 1'b0};
      6'b101011: six = {5'd31, 2'b10, 2'b10, 1'b0};
      6'b010100: six = {5'd31, 2'b01, 2'b01, 1'b0};
      6'b001111: six = {5'd28, 2'b10, 2'b10, 1'b1};
      6'b110000: six = {5'd28, 2'b01, 2'b01, 1'b1};
      default:   six = '0;
    endcase
  end

  assign {x, six_negative, six_positive, six_up, six_down, k28} = six;

  // 4b sub-block: {value, legal for negative and positive entry, alternate 7}. The K28 code for positive
  // entry is the complement of the whole symbol, so its 4b part is complemented and read like the other one.
  logic [3:0] four;
  logic [5:0] four_info;
  logic [2:0] y;
  logic       four_negative;
  logic       four_positive;
  logic       alternate;

  assign four = (abcdei == 6'b110000) ? ~fghj : fghj;

  always_comb begin
    case (four)
      4'b1011: four_info = {3'd0, 2'b10, 1'b0};
      4'b0100: four_info = {3'd0, 2'b01, 1'b0};
      4'b1001: four_info = {3'd1, 2'b11, 1'b0};
      4'b0101: four_info = {3'd2, 2'b11, 1'b0};
      4'b1100: four_info = {3'd3, 2'b10, 1'b0};
      4'b0011: four_info = {3'd3, 2'b01, 1'b0};
      4'b1101: four_info = {3'd4, 2'b10, 1'b0};
      4'b0010: four_info = {3'd4, 2'b01, 1'b0};
      4'b1010: four_info = {3'd5, 2'b11, 1'b0};
      4'b0110: four_info = {3'd6, 2'b11, 1'b0};
      4'b1110: four_info = {3'd7, 2'b10, 1'b0};
      4'b0001: four_info = {3'd7, 2'b01, 1'b0};
      4'b0111: four_info = {3'd7, 2'b10, 1'b1};
      4'b1000: four_info = {3'd7, 2'b01, 1'b1};
      default: four_info = '0;
    endcase
  end

  assign {y, four_negative, four_positive, alternate} = four_info;

  // Pairing rules between the two sub-blocks
  logic k_x7;
  logic alternate_negative;
  logic alternate_positive;
  logic k28_allowed;

  assign k_x7 = (x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30);
  assign alternate_negative = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
  assign alternate_positive = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);
  assign k28_allowed = (y == 3'd0) || (y == 3'd2) || (y == 3'd5);

  // The 4b column is chosen by the disparity between the sub-blocks. K28 always reads the positive column
  // because its positive-entry form was complemented above.
  logic middle_positive_from_negative;
  logic middle_positive_from_positive;
  logic four_legal_from_negative;
  logic four_legal_from_positive;

  assign middle_positive_from_negative = six_up;
  assign middle_positive_from_positive = !six_down;

  always_comb begin
    if (k28) begin
      four_legal_from_negative = four_positive && k28_allowed;
      four_legal_from_positive = four_positive && k28_allowed;
    end else if (y != 3'd7) begin
      four_legal_from_negative = middle_positive_from_negative ? four_positive : four_negative;
      four_legal_from_positive = middle_positive_from_positive ? four_positive : four_negative;
    end else if (alternate) begin
      four_legal_from_negative = middle_positive_from_negative ? (four_positive && (alternate_positive || k_x7)) : (four_negative && (alternate_negative || k_x7));
      four_legal_from_positive = middle_positive_from_positive ? (four_positive && (alternate_positive || k_x7)) : (four_negative && (alternate_negative || k_x7));
    end else begin
      four_legal_from_negative = middle_positive_from_negative ? (four_positive && !alternate_positive) : (four_negative && !alternate_negative);
      four_legal_from_positive = middle_positive_from_positive ? (four_positive && !alternate_positive) : (four_negative && !alternate_negative);
    end
  end

  assign legal_negative = six_negative && four_legal_from_negative;
  assign legal_positive = six_positive && four_legal_from_positive;

  // Decoded byte
  assign data = {y, x};
  assign control = k28 || (k_x7 && alternate);

  // Running disparity by sub-block from the received bits (IEEE 802.3 clause 36.2.4.4): a sub-block ends
  // positive with more ones than zeros or as 000111 (0011), negative with more zeros or as 111000 (1100),
  // and otherwise keeps the disparity it started with
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  always_comb begin
    six_ones = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      six_ones = six_ones + 3'(abcdei[bit_index]);
    end
    four_ones = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      four_ones = four_ones + 3'(fghj[bit_index]);
    end
  end

  assign six_positive_end = (six_ones > 3'd3) || (abcdei == 6'b000111);
  assign six_negative_end = (six_ones < 3'd3) || (abcdei == 6'b111000);
  assign four_positive_end = (four_ones > 3'd2) || (fghj == 4'b0011);
  assign four_negative_end = (four_ones < 3'd2) || (fghj == 4'b1100);

endmodule
