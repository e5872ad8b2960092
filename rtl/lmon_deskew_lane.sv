// Write side of one deskew lane: the lane's FIFO, ordered-set classification and the most recent start of
// each kind (SKIP, TS1, TS2) that alignment can use. An ordered set is classified when the word after its COM
// has arrived, so the three bytes after the COM are always at hand. A set is a start only if the byte before
// its COM was written since the lane's lock change and is not the last byte of a set of its kind, and no set
// of its own kind, no unknown set and no byte with the error flag lies within its length before its COM. In a
// run of identical sets only the first is then a start. A lane that locks within a run, or whose first set
// of the run is damaged, has none for that run.
module lmon_deskew_lane #(
  parameter logic [7:0] LANE = 8'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_rst,

  input  logic        cw_valid,
  input  logic [39:0] cw_word,
  input  logic        lane_locked,
  input  logic        clear_start,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [39:0] read_word,

  output logic [7:0]  write_count,
  output logic        writing,
  output logic        lock_change,
  output logic [2:0]       start_usable,
  output logic [2:0][7:0]  start_index,
  output logic [2:0][1:0]  start_byte,

  output logic        os_upd_valid,
  output logic [3:0]  os_upd_index,
  output logic [15:0] os_upd_inc
);

  // Lane words are written as they arrive from the lane's output register
  logic        word_valid;
  logic [39:0] word;
  logic        locked_before;

  assign word_valid = cw_valid;
  assign word = cw_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_before <= 1'b0;
    end else begin
      locked_before <= lane_locked;
    end
  end

  assign lock_change = lane_locked != locked_before;
  assign writing = word_valid;

  // FIFO
  logic [63:0] fifo_read_data;

  lmon_ram_128x64 fifo (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (fifo_read_data),
    .write_enable (word_valid),
    .write_address(write_count[6:0]),
    .write_data   ({24'd0, word})
  );

  assign read_word = fifo_read_data[39:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else if (word_valid) begin
      write_count <= write_count + 8'd1;
    end
  end

  // Previous word, forgotten at a lock change so that no ordered set spans two locked periods
  logic [39:0] previous;
  logic        previous_valid;

  always_ff @(posedge clk) begin
    if (rst || lock_change) begin
      previous_valid <= 1'b0;
    end else if (word_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous <= word;
    end
  end

  // Classify every COM of the previous word
  logic [7:0][7:0] byte_value;
  logic [7:0]      byte_control;
  logic [3:0]      byte_error;
  logic [3:0]      byte_flagged;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      byte_value[position] = previous[8*position +: 8];
      byte_value[position + 4] = word[8*position +: 8];
      byte_control[position] = previous[32 + position];
      byte_control[position + 4] = word[32 + position];
      byte_error[position] = previous[36 + position];
      byte_flagged[position] = previous_valid && previous[36 + position];
    end
  end

  logic [3:0] comma;
  logic [3:0] skip;
  logic [3:0] training_one;
  logic [3:0] training_two;
  logic [3:0] unknown;
  logic       classify;

  assign classify = word_valid && previous_valid;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic skips;
      logic lane_number;
      logic body_one;
      logic body_two;
      skips = 1'b1;
      for (int follow = 1; follow < 4; follow++) begin
        skips = skips && byte_control[position + follow] && (byte_value[position + follow] == 8'h1C);
      end
      lane_number = !byte_control[position + 1] && (byte_value[position + 1] == LANE);
      body_one = !byte_control[position + 2] && !byte_control[position + 3] && (byte_value[position + 2] == 8'h4A) && (byte_value[position + 3] == 8'h4A);
      body_two = !byte_control[position + 2] && !byte_control[position + 3] && (byte_value[position + 2] == 8'h45) && (byte_value[position + 3] == 8'h45);
      comma[position] = classify && byte_control[position] && !byte_error[position] && (byte_value[position] == 8'hBC);
      skip[position] = comma[position] && skips;
      training_one[position] = comma[position] && lane_number && body_one;
      training_two[position] = comma[position] && lane_number && body_two;
      unknown[position] = comma[position] && !skips && !(lane_number && (body_one || body_two));
    end
  end

  // The last ordered set classified on this lane, of any kind, and the last byte with the error flag
  // before the previous word, each by its byte position in the lane's stream. Both are forgotten at this
  // lane's lock change, like the previous word, and once six words have been written after them, since a
  // set within 16 bytes would have come by then.
  localparam logic [1:0] KIND_SKIP = 2'd0;
  localparam logic [1:0] KIND_TS1 = 2'd1;
  localparam logic [1:0] KIND_TS2 = 2'd2;
  localparam logic [1:0] KIND_UNKNOWN = 2'd3;

  logic       last_valid;
  logic [2:0] last_age;
  logic [1:0] last_kind;
  logic [9:0] last_position;
  logic       error_valid;
  logic [2:0] error_age;
  logic [9:0] error_position;
  logic [9:0] here_base;
  logic [3:0] starting;
  logic [3:0][1:0] starting_kind;
  logic [1:0] newest_kind;
  logic [1:0] newest_byte;
  logic [1:0] flagged_byte;

  assign here_base = {write_count - 8'd1, 2'd0};

  // Last byte of the word before the previous one, for a COM in byte 0 of the previous word. Forgotten at a
  // lock change like the previous word, so that a lane's first set after lock is judged only on bytes that
  // it has received since.
  logic [7:0] older_value;
  logic       older_control;
  logic       older_valid;

  always_ff @(posedge clk) begin
    if (rst || lock_change) begin
      older_valid <= 1'b0;
    end else if (word_valid) begin
      older_valid <= previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      older_value <= previous[31:24];
      older_control <= previous[35];
    end
  end

  always_comb begin
    newest_kind = KIND_UNKNOWN;
    newest_byte = 2'd0;
    flagged_byte = 2'd0;
    for (int position = 0; position < 4; position++) begin
      logic [1:0] kind;
      logic [9:0] length;
      logic       own_kind_before;
      logic       error_before;
      logic       before_seen;
      logic [7:0] before_value;
      logic       before_control;
      logic       run_before;
      kind = skip[position] ? KIND_SKIP : training_one[position] ? KIND_TS1 : training_two[position] ? KIND_TS2 : KIND_UNKNOWN;
      length = skip[position] ? 10'd4 : 10'd16;
      own_kind_before = (|(unknown & ((4'd1 << position) - 4'd1))) ||
                        (last_valid && (last_age < 3'd6) && ((last_kind == kind) || (last_kind == KIND_UNKNOWN)) &&
                         ((here_base + 10'(position) - last_position) <= length));
      error_before = (|(byte_flagged & ((4'd1 << position) - 4'd1))) ||
                     (error_valid && (error_age < 3'd6) && ((here_base + 10'(position) - error_position) <= length));
      if (position == 0) begin
        before_seen = older_valid;
        before_value = older_value;
        before_control = older_control;
      end else begin
        before_seen = 1'b1;
        before_value = byte_value[position - 1];
        before_control = byte_control[position - 1];
      end
      run_before = skip[position] ? (before_control && (before_value == 8'h1C)) :
                   training_one[position] ? (!before_control && (before_value == 8'h4A)) :
                   (!before_control && (before_value == 8'h45));
      starting[position] = (skip[position] || training_one[position] || training_two[position]) && !own_kind_before &&
                           !error_before && before_seen && !run_before;
      starting_kind[position] = kind;
      if (comma[position]) begin
        newest_kind = kind;
        newest_byte = 2'(position);
      end
      if (byte_flagged[position]) begin
        flagged_byte = 2'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lock_change) begin
      last_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      if (|comma) begin
        last_valid <= 1'b1;
      end
      if (word_valid && (|byte_flagged)) begin
        error_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|comma) begin
      last_age <= '0;
    end else if (word_valid && last_age != 3'd7) begin
      last_age <= last_age + 3'd1;
    end
    if (word_valid && (|byte_flagged)) begin
      error_age <= '0;
    end else if (word_valid && error_age != 3'd7) begin
      error_age <= error_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (|comma) begin
      last_kind <= newest_kind;
      last_position <= here_base + 10'(newest_byte);
    end
    if (word_valid && (|byte_flagged)) begin
      error_position <= here_base + 10'(flagged_byte);
    end
  end

  // Most recent start of each kind. Its age counts the lane's words from the one holding the COM, and the
  // start is usable while that word is among the newest fourteen, which covers a skew of ten canonical words
  // with the word buffer's block phase in 64b/66b. A lock change on this lane clears its own starts only.
  for (genvar kind = 0; kind < 3; kind++) begin : starts
    logic [3:0] found;
    logic       start_valid;
    logic [3:0] start_age;

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        found[position] = starting[position] && (starting_kind[position] == 2'(kind));
      end
    end

    assign start_usable[kind] = start_valid && (start_age <= 4'd14);

    always_ff @(posedge clk) begin
      if (|found) begin
        start_age <= 4'd2;
      end else if (word_valid && start_age != 4'd15) begin
        start_age <= start_age + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear_start || lock_change) begin
        start_valid <= 1'b0;
      end else if (|found) begin
        start_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (|found) begin
        start_index[kind] <= write_count - 8'd1;
        start_byte[kind] <= found[3] ? 2'd3 : found[2] ? 2'd2 : found[1] ? 2'd1 : 2'd0;
      end
    end
  end

  // Bank B input 0, counts registered before the merge
  logic [3:0][2:0] os_events;

  always_ff @(posedge clk) begin
    if (event_rst) begin
      os_events <= '0;
    end else begin
      os_events[0] <= 3'(training_one[0]) + 3'(training_one[1]) + 3'(training_one[2]) + 3'(training_one[3]);
      os_events[1] <= 3'(training_two[0]) + 3'(training_two[1]) + 3'(training_two[2]) + 3'(training_two[3]);
      os_events[2] <= 3'(skip[0]) + 3'(skip[1]) + 3'(skip[2]) + 3'(skip[3]);
      os_events[3] <= 3'(unknown[0]) + 3'(unknown[1]) + 3'(unknown[2]) + 3'(unknown[3]);
    end
  end

  lmon_event_merge #(
    .KINDS(4),
    .INW  (3),
    .ACCW (6),
    .INDEX({4'd3, 4'd2, 4'd1, 4'd0})
  ) os_merge (
    .clk      (clk),
    .rst      (event_rst),
    .event_inc(os_events),
    .upd_valid(os_upd_valid),
    .upd_index(os_upd_index),
    .upd_inc  (os_upd_inc)
  );

endmodule
