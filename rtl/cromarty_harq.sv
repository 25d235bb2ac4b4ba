// Cromarty-HARQ top
module cromarty_harq
  import harq_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Detector ingress
  input  logic [127:0] det_tdata,
  input  logic [15:0]  det_tkeep,
  input  logic [6:0]   det_tuser,
  input  logic         det_tvalid,
  output logic         det_tready,

  // LDPC egress
  output logic [127:0] ldpc_tdata,
  output logic [15:0]  ldpc_tkeep,
  output logic [4:0]   ldpc_tuser,
  output logic         ldpc_tlast,
  output logic         ldpc_tvalid,
  input  logic         ldpc_tready,

  // HARQ DMA fill
  input  logic [127:0] fill_tdata,
  input  logic [15:0]  fill_tkeep,
  input  logic [4:0]   fill_tuser,
  input  logic         fill_tlast,
  input  logic         fill_tvalid,
  output logic         fill_tready,

  // HARQ DMA spill
  output logic [127:0] spill_tdata,
  output logic [15:0]  spill_tkeep,
  output logic [4:0]   spill_tuser,
  output logic         spill_tlast,
  output logic         spill_tvalid,
  input  logic         spill_tready,

  // AHB-Lite slave on fab_clk
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan: chains 0 to 7 on core_clk, chain 8 on fab_clk
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic core_rst;
  logic fab_rst;

  // Ingress to regroup
  logic                        hd_valid;
  logic [LANES-1:0][LLR_W-1:0] hd_llr;
  logic [LANES-1:0]            hd_keep;
  logic [4:0]                  hd_slot;
  logic [1:0]                  hd_layer;
  logic                        hd_pop;
  logic                        hd_may_wait;
  logic                        ingress_en;
  logic                        ingress_en_fab;

  // Slot table
  logic [SLOTS-1:0][2:0]       slot_state;
  logic [SLOTS-1:0][1:0]       slot_nu;
  logic [SLOTS-1:0][2:0]       slot_qm;
  logic [SLOTS-1:0]            slot_busy;
  logic [SLOTS-1:0]            slot_busy_q;
  logic [SLOTS-1:0]            slot_waiting;
  logic [SLOTS-1:0]            slot_waiting_q;

  // Front pipeline
  logic                        adv;
  logic                        ctx_stall_req;
  logic                        rg_valid;
  logic [4:0]                  rg_slot;
  logic [SLOTS-1:0]            rg_slot_hot;
  logic                        rg_stale;
  logic [LANES-1:0][LLR_W-1:0] rg_llr;
  logic [3:0]                  rg_nsym;

  // Context macros and per-slot values
  logic                        ctx_read_en;
  logic [4:0]                  ctx_read_slot;
  logic [45:0]                 ctx_read_data0;
  logic [45:0]                 ctx_read_data1;
  logic [45:0]                 ctx_read_data2;
  logic                        scram_write_en;
  logic [4:0]                  scram_write_slot;
  logic [30:0]                 scram_write_x1;
  logic [30:0]                 scram_write_x2;
  logic [2:0]                  lookup_qm;
  logic [13:0]                 lookup_nprime;
  logic [12:0]                 lookup_stride;
  logic [15:0]                 lookup_left;
  logic [12:0]                 lookup_offset;
  logic                        progress_en;
  logic [4:0]                  progress_slot;
  logic [15:0]                 progress_left;
  logic [12:0]                 progress_offset;

  // Lane register input
  logic                          p3_valid;
  logic [4:0]                    p3_slot;
  logic [LANES-1:0]              p3_lane_valid;
  logic [LANES-1:0]              p3_unmapped;
  logic [LANES-1:0][ADDR_W-1:0]  p3_addr;
  logic [LANES-1:0][2:0]         p3_bank;
  logic [LANES-1:0][LLR_W-1:0]   p3_llr;
  logic [LANES-1:0][LANES-1:0]   p3_same_word;
  logic [LANES-1:0][LANES-1:0]   p3_same_val;
  logic                          p3_last;
  logic [6:0]                    p3_base;
  logic [13:0]                   p3_drain_len;
  logic [12:0]                   p3_fs;
  logic [9:0]                    p3_f;

  // Lane register to write arbiter
  logic [LANES-1:0]              group_req;
  logic [LANES-1:0][7:0]         group_mask;
  logic [LANES-1:0][3:0]         lane_leader;
  logic [LANES-1:0][BANKS-1:0]   lane_bank;
  logic [LANES-1:0][ROW_W-1:0]   lane_row;
  logic [LANES-1:0][2:0]         lane_byte;
  logic [LANES-1:0][LLR_W-1:0]   lane_llr;
  logic [LANES-1:0]              group_accept;

  // Allocation end and drain descriptor
  logic                          alloc_last;
  logic [4:0]                    alloc_last_slot;
  logic [13:0]                   desc_len;
  logic [12:0]                   desc_fs;
  logic [9:0]                    desc_f;
  logic                          drain_full;

  // Queue heads and bank ports
  logic [BANKS-1:0]              head_valid;
  logic [BANKS-1:0][ROW_W-1:0]   head_row;
  logic [BANKS-1:0][63:0]        head_data;
  logic [BANKS-1:0][7:0]         head_mask;
  logic [BANKS-1:0][2:0]         queue_count;
  logic                          queue_low;
  logic [BANKS-1:0]              drain_rd;
  logic [ROW_W-1:0]              drain_row;
  logic [BANKS-1:0]              fill_req;
  logic [BANKS-1:0]              fill_odd;
  logic [ROW_W-1:0]              fill_row;
  logic [63:0]                   fill_word_even;
  logic [63:0]                   fill_word_odd;
  logic [BANKS-1:0][63:0]        stored_word;
  logic [BANKS-1:0][3:0]         fence_ahead;
  logic [BANKS-1:0]              fence_retire;

  // Unit pool
  logic [SLOTS-1:0][4:0]         slot_home;
  logic [SLOTS-1:0][4:0]         slot_units;
  logic                          wait_valid;
  logic [4:0]                    wait_slot;
  logic                          admit;
  logic [4:0]                    admit_slot;
  logic                          drain_enter;
  logic [4:0]                    drain_enter_slot;
  logic                          lane_ask;
  logic [4:0]                    lane_ask_slot;
  logic [4:0]                    lane_ask_logical;
  logic [4:0]                    lane_ask_home;
  logic                          lane_taken;
  logic                          lane_refused;
  logic                          fill_ask;
  logic [4:0]                    fill_ask_slot;
  logic [4:0]                    fill_ask_logical;
  logic [4:0]                    fill_ask_home;
  logic                          fill_taken;
  logic                          fill_refused;
  logic                          answer_valid;
  logic                          answer_lane;
  logic                          answer_fill;
  logic [4:0]                    answer_slot;
  logic [4:0]                    answer_logical;
  logic [4:0]                    answer_unit;
  logic [UNITS-1:0]              clear_units;
  logic [4:0]                    map_slot;
  logic [UNITS-1:0]              map_mapped;
  logic [UNITS-1:0][4:0]         map_unit;
  logic [4:0]                    fill_slot;
  logic [4:0]                    fill_logical;
  logic                          fill_mapped;
  logic [4:0]                    fill_unit;
  logic [4:0]                    drain_slot;
  logic [4:0]                    drain_logical;
  logic                          drain_mapped;
  logic [4:0]                    drain_unit;
  logic                          return_valid;
  logic [4:0]                    return_unit;

  // Slot events
  logic                          fill_done;
  logic [4:0]                    fill_done_slot;
  logic                          drain_done;
  logic [4:0]                    drain_done_slot;

  // Commit
  logic [31:0]                   stage0;
  logic [31:0]                   stage1;
  logic [31:0]                   stage2;
  logic [31:0]                   stage3;
  logic [31:0]                   stage4;
  logic [4:0]                    stage_slot;
  logic                          commit_req;
  logic                          commit_ack;
  logic                          cm_valid;
  logic [4:0]                    cm_slot;
  logic [30:0]                   cm_x1;
  logic [30:0]                   cm_x2;
  logic [15:0]                   cm_e;
  logic [12:0]                   cm_k0;
  logic [1:0]                    cm_nu;
  logic [12:0]                   cm_ncb_m1;
  logic [12:0]                   cm_fs;
  logic [9:0]                    cm_f;
  logic [6:0]                    cm_base;
  logic [2:0]                    cm_qm;
  logic                          cm_newtx;

  // Errors
  logic                          err_beat_state;
  logic                          err_layer_seq;
  logic                          err_beyond_e;
  logic                          err_fill_state;
  logic                          err_commit_busy;
  logic [ERR_BITS-1:0]           err_event;

  // Reset synchronizers
  harq_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  harq_reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out   (fab_rst)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Detector ingress and layer regroup
  harq_sync2 u_ingress_en_sync (
    .clk (core_clk),
    .d   (ingress_en_fab),
    .q   (ingress_en)
  );

  // Stop the core clock of an idle block
  // The reset synchronizers, the commit and error crossings and the ingress
  // ready flop stay on the free clock, so that the requests that wake the
  // block are seen while it sleeps.
  logic core_gclk;
  logic core_awake;
  logic commit_busy;

  harq_core_wake u_core_wake (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .det_tvalid  (det_tvalid),
    .fill_tvalid (fill_tvalid),
    .commit_busy (commit_busy),
    .slot_busy   (|slot_busy_q),
    .err_event   (err_beat_state | err_layer_seq | err_beyond_e | err_fill_state | err_commit_busy),
    .awake       (core_awake),
    .gclk        (core_gclk)
  );

  harq_ingress u_ingress (
    .clk         (core_gclk),
    .free_clk    (core_clk),
    .awake       (core_awake),
    .rst         (core_rst),
    .det_tdata   (det_tdata),
    .det_tkeep   (det_tkeep),
    .det_tuser   (det_tuser),
    .det_tvalid  (det_tvalid),
    .det_tready  (det_tready),
    .queue_low   (queue_low),
    .ingress_en  (ingress_en),
    .hd_valid    (hd_valid),
    .hd_llr      (hd_llr),
    .hd_keep     (hd_keep),
    .hd_slot     (hd_slot),
    .hd_layer    (hd_layer),
    .hd_pop      (hd_pop),
    .hd_may_wait (hd_may_wait)
  );

  harq_regroup u_regroup (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .hd_valid       (hd_valid),
    .hd_llr         (hd_llr),
    .hd_keep        (hd_keep),
    .hd_slot        (hd_slot),
    .hd_layer       (hd_layer),
    .hd_pop         (hd_pop),
    .hd_may_wait    (hd_may_wait),
    .slot_state     (slot_state),
    .slot_nu        (slot_nu),
    .slot_qm        (slot_qm),
    .adv            (adv),
    .rg_valid       (rg_valid),
    .rg_slot        (rg_slot),
    .rg_slot_hot    (rg_slot_hot),
    .rg_llr         (rg_llr),
    .rg_nsym        (rg_nsym),
    .rg_stale       (rg_stale),
    .err_beat_state (err_beat_state),
    .err_layer_seq  (err_layer_seq)
  );

  // Slot table and context
  harq_ctx u_ctx (
    .core_clk         (core_gclk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .adv              (adv),
    .ctx_stall_req    (ctx_stall_req),
    .cm_valid         (cm_valid),
    .cm_slot          (cm_slot),
    .cm_x1            (cm_x1),
    .cm_x2            (cm_x2),
    .cm_e             (cm_e),
    .cm_k0            (cm_k0),
    .cm_nu            (cm_nu),
    .cm_ncb_m1        (cm_ncb_m1),
    .cm_fs            (cm_fs),
    .cm_f             (cm_f),
    .cm_base          (cm_base),
    .cm_qm            (cm_qm),
    .cm_newtx         (cm_newtx),
    .err_commit_busy  (err_commit_busy),
    .wait_valid       (wait_valid),
    .wait_slot        (wait_slot),
    .admit            (admit),
    .admit_slot       (admit_slot),
    .drain_enter      (drain_enter),
    .drain_enter_slot (drain_enter_slot),
    .fill_done        (fill_done),
    .fill_done_slot   (fill_done_slot),
    .alloc_last       (alloc_last),
    .alloc_last_slot  (alloc_last_slot),
    .drain_done       (drain_done),
    .drain_done_slot  (drain_done_slot),
    .slot_state       (slot_state),
    .slot_nu          (slot_nu),
    .slot_qm          (slot_qm),
    .slot_busy        (slot_busy),
    .slot_waiting     (slot_waiting),
    .slot_home        (slot_home),
    .slot_units       (slot_units),
    .ctx_read_en      (ctx_read_en),
    .ctx_read_slot    (ctx_read_slot),
    .ctx_read_data0   (ctx_read_data0),
    .ctx_read_data1   (ctx_read_data1),
    .ctx_read_data2   (ctx_read_data2),
    .scram_write_en   (scram_write_en),
    .scram_write_slot (scram_write_slot),
    .scram_write_x1   (scram_write_x1),
    .scram_write_x2   (scram_write_x2),
    .lookup_slot_hot  (rg_slot_hot),
    .lookup_qm        (lookup_qm),
    .lookup_nprime    (lookup_nprime),
    .lookup_stride    (lookup_stride),
    .lookup_left      (lookup_left),
    .lookup_offset    (lookup_offset),
    .progress_en      (progress_en),
    .progress_slot    (progress_slot),
    .progress_left    (progress_left),
    .progress_offset  (progress_offset)
  );

  // Descramble and address pipeline
  harq_addrgen u_addrgen (
    .core_clk         (core_gclk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .adv              (adv),
    .rg_valid         (rg_valid),
    .rg_slot          (rg_slot),
    .rg_llr           (rg_llr),
    .rg_nsym          (rg_nsym),
    .rg_stale         (rg_stale),
    .ctx_read_en      (ctx_read_en),
    .ctx_read_slot    (ctx_read_slot),
    .ctx_read_data0   (ctx_read_data0),
    .ctx_read_data1   (ctx_read_data1),
    .ctx_read_data2   (ctx_read_data2),
    .scram_write_en   (scram_write_en),
    .scram_write_slot (scram_write_slot),
    .scram_write_x1   (scram_write_x1),
    .scram_write_x2   (scram_write_x2),
    .lookup_qm        (lookup_qm),
    .lookup_nprime    (lookup_nprime),
    .lookup_stride    (lookup_stride),
    .lookup_left      (lookup_left),
    .lookup_offset    (lookup_offset),
    .progress_en      (progress_en),
    .progress_slot    (progress_slot),
    .progress_left    (progress_left),
    .progress_offset  (progress_offset),
    .map_slot         (map_slot),
    .map_mapped       (map_mapped),
    .map_unit         (map_unit),
    .answer_valid     (answer_valid),
    .answer_slot      (answer_slot),
    .answer_logical   (answer_logical),
    .answer_unit      (answer_unit),
    .p3_valid         (p3_valid),
    .p3_slot          (p3_slot),
    .p3_lane_valid    (p3_lane_valid),
    .p3_unmapped      (p3_unmapped),
    .p3_addr          (p3_addr),
    .p3_bank          (p3_bank),
    .p3_llr           (p3_llr),
    .p3_same_word     (p3_same_word),
    .p3_same_val      (p3_same_val),
    .p3_last          (p3_last),
    .p3_base          (p3_base),
    .p3_drain_len     (p3_drain_len),
    .p3_fs            (p3_fs),
    .p3_f             (p3_f),
    .err_beyond_e     (err_beyond_e)
  );

  // Lane register and write arbiter
  harq_lane_reg u_lane_reg (
    .clk              (core_gclk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .p3_valid         (p3_valid),
    .p3_slot          (p3_slot),
    .p3_lane_valid    (p3_lane_valid),
    .p3_unmapped      (p3_unmapped),
    .p3_addr          (p3_addr),
    .p3_bank          (p3_bank),
    .p3_llr           (p3_llr),
    .p3_same_word     (p3_same_word),
    .p3_same_val      (p3_same_val),
    .p3_last          (p3_last),
    .p3_base          (p3_base),
    .p3_drain_len     (p3_drain_len),
    .p3_fs            (p3_fs),
    .p3_f             (p3_f),
    .lane_ask         (lane_ask),
    .lane_ask_slot    (lane_ask_slot),
    .lane_ask_logical (lane_ask_logical),
    .lane_ask_home    (lane_ask_home),
    .lane_taken       (lane_taken),
    .lane_refused     (lane_refused),
    .answer_valid     (answer_valid),
    .answer_lane      (answer_lane),
    .answer_slot      (answer_slot),
    .answer_logical   (answer_logical),
    .answer_unit      (answer_unit),
    .ctx_stall_req    (ctx_stall_req),
    .adv              (adv),
    .group_req        (group_req),
    .group_mask       (group_mask),
    .lane_leader      (lane_leader),
    .lane_bank        (lane_bank),
    .lane_row         (lane_row),
    .lane_byte        (lane_byte),
    .lane_llr         (lane_llr),
    .group_accept     (group_accept),
    .drain_full       (drain_full),
    .alloc_last       (alloc_last),
    .alloc_last_slot  (alloc_last_slot),
    .desc_len         (desc_len),
    .desc_fs          (desc_fs),
    .desc_f           (desc_f)
  );

  harq_write_arb u_write_arb (
    .clk          (core_gclk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .group_req    (group_req),
    .group_mask   (group_mask),
    .lane_leader  (lane_leader),
    .lane_bank    (lane_bank),
    .lane_row     (lane_row),
    .lane_byte    (lane_byte),
    .lane_llr     (lane_llr),
    .group_accept (group_accept),
    .drain_rd     (drain_rd),
    .fill_req     (fill_req),
    .head_valid   (head_valid),
    .head_row     (head_row),
    .head_data    (head_data),
    .head_mask    (head_mask),
    .queue_count  (queue_count),
    .queue_low    (queue_low)
  );

  // Soft-value banks
  harq_bank u_bank0 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[0]),
    .head_row       (head_row[0]),
    .head_data      (head_data[0]),
    .head_mask      (head_mask[0]),
    .queue_count    (queue_count[0]),
    .drain_rd       (drain_rd[0]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[0]),
    .fill_odd       (fill_odd[0]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[0]),
    .fence_ahead    (fence_ahead[0]),
    .fence_retire   (fence_retire[0])
  );

  harq_bank u_bank1 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[1]),
    .head_row       (head_row[1]),
    .head_data      (head_data[1]),
    .head_mask      (head_mask[1]),
    .queue_count    (queue_count[1]),
    .drain_rd       (drain_rd[1]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[1]),
    .fill_odd       (fill_odd[1]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[1]),
    .fence_ahead    (fence_ahead[1]),
    .fence_retire   (fence_retire[1])
  );

  harq_bank u_bank2 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[2]),
    .head_row       (head_row[2]),
    .head_data      (head_data[2]),
    .head_mask      (head_mask[2]),
    .queue_count    (queue_count[2]),
    .drain_rd       (drain_rd[2]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[2]),
    .fill_odd       (fill_odd[2]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[2]),
    .fence_ahead    (fence_ahead[2]),
    .fence_retire   (fence_retire[2])
  );

  harq_bank u_bank3 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[3]),
    .head_row       (head_row[3]),
    .head_data      (head_data[3]),
    .head_mask      (head_mask[3]),
    .queue_count    (queue_count[3]),
    .drain_rd       (drain_rd[3]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[3]),
    .fill_odd       (fill_odd[3]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[3]),
    .fence_ahead    (fence_ahead[3]),
    .fence_retire   (fence_retire[3])
  );

  harq_bank u_bank4 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[4]),
    .head_row       (head_row[4]),
    .head_data      (head_data[4]),
    .head_mask      (head_mask[4]),
    .queue_count    (queue_count[4]),
    .drain_rd       (drain_rd[4]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[4]),
    .fill_odd       (fill_odd[4]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[4]),
    .fence_ahead    (fence_ahead[4]),
    .fence_retire   (fence_retire[4])
  );

  harq_bank u_bank5 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[5]),
    .head_row       (head_row[5]),
    .head_data      (head_data[5]),
    .head_mask      (head_mask[5]),
    .queue_count    (queue_count[5]),
    .drain_rd       (drain_rd[5]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[5]),
    .fill_odd       (fill_odd[5]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[5]),
    .fence_ahead    (fence_ahead[5]),
    .fence_retire   (fence_retire[5])
  );

  harq_bank u_bank6 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[6]),
    .head_row       (head_row[6]),
    .head_data      (head_data[6]),
    .head_mask      (head_mask[6]),
    .queue_count    (queue_count[6]),
    .drain_rd       (drain_rd[6]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[6]),
    .fill_odd       (fill_odd[6]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[6]),
    .fence_ahead    (fence_ahead[6]),
    .fence_retire   (fence_retire[6])
  );

  harq_bank u_bank7 (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[7]),
    .head_row       (head_row[7]),
    .head_data      (head_data[7]),
    .head_mask      (head_mask[7]),
    .queue_count    (queue_count[7]),
    .drain_rd       (drain_rd[7]),
    .drain_row      (drain_row),
    .fill_req       (fill_req[7]),
    .fill_odd       (fill_odd[7]),
    .fill_row       (fill_row),
    .fill_word_even (fill_word_even),
    .fill_word_odd  (fill_word_odd),
    .clear_units    (clear_units),
    .stored_word    (stored_word[7]),
    .fence_ahead    (fence_ahead[7]),
    .fence_retire   (fence_retire[7])
  );

  // Drain to the decoder and the spill port
  harq_drain u_drain (
    .clk             (core_gclk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .alloc_last      (alloc_last),
    .alloc_last_slot (alloc_last_slot),
    .desc_len        (desc_len),
    .desc_fs         (desc_fs),
    .desc_f          (desc_f),
    .drain_full      (drain_full),
    .drain_slot      (drain_slot),
    .drain_logical   (drain_logical),
    .drain_mapped    (drain_mapped),
    .drain_unit      (drain_unit),
    .return_valid    (return_valid),
    .return_unit     (return_unit),
    .fence_ahead     (fence_ahead),
    .fence_retire    (fence_retire),
    .stored_word     (stored_word),
    .drain_rd        (drain_rd),
    .drain_row       (drain_row),
    .ldpc_tdata      (ldpc_tdata),
    .ldpc_tkeep      (ldpc_tkeep),
    .ldpc_tuser      (ldpc_tuser),
    .ldpc_tlast      (ldpc_tlast),
    .ldpc_tvalid     (ldpc_tvalid),
    .ldpc_tready     (ldpc_tready),
    .spill_tdata     (spill_tdata),
    .spill_tkeep     (spill_tkeep),
    .spill_tuser     (spill_tuser),
    .spill_tlast     (spill_tlast),
    .spill_tvalid    (spill_tvalid),
    .spill_tready    (spill_tready),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot)
  );

  // Soft-buffer unit pool
  harq_pool u_pool (
    .clk              (core_gclk),
    .rst              (core_rst),
    .wait_valid       (wait_valid),
    .wait_slot        (wait_slot),
    .slot_state       (slot_state),
    .slot_home        (slot_home),
    .slot_units       (slot_units),
    .admit            (admit),
    .admit_slot       (admit_slot),
    .drain_enter      (drain_enter),
    .drain_enter_slot (drain_enter_slot),
    .lane_ask         (lane_ask),
    .lane_ask_slot    (lane_ask_slot),
    .lane_ask_logical (lane_ask_logical),
    .lane_ask_home    (lane_ask_home),
    .lane_taken       (lane_taken),
    .lane_refused     (lane_refused),
    .fill_ask         (fill_ask),
    .fill_ask_slot    (fill_ask_slot),
    .fill_ask_logical (fill_ask_logical),
    .fill_ask_home    (fill_ask_home),
    .fill_taken       (fill_taken),
    .fill_refused     (fill_refused),
    .answer_valid     (answer_valid),
    .answer_lane      (answer_lane),
    .answer_fill      (answer_fill),
    .answer_slot      (answer_slot),
    .answer_logical   (answer_logical),
    .answer_unit      (answer_unit),
    .clear_units      (clear_units),
    .map_slot         (map_slot),
    .map_mapped       (map_mapped),
    .map_unit         (map_unit),
    .fill_slot        (fill_slot),
    .fill_logical     (fill_logical),
    .fill_mapped      (fill_mapped),
    .fill_unit        (fill_unit),
    .drain_slot       (drain_slot),
    .drain_logical    (drain_logical),
    .drain_mapped     (drain_mapped),
    .drain_unit       (drain_unit),
    .return_valid     (return_valid),
    .return_unit      (return_unit)
  );

  // Fill from the HARQ DMA
  harq_fill u_fill (
    .clk              (core_gclk),
    .awake            (core_awake),
    .rst              (core_rst),
    .fill_tdata       (fill_tdata),
    .fill_tkeep       (fill_tkeep),
    .fill_tuser       (fill_tuser),
    .fill_tlast       (fill_tlast),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready),
    .slot_state       (slot_state),
    .slot_home        (slot_home),
    .slot_units       (slot_units),
    .cm_valid         (cm_valid),
    .cm_slot          (cm_slot),
    .fill_ask         (fill_ask),
    .fill_ask_slot    (fill_ask_slot),
    .fill_ask_logical (fill_ask_logical),
    .fill_ask_home    (fill_ask_home),
    .fill_taken       (fill_taken),
    .fill_refused     (fill_refused),
    .answer_fill      (answer_fill),
    .fill_slot        (fill_slot),
    .fill_logical     (fill_logical),
    .fill_mapped      (fill_mapped),
    .fill_unit        (fill_unit),
    .drain_rd         (drain_rd),
    .fill_req         (fill_req),
    .fill_odd         (fill_odd),
    .fill_row         (fill_row),
    .fill_word_even   (fill_word_even),
    .fill_word_odd    (fill_word_odd),
    .fill_done        (fill_done),
    .fill_done_slot   (fill_done_slot),
    .err_fill_state   (err_fill_state)
  );

  // AHB registers and the crossings to the core
  harq_ahb u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .stage0        (stage0),
    .stage1        (stage1),
    .stage2        (stage2),
    .stage3        (stage3),
    .stage4        (stage4),
    .stage_slot    (stage_slot),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .err_event     (err_event),
    .slot_busy     (slot_busy_q),
    .slot_waiting  (slot_waiting_q),
    .ingress_en    (ingress_en_fab)
  );

  harq_commit_cdc u_commit_cdc (
    .fab_clk        (fab_clk),
    .stage0         (stage0),
    .stage1         (stage1),
    .stage2         (stage2),
    .stage3         (stage3),
    .stage4         (stage4),
    .stage_slot     (stage_slot),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .slot_busy      (slot_busy),
    .slot_busy_q    (slot_busy_q),
    .slot_waiting   (slot_waiting),
    .slot_waiting_q (slot_waiting_q),
    .busy           (commit_busy),
    .cm_valid       (cm_valid),
    .cm_slot        (cm_slot),
    .cm_x1          (cm_x1),
    .cm_x2          (cm_x2),
    .cm_e           (cm_e),
    .cm_k0          (cm_k0),
    .cm_nu          (cm_nu),
    .cm_ncb_m1      (cm_ncb_m1),
    .cm_fs          (cm_fs),
    .cm_f           (cm_f),
    .cm_base        (cm_base),
    .cm_qm          (cm_qm),
    .cm_newtx       (cm_newtx)
  );

  harq_err_cdc u_err_cdc (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .err_beat_state  (err_beat_state),
    .err_beyond_e    (err_beyond_e),
    .err_fill_state  (err_fill_state),
    .err_commit_busy (err_commit_busy),
    .err_layer_seq   (err_layer_seq),
    .fab_clk         (fab_clk),
    .err_event       (err_event)
  );

endmodule
