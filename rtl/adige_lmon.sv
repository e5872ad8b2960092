// Adige-LMON: InfiniBand 4x link-layer monitor, one link direction
module adige_lmon #(
  parameter int DATA_VLS = 4
) (
  // Core clock and pass-through
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [159:0] pcs_data,
  input  logic [3:0]   pcs_valid,
  output logic [159:0] dsp_data,
  output logic [3:0]   dsp_valid,

  // AHB-Lite slave
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Bursts are taken as single transfers, and protection and lock are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Time base
  input  logic         clk_ref,
  input  logic         rst_ref_n,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // Flow-control exchange with the peer instance
  output logic         peer_out_valid,
  output logic [3:0]   peer_out_vl,
  output logic [11:0]  peer_out_fccl,
  input  logic         peer_in_valid,
  input  logic [3:0]   peer_in_vl,
  input  logic [11:0]  peer_in_fccl
);

  // Clocks
  logic core_clk;
  logic fab_clk;
  logic ref_clk;

  lmon_clock_mux core_clock_mux (
    .clk_func (clk_core),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clk)
  );

  lmon_clock_mux fab_clock_mux (
    .clk_func (clk_fab),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (fab_clk)
  );

  lmon_clock_mux ref_clock_mux (
    .clk_func (clk_ref),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (ref_clk)
  );

  // Core reset
  // Leaves: 0 pass-through, 1-4 lanes, 5 deskew, 6 parser, 7 credit, 8-11 bank groups, 12 snapshot, 13 registers
  localparam int CORE_LEAVES = 14;

  logic                   core_rst_sync;
  logic                   core_rst_stretched;
  logic [CORE_LEAVES-1:0] core_rst;

  lmon_reset_sync core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync (core_rst_sync)
  );

  lmon_reset_stretch #(
    .CYCLES  (24),
    .BRANCHES(4),
    .LEAVES  (CORE_LEAVES)
  ) core_reset_stretch (
    .clk          (core_clk),
    .rst_sync     (core_rst_sync),
    .rst_stretched(core_rst_stretched),
    .rst_leaf     (core_rst)
  );

  // Pass-through and tap
  logic [159:0] tap_data;
  logic [3:0]   tap_valid;

  lmon_passthru passthru (
    .clk      (core_clk),
    .rst      (core_rst[0]),
    .pcs_data (pcs_data),
    .pcs_valid(pcs_valid),
    .dsp_data (dsp_data),
    .dsp_valid(dsp_valid),
    .tap_data (tap_data),
    .tap_valid(tap_valid)
  );

  // Core configuration
  logic encoding;
  logic monitor_enable;
  logic config_loaded;
  logic encoding_select;
  logic encoding_hold;

  // Monitor resets
  // The lanes, deskew, parser and credit stay in reset until the core has its first CONFIG, and the parser
  // and credit are also held through an encoding change.
  logic [3:0] lane_rst;
  logic       deskew_rst;
  logic       parser_rst;
  logic       credit_rst;

  assign lane_rst[0] = core_rst[1] | ~config_loaded;
  assign lane_rst[1] = core_rst[2] | ~config_loaded;
  assign lane_rst[2] = core_rst[3] | ~config_loaded;
  assign lane_rst[3] = core_rst[4] | ~config_loaded;
  assign deskew_rst  = core_rst[5] | ~config_loaded;
  assign parser_rst  = core_rst[6] | ~config_loaded | encoding_hold;
  assign credit_rst  = core_rst[7] | ~config_loaded | encoding_hold;

  // Lanes
  logic [3:0]       cw_valid;
  logic [3:0][31:0] cw_data;
  logic [3:0][3:0]  cw_ctrl;
  logic [3:0][3:0]  cw_err;
  logic [3:0]       lane_locked;
  logic [3:0]       buffer_overflow;
  logic [3:0]       code_upd_valid;
  logic [3:0][3:0]  code_upd_index;
  logic [3:0][15:0] code_upd_inc;
  logic [3:0]       lock_upd_valid;
  logic [3:0][3:0]  lock_upd_index;
  logic [3:0][15:0] lock_upd_inc;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    lmon_lane lane (
      .clk            (core_clk),
      .rst            (lane_rst[k]),
      .scan_en        (scan_en),
      .encoding_select(encoding_select),
      .encoding_hold  (encoding_hold),
      .lane_data      (tap_data[40*k+:40]),
      .lane_valid     (tap_valid[k]),
      .cw_valid       (cw_valid[k]),
      .cw_data        (cw_data[k]),
      .cw_ctrl        (cw_ctrl[k]),
      .cw_err         (cw_err[k]),
      .lane_locked    (lane_locked[k]),
      .buffer_overflow(buffer_overflow[k]),
      .code_upd_valid (code_upd_valid[k]),
      .code_upd_index (code_upd_index[k]),
      .code_upd_inc   (code_upd_inc[k]),
      .lock_upd_valid (lock_upd_valid[k]),
      .lock_upd_index (lock_upd_index[k]),
      .lock_upd_inc   (lock_upd_inc[k])
    );
  end

  // Deskew
  logic             dw_valid;
  logic [255:0]     dw_data;
  logic [31:0]      dw_ctrl;
  logic [31:0]      dw_err;
  logic             dw_abort;
  logic             aligned;
  logic [3:0]       os_upd_valid;
  logic [3:0][3:0]  os_upd_index;
  logic [3:0][15:0] os_upd_inc;
  logic [3:0]       step_upd_valid;
  logic [3:0][3:0]  step_upd_index;
  logic [3:0][15:0] step_upd_inc;
  logic             deskew_port_upd_valid;
  logic [3:0]       deskew_port_upd_index;
  logic [15:0]      deskew_port_upd_inc;

  lmon_deskew deskew (
    .clk            (core_clk),
    .rst            (deskew_rst),
    .encoding       (encoding),
    .encoding_select(encoding_select),
    .encoding_hold  (encoding_hold),
    .cw_valid       (cw_valid),
    .cw_data        (cw_data),
    .cw_ctrl        (cw_ctrl),
    .cw_err         (cw_err),
    .lane_locked    (lane_locked),
    .buffer_overflow(buffer_overflow),
    .dw_valid       (dw_valid),
    .dw_data        (dw_data),
    .dw_ctrl        (dw_ctrl),
    .dw_err         (dw_err),
    .dw_abort       (dw_abort),
    .aligned        (aligned),
    .os_upd_valid   (os_upd_valid),
    .os_upd_index   (os_upd_index),
    .os_upd_inc     (os_upd_inc),
    .step_upd_valid (step_upd_valid),
    .step_upd_index (step_upd_index),
    .step_upd_inc   (step_upd_inc),
    .port_upd_valid (deskew_port_upd_valid),
    .port_upd_index (deskew_port_upd_index),
    .port_upd_inc   (deskew_port_upd_inc)
  );

  // Parser
  // The parser gives the five flow banks one update per packet: the VL banks the same VL index,
  // the SL banks the same SL, the packet banks an increment of one and both byte banks the length.
  // Each field is taken once, because synthesis merges the parser's equal copies.
  logic             packet_upd_valid;
  logic [3:0]       packet_upd_vl;
  logic [3:0]       packet_upd_sl;
  logic [15:0]      packet_upd_one;
  logic [15:0]      packet_upd_bytes;
  logic [15:0]      packet_upd_blocks;
  logic             crc_error_upd_valid;
  logic [5:0]       crc_error_upd_index;
  logic [15:0]      crc_error_upd_inc;
  logic             parser_port_upd_valid;
  logic [3:0]       parser_port_upd_index;
  logic [15:0]      parser_port_upd_inc;
  logic [3:0]       event_valid;
  logic [3:0]       event_link;
  logic [3:0]       event_init;
  logic [3:0][3:0]  event_vl;
  logic [3:0][11:0] event_count;
  logic [3:0][11:0] event_fccl;
  logic [2:0]       peer_overflow;

  lmon_parser #(
    .DATA_VLS(DATA_VLS)
  ) parser (
    .clk                 (core_clk),
    .rst                 (parser_rst),
    .enable              (monitor_enable),
    .dw_valid            (dw_valid),
    .dw_data             (dw_data),
    .dw_ctrl             (dw_ctrl),
    .dw_err              (dw_err),
    .dw_abort            (dw_abort),
    .vl_packets_upd_valid(packet_upd_valid),
    .vl_packets_upd_index(packet_upd_vl),
    .vl_packets_upd_inc  (packet_upd_one),
    .vl_bytes_upd_valid  (),
    .vl_bytes_upd_index  (),
    .vl_bytes_upd_inc    (packet_upd_bytes),
    .vl_blocks_upd_valid (),
    .vl_blocks_upd_index (),
    .vl_blocks_upd_inc   (packet_upd_blocks),
    .sl_packets_upd_valid(),
    .sl_packets_upd_index(packet_upd_sl),
    .sl_packets_upd_inc  (),
    .sl_bytes_upd_valid  (),
    .sl_bytes_upd_index  (),
    .sl_bytes_upd_inc    (),
    .crc_error_upd_valid (crc_error_upd_valid),
    .crc_error_upd_index (crc_error_upd_index),
    .crc_error_upd_inc   (crc_error_upd_inc),
    .port_event_upd_valid(parser_port_upd_valid),
    .port_event_upd_index(parser_port_upd_index),
    .port_event_upd_inc  (parser_port_upd_inc),
    .event_valid         (event_valid),
    .event_link          (event_link),
    .event_init          (event_init),
    .event_vl            (event_vl),
    .event_count         (event_count),
    .event_fccl          (event_fccl),
    .peer_overflow       (peer_overflow)
  );

  // Credit
  logic        credit_error_upd_valid;
  logic [5:0]  credit_error_upd_index;
  logic [15:0] credit_error_upd_inc;

  lmon_credit #(
    .DATA_VLS(DATA_VLS)
  ) credit (
    .clk                   (core_clk),
    .rst                   (credit_rst),
    .enable                (monitor_enable),
    .event_valid           (event_valid),
    .event_link            (event_link),
    .event_init            (event_init),
    .event_vl              (event_vl),
    .event_count           (event_count),
    .event_fccl            (event_fccl),
    .peer_in_valid         (peer_in_valid),
    .peer_in_vl            (peer_in_vl),
    .peer_in_fccl          (peer_in_fccl),
    .peer_out_valid        (peer_out_valid),
    .peer_out_vl           (peer_out_vl),
    .peer_out_fccl         (peer_out_fccl),
    .credit_error_upd_valid(credit_error_upd_valid),
    .credit_error_upd_index(credit_error_upd_index),
    .credit_error_upd_inc  (credit_error_upd_inc),
    .peer_overflow         (peer_overflow)
  );

  // Counter banks
  localparam int BANKS = 14;

  logic             snapshot;
  logic             snapshot_late;
  logic             snapshot_recent;
  logic             clear;
  logic [BANKS-1:0] old_busy;
  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] rd_req;
  logic [5:0]       rd_index;
  logic             rd_copy;
  logic [BANKS-1:0] rd_ack;
  logic [BANKS-1:0][63:0] rd_data;

  // Lane banks A (0-3) and B (4-7); banks 0 and 4 also take the port-wide events
  for (genvar k = 0; k < 4; k++) begin : g_lane_bank
    localparam int INPUTS = (k == 0) ? 3 : 2;

    logic [INPUTS-1:0]       code_valid;
    logic [INPUTS-1:0][3:0]  code_index;
    logic [INPUTS-1:0][15:0] code_inc;
    logic [INPUTS-1:0]       set_valid;
    logic [INPUTS-1:0][3:0]  set_index;
    logic [INPUTS-1:0][15:0] set_inc;
    logic [45:0]             code_data;
    logic [45:0]             set_data;

    if (k == 0) begin : g_port
      assign code_valid = {parser_port_upd_valid, lock_upd_valid[k], code_upd_valid[k]};
      assign code_index = {parser_port_upd_index, lock_upd_index[k], code_upd_index[k]};
      assign code_inc   = {parser_port_upd_inc, lock_upd_inc[k], code_upd_inc[k]};
      assign set_valid  = {deskew_port_upd_valid, step_upd_valid[k], os_upd_valid[k]};
      assign set_index  = {deskew_port_upd_index, step_upd_index[k], os_upd_index[k]};
      assign set_inc    = {deskew_port_upd_inc, step_upd_inc[k], os_upd_inc[k]};
    end else begin : g_lane_only
      assign code_valid = {lock_upd_valid[k], code_upd_valid[k]};
      assign code_index = {lock_upd_index[k], code_upd_index[k]};
      assign code_inc   = {lock_upd_inc[k], code_upd_inc[k]};
      assign set_valid  = {step_upd_valid[k], os_upd_valid[k]};
      assign set_index  = {step_upd_index[k], os_upd_index[k]};
      assign set_inc    = {step_upd_inc[k], os_upd_inc[k]};
    end

    logic [INPUTS-1:0]       code_in_valid;
    logic [INPUTS-1:0][3:0]  code_in_index;
    logic [INPUTS-1:0]       code_combined_valid;
    logic [INPUTS-1:0]       code_combined_valid_q;
    logic [INPUTS-1:0][3:0]  code_combined_index;
    logic [INPUTS-1:0][17:0] code_combined_inc;
    logic [INPUTS-1:0]       set_in_valid;
    logic [INPUTS-1:0][3:0]  set_in_index;
    logic [INPUTS-1:0]       set_combined_valid;
    logic [INPUTS-1:0]       set_combined_valid_q;
    logic [INPUTS-1:0][3:0]  set_combined_index;
    logic [INPUTS-1:0][17:0] set_combined_inc;

    lmon_cnt_front #(
      .COUNTERS(16),
      .INPUTS  (INPUTS),
      .INCW    (16)
    ) code_front (
      .clk             (core_clk),
      .rst             (core_rst[8 + k / 2]),
      .enable          (monitor_enable),
      .clear           (clear),
      .upd_valid       (code_valid),
      .upd_index       (code_index),
      .upd_inc         (code_inc),
      .in_valid_q      (code_in_valid),
      .in_index_q      (code_in_index),
      .combined_valid  (code_combined_valid),
      .combined_valid_q(code_combined_valid_q),
      .combined_index_q(code_combined_index),
      .combined_inc_q  (code_combined_inc)
    );

    lmon_cnt_bank #(
      .COUNTERS(16),
      .WIDTH   (46),
      .INPUTS  (INPUTS),
      .INCW    (16)
    ) code_bank (
      .clk             (core_clk),
      .rst             (core_rst[8 + k / 2]),
      .in_valid_q      (code_in_valid),
      .in_index_q      (code_in_index),
      .combined_valid  (code_combined_valid),
      .combined_valid_q(code_combined_valid_q),
      .combined_index_q(code_combined_index),
      .combined_inc_q  (code_combined_inc),
      .snapshot        (snapshot),
      .snapshot_late   (snapshot_late),
      .snapshot_recent (snapshot_recent),
      .clear           (clear),
      .old_busy        (old_busy[k]),
      .overflow        (bank_overflow[k]),
      .rd_req          (rd_req[k]),
      .rd_index        (rd_index[3:0]),
      .rd_copy         (rd_copy),
      .rd_ack          (rd_ack[k]),
      .rd_data         (code_data)
    );

    lmon_cnt_front #(
      .COUNTERS(16),
      .INPUTS  (INPUTS),
      .INCW    (16)
    ) set_front (
      .clk             (core_clk),
      .rst             (core_rst[8 + k / 2]),
      .enable          (monitor_enable),
      .clear           (clear),
      .upd_valid       (set_valid),
      .upd_index       (set_index),
      .upd_inc         (set_inc),
      .in_valid_q      (set_in_valid),
      .in_index_q      (set_in_index),
      .combined_valid  (set_combined_valid),
      .combined_valid_q(set_combined_valid_q),
      .combined_index_q(set_combined_index),
      .combined_inc_q  (set_combined_inc)
    );

    lmon_cnt_bank #(
      .COUNTERS(16),
      .WIDTH   (46),
      .INPUTS  (INPUTS),
      .INCW    (16)
    ) set_bank (
      .clk             (core_clk),
      .rst             (core_rst[8 + k / 2]),
      .in_valid_q      (set_in_valid),
      .in_index_q      (set_in_index),
      .combined_valid  (set_combined_valid),
      .combined_valid_q(set_combined_valid_q),
      .combined_index_q(set_combined_index),
      .combined_inc_q  (set_combined_inc),
      .snapshot        (snapshot),
      .snapshot_late   (snapshot_late),
      .snapshot_recent (snapshot_recent),
      .clear           (clear),
      .old_busy        (old_busy[4 + k]),
      .overflow        (bank_overflow[4 + k]),
      .rd_req          (rd_req[4 + k]),
      .rd_index        (rd_index[3:0]),
      .rd_copy         (rd_copy),
      .rd_ack          (rd_ack[4 + k]),
      .rd_data         (set_data)
    );

    assign rd_data[k]     = {18'd0, code_data};
    assign rd_data[4 + k] = {18'd0, set_data};
  end

  // Per-VL and per-SL banks (8-12): VL packets, bytes and blocks, then SL packets and bytes
  // Their input stages are shared, one register for each field of the parser's update. With a single
  // input the combine stage only delays the first stage.
  logic        flow_in_valid;
  logic [3:0]  flow_in_vl;
  logic [3:0]  flow_in_sl;
  logic [15:0] flow_in_one;
  logic [15:0] flow_in_bytes;
  logic [15:0] flow_in_blocks;
  logic        flow_combined_valid;
  logic [3:0]  flow_combined_vl;
  logic [3:0]  flow_combined_sl;
  logic [15:0] flow_combined_one;
  logic [15:0] flow_combined_bytes;
  logic [15:0] flow_combined_blocks;

  always_ff @(posedge core_clk) begin
    if (core_rst[10] || clear) begin
      flow_in_valid       <= 1'b0;
      flow_combined_valid <= 1'b0;
    end else begin
      flow_in_valid       <= packet_upd_valid & monitor_enable;
      flow_combined_valid <= flow_in_valid;
    end
    flow_in_vl           <= packet_upd_vl;
    flow_in_sl           <= packet_upd_sl;
    flow_in_one          <= packet_upd_one;
    flow_in_bytes        <= packet_upd_bytes;
    flow_in_blocks       <= packet_upd_blocks;
    flow_combined_vl     <= flow_in_vl;
    flow_combined_sl     <= flow_in_sl;
    flow_combined_one    <= flow_in_one;
    flow_combined_bytes  <= flow_in_bytes;
    flow_combined_blocks <= flow_in_blocks;
  end

  for (genvar f = 0; f < 5; f++) begin : g_flow_bank
    logic [3:0]  flow_in_index;
    logic [3:0]  flow_combined_index;
    logic [15:0] flow_combined_inc;
    logic [45:0] flow_data;

    assign flow_in_index       = (f < 3) ? flow_in_vl : flow_in_sl;
    assign flow_combined_index = (f < 3) ? flow_combined_vl : flow_combined_sl;
    assign flow_combined_inc   = (f == 0 || f == 3) ? flow_combined_one
                               : (f == 2) ? flow_combined_blocks : flow_combined_bytes;

    lmon_cnt_bank #(
      .COUNTERS(16),
      .WIDTH   (46),
      .INPUTS  (1),
      .INCW    (16)
    ) flow_bank (
      .clk             (core_clk),
      .rst             (core_rst[(f < 3) ? 10 : 11]),
      .in_valid_q      (flow_in_valid),
      .in_index_q      (flow_in_index),
      .combined_valid  (flow_in_valid),
      .combined_valid_q(flow_combined_valid),
      .combined_index_q(flow_combined_index),
      .combined_inc_q  ({2'b00, flow_combined_inc}),
      .snapshot        (snapshot),
      .snapshot_late   (snapshot_late),
      .snapshot_recent (snapshot_recent),
      .clear           (clear),
      .old_busy        (old_busy[8 + f]),
      .overflow        (bank_overflow[8 + f]),
      .rd_req          (rd_req[8 + f]),
      .rd_index        (rd_index[3:0]),
      .rd_copy         (rd_copy),
      .rd_ack          (rd_ack[8 + f]),
      .rd_data         (flow_data)
    );

    assign rd_data[8 + f] = {18'd0, flow_data};
  end

  // Per-VL error bank (13)
  // Both data-packet ends of a word can carry a CRC error while the credit unit reports an error every
  // cycle, so the queue must hold every counter that the two inputs reach: VCRC and ICRC for each
  // tracked VL, the catch-all and VL15, FCTBS and FCCL for each tracked VL, and the head. Such a queue
  // needs no read room for its new entries, so a read is granted at once unless old entries are
  // draining (READ_FIRST), also while errors arrive faster than the engine issues them.
  localparam int ERROR_QUEUE_DEPTH = 2 * (DATA_VLS + 2) + 2 * DATA_VLS + 1;

  logic [1:0]       error_in_valid;
  logic [1:0][5:0]  error_in_index;
  logic [1:0]       error_combined_valid;
  logic [1:0]       error_combined_valid_q;
  logic [1:0][5:0]  error_combined_index;
  logic [1:0][17:0] error_combined_inc;

  lmon_cnt_front #(
    .COUNTERS(64),
    .INPUTS  (2),
    .INCW    (16)
  ) error_front (
    .clk             (core_clk),
    .rst             (core_rst[11]),
    .enable          (monitor_enable),
    .clear           (clear),
    .upd_valid       ({credit_error_upd_valid, crc_error_upd_valid}),
    .upd_index       ({credit_error_upd_index, crc_error_upd_index}),
    .upd_inc         ({credit_error_upd_inc, crc_error_upd_inc}),
    .in_valid_q      (error_in_valid),
    .in_index_q      (error_in_index),
    .combined_valid  (error_combined_valid),
    .combined_valid_q(error_combined_valid_q),
    .combined_index_q(error_combined_index),
    .combined_inc_q  (error_combined_inc)
  );

  lmon_cnt_bank #(
    .COUNTERS  (64),
    .WIDTH     (64),
    .INPUTS    (2),
    .INCW      (16),
    .DEPTH     (ERROR_QUEUE_DEPTH),
    .READ_FIRST(1'b1)
  ) error_bank (
    .clk             (core_clk),
    .rst             (core_rst[11]),
    .in_valid_q      (error_in_valid),
    .in_index_q      (error_in_index),
    .combined_valid  (error_combined_valid),
    .combined_valid_q(error_combined_valid_q),
    .combined_index_q(error_combined_index),
    .combined_inc_q  (error_combined_inc),
    .snapshot        (snapshot),
    .snapshot_late   (snapshot_late),
    .snapshot_recent (snapshot_recent),
    .clear           (clear),
    .old_busy        (old_busy[13]),
    .overflow        (bank_overflow[13]),
    .rd_req          (rd_req[13]),
    .rd_index        (rd_index),
    .rd_copy         (rd_copy),
    .rd_ack          (rd_ack[13]),
    .rd_data         (rd_data[13])
  );

  // Snapshot controller
  logic        snap_req_ref;
  logic        snap_req_ahb;
  logic        clear_req;
  logic [15:0] snap_count;

  lmon_snapshot_ctl #(
    .BANKS(BANKS)
  ) snapshot_ctl (
    .clk            (core_clk),
    .rst            (core_rst[12]),
    .snap_req_ref   (snap_req_ref),
    .snap_req_ahb   (snap_req_ahb),
    .clear_req      (clear_req),
    .old_busy       (old_busy),
    .snapshot       (snapshot),
    .snapshot_late  (snapshot_late),
    .snapshot_recent(snapshot_recent),
    .clear          (clear),
    .snap_count     (snap_count)
  );

  // Registers, time base and crossings
  lmon_control #(
    .DATA_VLS(DATA_VLS),
    .BANKS   (BANKS)
  ) control (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .ref_clk           (ref_clk),
    .core_rst          (core_rst[13]),
    .core_rst_stretched(core_rst_stretched),
    .rst_fab_n         (rst_fab_n),
    .rst_ref_n         (rst_ref_n),
    .scan_mode         (scan_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .lane_locked       (lane_locked),
    .aligned           (aligned),
    .encoding          (encoding),
    .monitor_enable    (monitor_enable),
    .config_loaded     (config_loaded),
    .rd_req            (rd_req),
    .rd_index          (rd_index),
    .rd_copy           (rd_copy),
    .rd_ack            (rd_ack),
    .rd_data           (rd_data),
    .snap_req_ref      (snap_req_ref),
    .snap_req_ahb      (snap_req_ahb),
    .clear_req         (clear_req),
    .snapshot          (snapshot),
    .snap_count        (snap_count)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
