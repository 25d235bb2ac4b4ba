// Allocation context and slot table
module harq_ctx
  import harq_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  adv,
  output logic                  ctx_stall_req,

  // Commit from the AHB crossing
  input  logic                  cm_valid,
  input  logic [4:0]            cm_slot,
  input  logic [30:0]           cm_x1,
  input  logic [30:0]           cm_x2,
  input  logic [15:0]           cm_e,
  input  logic [12:0]           cm_k0,
  input  logic [1:0]            cm_nu,
  input  logic [12:0]           cm_ncb_m1,
  input  logic [12:0]           cm_fs,
  input  logic [9:0]            cm_f,
  input  logic [6:0]            cm_base,
  input  logic [2:0]            cm_qm,
  input  logic                  cm_newtx,
  output logic                  err_commit_busy,

  // Admission through the unit pool
  output logic                  wait_valid,
  output logic [4:0]            wait_slot,
  input  logic                  admit,
  input  logic [4:0]            admit_slot,
  output logic                  drain_enter,
  output logic [4:0]            drain_enter_slot,

  // Slot events from the bank side
  input  logic                  fill_done,
  input  logic [4:0]            fill_done_slot,
  input  logic                  alloc_last,
  input  logic [4:0]            alloc_last_slot,
  input  logic                  drain_done,
  input  logic [4:0]            drain_done_slot,

  // Slot table
  output logic [SLOTS-1:0][2:0] slot_state,
  output logic [SLOTS-1:0][1:0] slot_nu,
  output logic [SLOTS-1:0][2:0] slot_qm,
  output logic [SLOTS-1:0]      slot_busy,
  output logic [SLOTS-1:0]      slot_waiting,
  output logic [SLOTS-1:0][4:0] slot_home,
  output logic [SLOTS-1:0][4:0] slot_units,

  // Context read and scrambling write-back
  input  logic                  ctx_read_en,
  input  logic [4:0]            ctx_read_slot,
  output logic [45:0]           ctx_read_data0,
  output logic [45:0]           ctx_read_data1,
  output logic [45:0]           ctx_read_data2,
  input  logic                  scram_write_en,
  input  logic [4:0]            scram_write_slot,
  input  logic [30:0]           scram_write_x1,
  input  logic [30:0]           scram_write_x2,

  // Per-slot values and progress
  input  logic [SLOTS-1:0]      lookup_slot_hot,
  output logic [2:0]            lookup_qm,
  output logic [13:0]           lookup_nprime,
  output logic [12:0]           lookup_stride,
  output logic [15:0]           lookup_left,
  output logic [12:0]           lookup_offset,
  input  logic                  progress_en,
  input  logic [4:0]            progress_slot,
  input  logic [15:0]           progress_left,
  input  logic [12:0]           progress_offset
);

  logic                         accept;
  logic                         arm_busy;
  logic                         arm_write;
  logic                         arm_written;
  logic                         arm_start;
  logic                         div_seen;
  logic                         finish;
  logic                         commit_write;
  logic                         arm_en;
  logic                         arm_clk;
  logic [4:0]                   arm_slot;
  logic [30:0]                  arm_x1;
  logic [30:0]                  arm_x2;
  logic [15:0]                  arm_e;
  logic [12:0]                  arm_k0;
  logic [12:0]                  arm_ncb_m1;
  logic [12:0]                  arm_fs;
  logic [9:0]                   arm_f;
  logic [6:0]                   arm_base;
  logic [2:0]                   arm_qm;
  logic                         arm_newtx;
  logic                         div_done;
  logic                         div_drain_ready;
  logic [13:0]                  div_nprime;
  logic [15:0]                  div_symbols;
  logic [12:0]                  div_stride;
  logic [12:0]                  div_offset;
  logic [13:0]                  div_drain_len;
  logic [45:0]                  wdata0;
  logic [45:0]                  wdata1;
  logic [45:0]                  wdata2;
  logic [45:0]                  wmask_scram;
  logic [4:0]                   waddr;
  logic [SLOTS-1:0][13:0]       nprime_all;
  logic [SLOTS-1:0][12:0]       stride_all;
  logic [SLOTS-1:0][15:0]       left_all;
  logic [SLOTS-1:0][12:0]       offset_all;

  // Accept a commit for an idle slot
  // A commit that meets an arming still in progress is dropped like one for a busy slot.
  // The commit handshake spaces commits further apart than the arming takes.
  assign accept = cm_valid & (slot_state[cm_slot] == SLOT_IDLE) & ~arm_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      err_commit_busy <= 1'b0;
    else
      err_commit_busy <= cm_valid & ~accept;
  end

  // Hold the commit while it is armed
  assign arm_en = core_rst | accept;

  harq_clock_gate u_arm_gate (
    .clk     (core_clk),
    .en      (arm_en),
    .test_en (scan_en),
    .gclk    (arm_clk)
  );

  always_ff @(posedge arm_clk) begin
    arm_slot <= cm_slot;
    arm_x1 <= cm_x1;
    arm_x2 <= cm_x2;
    arm_e <= cm_e;
    arm_k0 <= cm_k0;
    arm_ncb_m1 <= cm_ncb_m1;
    arm_fs <= cm_fs;
    arm_f <= cm_f;
    arm_base <= cm_base;
    arm_qm <= cm_qm;
    arm_newtx <= cm_newtx;
  end

  // Sequence the arming
  // The macros are written once the drain length is known, in a cycle without advance, which
  // the stall request forces, so the write never meets a read or a scrambling write-back.
  assign commit_write = arm_write & ~adv;
  assign finish = arm_busy & arm_written & (div_done | div_seen);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      arm_busy <= 1'b0;
      arm_write <= 1'b0;
      arm_written <= 1'b0;
      arm_start <= 1'b0;
      div_seen <= 1'b0;
    end else begin
      arm_busy <= accept | (arm_busy & ~finish);
      arm_write <= div_drain_ready | (arm_write & adv);
      arm_written <= ~accept & (arm_written | commit_write);
      arm_start <= accept;
      div_seen <= ~accept & ~finish & (div_seen | div_done);
    end
  end

  assign ctx_stall_req = arm_write;

  // Derive the slot values
  harq_divider u_divider (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .start       (arm_start),
    .e           (arm_e),
    .qm          (arm_qm),
    .ncb_m1      (arm_ncb_m1),
    .fs          (arm_fs),
    .f           (arm_f),
    .k0          (arm_k0),
    .newtx       (arm_newtx),
    .done        (div_done),
    .drain_ready (div_drain_ready),
    .nprime      (div_nprime),
    .symbols     (div_symbols),
    .stride      (div_stride),
    .offset      (div_offset),
    .drain_len   (div_drain_len)
  );

  // Write the commit or the scrambling state
  assign waddr = commit_write ? arm_slot : scram_write_slot;
  assign wdata0 = {1'b0, div_drain_len, commit_write ? arm_x1 : scram_write_x1};
  assign wdata1 = {8'd0, arm_base, commit_write ? arm_x2 : scram_write_x2};
  assign wdata2 = {23'd0, arm_f, arm_fs};
  assign wmask_scram = {{15{commit_write}}, {31{1'b1}}};

  harq_regfile_32x46 u_ctx0 (
    .clk   (core_clk),
    .ren   (ctx_read_en),
    .raddr (ctx_read_slot),
    .rdata (ctx_read_data0),
    .wen   (commit_write | scram_write_en),
    .waddr (waddr),
    .wdata (wdata0),
    .wmask (wmask_scram)
  );

  harq_regfile_32x46 u_ctx1 (
    .clk   (core_clk),
    .ren   (ctx_read_en),
    .raddr (ctx_read_slot),
    .rdata (ctx_read_data1),
    .wen   (commit_write | scram_write_en),
    .waddr (waddr),
    .wdata (wdata1),
    .wmask (wmask_scram)
  );

  harq_regfile_32x46 u_ctx2 (
    .clk   (core_clk),
    .ren   (ctx_read_en),
    .raddr (ctx_read_slot),
    .rdata (ctx_read_data2),
    .wen   (commit_write),
    .waddr (arm_slot),
    .wdata (wdata2),
    .wmask ({46{1'b1}})
  );

  // Queue the armed slot for admission
  assign wait_valid = finish;
  assign wait_slot = arm_slot;

  // Take the slot out of the admission count as it enters DRAIN
  assign drain_enter = alloc_last & (slot_state[alloc_last_slot] == SLOT_ACTIVE);
  assign drain_enter_slot = alloc_last_slot;

  // Per-slot state and counters
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       accept_hit;
    logic       finish_hit;
    logic       admit_hit;
    logic       progress_hit;
    logic       fill_hit;
    logic       last_hit;
    logic       drain_hit;
    logic       slot_en;
    logic       slot_clk;
    logic       count_en;
    logic       count_clk;
    logic [2:0] state;
    logic [1:0] nu;
    logic [2:0] qm;
    logic [4:0] home;
    logic [4:0] units;
    logic       newtx;
    logic [13:0] nprime;
    logic [12:0] stride;
    logic [15:0] left;
    logic [12:0] offset;

    assign accept_hit = accept & (cm_slot == s);
    assign finish_hit = finish & (arm_slot == s);
    assign admit_hit = admit & (admit_slot == s);
    assign progress_hit = progress_en & (progress_slot == s);
    assign fill_hit = fill_done & (fill_done_slot == s);
    assign last_hit = alloc_last & (alloc_last_slot == s);
    assign drain_hit = drain_done & (drain_done_slot == s);
    assign slot_en = core_rst | accept_hit | finish_hit | admit_hit | fill_hit | last_hit | drain_hit;
    assign count_en = core_rst | finish_hit | progress_hit;

    harq_clock_gate u_gate (
      .clk     (core_clk),
      .en      (slot_en),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    harq_clock_gate u_count_gate (
      .clk     (core_clk),
      .en      (count_en),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    // Step the slot state
    always_ff @(posedge slot_clk) begin
      if (core_rst) begin
        state <= SLOT_IDLE;
        nu <= 2'd0;
        qm <= 3'd0;
        home <= 5'd0;
        units <= 5'd0;
        newtx <= 1'b0;
      end else if (accept_hit) begin
        state <= SLOT_ARMING;
        nu <= cm_nu;
        qm <= cm_qm;
        home <= cm_base[6:2];
        newtx <= cm_newtx;
      end else if (finish_hit) begin
        state <= SLOT_WAIT;
        units <= 5'((div_drain_len - 14'd1) >> 8);
      end else if (admit_hit && state == SLOT_WAIT) begin
        state <= newtx ? SLOT_ACTIVE : SLOT_FILL;
      end else if (fill_hit && state == SLOT_FILL) begin
        state <= SLOT_ACTIVE;
      end else if (last_hit && state == SLOT_ACTIVE) begin
        state <= SLOT_DRAIN;
      end else if (drain_hit && state == SLOT_DRAIN) begin
        state <= SLOT_IDLE;
      end
    end

    // Load the derived values and count progress
    // The counter holds the symbols still to come rather than those taken, and the offset is the
    // non-filler position of the next symbol in interleaver row 0, (p0 + j) mod N'.
    always_ff @(posedge count_clk) begin
      if (finish_hit) begin
        nprime <= div_nprime;
        stride <= div_stride;
        left <= div_symbols;
        offset <= div_offset;
      end else begin
        left <= progress_left;
        offset <= progress_offset;
      end
    end

    assign slot_state[s] = state;
    assign slot_nu[s] = nu;
    assign slot_qm[s] = qm;
    assign slot_busy[s] = state != SLOT_IDLE;
    assign slot_waiting[s] = state == SLOT_WAIT;
    assign slot_home[s] = home;
    assign slot_units[s] = units;
    assign nprime_all[s] = nprime;
    assign stride_all[s] = stride;
    assign left_all[s] = left;
    assign offset_all[s] = offset;
  end

  // Look up the slot of the regrouped beat
  // The slot arrives one-hot from the regroup, so the lookup is one AND-OR level per bit.
  always_comb begin
    lookup_qm = '0;
    lookup_nprime = '0;
    lookup_stride = '0;
    lookup_left = '0;
    lookup_offset = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_qm = lookup_qm | (slot_qm[s] & {3{lookup_slot_hot[s]}});
      lookup_nprime = lookup_nprime | (nprime_all[s] & {14{lookup_slot_hot[s]}});
      lookup_stride = lookup_stride | (stride_all[s] & {13{lookup_slot_hot[s]}});
      lookup_left = lookup_left | (left_all[s] & {16{lookup_slot_hot[s]}});
      lookup_offset = lookup_offset | (offset_all[s] & {13{lookup_slot_hot[s]}});
    end
  end

endmodule
