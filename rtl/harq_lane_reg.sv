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
    logic [LANES-1:0][LANES-1:0]     prev;
    logic [LANES-1:0][7:0]           mask;
    logic [LANES-1:0][3:0]           lead;
    logic [LANES-1:0][BANKS-1:0]     bank;
    logic [LANES-1:0][ROW_W-1:0]     row;
    logic [LANES-1:0][2:0]           byte_index;
    logic [LANES-1:0][LLR_W-1:0]     llr;
  } beat_t;

  beat_t                         incoming;
  beat_t                         held;
  beat_t                         skid;
  logic                          held_valid;
  logic                          skid_valid;
  logic [LANES-1:0]              pending;

  logic [LANES-1:0]              lane_on;
  logic [LANES-1:0][3:0]         occurrence;
  logic [LANES-1:0][LANES-1:0]   same_word;
  logic [LANES-1:0][LANES-1:0]   mate;
  logic [LANES-1:0][LANES-1:0]   earlier;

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
        earlier[i][j] = same_word[i][j] & (occurrence[j] < occurrence[i]);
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

    // Byte mask and predecessor groups of each leader
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j >= i && mate[i][j] && incoming.leader[i]) begin
          incoming.mask[i] = incoming.mask[i] | 8'(1 << p3_addr[j][2:0]);
        end
      end
      incoming.prev[i] = earlier[i] & incoming.leader;
    end
  end

  // Offer eligible groups
  // A later group of a word waits until every earlier group of that word has been queued,
  // because two groups of one word merged in one cycle would lose values.
  logic hold_last;
  logic leave;
  logic held_next_valid;
  logic skid_next_valid;

  assign hold_last = held.last & drain_full;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      group_req[i] = held_valid & pending[i] & ~|(pending & held.prev[i]);
    end
  end

  assign group_mask = held.mask;
  assign lane_leader = held.lead;
  assign lane_bank = held_valid ? held.bank : '0;
  assign lane_row = held.row;
  assign lane_byte = held.byte_index;
  assign lane_llr = held.llr;

  assign leave = held_valid & ~|(pending & ~group_accept) & ~hold_last;

  // Move beats through the skid and lane registers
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
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      pending <= '0;
      adv <= 1'b0;
    end else begin
      held_valid <= held_next_valid;
      skid_valid <= skid_next_valid;
      adv <= ~(held_next_valid & skid_next_valid) & ~ctx_stall_req;
      if (load_from_skid) begin
        pending <= skid.leader;
      end else if (load_from_input) begin
        pending <= incoming.leader;
      end else begin
        pending <= pending & ~group_accept;
      end
    end
  end

  // Take the held beat from the skid whenever the skid is full
  // The data select is then a flop, and only the load enable waits for the grants. The lane
  // register is not clock gated, because a gate would need its enable about 150 ps earlier.
  always_ff @(posedge clk) begin
    if (load_from_skid | load_from_input) begin
      held <= skid_valid ? skid : incoming;
    end
  end

  // Clock the skid only when a beat arrives
  logic skid_clk;

  harq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      ((adv & p3_valid) | rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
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
