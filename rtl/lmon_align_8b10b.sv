// 8b/10b lane aligner. Commas are searched at all forty bit positions of the previous and current lane words,
// and four symbols are taken at the decode offset from the same window, so each symbol group starts in the
// previous word. The lock machine sits two stages later and processes one group per valid word; the barrel
// shifter always uses the offset the lock machine held three groups earlier, whatever the valid pattern.
module lmon_align_8b10b (
  input  logic        clk,
  input  logic        rst,
  input  logic [39:0] lane_data,
  input  logic        lane_valid,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [3:0]  word_ctrl,
  output logic [3:0]  word_err,
  output logic        word_last,
  output logic        lock_acquired,
  output logic        lock_lost,
  output logic        realign,
  output logic [2:0]  code_errors,
  output logic [2:0]  disparity_errors
);

  // Input words
  logic [39:0] current;
  logic [39:0] previous;
  logic        primed;
  logic        window_valid;

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      current <= lane_data;
      previous <= current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= lane_valid && primed;
      if (lane_valid) begin
        primed <= 1'b1;
      end
    end
  end

  logic [79:0] window;

  assign window = {current, previous};

  // Comma search. Both commas are two equal bits, a change, then five equal bits, so the compares share
  // one equality per bit pair.
  logic [45:0] same;
  logic [39:0] comma_position;

  always_comb begin
    for (int position = 0; position < 46; position++) begin
      same[position] = window[position] == window[position + 1];
    end
    for (int position = 0; position < 40; position++) begin
      comma_position[position] = same[position] && !same[position + 1] && same[position + 2] && same[position + 3] && same[position + 4] && same[position + 5];
    end
  end

  // Decode offset of the lock machine three groups back. Groups still between here and the lock machine
  // decide which history entry that is.
  logic [9:0] offset;
  logic [9:0] offset_before;
  logic [9:0] offset_before_two;
  logic       group_valid;
  logic       decode_valid;
  logic [9:0] shift_select;

  always_comb begin
    case ({group_valid, decode_valid})
      2'b11:   shift_select = offset;
      2'b10:   shift_select = offset_before;
      2'b01:   shift_select = offset_before;
      default: shift_select = offset_before_two;
    endcase
  end

  // Barrel shift
  logic [39:0] shifted;

  always_comb begin
    shifted = '0;
    for (int candidate = 0; candidate < 10; candidate++) begin
      if (shift_select[candidate]) begin
        shifted = shifted | window[candidate +: 40];
      end
    end
  end

  // Commas per offset
  logic [9:0] comma_offset;

  always_comb begin
    for (int candidate = 0; candidate < 10; candidate++) begin
      comma_offset[candidate] = comma_position[candidate] || comma_position[candidate + 10] || comma_position[candidate + 20] || comma_position[candidate + 30];
    end
  end

  // Group stage
  logic [39:0] group_symbols;
  logic [9:0]  group_commas;
  logic [9:0]  group_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_symbols <= shifted;
    group_commas <= comma_offset;
    group_offset <= shift_select;
  end

  // Symbol decoders
  logic [3:0][7:0] symbol_data;
  logic [3:0]      symbol_control;
  logic [3:0]      symbol_legal_negative;
  logic [3:0]      symbol_legal_positive;
  logic [3:0]      symbol_six_positive;
  logic [3:0]      symbol_six_negative;
  logic [3:0]      symbol_four_positive;
  logic [3:0]      symbol_four_negative;

  for (genvar symbol_index = 0; symbol_index < 4; symbol_index++) begin : decoders
    lmon_decode_8b10b decoder (
      .symbol        (group_symbols[10*symbol_index +: 10]),
      .data          (symbol_data[symbol_index]),
      .control       (symbol_control[symbol_index]),
      .legal_negative(symbol_legal_negative[symbol_index]),
      .legal_positive(symbol_legal_positive[symbol_index]),
      .six_positive_end (symbol_six_positive[symbol_index]),
      .six_negative_end (symbol_six_negative[symbol_index]),
      .four_positive_end(symbol_four_positive[symbol_index]),
      .four_negative_end(symbol_four_negative[symbol_index])
    );
  end

  // Lowest offset with a comma
  logic [9:0] comma_lowest;

  assign comma_lowest = group_commas & ~(group_commas - 10'd1);

  // Decode stage
  logic [3:0][7:0] decode_data;
  logic [3:0]      decode_control;
  logic [3:0]      decode_legal_negative;
  logic [3:0]      decode_legal_positive;
  logic [3:0]      decode_six_positive;
  logic [3:0]      decode_six_negative;
  logic [3:0]      decode_four_positive;
  logic [3:0]      decode_four_negative;
  logic [9:0]      decode_comma_at;
  logic [9:1]      decode_comma_above;
  logic [9:0]      decode_comma_lowest;
  logic [9:0]      decode_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_data <= symbol_data;
    decode_control <= symbol_control;
    decode_legal_negative <= symbol_legal_negative;
    decode_legal_positive <= symbol_legal_positive;
    decode_six_positive <= symbol_six_positive;
    decode_six_negative <= symbol_six_negative;
    decode_four_positive <= symbol_four_positive;
    decode_four_negative <= symbol_four_negative;
    decode_comma_at <= group_commas;
    decode_comma_above <= comma_lowest[9:1];
    decode_offset <= group_offset;
  end

  // A comma at offset 0 is always the lowest, so that bit is decode_comma_at's own
  assign decode_comma_lowest = {decode_comma_above, decode_comma_at[0]};

  // Lock machine state
  logic       locked;
  logic       candidate_valid;
  logic [1:0] comma_count;
  logic [1:0] bad_count;
  logic [3:0] good_run;
  logic       disparity_unknown;
  logic       disparity;
  logic [9:0] last_lock;
  logic       last_lock_valid;

  // Running disparity across the group, by sub-block. After lock the disparity is unknown until the first
  // symbol that fixes it: one that is legal for one entry disparity only, or whose sub-blocks set the
  // disparity whatever it was at entry. Symbols before it are not checked.
  logic [4:0] running;
  logic [4:0] known;
  logic [3:0] code_error;
  logic [3:0] disparity_error;

  assign running[0] = disparity;
  assign known[0] = !disparity_unknown;

  for (genvar symbol_index = 0; symbol_index < 4; symbol_index++) begin : disparity_chain
    logic legal_here;
    logic fixes;
    logic entry;
    logic middle;

    assign code_error[symbol_index] = !decode_legal_negative[symbol_index] && !decode_legal_positive[symbol_index];
    assign legal_here = running[symbol_index] ? decode_legal_positive[symbol_index] : decode_legal_negative[symbol_index];
    assign disparity_error[symbol_index] = known[symbol_index] && !code_error[symbol_index] && !legal_here;
    assign fixes = decode_six_positive[symbol_index] || decode_six_negative[symbol_index] ||
                   decode_four_positive[symbol_index] || decode_four_negative[symbol_index] ||
                   (decode_legal_negative[symbol_index] != decode_legal_positive[symbol_index]);
    assign known[symbol_index + 1] = known[symbol_index] || fixes;

    assign entry = known[symbol_index] ? running[symbol_index] : (!decode_legal_negative[symbol_index] && decode_legal_positive[symbol_index]);
    assign middle = decode_six_positive[symbol_index] || (!decode_six_negative[symbol_index] && entry);
    assign running[symbol_index + 1] = decode_four_positive[symbol_index] || (!decode_four_negative[symbol_index] && middle);
  end

  // Lock decisions for this group
  logic checked;
  logic group_code_error;
  logic group_bad;
  logic comma_here;
  logic comma_any;
  logic acquire;
  logic lose;

  assign checked = candidate_valid && (decode_offset == offset);
  assign group_code_error = |code_error;
  assign group_bad = |(code_error | disparity_error);
  assign comma_here = candidate_valid && |(decode_comma_at & offset);
  assign comma_any = |decode_comma_at;
  assign acquire = decode_valid && !locked && comma_here && !(checked && group_code_error) && (comma_count == 2'd3);
  assign lose = decode_valid && locked && group_bad && (bad_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      candidate_valid <= 1'b0;
      comma_count <= '0;
      bad_count <= '0;
      good_run <= '0;
      disparity_unknown <= 1'b0;
      disparity <= 1'b0;
      offset <= 10'd1;
      offset_before <= 10'd1;
      offset_before_two <= 10'd1;
      last_lock <= 10'd1;
      last_lock_valid <= 1'b0;
    end else if (decode_valid) begin
      offset_before <= offset;
      offset_before_two <= offset_before;

      if (!locked) begin
        if (comma_here) begin
          if (checked && group_code_error) begin
            comma_count <= '0;
          end else if (acquire) begin
            locked <= 1'b1;
            candidate_valid <= 1'b0;
            comma_count <= '0;
            bad_count <= '0;
            good_run <= '0;
            disparity_unknown <= 1'b1;
            last_lock <= offset;
            last_lock_valid <= 1'b1;
          end else begin
            comma_count <= comma_count + 2'd1;
          end
        end else if (comma_any) begin
          offset <= decode_comma_lowest;
          candidate_valid <= 1'b1;
          comma_count <= 2'd1;
        end else if (checked && group_code_error) begin
          comma_count <= '0;
        end
      end else begin
        disparity_unknown <= disparity_unknown && !known[4];
        disparity <= running[4];
        if (lose) begin
          locked <= 1'b0;
          bad_count <= '0;
          good_run <= '0;
        end else if (group_bad) begin
          bad_count <= bad_count + 2'd1;
          good_run <= '0;
        end else if (good_run == 4'd15) begin
          bad_count <= '0;
          good_run <= '0;
        end else begin
          good_run <= good_run + 4'd1;
        end
      end
    end
  end

  // Canonical word and events
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      lock_acquired <= 1'b0;
      lock_lost <= 1'b0;
      realign <= 1'b0;
      code_errors <= '0;
      disparity_errors <= '0;
    end else begin
      word_valid <= decode_valid && locked;
      lock_acquired <= acquire && !(last_lock_valid && last_lock != offset);
      realign <= acquire && last_lock_valid && last_lock != offset;
      lock_lost <= lose;
      if (decode_valid && locked) begin
        code_errors <= 3'(code_error[0]) + 3'(code_error[1]) + 3'(code_error[2]) + 3'(code_error[3]);
        disparity_errors <= 3'(disparity_error[0]) + 3'(disparity_error[1]) + 3'(disparity_error[2]) + 3'(disparity_error[3]);
      end else begin
        code_errors <= '0;
        disparity_errors <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data <= decode_data;
    word_ctrl <= decode_control;
    word_err <= code_error | disparity_error;
  end

  // The last word before a loss of lock is the one that reports the loss
  assign word_last = lock_lost;

endmodule
