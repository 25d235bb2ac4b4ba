// Commit handshake into the core
module harq_commit_cdc
  import harq_pkg::*;
(
  // Fabric side
  input  logic              fab_clk,
  input  logic [31:0]       stage0,
  input  logic [31:0]       stage1,
  input  logic [31:0]       stage2,
  input  logic [31:0]       stage3,
  input  logic [31:0]       stage4,
  input  logic [4:0]        stage_slot,
  input  logic              commit_req,
  output logic              commit_ack,

  // Core side
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic [SLOTS-1:0]  slot_busy,
  output logic [SLOTS-1:0]  slot_busy_q,
  input  logic [SLOTS-1:0]  slot_waiting,
  output logic [SLOTS-1:0]  slot_waiting_q,
  output logic              busy,

  // Commit to the slot table
  output logic              cm_valid,
  output logic [4:0]        cm_slot,
  output logic [30:0]       cm_x1,
  output logic [30:0]       cm_x2,
  output logic [15:0]       cm_e,
  output logic [12:0]       cm_k0,
  output logic [1:0]        cm_nu,
  output logic [12:0]       cm_ncb_m1,
  output logic [12:0]       cm_fs,
  output logic [9:0]        cm_f,
  output logic [6:0]        cm_base,
  output logic [2:0]        cm_qm,
  output logic              cm_newtx
);

  logic req_sync;
  logic capture;
  logic capture_clk;
  logic valid_q;
  logic ack_q;

  harq_sync2 u_req_sync (
    .clk (core_clk),
    .d   (commit_req),
    .q   (req_sync)
  );

  // Copy the staging words once for each request
  assign capture = req_sync & ~ack_q & ~valid_q;

  harq_clock_gate u_capture_gate (
    .clk     (core_clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  // The staging words are held by the fabric side until the acknowledge returns
  always_ff @(posedge capture_clk) begin
    cm_slot <= stage_slot;
    cm_x1 <= stage0[30:0];
    cm_x2 <= stage1[30:0];
    cm_e <= stage2[15:0];
    cm_k0 <= stage2[28:16];
    cm_nu <= stage2[30:29];
    cm_ncb_m1 <= stage3[12:0];
    cm_fs <= stage3[28:16];
    cm_f <= stage4[9:0];
    cm_base <= stage4[16:10];
    cm_qm <= stage4[19:17];
    cm_newtx <= stage4[20];
  end

  // Acknowledge one cycle after the commit, so the slot has left IDLE before the
  // fabric side sees it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= capture;
    end
  end

  // Keep the acknowledge through a core reset. A commit already acknowledged must not be
  // captured again from a request the core has not yet seen fall, and a commit lost to
  // the reset is not acknowledged, so its request is captured again after release.
  always_ff @(posedge core_clk) begin
    ack_q <= (valid_q & ~core_rst) | (ack_q & req_sync);
  end

  assign cm_valid = valid_q;

  // Wake the core clock from the request until the commit is taken
  assign busy = req_sync | valid_q;

  harq_sync2 u_ack_sync (
    .clk (fab_clk),
    .d   (ack_q),
    .q   (commit_ack)
  );

  // Register slot busy and waiting bits, which are decoded from the slot states, ahead of the fabric synchronizers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_busy_q <= '0;
      slot_waiting_q <= '0;
    end else begin
      slot_busy_q <= slot_busy;
      slot_waiting_q <= slot_waiting;
    end
  end

endmodule
