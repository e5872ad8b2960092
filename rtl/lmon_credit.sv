// Credit reconstruction for the tracked data VLs (0 to DATA_VLS-1). Each VL keeps the blocks
// sent modulo 4096 and the peer's last FCCL, each with a known bit. A word's events arrive as up
// to four slots in wire order. Stage 1 finds, for each slot, the last earlier link packet of the
// same VL and the blocks sent since, stage 2 updates the state, and stage 3 checks. Errors wait
// as pending counts per VL and kind until the error bank input is free.

module lmon_credit #(
  parameter int DATA_VLS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,

  input  logic [3:0]            event_valid,
  input  logic [3:0]            event_link,
  input  logic [3:0]            event_init,
  input  logic [3:0][3:0]       event_vl,
  input  logic [3:0][11:0]      event_count,
  input  logic [3:0][11:0]      event_fccl,

  input  logic                  peer_in_valid,
  input  logic [3:0]            peer_in_vl,
  input  logic [11:0]           peer_in_fccl,

  output logic                  peer_out_valid,
  output logic [3:0]            peer_out_vl,
  output logic [11:0]           peer_out_fccl,

  output logic                  credit_error_upd_valid,
  output logic [5:0]            credit_error_upd_index,
  output logic [15:0]           credit_error_upd_inc,

  output logic [2:0]            peer_overflow
);

  localparam int SLOTS       = 4;
  localparam int ENTRIES     = 2 * DATA_VLS;
  localparam int QUEUE_DEPTH = 16;

  // The peer has overrun its limit when it is more than half the count space past it
  function automatic logic overrun(input logic [11:0] margin);
    return margin[11] && (margin[10:0] != 11'd0);
  endfunction

  logic [SLOTS-1:0] tracked;

  // Per-VL state
  logic [DATA_VLS-1:0][11:0] count_q;
  logic [DATA_VLS-1:0]       count_known_q;
  logic [DATA_VLS-1:0][11:0] fccl_q;
  logic [DATA_VLS-1:0]       fccl_known_q;

  typedef struct packed {
    logic [11:0] count;
    logic        count_known;
    logic [11:0] fccl;
    logic        fccl_known;
  } vl_state_t;

  function automatic vl_state_t state_of(input logic [3:0] vl);
    vl_state_t result;
    result = '0;
    for (int v = 0; v < DATA_VLS; v++) begin
      if (vl == 4'(v)) begin
        result.count       = count_q[v];
        result.count_known = count_known_q[v];
        result.fccl        = fccl_q[v];
        result.fccl_known  = fccl_known_q[v];
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      tracked[k] = event_valid[k] && event_vl[k] < 4'(DATA_VLS);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Stage 1: slots against earlier slots of the same VL

  logic [SLOTS-1:0]            same_vl [SLOTS];
  logic [SLOTS-1:0]            link_before;
  logic [SLOTS-1:0][11:0]      link_base;
  logic [SLOTS-1:0][11:0]      blocks_since;
  logic [SLOTS-1:0][11:0]      blocks_through;
  logic [SLOTS-1:0]            last_on_vl;

  // Slot j counts towards slot k when it is a data end on the same VL after the last link packet
  logic [SLOTS-1:0] counts_towards [SLOTS];

  always_comb begin
    logic open;
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < SLOTS; k++) begin
        same_vl[j][k] = tracked[j] && tracked[k] && event_vl[j] == event_vl[k];
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      link_before[k]    = 1'b0;
      link_base[k]      = '0;
      counts_towards[k] = '0;
      open              = 1'b1;
      for (int j = k - 1; j >= 0; j--) begin
        if (same_vl[j][k] && open) begin
          if (event_link[j]) begin
            link_before[k] = 1'b1;
            link_base[k]   = event_count[j];
            open           = 1'b0;
          end else begin
            counts_towards[k][j] = 1'b1;
          end
        end
      end
      last_on_vl[k] = tracked[k];
      for (int j = k + 1; j < SLOTS; j++) begin
        if (same_vl[k][j]) begin
          last_on_vl[k] = 1'b0;
        end
      end
    end
  end

  // Operand sums, so each is one carry-save tree and not a chain of adders
  assign blocks_since[0]   = '0;
  assign blocks_since[1]   = (counts_towards[1][0] ? event_count[0] : 12'd0);
  assign blocks_since[2]   = (counts_towards[2][0] ? event_count[0] : 12'd0)
                           + (counts_towards[2][1] ? event_count[1] : 12'd0);
  assign blocks_since[3]   = (counts_towards[3][0] ? event_count[0] : 12'd0)
                           + (counts_towards[3][1] ? event_count[1] : 12'd0)
                           + (counts_towards[3][2] ? event_count[2] : 12'd0);
  assign blocks_through[0] = (event_link[0] ? 12'd0 : event_count[0]);
  assign blocks_through[1] = (counts_towards[1][0] ? event_count[0] : 12'd0)
                           + (event_link[1] ? 12'd0 : event_count[1]);
  assign blocks_through[2] = (counts_towards[2][0] ? event_count[0] : 12'd0)
                           + (counts_towards[2][1] ? event_count[1] : 12'd0)
                           + (event_link[2] ? 12'd0 : event_count[2]);
  assign blocks_through[3] = (counts_towards[3][0] ? event_count[0] : 12'd0)
                           + (counts_towards[3][1] ? event_count[1] : 12'd0)
                           + (counts_towards[3][2] ? event_count[2] : 12'd0)
                           + (event_link[3] ? 12'd0 : event_count[3]);

  logic [SLOTS-1:0]       tracked1_q;
  logic [SLOTS-1:0]       link1_q;
  logic [SLOTS-1:0]       init1_q;
  logic [SLOTS-1:0][3:0]  vl1_q;
  logic [SLOTS-1:0][11:0] count1_q;
  logic [SLOTS-1:0]       link_before1_q;
  logic [SLOTS-1:0][11:0] link_base1_q;
  logic [SLOTS-1:0][11:0] blocks_since1_q;
  logic [SLOTS-1:0][11:0] blocks_through1_q;
  logic [SLOTS-1:0]       last_on_vl1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracked1_q <= '0;
    end else begin
      tracked1_q <= tracked;
    end
    link1_q           <= event_link;
    init1_q           <= event_init;
    vl1_q             <= event_vl;
    count1_q          <= event_count;
    link_before1_q    <= link_before;
    link_base1_q      <= link_base;
    blocks_since1_q   <= blocks_since;
    blocks_through1_q <= blocks_through;
    last_on_vl1_q     <= last_on_vl;
  end

  // ---------------------------------------------------------------------------------------
  // Peer reports, registered on entry
  logic        peer_valid_q;
  logic [3:0]  peer_vl_q;
  logic [11:0] peer_fccl_q;
  logic        peer_tracked;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_valid_q <= 1'b0;
    end else begin
      peer_valid_q <= peer_in_valid;
    end
    peer_vl_q   <= peer_in_vl;
    peer_fccl_q <= peer_in_fccl;
  end

  assign peer_tracked = peer_valid_q && peer_vl_q < 4'(DATA_VLS);

  // ---------------------------------------------------------------------------------------
  // Stage 2: VL state for each slot, state update

  // A link packet of its VL at or before the slot sets the count without the VL's state
  logic [SLOTS-1:0] reload1;

  assign reload1 = link1_q | link_before1_q;

  // A word's slots and a peer report in the same cycle both see the state before that cycle
  logic [SLOTS-1:0][11:0] base;
  logic [SLOTS-1:0]       known_before;
  logic [SLOTS-1:0][11:0] slot_fccl;
  logic [SLOTS-1:0]       slot_fccl_known;
  logic [SLOTS-1:0][11:0] reload_count;

  always_comb begin
    vl_state_t state;
    for (int k = 0; k < SLOTS; k++) begin
      state              = state_of(vl1_q[k]);
      base[k]            = link_before1_q[k] ? link_base1_q[k] : state.count;
      known_before[k]    = link_before1_q[k] || state.count_known;
      slot_fccl[k]       = state.fccl;
      slot_fccl_known[k] = state.fccl_known;
      reload_count[k]    = link1_q[k] ? count1_q[k] : link_base1_q[k] + blocks_through1_q[k];
    end
  end

  // The VL's last slot in the word sets its count: a reload value, or the count plus the blocks
  for (genvar v = 0; v < DATA_VLS; v++) begin : g_vl
    logic [SLOTS-1:0] last_slot;
    logic             update;
    logic             link_seen;
    logic             reload_last;
    logic [11:0]      reload_value;
    logic [11:0]      blocks;
    logic [11:0]      update_count;

    always_comb begin
      link_seen    = 1'b0;
      reload_value = '0;
      blocks       = '0;
      for (int k = 0; k < SLOTS; k++) begin
        last_slot[k] = tracked1_q[k] && last_on_vl1_q[k] && vl1_q[k] == 4'(v);
        link_seen    = link_seen || (tracked1_q[k] && link1_q[k] && vl1_q[k] == 4'(v));
        reload_value = reload_value | (last_slot[k] ? reload_count[k] : 12'd0);
        blocks       = blocks | (last_slot[k] ? blocks_through1_q[k] : 12'd0);
      end
      update       = |last_slot;
      reload_last  = |(last_slot & reload1);
      update_count = reload_last ? reload_value : count_q[v] + blocks;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_known_q[v] <= 1'b0;
        fccl_known_q[v]  <= 1'b0;
      end else begin
        if (link_seen) begin
          count_known_q[v] <= 1'b1;
        end
        if (peer_tracked && peer_vl_q == 4'(v)) begin
          fccl_known_q[v] <= 1'b1;
        end
      end
      if (update) begin
        count_q[v] <= update_count;
      end
      if (peer_tracked && peer_vl_q == 4'(v)) begin
        fccl_q[v] <= peer_fccl_q;
      end
    end
  end

  logic [SLOTS-1:0]       check_fctbs2_q;
  logic [SLOTS-1:0]       check_fccl2_q;
  logic [SLOTS-1:0][3:0]  vl2_q;
  logic [SLOTS-1:0][11:0] base2_q;
  logic [SLOTS-1:0][11:0] blocks_since2_q;
  logic [SLOTS-1:0][11:0] blocks_through2_q;
  logic [SLOTS-1:0][11:0] fctbs2_q;
  logic [SLOTS-1:0][11:0] fccl2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_fctbs2_q <= '0;
      check_fccl2_q  <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        check_fctbs2_q[k] <= tracked1_q[k] && link1_q[k] && !init1_q[k] && known_before[k];
        check_fccl2_q[k]  <= tracked1_q[k] && !link1_q[k] && known_before[k] && slot_fccl_known[k];
      end
    end
    vl2_q           <= vl1_q;
    base2_q           <= base;
    blocks_since2_q   <= blocks_since1_q;
    blocks_through2_q <= blocks_through1_q;
    fctbs2_q        <= count1_q;
    fccl2_q         <= slot_fccl;
  end

  // Peer report check against the count
  logic       peer_error_q;
  logic [3:0] peer_error_vl_q;
  vl_state_t  peer_state;

  assign peer_state = state_of(peer_vl_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_error_q <= 1'b0;
    end else begin
      peer_error_q <= peer_tracked && peer_state.count_known && overrun(peer_fccl_q - peer_state.count);
    end
    peer_error_vl_q <= peer_vl_q;
  end

  // ---------------------------------------------------------------------------------------
  // Stage 3: checks, each one sum so the count around the slot needs no adder of its own

  logic [SLOTS-1:0]      fctbs_error3_q;
  logic [SLOTS-1:0]      fccl_error3_q;
  logic [SLOTS-1:0][3:0] vl3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fctbs_error3_q <= '0;
      fccl_error3_q  <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        fctbs_error3_q[k] <= check_fctbs2_q[k] && (fctbs2_q[k] - base2_q[k] - blocks_since2_q[k]) != 12'd0;
        fccl_error3_q[k]  <= check_fccl2_q[k] && overrun(fccl2_q[k] - base2_q[k] - blocks_through2_q[k]);
      end
    end
    vl3_q <= vl2_q;
  end

  // ---------------------------------------------------------------------------------------
  // Pending error counts, entry 2v for FCTBS and 2v+1 for FCCL on VL v

  logic [ENTRIES-1:0][7:0] arrival;

  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      arrival[2*v]   = '0;
      arrival[2*v+1] = 8'(peer_error_q && peer_error_vl_q == 4'(v));
      for (int k = 0; k < SLOTS; k++) begin
        arrival[2*v]   = arrival[2*v] + 8'(fctbs_error3_q[k] && vl3_q[k] == 4'(v));
        arrival[2*v+1] = arrival[2*v+1] + 8'(fccl_error3_q[k] && vl3_q[k] == 4'(v));
      end
    end
  end

  logic [ENTRIES-1:0][7:0] pending_q;
  logic [ENTRIES-1:0]      busy;
  logic [ENTRIES-1:0]      after_last_q;
  logic [ENTRIES-1:0]      busy_after_last;
  logic [ENTRIES-1:0]      pick;
  logic                    any_busy;
  logic [4:0]              pick_entry;
  logic [7:0]              pick_count;

  // Bit i: any of x[i-1:0]
  function automatic logic [ENTRIES-1:0] or_below(input logic [ENTRIES-1:0] x);
    logic [ENTRIES-1:0] y;
    y = x << 1;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      y = y | (y << d);
    end
    return y;
  endfunction

  // Rotating priority: the first busy entry after the last one drained, else the first busy one
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      busy[e] = pending_q[e] != 8'd0;
    end
    busy_after_last = busy & after_last_q;
    any_busy        = |busy;
    if (|busy_after_last) begin
      pick = busy_after_last & ~or_below(busy_after_last);
    end else begin
      pick = busy & ~or_below(busy);
    end
    pick_entry = '0;
    pick_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_entry = pick_entry | (pick[e] ? 5'(e) : 5'd0);
      pick_count = pick_count | (pick[e] ? pending_q[e] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      pending_q              <= '0;
      after_last_q           <= '0;
      credit_error_upd_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pick[e]) begin
          pending_q[e] <= arrival[e];
        end else begin
          pending_q[e] <= pending_q[e] + arrival[e];
        end
      end
      if (any_busy) begin
        after_last_q <= or_below(pick);
      end
      credit_error_upd_valid <= any_busy;
    end
  end

  always_ff @(posedge clk) begin
    credit_error_upd_index <= {pick_entry[4:1], 1'b1, pick_entry[0]};
    credit_error_upd_inc   <= 16'(pick_count);
  end

  // ---------------------------------------------------------------------------------------
  // Peer report queue

  logic [QUEUE_DEPTH-1:0][15:0] queue_q;
  logic [3:0]                   queue_head_q;
  logic [3:0]                   queue_tail_q;
  logic [4:0]                   queue_used_q;
  logic [SLOTS-1:0]             push;
  logic [SLOTS-1:0]             accept;
  logic [SLOTS-1:0][2:0]        push_rank;
  logic [2:0]                   accepted;
  logic [2:0]                   dropped;
  logic                         pop;
  logic [15:0]                  queue_head_entry;

  assign queue_head_entry = queue_q[queue_head_q];

  // Pushes see the occupancy before this cycle's pop
  always_comb begin
    logic [2:0] rank;
    rank     = '0;
    accepted = '0;
    dropped  = '0;
    for (int k = 0; k < SLOTS; k++) begin
      push[k]      = tracked[k] && event_link[k];
      push_rank[k] = rank;
      accept[k]    = push[k] && (6'(queue_used_q) + 6'(rank)) < 6'(QUEUE_DEPTH);
      rank         = rank + 3'(push[k]);
      accepted     = accepted + 3'(accept[k]);
      dropped      = dropped + 3'(push[k] && !accept[k]);
    end
    pop = queue_used_q != 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q   <= '0;
      queue_tail_q   <= '0;
      queue_used_q   <= '0;
      peer_out_valid <= 1'b0;
      peer_overflow  <= '0;
    end else begin
      queue_head_q   <= queue_head_q + 4'(pop);
      queue_tail_q   <= queue_tail_q + 4'(accepted);
      queue_used_q   <= queue_used_q - 5'(pop) + 5'(accepted);
      peer_out_valid <= pop;
      peer_overflow  <= dropped;
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (accept[k]) begin
        queue_q[4'(queue_tail_q + 4'(push_rank[k]))] <= {event_vl[k], event_fccl[k]};
      end
    end
    peer_out_vl   <= queue_head_entry[15:12];
    peer_out_fccl <= queue_head_entry[11:0];
  end

endmodule
