// Lane deskew. Every lane writes its canonical words into its own FIFO and records its latest SKIP, TS1 and
// TS2 start (the first of a run of identical sets); when all four lanes hold a start of one kind within
// their last fourteen words, each read pointer is set at its lane's COM (word and byte) and the four FIFOs
// are read in lock step, one word per lane per cycle, two reads making one 256-bit word. Ordered sets must then start at the
// same byte on every lane, or alignment is dropped. This unit also times the hold after an encoding change
// for the lanes, itself and the parser.
module lmon_deskew (
  input  logic             clk,
  input  logic             rst,

  input  logic             encoding,
  output logic             encoding_select,
  output logic             encoding_hold,

  input  logic [3:0]       cw_valid,
  input  logic [3:0][31:0] cw_data,
  input  logic [3:0][3:0]  cw_ctrl,
  input  logic [3:0][3:0]  cw_err,
  input  logic [3:0]       lane_locked,
  input  logic [3:0]       buffer_overflow,

  output logic             dw_valid,
  output logic [255:0]     dw_data,
  output logic [31:0]      dw_ctrl,
  output logic [31:0]      dw_err,
  output logic             dw_abort,
  output logic             aligned,

  output logic [3:0]       os_upd_valid,
  output logic [3:0][3:0]  os_upd_index,
  output logic [3:0][15:0] os_upd_inc,

  output logic [3:0]       step_upd_valid,
  output logic [3:0][3:0]  step_upd_index,
  output logic [3:0][15:0] step_upd_inc,

  output logic             port_upd_valid,
  output logic [3:0]       port_upd_index,
  output logic [15:0]      port_upd_inc
);

  // Encoding change hold, 16 cycles from the edge that takes the new encoding. The configuration taken in
  // reset is no change, so follow it there and in the first cycle after reset, since the core takes its
  // first CONFIG at the edge that ends this unit's reset.
  logic       encoding_change;
  logic [3:0] hold_left;
  logic       reset_before;

  always_ff @(posedge clk) begin
    reset_before <= rst;
  end

  assign encoding_change = !reset_before && (encoding != encoding_select);

  always_ff @(posedge clk) begin
    if (rst || reset_before) begin
      encoding_select <= encoding;
      encoding_hold <= 1'b0;
      hold_left <= '0;
    end else if (encoding_change) begin
      encoding_select <= encoding;
      encoding_hold <= 1'b1;
      hold_left <= 4'd15;
    end else if (hold_left != 4'd0) begin
      hold_left <= hold_left - 4'd1;
    end else begin
      encoding_hold <= 1'b0;
    end
  end

  logic deskew_rst;

  assign deskew_rst = rst || encoding_hold;

  // Lane write sides
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_index;
  logic [3:0][39:0] read_word;
  logic [3:0][7:0]  write_count;
  logic [3:0]       writing;
  logic [3:0]       lock_change;
  logic [3:0][2:0]      start_usable;
  logic [3:0][2:0][7:0] start_index;
  logic [3:0][2:0][1:0] start_byte;
  logic                 clear_start;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    lmon_deskew_lane #(
      .LANE(8'(lane))
    ) write_side (
      .clk         (clk),
      .rst         (deskew_rst),
      .event_rst   (rst),
      .cw_valid    (cw_valid[lane]),
      .cw_word     ({cw_err[lane], cw_ctrl[lane], cw_data[lane]}),
      .lane_locked (lane_locked[lane]),
      .clear_start (clear_start),
      .read_enable (read_enable[lane]),
      .read_address(read_index[lane][6:0]),
      .read_word   (read_word[lane]),
      .write_count (write_count[lane]),
      .writing     (writing[lane]),
      .lock_change (lock_change[lane]),
      .start_usable(start_usable[lane]),
      .start_index (start_index[lane]),
      .start_byte  (start_byte[lane]),
      .os_upd_valid(os_upd_valid[lane]),
      .os_upd_index(os_upd_index[lane]),
      .os_upd_inc  (os_upd_inc[lane])
    );
  end

  // Word-buffer overflow reported by a lane
  logic [3:0] lane_overflow;

  always_ff @(posedge clk) begin
    if (deskew_rst) begin
      lane_overflow <= '0;
    end else begin
      lane_overflow <= buffer_overflow;
    end
  end

  // FIFO overflow: a write while 128 words are still unread
  logic [3:0] fifo_overflow;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fifo_overflow[lane] = aligned && writing[lane] && (write_count[lane] == (read_index[lane] ^ 8'h80));
    end
  end

  // Alignment start, on the first kind whose start all four lanes hold
  logic [2:0] kind_ready;
  logic [1:0] gain_kind;
  logic       gain;

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      kind_ready[kind] = start_usable[0][kind] && start_usable[1][kind] && start_usable[2][kind] && start_usable[3][kind];
    end
  end

  assign gain_kind = kind_ready[0] ? 2'd0 : kind_ready[1] ? 2'd1 : 2'd2;
  assign gain = !aligned && (|kind_ready);

  // Read control, in lock step while every lane has an unread word
  logic       available;
  logic       data_valid;
  logic       primed;
  logic [3:0][1:0] byte_offset;
  logic       drop;

  always_comb begin
    available = aligned;
    for (int lane = 0; lane < 4; lane++) begin
      available = available && (read_index[lane] != write_count[lane]);
    end
  end

  assign read_enable = {4{available}};

  always_ff @(posedge clk) begin
    if (gain) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_index[lane] <= start_index[lane][gain_kind];
        byte_offset[lane] <= start_byte[lane][gain_kind];
      end
    end else if (available) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_index[lane] <= read_index[lane] + 8'd1;
      end
    end
  end

  // Byte shift: the first read only fills the previous word
  logic [3:0][39:0] held;
  logic [3:0][3:0][7:0] shifted_data;
  logic [3:0][3:0]      shifted_ctrl;
  logic [3:0][3:0]      shifted_err;
  logic [3:0][3:0]      shifted_comma;

  for (genvar lane = 0; lane < 4; lane++) begin : byte_shift
    logic [63:0] pair_data;
    logic [7:0]  pair_ctrl;
    logic [7:0]  pair_err;

    assign pair_data = {read_word[lane][31:0], held[lane][31:0]};
    assign pair_ctrl = {read_word[lane][35:32], held[lane][35:32]};
    assign pair_err = {read_word[lane][39:36], held[lane][39:36]};

    for (genvar position = 0; position < 4; position++) begin : bytes
      logic [2:0] source;

      assign source = 3'(position) + 3'(byte_offset[lane]);
      assign shifted_data[lane][position] = pair_data[8*source +: 8];
      assign shifted_ctrl[lane][position] = pair_ctrl[source];
      assign shifted_err[lane][position] = pair_err[source];
      assign shifted_comma[lane][position] = pair_ctrl[source] && !pair_err[source] && (pair_data[8*source +: 8] == 8'hBC);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      held <= read_word;
    end
  end

  // Group stage
  logic                 group_valid;
  logic [3:0][3:0][7:0] group_data;
  logic [3:0][3:0]      group_ctrl;
  logic [3:0][3:0]      group_err;
  logic [3:0][3:0]      group_comma;

  always_ff @(posedge clk) begin
    group_data <= shifted_data;
    group_ctrl <= shifted_ctrl;
    group_err <= shifted_err;
    group_comma <= shifted_comma;
  end

  // Ordered sets in step: a lane is out of step when it differs from a pattern that three lanes share,
  // and every lane is when no three agree
  logic [3:0] in_majority;
  logic [3:0] out_of_step;
  logic       mismatch;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      int agree;
      agree = 0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && group_comma[other] == group_comma[lane]) begin
          agree++;
        end
      end
      in_majority[lane] = agree >= 2;
    end
    mismatch = group_valid && !((group_comma[0] == group_comma[1]) && (group_comma[0] == group_comma[2]) && (group_comma[0] == group_comma[3]));
    for (int lane = 0; lane < 4; lane++) begin
      out_of_step[lane] = mismatch && (!(|in_majority) || !in_majority[lane]);
    end
  end

  // Alignment state
  logic lock_moved;
  logic overflowed;
  logic half;

  assign lock_moved = |lock_change;
  assign overflowed = (|fifo_overflow) || (|lane_overflow);
  assign drop = aligned && (lock_moved || overflowed || mismatch);
  assign clear_start = drop || overflowed;

  always_ff @(posedge clk) begin
    if (deskew_rst) begin
      aligned <= 1'b0;
      data_valid <= 1'b0;
      primed <= 1'b0;
      group_valid <= 1'b0;
      half <= 1'b0;
      dw_valid <= 1'b0;
      dw_abort <= 1'b0;
    end else begin
      if (drop) begin
        aligned <= 1'b0;
      end else if (gain) begin
        aligned <= 1'b1;
      end
      data_valid <= available && !drop;
      if (drop || gain) begin
        primed <= 1'b0;
      end else if (data_valid) begin
        primed <= 1'b1;
      end
      group_valid <= data_valid && primed && !drop;
      if (drop || gain) begin
        half <= 1'b0;
      end else if (group_valid) begin
        half <= !half;
      end
      dw_valid <= group_valid && half && !drop;
      dw_abort <= drop;
    end
  end

  // Deskewed word: byte 4j+k is lane k's byte j. The low half is written a cycle or more before dw_valid and
  // is not touched again until the cycle after it.
  logic [127:0] striped_data;
  logic [15:0]  striped_ctrl;
  logic [15:0]  striped_err;

  for (genvar position = 0; position < 4; position++) begin : stripe
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      assign striped_data[8*(4*position + lane) +: 8] = group_data[lane][position];
      assign striped_ctrl[4*position + lane] = group_ctrl[lane][position];
      assign striped_err[4*position + lane] = group_err[lane][position];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && !half) begin
      dw_data[127:0] <= striped_data;
      dw_ctrl[15:0] <= striped_ctrl;
      dw_err[15:0] <= striped_err;
    end
    if (group_valid && half) begin
      dw_data[255:128] <= striped_data;
      dw_ctrl[31:16] <= striped_ctrl;
      dw_err[31:16] <= striped_err;
    end
  end

  // Bank B input 1: out of step, FIFO overflow
  for (genvar lane = 0; lane < 4; lane++) begin : step_events
    logic [1:0][0:0] step_inc;

    assign step_inc[0] = aligned && out_of_step[lane];
    assign step_inc[1] = fifo_overflow[lane];

    lmon_event_merge #(
      .KINDS(2),
      .INW  (1),
      .ACCW (3),
      .INDEX({4'd5, 4'd4})
    ) step_merge (
      .clk      (clk),
      .rst      (rst),
      .event_inc(step_inc),
      .upd_valid(step_upd_valid[lane]),
      .upd_index(step_upd_index[lane]),
      .upd_inc  (step_upd_inc[lane])
    );
  end

  // Bank 4 input 2: alignment lost, alignment gained, encoding change, FIFO or word-buffer overflow
  logic [3:0][0:0] port_inc;

  assign port_inc[0] = aligned && (lock_moved || mismatch);
  assign port_inc[1] = gain;
  assign port_inc[2] = encoding_change;
  assign port_inc[3] = overflowed;

  lmon_event_merge #(
    .KINDS(4),
    .INW  (1),
    .ACCW (4),
    .INDEX({4'd15, 4'd14, 4'd13, 4'd12})
  ) port_merge (
    .clk      (clk),
    .rst      (rst),
    .event_inc(port_inc),
    .upd_valid(port_upd_valid),
    .upd_index(port_upd_index),
    .upd_inc  (port_upd_inc)
  );

endmodule
