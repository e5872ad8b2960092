// Counter bank: an update queue in front of a read-modify-write engine on one two-port SRAM.
// Every counter has two SRAM halves, and its role (live half), copied and per-half valid bits
// live in flops, so a snapshot or a clear only touches flops. Updates merge in the queue, issue
// one per cycle, read the live half at issue, add in the next cycle and write one cycle later.
// The two writes in flight are forwarded to any later read of the same {half, index} address.
// Its two input stages are lmon_cnt_front, below, so that banks fed by one update stream share them.

module lmon_cnt_bank #(
  parameter int COUNTERS = 16,
  parameter int WIDTH    = 46,
  parameter int INPUTS   = 2,
  parameter int INCW     = 16,
  parameter int DEPTH    = 4 * INPUTS - 2 + ((COUNTERS > 16) ? 4 : 0),
  // A bank whose queue holds an entry for every counter that its inputs can reach sets READ_FIRST, and
  // its reads then take the SRAM port however many new entries are queued (bank 13)
  parameter bit READ_FIRST = 1'b0
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // Input stages
  input  logic [INPUTS-1:0]                         in_valid_q,
  input  logic [INPUTS-1:0][$clog2(COUNTERS)-1:0]   in_index_q,
  input  logic [INPUTS-1:0]                         combined_valid,
  input  logic [INPUTS-1:0]                         combined_valid_q,
  input  logic [INPUTS-1:0][$clog2(COUNTERS)-1:0]   combined_index_q,
  input  logic [INPUTS-1:0][INCW+1:0]               combined_inc_q,

  input  logic                                      snapshot,
  input  logic                                      snapshot_late,
  input  logic                                      snapshot_recent,
  input  logic                                      clear,
  output logic                                      old_busy,
  output logic                                      overflow,

  input  logic                                      rd_req,
  input  logic [$clog2(COUNTERS)-1:0]               rd_index,
  input  logic                                      rd_copy,
  output logic                                      rd_ack,
  output logic [WIDTH-1:0]                          rd_data
);

  localparam int IDXW  = $clog2(COUNTERS);
  localparam int ADDRW = IDXW + 1;

  // Queue sizing. By default the queue absorbs a burst of 4 x (INPUTS - 1) updates above one per
  // cycle (8 in the 64-counter bank) on top of the READ_ROOM entries that a read may leave waiting.
  // A bank whose inputs together can stay above one update per cycle needs one entry for each
  // counter that they reach, plus READ_ROOM, and its instance sets DEPTH.
  // An entry takes a merge only while the top two bits of its increment are clear, and the check
  // sees the value one merge late, so with at most three full increments per merge the
  // INCW + 3 bit field can never carry out.
  localparam int COMBW     = INCW + 2;
  localparam int QUEUEW    = INCW + 3;
  localparam int READ_ROOM = 1;
  localparam int COUNTW    = $clog2(INPUTS + 1);

  // An update that arrives with the snapshot pulse belongs to the old epoch. The input stage holds
  // such an update one cycle after the pulse, and the combine stage one or two cycles after it.
  logic in_old;
  logic combined_old;

  assign in_old       = snapshot_late;
  assign combined_old = snapshot_recent;

  // Update queue, head in entry 0
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_old;
  logic [IDXW-1:0]   entry_index [DEPTH];
  logic [QUEUEW-1:0] entry_inc [DEPTH];

  // Per-counter state
  logic [COUNTERS-1:0] role;
  logic [COUNTERS-1:0] copied;
  logic [1:0]          half_valid [COUNTERS];

  // Pipeline registers
  logic              read_busy_q;
  logic              add_write_q;
  logic              add_read_q;
  logic              add_old_q;
  logic [ADDRW-1:0]  add_address_q;
  logic [QUEUEW-1:0] add_inc_q;
  logic              select_recent_q;
  logic              select_prior_q;
  logic              select_ram_q;
  logic              write_valid_q;
  logic              write_read_q;
  logic              write_old_q;
  logic [ADDRW-1:0]  write_address_q;
  logic [WIDTH-1:0]  result_q;
  logic [WIDTH-1:0]  prior_q;
  logic [WIDTH-1:0]  ram_read_data;

  // Read slot arbitration. A read takes the SRAM port only while at most READ_ROOM entries are
  // queued, and a snapshot read also waits until no old entry is left in front of the engine.
  // With READ_FIRST the queue's fill holds a read back only while old entries drain: a granted read
  // keeps the head for one cycle, and since every counter that can move holds one new entry behind the
  // head at most, an arrival finds an entry to merge into or a free one. After a snapshot the old
  // entries take no merges, so they drain first.
  logic old_queued;
  logic read_room;
  logic read_grant;
  logic pop;

  assign old_queued = |(entry_valid & entry_old) | (|combined_valid_q & combined_old) | (|in_valid_q & in_old);
  assign read_room  = ~entry_valid[READ_ROOM] | (READ_FIRST & ~old_queued);
  assign read_grant = rd_req & ~read_busy_q & read_room & (~rd_copy | ~old_queued);
  assign pop        = entry_valid[0] & ~read_grant;

  // Merge the waiting updates into the entries matched in the cycle before
  logic [INPUTS-1:0] match_q [DEPTH];
  logic [INPUTS-1:0] merged_q;
  logic [QUEUEW-1:0] merged_inc [DEPTH];

  always_comb begin
    logic [COMBW-1:0] addend;
    for (int i = 0; i < DEPTH; i++) begin
      addend = '0;
      for (int j = 0; j < INPUTS; j++) begin
        addend = addend | (match_q[i][j] ? combined_inc_q[j] : '0);
      end
      merged_inc[i] = entry_inc[i] + QUEUEW'(addend);
    end
  end

  // Allocation behind the shifted tail
  logic [DEPTH-1:0]  shifted_valid;
  logic [DEPTH-1:0]  first_free;
  logic [INPUTS-1:0] allocate;
  logic [INPUTS-1:0] fits;
  logic [DEPTH-1:0]  slot [INPUTS];

  always_comb begin
    logic [COUNTW-1:0] count;
    shifted_valid = pop ? (entry_valid >> 1) : entry_valid;
    first_free    = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};
    count         = '0;
    for (int j = 0; j < INPUTS; j++) begin
      allocate[j] = combined_valid_q[j] && !merged_q[j];
      fits[j]     = !shifted_valid[DEPTH-1-int'(count)];
      slot[j]     = allocate[j] && fits[j] ? first_free << count : '0;
      count       = count + COUNTW'(allocate[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= ~clear & |(allocate & ~fits);
    end
  end

  // Match the arriving updates against the queue as it will stand after this edge, so the merge
  // cycle only adds. Only new entries take merges and the head is left out because it may be
  // issuing, so every index matches at most one entry.
  logic [INPUTS-1:0] match_next [DEPTH];
  logic [INPUTS-1:0] merged_next;

  always_comb begin
    logic stay;
    logic move;
    logic hit;
    merged_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < INPUTS; k++) begin
        stay = entry_valid[i] && !entry_old[i] && entry_inc[i][QUEUEW-1 -: 2] == 2'b00
               && entry_index[i] == in_index_q[k];
        if (i < DEPTH-1) begin
          move = entry_valid[i+1] && !entry_old[i+1] && entry_inc[i+1][QUEUEW-1 -: 2] == 2'b00
                 && entry_index[i+1] == in_index_q[k];
        end else begin
          move = 1'b0;
        end
        hit = pop ? move : stay;
        for (int j = 0; j < INPUTS; j++) begin
          hit = hit | (slot[j][i] && !combined_old && combined_index_q[j] == in_index_q[k]);
        end
        match_next[i][k] = i != 0 && combined_valid[k] && !in_old && !snapshot && hit;
        merged_next[k]   = merged_next[k] | match_next[i][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < DEPTH; i++) begin
        match_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        match_q[i] <= match_next[i];
      end
    end
  end

  // In a two-entry queue only entry 1 takes merges, so its match is the merged flag itself
  if (DEPTH > 2) begin : g_merged
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        merged_q <= '0;
      end else begin
        merged_q <= merged_next;
      end
    end
  end else begin : g_single_merge
    assign merged_q = match_q[1];
  end

  // Queue registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH-1) begin
        entry_old[i]   <= entry_old[i+1] | snapshot;
        entry_index[i] <= entry_index[i+1];
        entry_inc[i]   <= merged_inc[i+1];
      end else begin
        entry_old[i]   <= entry_old[i] | snapshot;
        entry_inc[i]   <= merged_inc[i];
      end
      for (int j = 0; j < INPUTS; j++) begin
        if (slot[j][i]) begin
          entry_old[i]   <= combined_old | snapshot;
          entry_index[i] <= combined_index_q[j];
          entry_inc[i]   <= QUEUEW'(combined_inc_q[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= shifted_valid[i];
        for (int j = 0; j < INPUTS; j++) begin
          if (slot[j][i]) begin
            entry_valid[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Issue. The state of the head counter and of the requested counter are looked up side by
  // side, so the read grant only selects between them.
  logic             head_role;
  logic             head_copied;
  logic [1:0]       head_valid;
  logic             request_role;
  logic             request_copied;
  logic [1:0]       request_valid;
  logic [IDXW-1:0]  issue_index;
  logic             read_half;
  logic             write_half;
  logic             read_zero;
  logic [ADDRW-1:0] read_address;
  logic             hit_recent;
  logic             hit_prior;

  assign head_role      = role[entry_index[0]];
  assign head_copied    = copied[entry_index[0]];
  assign head_valid     = half_valid[entry_index[0]];
  assign request_role   = role[rd_index];
  assign request_copied = copied[rd_index];
  assign request_valid  = half_valid[rd_index];

  always_comb begin
    if (read_grant) begin
      issue_index = rd_index;
      read_half   = rd_copy & request_copied ? ~request_role : request_role;
      read_zero   = ~request_valid[read_half];
    end else begin
      issue_index = entry_index[0];
      read_half   = head_role;
      read_zero   = ~head_valid[head_role];
    end
    write_half   = entry_old[0] | head_copied ? head_role : ~head_role;
    read_address = {read_half, issue_index};
    hit_recent   = add_write_q && issue_index == add_address_q[IDXW-1:0] && read_half == add_address_q[IDXW];
    hit_prior    = write_valid_q && issue_index == write_address_q[IDXW-1:0] && read_half == write_address_q[IDXW];
  end

  // First update after a snapshot moves the live role to the half it writes
  always_ff @(posedge clk) begin
    if (rst) begin
      role   <= '0;
      copied <= '0;
      for (int c = 0; c < COUNTERS; c++) begin
        half_valid[c] <= 2'b00;
      end
    end else begin
      if (pop) begin
        half_valid[entry_index[0]][write_half] <= 1'b1;
        if (!entry_old[0] && !head_copied) begin
          role[entry_index[0]]   <= ~head_role;
          copied[entry_index[0]] <= 1'b1;
        end
      end
      if (snapshot || clear) begin
        copied <= '0;
      end
      if (clear) begin
        for (int c = 0; c < COUNTERS; c++) begin
          half_valid[c] <= 2'b00;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy_q     <= 1'b0;
      add_write_q     <= 1'b0;
      add_read_q      <= 1'b0;
      select_recent_q <= 1'b0;
      select_prior_q  <= 1'b0;
      select_ram_q    <= 1'b0;
    end else begin
      read_busy_q     <= read_grant | (read_busy_q & ~write_read_q);
      add_write_q     <= pop & ~clear;
      add_read_q      <= read_grant;
      select_recent_q <= (pop | read_grant) & hit_recent;
      select_prior_q  <= (pop | read_grant) & hit_prior & ~hit_recent;
      select_ram_q    <= (pop | read_grant) & ~hit_recent & ~hit_prior & ~read_zero;
    end
    add_old_q     <= entry_old[0] | snapshot;
    add_address_q <= {write_half, issue_index};
    add_inc_q     <= read_grant ? '0 : entry_inc[0];
  end

  // Read-modify-write loop: SRAM data or a forward register, then the add. The upper bits
  // are a carry-select incrementer beside the narrow low add, to keep the loop short.
  logic [WIDTH-1:0]        base;
  logic [QUEUEW:0]         low_sum;
  logic [WIDTH-QUEUEW-1:0] high_next;

  assign base = ({WIDTH{select_recent_q}} & result_q)
              | ({WIDTH{select_prior_q}} & prior_q)
              | ({WIDTH{select_ram_q}} & ram_read_data);

  assign low_sum   = {1'b0, base[QUEUEW-1:0]} + {1'b0, add_inc_q};
  assign high_next = base[WIDTH-1:QUEUEW] + 1'b1;

  always_ff @(posedge clk) begin
    result_q <= {low_sum[QUEUEW] ? high_next : base[WIDTH-1:QUEUEW], low_sum[QUEUEW-1:0]};
    prior_q  <= result_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      write_read_q  <= 1'b0;
    end else begin
      write_valid_q <= add_write_q & ~clear;
      write_read_q  <= add_read_q;
    end
    write_old_q     <= add_old_q | snapshot;
    write_address_q <= add_address_q;
  end

  assign rd_ack  = write_read_q;
  assign rd_data = result_q;

  assign old_busy = old_queued | (add_write_q & add_old_q) | (write_valid_q & write_old_q);

  // Counter SRAM, address {half, index}. The write of an update issued before a clear is
  // blocked in the clear cycle itself.
  logic ram_write_enable;

  assign ram_write_enable = write_valid_q & ~clear;

  if (COUNTERS == 16) begin : small_ram
    lmon_ram_32x46 ram (
      .clk           (clk),
      .read_enable   (pop | read_grant),
      .read_address  (read_address),
      .read_data     (ram_read_data),
      .write_enable  (ram_write_enable),
      .write_address (write_address_q),
      .write_data    (result_q)
    );
  end else begin : large_ram
    lmon_ram_128x64 ram (
      .clk           (clk),
      .read_enable   (pop | read_grant),
      .read_address  (read_address),
      .read_data     (ram_read_data),
      .write_enable  (ram_write_enable),
      .write_address (write_address_q),
      .write_data    (result_q)
    );
  end

endmodule
