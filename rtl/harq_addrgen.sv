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
  output logic [4:0]                     lookup_slot,
  input  logic [2:0]                     lookup_qm,
  input  logic [13:0]                    lookup_nprime,
  input  logic [12:0]                    lookup_stride,
  input  logic [15:0]                    lookup_left,
  input  logic [12:0]                    lookup_offset,
  input  logic [13:0]                    lookup_drain_len,
  input  logic [1:0]                     lookup_f_high,
  output logic                           progress_en,
  output logic [4:0]                     progress_slot,
  output logic [15:0]                    progress_left,
  output logic [12:0]                    progress_offset,

  // Lane register input
  output logic                           p3_valid,
  output logic [4:0]                     p3_slot,
  output logic [LANES-1:0]               p3_lane_valid,
  output logic [LANES-1:0][ADDR_W-1:0]   p3_addr,
  output logic [LANES-1:0][2:0]          p3_bank,
  output logic [LANES-1:0][LLR_W-1:0]    p3_llr,
  output logic [LANES-1:0][LANES-1:0]    p3_same_word,
  output logic [LANES-1:0][LANES-1:0]    p3_same_val,
  output logic                           p3_last,
  output logic [6:0]                     p3_drain_base,
  output logic [13:0]                    p3_drain_len,
  output logic [12:0]                    p3_fs,
  output logic [9:0]                     p3_f,
  output logic                           err_beyond_e
);

  // Add modulo N', with both operands below N'
  function automatic logic [12:0] add_mod(input logic [12:0] a, input logic [12:0] b, input logic [13:0] n);
    logic [13:0] sum;
    logic [14:0] diff;
    sum = {1'b0, a} + {1'b0, b};
    diff = {1'b0, sum} - {1'b0, n};
    add_mod = diff[14] ? sum[12:0] : diff[12:0];
  endfunction

  // Reduce a sum below 3 N' modulo N'
  // Both differences come from the sum in parallel, so a third operand adds one adder level, not two.
  function automatic logic [12:0] reduce3(input logic [14:0] sum, input logic [13:0] n);
    logic [15:0] diff1;
    logic [15:0] diff2;
    diff1 = {1'b0, sum} - {2'b00, n};
    diff2 = {1'b0, sum} - {1'b0, n, 1'b0};
    if (!diff2[15])
      reduce3 = diff2[12:0];
    else if (!diff1[15])
      reduce3 = diff1[12:0];
    else
      reduce3 = sum[12:0];
  endfunction

  // Reduce a sum below 4 N' modulo N'
  function automatic logic [12:0] reduce4(input logic [14:0] sum, input logic [13:0] n);
    logic [15:0] n3;
    logic [16:0] diff1;
    logic [16:0] diff2;
    logic [16:0] diff3;
    n3 = {1'b0, n, 1'b0} + {2'b00, n};
    diff1 = {2'b00, sum} - {3'b000, n};
    diff2 = {2'b00, sum} - {2'b00, n, 1'b0};
    diff3 = {2'b00, sum} - {1'b0, n3};
    if (!diff3[16])
      reduce4 = diff3[12:0];
    else if (!diff2[16])
      reduce4 = diff2[12:0];
    else if (!diff1[16])
      reduce4 = diff1[12:0];
    else
      reduce4 = sum[12:0];
  endfunction

  // Reduce a symbol step of 0 to 8 modulo N'
  // Only an N' under 9 changes the step. NR never gives one, but the addresses stay exact.
  function automatic logic [3:0] step_mod(input logic [3:0] value, input logic [13:0] n);
    step_mod = value;
    for (int d = 1; d < 9; d++) begin
      if (n == 14'(d))
        step_mod = 4'(value % 4'(d));
    end
  endfunction

  // Add a symbol step of 0 to 8 modulo N'
  // The reduction for an N' under 9 runs beside the wide add, to keep the N' compares off the adder.
  function automatic logic [12:0] add_step(input logic [12:0] a, input logic [3:0] value, input logic [13:0] n);
    logic [4:0] sum;
    add_step = add_mod(a, {9'd0, value}, n);
    sum = {1'b0, a[3:0]} + {1'b0, value};
    for (int d = 1; d < 9; d++) begin
      if (n == 14'(d))
        add_step = 13'(sum % 5'(d));
    end
  endfunction

  // Find the row and symbol of a lane
  function automatic logic [5:0] lane_place(input int lane, input logic [2:0] qm);
    int bits;
    case (qm)
      QM_QPSK: bits = 2;
      QM_16QAM: bits = 4;
      QM_64QAM: bits = 6;
      default: bits = 8;
    endcase
    lane_place = {3'(lane % bits), 3'(lane / bits)};
  endfunction

  logic                           gate1_en;
  logic                           gate2_en;
  logic                           gate5_en;
  logic                           gclk1;
  logic                           gclk2;
  logic                           gclk5;

  logic                           rg_follows_p2;
  logic                           rg_follows_p3;
  logic [15:0]                    rg_left;
  logic                           rg_write;
  logic [7:0][3:0]                symbol_step;
  logic [4:0]                     rg_llr_count;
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
  logic [4:0]                     s1_llr_count;
  logic [LANES-1:0][LLR_W-1:0]    s1_llr;
  logic [2:0]                     s1_qm;
  logic [13:0]                    s1_nprime;
  logic [3:0][12:0]               s1_row;
  logic [12:0]                    s1_stride4;
  logic [7:0]                     s1_symbol_ok;
  logic                           s1_beyond;
  logic                           s1_last;
  logic                           s1_write;
  logic [13:0]                    s1_drain_len;
  logic [1:0]                     s1_f_high;
  logic [15:0]                    s1_next_left;
  logic [12:0]                    s1_next_offset;
  logic [3:0]                     s1_nsym;
  logic [7:0][3:0]                s1_symbol_step;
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

  logic [LANES-1:0][12:0]         position;

  // P1: read the context of the beat and look up its slot
  // The macro data arrives in P2, where the Gold generator uses it.
  assign ctx_read_en = rg_valid & adv;
  assign ctx_read_slot = rg_slot;
  assign lookup_slot = rg_slot;

  // Take the progress of the previous beat of the slot, still in P2
  assign rg_follows_p2 = s1_valid & s1_write & (s1_slot == rg_slot);
  assign rg_follows_p3 = s2_valid & s2_write & (s2_slot == rg_slot);
  assign rg_left = rg_follows_p2 ? s1_next_left : lookup_left;

  // Count progress
  // A beat wholly past E leaves the counters and the scrambling state alone.
  assign rg_write = rg_left != 16'd0;
  assign lookup_next_left = (lookup_left > {12'd0, rg_nsym}) ? lookup_left - {12'd0, rg_nsym} : 16'd0;
  assign lookup_next_offset = add_step(lookup_offset, rg_nsym, lookup_nprime);
  assign follow_next_left = (s1_next_left > {12'd0, rg_nsym}) ? s1_next_left - {12'd0, rg_nsym} : 16'd0;
  assign follow_next_offset = add_step(s1_next_offset, rg_nsym, s1_nprime);
  assign next_left = rg_follows_p2 ? follow_next_left : lookup_next_left;
  assign next_offset = rg_follows_p2 ? follow_next_offset : lookup_next_offset;

  // Count the LLRs of the beat
  always_comb begin
    case (lookup_qm)
      QM_QPSK: rg_llr_count = {rg_nsym, 1'b0};
      QM_16QAM: rg_llr_count = {rg_nsym[2:0], 2'b00};
      QM_64QAM: rg_llr_count = 5'({rg_nsym, 2'b00} + {1'b0, rg_nsym, 1'b0});
      default: rg_llr_count = {rg_nsym[1:0], 3'b000};
    endcase
  end

  // Step the first four interleaver rows and the stride to the last four
  assign lookup_row[0] = lookup_offset;
  assign lookup_row[1] = add_mod(lookup_offset, lookup_stride, lookup_nprime);
  assign lookup_row[2] = reduce3({2'b00, lookup_offset} + {1'b0, lookup_stride, 1'b0}, lookup_nprime);
  assign lookup_row[3] = reduce4({2'b00, lookup_offset} + {2'b00, lookup_stride} + {1'b0, lookup_stride, 1'b0}, lookup_nprime);
  assign lookup_stride4 = reduce4({lookup_stride, 2'b00}, lookup_nprime);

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
      symbol_step[m] = step_mod(4'(m), lookup_nprime);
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
    s1_llr_count <= rg_llr_count;
    s1_llr <= rg_llr;
    s1_qm <= lookup_qm;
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
    s1_drain_len <= lookup_drain_len;
    s1_f_high <= lookup_f_high;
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
    .steps   (s1_llr_count),
    .chips   (chips),
    .x1_next (x1_next),
    .x2_next (x2_next)
  );

  // Place each lane and descramble it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0]  place;
    logic [2:0]  lane_row;
    logic [2:0]  lane_symbol;
    logic        lane_exists;
    logic [12:0] lane_high;
    logic [14:0] lane_sum;

    assign place = lane_place(lane, s1_qm);
    assign lane_row = place[5:3];
    assign lane_symbol = place[2:0];
    assign lane_exists = (s1_qm != QM_64QAM) || (lane < 12);
    assign lane_high = lane_row[2] ? s1_stride4 : 13'd0;
    assign lane_sum = {2'b00, s1_row[lane_row[1:0]]} + {2'b00, lane_high} + {11'd0, s1_symbol_step[lane_symbol]};
    assign lane_pos[lane] = reduce3(lane_sum, s1_nprime);
    assign lane_ok[lane] = lane_exists & s1_symbol_ok[lane_symbol];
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
    s2_drain_len <= s1_drain_len;
    s2_fs <= ctx_read_data2[41:29];
    s2_f <= {s1_f_high, ctx_read_data1[38:31]};
    s2_base <= ctx_read_data1[45:39];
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

  // P3: skip the filler and add the cache base
  // The lane register takes this stage's result on the edge that ends P3.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_addr
    logic [6:0] block;

    assign position[lane] = (s2_pos[lane] < s2_fs) ? s2_pos[lane] : s2_pos[lane] + {3'd0, s2_f};
    assign block = position[lane][12:6] + s2_base;
    assign p3_addr[lane] = {block, position[lane][5:0]};
    assign p3_bank[lane] = bank_of(p3_addr[lane][12:3]);
  end

  // Match lanes against the lower lanes of the beat
  // Adding the base moves every word alike, so words are compared before it to keep the add off the path.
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
  assign p3_drain_base = s2_base;
  assign p3_drain_len = s2_drain_len;
  assign p3_fs = s2_fs;
  assign p3_f = s2_f;

endmodule
