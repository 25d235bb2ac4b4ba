// Lane register and advance enable
module harq_lane_reg
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Beat from the address pipeline
  input  logic                            p3_valid,
  input  logic [4:0]                      p3_slot,
  input  logic [LANES-1:0]                p3_lane_valid,
  input  logic [LANES-1:0][ADDR_W-1:0]    p3_addr,
  input  logic [LANES-1:0][LLR_W-1:0]     p3_llr,
  input  logic [LANES-1:0][LANES-1:0]     p3_same_word,
  input  logic [LANES-1:0][LANES-1:0]     p3_same_val,
  input  logic                            p3_last,
  input  logic [6:0]                      p3_drain_base,
  input  logic [13:0]                     p3_drain_len,
  input  logic [12:0]                     p3_fs,
  input  logic [9:0]                      p3_f,

  // Advance enable of the front pipeline
  input  logic                            ctx_stall_req,
  output logic                            adv,

  // Groups offered to the write arbiter
  output logic [LANES-1:0]                group_req,
  output logic [LANES-1:0][7:0]           group_mask,
  output logic [LANES-1:0][3:0]           lane_leader,
  output logic [LANES-1:0][BANKS-1:0]     lane_bank,
  output logic [LANES-1:0][ROW_W-1:0]     lane_row,
  output logic [LANES-1:0][2:0]           lane_byte,
  output logic [LANES-1:0][LLR_W-1:0]     lane_llr,
  input  logic [LANES-1:0]                group_accept,

  // Allocation end and its drain descriptor
  input  logic                            drain_full,
  output logic                            alloc_last,
  output logic [4:0]                      alloc_last_slot,
  output logic [6:0]                      desc_base,
  output logic [13:0]                     desc_len,
  output logic [12:0]                     desc_fs,
  output logic [9:0]                      desc_f
);

  typedef struct packed {
    logic                            last;
    logic [4:0]                      slot;
    logic [6:0]                      base;
    logic [13:0]                     len;
    logic [12:0]                     fs;
    logic [9:0]                      f;
    logic [LANES-1:0]                leader;
    logic [LANES-1:0]                has_prev;
    logic [LANES-1:0][3:0]           prev;
    logic [LANES-1:0][7:0]           mask;
    logic [LANES-1:0][3:0]           lead;
    logic [LANES-1:0][BANKS-1:0]     bank;
    logic [LANES-1:0][ROW_W-1:0]     row;
    logic [LANES-1:0][2:0]           byte_index;
    logic [LANES-1:0][LLR_W-1:0]     llr;
  } beat_t;

  beat_t                         incoming;
  beat_t                         buffer [2];
  beat_t                         held;
  logic                          active;
  logic [LANES-1:0]              active_lane;
  logic                          held_valid;
  logic                          skid_valid;
  logic [LANES-1:0]              pending;

  logic [LANES-1:0]              lane_on;
  logic [LANES-1:0][3:0]         occurrence;
  logic [LANES-1:0][LANES-1:0]   same_word;
  logic [LANES-1:0][LANES-1:0]   mate;
  logic [LANES-1:0][LANES-1:0]   follows;

  // Count lower lanes holding the same soft value
  function automatic logic [3:0] count_lower(input logic [LANES-1:0] bits);
    logic [7:0][1:0] sum2;
    logic [3:0][2:0] sum4;
    logic [1:0][3:0] sum8;
    for (int n = 0; n < 8; n++) begin
      sum2[n] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
    end
    for (int n = 0; n < 4; n++) begin
      sum4[n] = {1'b0, sum2[2*n]} + {1'b0, sum2[2*n+1]};
    end
    for (int n = 0; n < 2; n++) begin
      sum8[n] = {1'b0, sum4[2*n]} + {1'b0, sum4[2*n+1]};
    end
    count_lower = sum8[0] + sum8[1];
  endfunction

  // Group the lanes of the beat at the address pipeline output
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_on[i] = p3_valid & p3_lane_valid[i];
    end

    for (int i = 0; i < LANES; i++) begin
      occurrence[i] = count_lower(p3_same_val[i] & lane_on & LANES'((1 << i) - 1));
    end

    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          same_word[i][j] = p3_same_word[i][j] & lane_on[i] & lane_on[j];
        end else if (j > i) begin
          same_word[i][j] = p3_same_word[j][i] & lane_on[i] & lane_on[j];
        end else begin
          same_word[i][j] = lane_on[i];
        end
        mate[i][j] = same_word[i][j] & (occurrence[i] == occurrence[j]);
        follows[i][j] = same_word[i][j] & ({1'b0, occurrence[j]} + 5'd1 == {1'b0, occurrence[i]});
      end
    end

    incoming = '0;
    incoming.last = p3_last;
    incoming.slot = p3_slot;
    incoming.base = p3_drain_base;
    incoming.len = p3_drain_len;
    incoming.fs = p3_fs;
    incoming.f = p3_f;

    for (int i = 0; i < LANES; i++) begin
      incoming.leader[i] = lane_on[i] & ~|(mate[i] & LANES'((1 << i) - 1));
      incoming.row[i] = p3_addr[i][12:6];
      incoming.byte_index[i] = p3_addr[i][2:0];
      incoming.llr[i] = p3_llr[i];
      incoming.bank[i] = lane_on[i] ? BANKS'(1 << bank_of(p3_addr[i][12:3])) : '0;
    end

    // Leader of each lane is its lowest mate
    for (int i = 0; i < LANES; i++) begin
      incoming.lead[i] = 4'(i);
      for (int j = LANES - 1; j >= 0; j--) begin
        if (j < i && mate[i][j]) begin
          incoming.lead[i] = 4'(j);
        end
      end
    end

    // Find the byte mask of each leader and the leader of the group before it in its word
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j >= i && mate[i][j] && incoming.leader[i]) begin
          incoming.mask[i] = incoming.mask[i] | 8'(1 << p3_addr[j][2:0]);
        end
        if (follows[i][j] && incoming.leader[j]) begin
          incoming.prev[i] = incoming.prev[i] | 4'(j);
        end
      end
      incoming.has_prev[i] = |(follows[i] & incoming.leader);
    end
  end

  // Offer the groups of the active buffer
  // A later group of a word waits until the group before it has been queued, because two
  // groups of one word merged in one cycle would lose values. Groups leave in order, so the
  // group just before stands for all earlier ones.
  logic hold_last;
  logic leave;
  logic held_next_valid;
  logic skid_next_valid;

  // Select the lanes of the active buffer with a copy of the pointer for each lane
  // The copies split a select that would otherwise fan out to about 900 multiplexers at the
  // start of the grant loop.
  always_comb begin
    held = active ? buffer[1] : buffer[0];
    for (int i = 0; i < LANES; i++) begin
      held.has_prev[i] = active_lane[i] ? buffer[1].has_prev[i] : buffer[0].has_prev[i];
      held.prev[i] = active_lane[i] ? buffer[1].prev[i] : buffer[0].prev[i];
      held.mask[i] = active_lane[i] ? buffer[1].mask[i] : buffer[0].mask[i];
      held.lead[i] = active_lane[i] ? buffer[1].lead[i] : buffer[0].lead[i];
      held.bank[i] = active_lane[i] ? buffer[1].bank[i] : buffer[0].bank[i];
      held.row[i] = active_lane[i] ? buffer[1].row[i] : buffer[0].row[i];
      held.byte_index[i] = active_lane[i] ? buffer[1].byte_index[i] : buffer[0].byte_index[i];
      held.llr[i] = active_lane[i] ? buffer[1].llr[i] : buffer[0].llr[i];
    end
  end

  assign hold_last = held.last & drain_full;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      group_req[i] = held_valid & pending[i] & ~(held.has_prev[i] & pending[held.prev[i]]);
    end
  end

  assign group_mask = held.mask;
  assign lane_leader = held.lead;
  assign lane_bank = held_valid ? held.bank : '0;
  assign lane_row = held.row;
  assign lane_byte = held.byte_index;
  assign lane_llr = held.llr;

  assign leave = held_valid & ~|(pending & ~group_accept) & ~hold_last;

  // Swap the two buffers when the held beat is done
  // A beat arrives only while the skid is empty, so it is always written into the buffer that
  // is not active, and a swap moves only the pointer. The grants then reach a few flops and
  // no wide load enable.
  logic load_from_skid;
  logic load_from_input;
  logic skid_from_input;

  always_comb begin
    load_from_skid = (~held_valid | leave) & skid_valid;
    load_from_input = (~held_valid | leave) & ~skid_valid & adv & p3_valid;
    skid_from_input = adv & p3_valid & ~load_from_input;
    held_next_valid = (held_valid & ~leave) | load_from_skid | load_from_input;
    skid_next_valid = (skid_valid & ~load_from_skid) | skid_from_input;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_lane <= '0;
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      pending <= '0;
      adv <= 1'b0;
    end else begin
      active <= active ^ (load_from_skid | load_from_input);
      active_lane <= {LANES{active ^ (load_from_skid | load_from_input)}};
      held_valid <= held_next_valid;
      skid_valid <= skid_next_valid;
      adv <= ~(held_next_valid & skid_next_valid) & ~ctx_stall_req;
      if (load_from_skid) begin
        pending <= active ? buffer[0].leader : buffer[1].leader;
      end else if (load_from_input) begin
        pending <= incoming.leader;
      end else begin
        pending <= pending & ~group_accept;
      end
    end
  end

  // Write an arriving beat into the idle buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic  buffer_clk;
    beat_t beat_q;

    harq_clock_gate u_gate (
      .clk     (clk),
      .en      ((adv & p3_valid & (active != 1'(b))) | rst),
      .test_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      beat_q <= incoming;
    end

    assign buffer[b] = beat_q;
  end

  // Announce the allocation end once its last beat has left
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_last <= 1'b0;
    end else begin
      alloc_last <= leave & held.last;
    end
  end

  always_ff @(posedge clk) begin
    if (leave & held.last) begin
      alloc_last_slot <= held.slot;
      desc_base <= held.base;
      desc_len <= held.len;
      desc_fs <= held.fs;
      desc_f <= held.f;
    end
  end

endmodule
