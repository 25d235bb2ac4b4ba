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
  input  logic [LANES-1:0]                p3_unmapped,
  input  logic [LANES-1:0][ADDR_W-1:0]    p3_addr,
  input  logic [LANES-1:0][2:0]           p3_bank,
  input  logic [LANES-1:0][LLR_W-1:0]     p3_llr,
  input  logic [LANES-1:0][LANES-1:0]     p3_same_word,
  input  logic [LANES-1:0][LANES-1:0]     p3_same_val,
  input  logic                            p3_last,
  input  logic [6:0]                      p3_base,
  input  logic [13:0]                     p3_drain_len,
  input  logic [12:0]                     p3_fs,
  input  logic [9:0]                      p3_f,

  // Unit requests to the pool and its answers
  output logic                            lane_ask,
  output logic [4:0]                      lane_ask_slot,
  output logic [4:0]                      lane_ask_logical,
  output logic [4:0]                      lane_ask_home,
  input  logic                            lane_taken,
  input  logic                            lane_refused,
  input  logic                            answer_valid,
  input  logic                            answer_lane,
  input  logic [4:0]                      answer_slot,
  input  logic [4:0]                      answer_logical,
  input  logic [4:0]                      answer_unit,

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
    logic [LANES-1:0][1:0]           row_low;
    logic [LANES-1:0][2:0]           byte_index;
    logic [LANES-1:0][LLR_W-1:0]     llr;
  } beat_t;

  // Unit and bank of each lane, which the pool's answers can still change
  // An unmapped lane holds its logical unit and the bank that unit would give.
  typedef struct packed {
    logic [LANES-1:0]                unmapped;
    logic [LANES-1:0][4:0]           unit;
    logic [LANES-1:0][BANKS-1:0]     bank;
  } place_t;

  beat_t                         incoming;
  beat_t                         buffer [2];
  beat_t                         held;
  place_t                        incoming_place;
  place_t                        place [2];
  place_t                        moved [2];
  place_t                        held_place;
  logic [LANES-1:0]              mapped;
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
    incoming.base = p3_base;
    incoming.len = p3_drain_len;
    incoming.fs = p3_fs;
    incoming.f = p3_f;

    for (int i = 0; i < LANES; i++) begin
      incoming.leader[i] = lane_on[i] & ~|(mate[i] & LANES'((1 << i) - 1));
      incoming.row_low[i] = p3_addr[i][7:6];
      incoming.byte_index[i] = p3_addr[i][2:0];
      incoming.llr[i] = p3_llr[i];
      incoming_place.unmapped[i] = lane_on[i] & p3_unmapped[i];
      incoming_place.unit[i] = p3_addr[i][12:8];
      incoming_place.bank[i] = lane_on[i] ? BANKS'(1 << p3_bank[i]) : '0;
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
      held.row_low[i] = active_lane[i] ? buffer[1].row_low[i] : buffer[0].row_low[i];
      held_place.unmapped[i] = active_lane[i] ? place[1].unmapped[i] : place[0].unmapped[i];
      held_place.unit[i] = active_lane[i] ? place[1].unit[i] : place[0].unit[i];
      held_place.bank[i] = active_lane[i] ? place[1].bank[i] : place[0].bank[i];
      held.byte_index[i] = active_lane[i] ? buffer[1].byte_index[i] : buffer[0].byte_index[i];
      held.llr[i] = active_lane[i] ? buffer[1].llr[i] : buffer[0].llr[i];
    end
  end

  assign hold_last = held.last & drain_full;

  // Offer only groups whose unit is known
  // The mapped flops are the one addition to the grant loop.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      group_req[i] = held_valid & pending[i] & mapped[i] & ~(held.has_prev[i] & pending[held.prev[i]]);
    end
  end

  assign group_mask = held.mask;
  assign lane_leader = held.lead;
  assign lane_bank = held_valid ? held_place.bank : '0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_row[i] = {held_place.unit[i], held.row_low[i]};
    end
  end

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
      mapped <= '0;
      adv <= 1'b0;
    end else begin
      active <= active ^ (load_from_skid | load_from_input);
      active_lane <= {LANES{active ^ (load_from_skid | load_from_input)}};
      held_valid <= held_next_valid;
      skid_valid <= skid_next_valid;
      adv <= ~(held_next_valid & skid_next_valid) & ~ctx_stall_req;
      if (load_from_skid) begin
        pending <= active ? buffer[0].leader : buffer[1].leader;
        mapped <= active ? ~moved[0].unmapped : ~moved[1].unmapped;
      end else if (load_from_input) begin
        pending <= incoming.leader;
        mapped <= ~incoming_place.unmapped;
      end else begin
        pending <= pending & ~group_accept;
        mapped <= active ? ~moved[1].unmapped : ~moved[0].unmapped;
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

  // Give the answered unit to every unmapped lane of its slot and logical unit
  // The fold is linear, so the bank moves by the fold of the two units' difference.
  logic [2:0] answer_shift;

  function automatic logic [BANKS-1:0] move_bank(input logic [BANKS-1:0] bank, input logic [2:0] shift);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (bank[k]) begin
        index = index | 3'(k);
      end
    end
    move_bank = BANKS'(1 << (index ^ shift));
  endfunction

  assign answer_shift = row_fold({answer_logical ^ answer_unit, 2'b00});

  for (genvar b = 0; b < 2; b++) begin : g_place
    logic             place_clk;
    logic             arrive;
    logic [LANES-1:0] hit;
    place_t           place_q;

    always_comb begin
      moved[b] = place[b];
      for (int i = 0; i < LANES; i++) begin
        hit[i] = answer_valid & (buffer[b].slot == answer_slot) & place[b].unmapped[i]
               & (place[b].unit[i] == answer_logical);
        if (hit[i]) begin
          moved[b].unmapped[i] = 1'b0;
          moved[b].unit[i] = answer_unit;
          moved[b].bank[i] = move_bank(place[b].bank[i], answer_shift);
        end
      end
    end

    assign arrive = adv & p3_valid & (active != 1'(b));

    harq_clock_gate u_gate (
      .clk     (clk),
      .en      (arrive | (|hit) | rst),
      .test_en (scan_en),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_q <= arrive ? incoming_place : moved[b];
    end

    assign place[b] = place_q;
  end

  // Ask for the lowest unmapped lane's unit, of the held beat first
  // A new request waits until the answer to the last one has been applied, or it was refused.
  logic [LANES-1:0] held_unmapped;
  logic [LANES-1:0] skid_unmapped;
  logic [LANES-1:0] ask_lanes;
  logic             ask_buffer;
  logic [3:0]       ask_lane;
  logic             asked;

  assign held_unmapped = held_valid ? held_place.unmapped : '0;
  assign skid_unmapped = skid_valid ? (active ? place[0].unmapped : place[1].unmapped) : '0;
  assign ask_lanes = (|held_unmapped) ? held_unmapped : skid_unmapped;
  assign ask_buffer = (|held_unmapped) ? active : ~active;

  always_comb begin
    ask_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (ask_lanes[i]) begin
        ask_lane = 4'(i);
      end
    end
  end

  assign lane_ask = (|ask_lanes) & ~asked;
  assign lane_ask_slot = ask_buffer ? buffer[1].slot : buffer[0].slot;
  assign lane_ask_logical = ask_buffer ? place[1].unit[ask_lane] : place[0].unit[ask_lane];
  assign lane_ask_home = (ask_buffer ? buffer[1].base[6:2] : buffer[0].base[6:2]) + lane_ask_logical;

  always_ff @(posedge clk) begin
    if (rst) begin
      asked <= 1'b0;
    end else begin
      asked <= (asked & ~answer_lane & ~lane_refused) | lane_taken;
    end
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
      desc_len <= held.len;
      desc_fs <= held.fs;
      desc_f <= held.f;
    end
  end

endmodule
