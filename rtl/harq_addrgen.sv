// Descrambler and de-rate-matching address pipeline
module harq_addrgen
  import harq_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst,
  input  logic                           scan_en,
  input  logic                           adv,

  // Regrouped beat
  input  logic                           rg_valid,
  input  logic [4:0]                     rg_slot,
  input  logic [LANES-1:0][LLR_W-1:0]    rg_llr,
  input  logic [3:0]                     rg_nsym,
  input  logic                           rg_stale,

  // Context macros
  output logic                           ctx_read_en,
  output logic [4:0]                     ctx_read_slot,
  input  logic [45:0]                    ctx_read_data0,
  input  logic [45:0]                    ctx_read_data1,
  input  logic [45:0]                    ctx_read_data2,
  output logic                           scram_write_en,
  output logic [4:0]                     scram_write_slot,
  output logic [30:0]                    scram_write_x1,
  output logic [30:0]                    scram_write_x2,

  // Per-slot values and progress
  input  logic [2:0]                     lookup_qm,
  input  logic [13:0]                    lookup_nprime,
  input  logic [12:0]                    lookup_stride,
  input  logic [15:0]                    lookup_left,
  input  logic [12:0]                    lookup_offset,
  output logic                           progress_en,
  output logic [4:0]                     progress_slot,
  output logic [15:0]                    progress_left,
  output logic [12:0]                    progress_offset,

  // Unit map of the beat's slot and the pool's answers
  output logic [4:0]                     map_slot,
  input  logic [UNITS-1:0]               map_mapped,
  input  logic [UNITS-1:0][4:0]          map_unit,
  input  logic                           answer_valid,
  input  logic [4:0]                     answer_slot,
  input  logic [4:0]                     answer_logical,
  input  logic [4:0]                     answer_unit,

  // Lane register input
  output logic                           p3_valid,
  output logic [4:0]                     p3_slot,
  output logic [LANES-1:0]               p3_lane_valid,
  output logic [LANES-1:0]               p3_unmapped,
  output logic [LANES-1:0][ADDR_W-1:0]   p3_addr,
  output logic [LANES-1:0][2:0]          p3_bank,
  output logic [LANES-1:0][LLR_W-1:0]    p3_llr,
  output logic [LANES-1:0][LANES-1:0]    p3_same_word,
  output logic [LANES-1:0][LANES-1:0]    p3_same_val,
  output logic                           p3_last,
  output logic [6:0]                     p3_base,
  output logic [13:0]                    p3_drain_len,
  output logic [12:0]                    p3_fs,
  output logic [9:0]                     p3_f,
  output logic                           err_beyond_e
);

  // Remainders of 0 to 31 by 1 to 8, for an N' under 9, padded to 16 divisors
  // NR never gives such an N', but the addresses stay exact.
  function automatic logic [15:0][31:0][2:0] small_mod_table();
    for (int d = 0; d < 16; d++) begin
      for (int v = 0; v < 32; v++)
        small_mod_table[d][v] = (d == 0 || d > 8) ? 3'd0 : 3'(v % d);
    end
  endfunction

  localparam logic [15:0][31:0][2:0] SMALL_MOD = small_mod_table();

  // Tell an N' of 1 to 8
  function automatic logic is_small(input logic [13:0] n);
    is_small = (n[13:4] == 10'd0) && (n[3:0] != 4'd0) && (n[3:0] <= 4'd8);
  endfunction

  // Reduce the sum of three terms modulo N', with the sum below (most + 1) N'
  // Each difference is formed from the terms, beside the sum, so the reduction is one adder deep.
  function automatic logic [12:0] mod_terms(input logic [14:0] x, input logic [14:0] y, input logic [14:0] z,
                                            input logic [13:0] n, input int most);
    logic [16:0] sum;
    logic [16:0] diff1;
    logic [16:0] diff2;
    logic [16:0] diff3;
    sum = {2'd0, x} + {2'd0, y} + {2'd0, z};
    diff1 = {2'd0, x} + {2'd0, y} + {2'd0, z} - {3'd0, n};
    diff2 = {2'd0, x} + {2'd0, y} + {2'd0, z} - {2'd0, n, 1'b0};
    diff3 = {2'd0, x} + {2'd0, y} + {2'd0, z} - {2'd0, n, 1'b0} - {3'd0, n};
    if (most >= 3 && !diff3[16])
      mod_terms = diff3[12:0];
    else if (most >= 2 && !diff2[16])
      mod_terms = diff2[12:0];
    else if (!diff1[16])
      mod_terms = diff1[12:0];
    else
      mod_terms = sum[12:0];
  endfunction

  // Add a symbol step of 0 to 8 modulo N'
  function automatic logic [12:0] add_step(input logic [12:0] a, input logic [3:0] value, input logic [13:0] n);
    logic [4:0] low;
    low = {1'b0, a[3:0]} + {1'b0, value};
    if (is_small(n))
      add_step = {10'd0, SMALL_MOD[n[3:0]][low]};
    else
      add_step = mod_terms({2'd0, a}, {11'd0, value}, 15'd0, n, 1);
  endfunction

  // Reduce a symbol offset of 0 to 7 modulo N'
  function automatic logic [2:0] step_mod(input logic [2:0] value, input logic [13:0] n);
    if (is_small(n))
      step_mod = SMALL_MOD[n[3:0]][{2'b00, value}];
    else
      step_mod = value;
  endfunction

  // Hold a unit as the fold terms of its row, {u4, u1, u2^u4, u0^u2^u3^u4, u2^u3^u4}
  // The bank is then one XOR behind the P3 select instead of the three of the fold.
  function automatic logic [4:0] unit_code(input logic [4:0] unit);
    unit_code = {unit[4], unit[1], unit[2] ^ unit[4], unit[0] ^ unit[2] ^ unit[3] ^ unit[4], unit[2] ^ unit[3] ^ unit[4]};
  endfunction

  function automatic logic [4:0] code_unit(input logic [4:0] code);
    code_unit = {code[4], code[0] ^ code[2], code[2] ^ code[4], code[3], code[0] ^ code[1]};
  endfunction

  // Find the interleaver row and the symbol of a lane
  function automatic logic [5:0] lane_place(input int lane, input logic [2:0] qm);
    case (qm)
      QM_QPSK: lane_place = {3'(lane % 2), 3'(lane / 2)};
      QM_16QAM: lane_place = {3'(lane % 4), 3'(lane / 4)};
      QM_64QAM: lane_place = {3'(lane % 6), 3'(lane / 6)};
      default: lane_place = {3'(lane % 8), 3'(lane / 8)};
    endcase
  endfunction

  logic                           gate1_en;
  logic                           gate2_en;
  logic                           gate5_en;
  logic                           gate_map_en;
  logic                           gclk_map;
  logic                           gclk1;
  logic                           gclk2;
  logic                           gclk5;

  logic                           rg_follows_p2;
  logic                           rg_follows_p3;
  logic [15:0]                    rg_left;
  logic                           rg_write;
  logic [7:0][2:0]                symbol_step;
  logic [3:0]                     rg_llr_pairs;
  logic [3:0]                     qm_hot;
  logic [15:0]                    lookup_next_left;
  logic [12:0]                    lookup_next_offset;
  logic [15:0]                    follow_next_left;
  logic [12:0]                    follow_next_offset;
  logic [15:0]                    next_left;
  logic [12:0]                    next_offset;
  logic [3:0][12:0]               lookup_row;
  logic [12:0]                    lookup_stride4;
  logic [3:0][12:0]               follow_row;
  logic [3:0][12:0]               rg_row;
  logic [12:0]                    rg_stride4;
  logic [7:0]                     symbol_ok;

  logic                           s1_valid;
  logic [4:0]                     s1_slot;
  logic [3:0]                     s1_llr_pairs;
  logic [LANES-1:0][LLR_W-1:0]    s1_llr;
  logic [3:0]                     s1_qm_hot;
  logic [13:0]                    s1_nprime;
  logic [3:0][12:0]               s1_row;
  logic [12:0]                    s1_stride4;
  logic [7:0]                     s1_symbol_ok;
  logic                           s1_beyond;
  logic                           s1_last;
  logic                           s1_write;
  logic [15:0]                    s1_next_left;
  logic [12:0]                    s1_next_offset;
  logic [3:0]                     s1_nsym;
  logic [7:0][2:0]                s1_symbol_step;
  logic                           s1_from_p3;
  logic                           s1_from_written;

  logic [30:0]                    x1_now;
  logic [30:0]                    x2_now;
  logic [15:0]                    chips;
  logic [30:0]                    x1_next;
  logic [30:0]                    x2_next;
  logic [LANES-1:0][12:0]         lane_pos;
  logic [LANES-1:0]               lane_ok;
  logic [LANES-1:0][LLR_W-1:0]    lane_llr;

  logic                           s2_valid;
  logic [4:0]                     s2_slot;
  logic [LANES-1:0][12:0]         s2_pos;
  logic [LANES-1:0]               s2_lane_valid;
  logic [LANES-1:0][LLR_W-1:0]    s2_llr;
  logic                           s2_last;
  logic                           s2_write;
  logic [30:0]                    s2_x1_next;
  logic [30:0]                    s2_x2_next;
  logic [13:0]                    s2_drain_len;
  logic [12:0]                    s2_fs;
  logic [9:0]                     s2_f;
  logic [6:0]                     s2_base;
  logic [30:0]                    written_x1;
  logic [30:0]                    written_x2;
  logic [UNITS-1:0]               s2_mapped;
  logic [UNITS-1:0][4:0]          s2_code;
  logic                           answer_here;
  logic [UNITS-1:0]               now_mapped;
  logic [UNITS-1:0][4:0]          now_code;
  logic [UNITS-1:0][4:0]          target;

  logic [LANES-1:0][12:0]         position;

  // P1: read the context of the beat and step its rows
  // The macro data arrives in P2, where the Gold generator uses it.
  assign ctx_read_en = rg_valid & adv;
  assign ctx_read_slot = rg_slot;

  // Take the progress of the previous beat of the slot, still in P2
  assign rg_follows_p2 = s1_valid & s1_write & (s1_slot == rg_slot);
  assign rg_follows_p3 = s2_valid & s2_write & (s2_slot == rg_slot);
  // A beat of a group marked in the regroup belongs to an allocation that has
  // reached E, so it is taken as wholly past E whatever the slot holds now.
  assign rg_left = rg_stale ? 16'd0 : (rg_follows_p2 ? s1_next_left : lookup_left);

  // Count progress
  // A beat wholly past E leaves the counters and the scrambling state alone.
  assign rg_write = rg_left != 16'd0;
  assign lookup_next_left = (lookup_left > {12'd0, rg_nsym}) ? lookup_left - {12'd0, rg_nsym} : 16'd0;
  assign lookup_next_offset = add_step(lookup_offset, rg_nsym, lookup_nprime);
  assign follow_next_left = (s1_next_left > {12'd0, rg_nsym}) ? s1_next_left - {12'd0, rg_nsym} : 16'd0;
  assign follow_next_offset = add_step(s1_next_offset, rg_nsym, s1_nprime);
  assign next_left = rg_follows_p2 ? follow_next_left : lookup_next_left;
  assign next_offset = rg_follows_p2 ? follow_next_offset : lookup_next_offset;

  // Count the LLR pairs of the beat and decode the modulation
  always_comb begin
    case (lookup_qm)
      QM_QPSK: begin
        rg_llr_pairs = rg_nsym;
        qm_hot = 4'b0001;
      end
      QM_16QAM: begin
        rg_llr_pairs = {rg_nsym[2:0], 1'b0};
        qm_hot = 4'b0010;
      end
      QM_64QAM: begin
        rg_llr_pairs = 4'({rg_nsym[2:0], 1'b0} + rg_nsym);
        qm_hot = 4'b0100;
      end
      default: begin
        rg_llr_pairs = {rg_nsym[1:0], 2'b00};
        qm_hot = 4'b1000;
      end
    endcase
  end

  // Step the first four interleaver rows and the stride to the last four
  assign lookup_row[0] = lookup_offset;
  assign lookup_row[1] = mod_terms({2'd0, lookup_offset}, {2'd0, lookup_stride}, 15'd0, lookup_nprime, 1);
  assign lookup_row[2] = mod_terms({2'd0, lookup_offset}, {1'd0, lookup_stride, 1'b0}, 15'd0, lookup_nprime, 2);
  assign lookup_row[3] = mod_terms({2'd0, lookup_offset}, {2'd0, lookup_stride}, {1'd0, lookup_stride, 1'b0},
                                   lookup_nprime, 3);
  assign lookup_stride4 = mod_terms({lookup_stride, 2'b00}, 15'd0, 15'd0, lookup_nprime, 3);

  // Advance the rows of the previous beat of the slot instead
  // The rows are selected last, to keep the slot compare off the adders.
  assign follow_row[0] = s1_next_offset;

  always_comb begin
    for (int i = 1; i < 4; i++)
      follow_row[i] = add_step(s1_row[i], s1_nsym, s1_nprime);
  end

  assign rg_row = rg_follows_p2 ? follow_row : lookup_row;
  assign rg_stride4 = rg_follows_p2 ? s1_stride4 : lookup_stride4;

  // Reduce each symbol offset below N'
  always_comb begin
    for (int m = 0; m < 8; m++)
      symbol_step[m] = step_mod(3'(m), lookup_nprime);
  end

  // Mark the symbols present and within E
  always_comb begin
    for (int m = 0; m < 8; m++)
      symbol_ok[m] = (4'(m) < rg_nsym) && (16'(m) < rg_left);
  end

  // Register into P2
  assign gate1_en = core_rst | (adv & rg_valid);

  harq_clock_gate u_gate1 (
    .clk     (core_clk),
    .en      (gate1_en),
    .test_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)
      s1_valid <= 1'b0;
    else if (adv)
      s1_valid <= rg_valid;
  end

  always_ff @(posedge gclk1) begin
    s1_slot <= rg_slot;
    s1_llr_pairs <= rg_llr_pairs;
    s1_llr <= rg_llr;
    s1_qm_hot <= qm_hot;
    s1_nprime <= lookup_nprime;
    s1_row <= rg_row;
    s1_stride4 <= rg_stride4;
    s1_symbol_ok <= symbol_ok;
    s1_beyond <= {12'd0, rg_nsym} > rg_left;
    s1_last <= rg_write & ({12'd0, rg_nsym} >= rg_left);
    s1_write <= rg_write;
    s1_next_left <= next_left;
    s1_next_offset <= next_offset;
    s1_nsym <= rg_nsym;
    s1_symbol_step <= symbol_step;
    s1_from_p3 <= rg_follows_p2;
    s1_from_written <= rg_follows_p3;
  end

  // P2: write the progress back
  assign progress_en = s1_valid & s1_write & adv;
  assign progress_slot = s1_slot;
  assign progress_left = s1_next_left;
  assign progress_offset = s1_next_offset;

  // Forward the scrambling state of the two previous beats of the slot
  // The beat in P3 has not been written back yet, and the one written on the edge that read
  // this beat's context was not seen by that read.
  always_comb begin
    if (s1_from_p3) begin
      x1_now = s2_x1_next;
      x2_now = s2_x2_next;
    end else if (s1_from_written) begin
      x1_now = written_x1;
      x2_now = written_x2;
    end else begin
      x1_now = ctx_read_data0[30:0];
      x2_now = ctx_read_data1[30:0];
    end
  end

  harq_gold u_gold (
    .x1      (x1_now),
    .x2      (x2_now),
    .pairs   (s1_llr_pairs),
    .chips   (chips),
    .x1_next (x1_next),
    .x2_next (x2_next)
  );

  // Place each lane and descramble it
  // Every modulation puts a lane at a fixed row and symbol, so the choice is one 4-way select.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [5:0] PLACE_QPSK = lane_place(lane, QM_QPSK);
    localparam logic [5:0] PLACE_16QAM = lane_place(lane, QM_16QAM);
    localparam logic [5:0] PLACE_64QAM = lane_place(lane, QM_64QAM);
    localparam logic [5:0] PLACE_256QAM = lane_place(lane, QM_256QAM);

    logic [12:0] lane_row;
    logic [12:0] lane_high;
    logic [2:0]  lane_step;
    logic        lane_exists;
    logic        lane_in_e;

    always_comb begin
      lane_row = '0;
      lane_high = '0;
      lane_step = '0;
      lane_in_e = 1'b0;
      if (s1_qm_hot[0]) begin
        lane_row = lane_row | s1_row[PLACE_QPSK[4:3]];
        lane_step = lane_step | s1_symbol_step[PLACE_QPSK[2:0]];
        lane_in_e = lane_in_e | s1_symbol_ok[PLACE_QPSK[2:0]];
      end
      if (s1_qm_hot[1]) begin
        lane_row = lane_row | s1_row[PLACE_16QAM[4:3]];
        lane_step = lane_step | s1_symbol_step[PLACE_16QAM[2:0]];
        lane_in_e = lane_in_e | s1_symbol_ok[PLACE_16QAM[2:0]];
      end
      if (s1_qm_hot[2]) begin
        lane_row = lane_row | s1_row[PLACE_64QAM[4:3]];
        lane_step = lane_step | s1_symbol_step[PLACE_64QAM[2:0]];
        lane_in_e = lane_in_e | s1_symbol_ok[PLACE_64QAM[2:0]];
        if (PLACE_64QAM[5])
          lane_high = lane_high | s1_stride4;
      end
      if (s1_qm_hot[3]) begin
        lane_row = lane_row | s1_row[PLACE_256QAM[4:3]];
        lane_step = lane_step | s1_symbol_step[PLACE_256QAM[2:0]];
        lane_in_e = lane_in_e | s1_symbol_ok[PLACE_256QAM[2:0]];
        if (PLACE_256QAM[5])
          lane_high = lane_high | s1_stride4;
      end
    end

    assign lane_exists = ~s1_qm_hot[2] || (lane < 12);
    assign lane_pos[lane] = mod_terms({2'd0, lane_row}, {2'd0, lane_high}, {12'd0, lane_step}, s1_nprime, 2);
    assign lane_ok[lane] = lane_exists & lane_in_e;
    assign lane_llr[lane] = chips[lane] ? 8'(-s1_llr[lane]) : s1_llr[lane];
  end

  // Register into P3
  assign gate2_en = core_rst | (adv & s1_valid);

  harq_clock_gate u_gate2 (
    .clk     (core_clk),
    .en      (gate2_en),
    .test_en (scan_en),
    .gclk    (gclk2)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
      err_beyond_e <= 1'b0;
    end else begin
      if (adv)
        s2_valid <= s1_valid;
      err_beyond_e <= adv & s1_valid & s1_beyond;
    end
  end

  always_ff @(posedge gclk2) begin
    s2_slot <= s1_slot;
    s2_pos <= lane_pos;
    s2_lane_valid <= lane_ok;
    s2_llr <= lane_llr;
    s2_last <= s1_last;
    s2_write <= s1_write;
    s2_x1_next <= x1_next;
    s2_x2_next <= x2_next;
    s2_drain_len <= ctx_read_data0[44:31];
    s2_base <= ctx_read_data1[37:31];
    s2_fs <= ctx_read_data2[12:0];
    s2_f <= ctx_read_data2[22:13];
  end

  // Write the scrambling state back as the beat leaves P3
  assign scram_write_en = s2_valid & s2_write & adv;
  assign scram_write_slot = s2_slot;
  assign scram_write_x1 = s2_x1_next;
  assign scram_write_x2 = s2_x2_next;

  assign gate5_en = core_rst | scram_write_en;

  harq_clock_gate u_gate5 (
    .clk     (core_clk),
    .en      (gate5_en),
    .test_en (scan_en),
    .gclk    (gclk5)
  );

  always_ff @(posedge gclk5) begin
    written_x1 <= s2_x1_next;
    written_x2 <= s2_x2_next;
  end

  // Register the unit map of the beat's slot
  // A beat held in P3 takes the pool's answers for its slot, because its map was read from the
  // table before they were granted.
  assign map_slot = s1_slot;
  assign gate_map_en = core_rst | (adv & s1_valid) | answer_here;

  harq_clock_gate u_gate_map (
    .clk     (core_clk),
    .en      (gate_map_en),
    .test_en (scan_en),
    .gclk    (gclk_map)
  );

  always_ff @(posedge gclk_map) begin
    if (adv) begin
      s2_mapped <= map_mapped;
      for (int l = 0; l < UNITS; l++) begin
        s2_code[l] <= unit_code(map_unit[l]);
      end
    end else begin
      s2_mapped <= now_mapped;
      s2_code <= now_code;
    end
  end

  // Add this cycle's answer to the map
  // A logical unit without an entry keeps its own number, which the lane register replaces later.
  assign answer_here = answer_valid & (answer_slot == s2_slot);

  always_comb begin
    for (int l = 0; l < UNITS; l++) begin
      now_mapped[l] = s2_mapped[l] | (answer_here & (answer_logical == 5'(l)));
      now_code[l] = (answer_here & (answer_logical == 5'(l))) ? unit_code(answer_unit) : s2_code[l];
      target[l] = now_mapped[l] ? now_code[l] : unit_code(5'(l));
    end
  end

  // P3: skip the filler and select the physical unit
  // The lane register takes this stage's result on the edge that ends P3.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_addr
    logic [4:0] unit_logical;
    logic [4:0] code;

    assign position[lane] = (s2_pos[lane] < s2_fs) ? s2_pos[lane] : s2_pos[lane] + {3'd0, s2_f};
    assign unit_logical = position[lane][12:8];
    assign code = target[unit_logical];
    assign p3_addr[lane] = {code_unit(code), position[lane][7:0]};
    assign p3_bank[lane] = position[lane][5:3] ^ {code[2], position[lane][6] ^ code[1], code[0]};
    assign p3_unmapped[lane] = s2_lane_valid[lane] & ~now_mapped[unit_logical];
  end

  // Match lanes against the lower lanes of the beat
  // Logical addresses give the same answer as physical ones inside one slot, and keep the unit
  // select off these compares.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          p3_same_word[i][j] = s2_lane_valid[i] & s2_lane_valid[j] & (position[i][12:3] == position[j][12:3]);
          p3_same_val[i][j] = s2_lane_valid[i] & s2_lane_valid[j] & (s2_pos[i] == s2_pos[j]);
        end else begin
          p3_same_word[i][j] = 1'b0;
          p3_same_val[i][j] = 1'b0;
        end
      end
    end
  end

  assign p3_valid = s2_valid;
  assign p3_slot = s2_slot;
  assign p3_lane_valid = s2_lane_valid;
  assign p3_llr = s2_llr;
  assign p3_last = s2_last;
  assign p3_base = s2_base;
  assign p3_drain_len = s2_drain_len;
  assign p3_fs = s2_fs;
  assign p3_f = s2_f;

endmodule
