// Detector ingress and skid
module harq_ingress
  import harq_pkg::*;
(
  input  logic                        clk,
  input  logic                        free_clk,
  input  logic                        awake,
  input  logic                        rst,

  // Detector stream
  input  logic [127:0]                det_tdata,
  input  logic [15:0]                 det_tkeep,
  input  logic [6:0]                  det_tuser,
  input  logic                        det_tvalid,
  output logic                        det_tready,

  // Ready conditions
  input  logic                        queue_low,
  input  logic                        ingress_en,

  // Head beat to the regroup
  output logic                        hd_valid,
  output logic [LANES-1:0][LLR_W-1:0] hd_llr,
  output logic [LANES-1:0]            hd_keep,
  output logic [4:0]                  hd_slot,
  output logic [1:0]                  hd_layer,
  input  logic                        hd_pop,
  input  logic                        hd_may_wait
);

  localparam int SKID_DEPTH = 3;

  logic                                         ready_q;
  logic                                         handshake;
  logic [1:0]                                   skid_count;
  logic [1:0]                                   skid_rd;
  logic [1:0]                                   skid_wr;
  logic                                         skid_empty;
  logic                                         skid_full;
  logic [1:0]                                   count_kept;
  logic [1:0]                                   count_popped;
  logic                                         skid_push;
  logic                                         skid_pop;
  logic                                         skid_load;
  logic [SKID_DEPTH-1:0][LANES-1:0][LLR_W-1:0]  skid_llr;
  logic [SKID_DEPTH-1:0][LANES-1:0]             skid_keep;
  logic [SKID_DEPTH-1:0][6:0]                   skid_user;
  logic [LANES-1:0][LLR_W-1:0]                  skid_head_llr;
  logic [LANES-1:0]                             skid_head_keep;
  logic [6:0]                                   skid_head_user;

  // Force ready low in every reset cycle, and while the core clock is stopped
  assign det_tready = ready_q & ~rst & awake;
  assign handshake = det_tvalid & det_tready;
  assign skid_empty = skid_count == 2'd0;

  // Select the skid head
  always_comb begin
    case (skid_rd)
      2'd0: begin
        skid_head_llr = skid_llr[0];
        skid_head_keep = skid_keep[0];
        skid_head_user = skid_user[0];
      end
      2'd1: begin
        skid_head_llr = skid_llr[1];
        skid_head_keep = skid_keep[1];
        skid_head_user = skid_user[1];
      end
      default: begin
        skid_head_llr = skid_llr[2];
        skid_head_keep = skid_keep[2];
        skid_head_user = skid_user[2];
      end
    endcase
  end

  // Bypass the skid when it is empty
  always_comb begin
    if (skid_empty) begin
      hd_valid = handshake;
      hd_llr = det_tdata;
      hd_keep = det_tkeep;
      hd_slot = det_tuser[4:0];
      hd_layer = det_tuser[6:5];
    end else begin
      hd_valid = 1'b1;
      hd_llr = skid_head_llr;
      hd_keep = skid_head_keep;
      hd_slot = skid_head_user[4:0];
      hd_layer = skid_head_user[6:5];
    end
  end

  // Queue the port beat unless the bypass consumed it
  assign skid_push = handshake & ~(skid_empty & hd_pop);
  assign skid_pop = ~skid_empty & hd_pop;

  // Write the entry at skid_wr in every cycle that a pop may fail, with or
  // without a handshake, to keep the port off the wide write enable. That
  // entry is free unless the skid is full, and it only counts once a
  // handshake pushes it.
  assign skid_full = skid_count == 2'(SKID_DEPTH);
  assign skid_load = ~skid_full & (~skid_empty | hd_may_wait);

  // Write skid entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_load && skid_wr == 2'(i)) begin
        skid_llr[i] <= det_tdata;
        skid_keep[i] <= det_tkeep;
        skid_user[i] <= det_tuser;
      end
    end
  end

  // Prepare both counts so that the late pop only selects one
  assign count_kept = skid_count + 2'(handshake);
  assign count_popped = skid_empty ? 2'd0 : count_kept - 2'd1;

  // Advance skid pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_rd <= 2'd0;
      skid_wr <= 2'd0;
    end else begin
      skid_count <= hd_pop ? count_popped : count_kept;
      if (skid_push) begin
        skid_wr <= (skid_wr == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_wr + 2'd1;
      end
      if (skid_pop) begin
        skid_rd <= (skid_rd == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_rd + 2'd1;
      end
    end
  end

  // Keep room for two more beats
  // The flop has no reset of its own: it loads from the cleared state while
  // the reset is held, so the first cycle after release can take a beat.
  // It runs on the free clock, so that it follows ingress_en while the core clock is stopped.
  always_ff @(posedge free_clk) begin
    ready_q <= ingress_en & ~queue_low & (rst | (skid_count <= 2'(SKID_DEPTH - 2)));
  end

endmodule
