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

  // Reduce a symbol step of 0 to 8 modulo N'
  // Only an N' under 9 changes the step. NR never gives one, but the addresses stay exact.
  function automatic logic [3:0] step_mod(input logic [3:0] value, input logic [13:0] n);
    step_mod = value;
    for (int d = 1; d < 9; d++) begin
      if (n == 14'(d))
        step_mod = 4'(value % 4'(d));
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
  logic                           gate3_en;
  logic                           gate4_en;
  logic                           gate5_en;
  logic                           gclk1;
  logic                           gclk2;
  logic                           gclk3;
  logic                           gclk4;
  logic                           gclk5;

  logic                           rg_after_p1;
  logic                           rg_after_p2;
  logic [15:0]                    rg_left;
  logic [12:0]                    rg_offset;
  logic [4:0]                     rg_llr_count;

  logic                           s1_valid;
  logic [4:0]                     s1_slot;
  logic [3:0]                     s1_nsym;
  logic [4:0]                     s1_llr_count;
  logic [LANES-1:0][LLR_W-1:0]    s1_llr;
  logic [2:0]                     s1_qm;
  logic [13:0]                    s1_nprime;
  logic [12:0]                    s1_stride;
  logic [15:0]                    s1_left;
  logic [12:0]                    s1_offset;
  logic [13:0]                    s1_drain_len;
  logic [1:0]                     s1_f_high;
  logic                           s1_from_p2;
  logic                           s1_from_written;

  logic                           s1_write;
  logic [3:0]                     s1_step;
  logic [30:0]                    x1_now;
  logic [30:0]                    x2_now;
  logic [15:0]                    chips;
  logic [30:0]                    x1_next;
  logic [30:0]                    x2_next;
  logic [12:0]                    stride2;
  logic [12:0]                    stride4;
  logic [12:0]                    row1;
  logic [12:0]                    row2;
  logic [12:0]                    row3;
  logic [7:0]                     symbol_ok;

  logic                           s2_valid;
  logic [4:0]                     s2_slot;
  logic [2:0]                     s2_qm;
  logic [13:0]                    s2_nprime;
  logic [3:0][12:0]               s2_row;
  logic [12:0]                    s2_stride4;
  logic [7:0]                     s2_symbol_ok;
  logic                           s2_beyond;
  logic                           s2_last;
  logic                           s2_write;
  logic [LANES-1:0][LLR_W-1:0]    s2_llr;
  logic [15:0]                    s2_chips;
  logic [30:0]                    s2_x1_next;
  logic [30:0]                    s2_x2_next;
  logic [13:0]                    s2_drain_len;
  logic [12:0]                    s2_fs;
  logic [9:0]                     s2_f;
  logic [6:0]                     s2_base;
  logic [30:0]                    written_x1;
  logic [30:0]                    written_x2;

  logic [7:0][12:0]               row;
  logic [7:0][3:0]                symbol_step;
  logic [LANES-1:0][12:0]         lane_pos;
  logic [LANES-1:0]               lane_ok;
  logic [LANES-1:0][LLR_W-1:0]    lane_llr;

  logic                           s3_valid;
  logic [4:0]                     s3_slot;
  logic [LANES-1:0][12:0]         s3_pos;
  logic [LANES-1:0]               s3_lane_valid;
  logic [LANES-1:0][LLR_W-1:0]    s3_llr;
  logic                           s3_last;
  logic [13:0]                    s3_drain_len;
  logic [12:0]                    s3_fs;
  logic [9:0]                     s3_f;
  logic [6:0]                     s3_base;

  logic [LANES-1:0][ADDR_W-1:0]   addr;
  logic [LANES-1:0][2:0]          bank;
  logic [LANES-1:0][LANES-1:0]    same_word;
  logic [LANES-1:0][LANES-1:0]    same_val;

  // RG: read the context of the beat entering P1
  assign ctx_read_en = rg_valid & adv;
  assign ctx_read_slot = rg_slot;
  assign lookup_slot = rg_slot;

  // Take the progress of an earlier beat of the slot still in P1
  assign rg_after_p1 = s1_valid & s1_write & (s1_slot == rg_slot);
  assign rg_after_p2 = s2_valid & s2_write & (s2_slot == rg_slot);
  assign rg_left = rg_after_p1 ? progress_left : lookup_left;
  assign rg_offset = rg_after_p1 ? progress_offset : lookup_offset;

  // Count the LLRs of the beat
  always_comb begin
    case (lookup_qm)
      QM_QPSK: rg_llr_count = {rg_nsym, 1'b0};
      QM_16QAM: rg_llr_count = {rg_nsym[2:0], 2'b00};
      QM_64QAM: rg_llr_count = 5'({rg_nsym, 2'b00} + {1'b0, rg_nsym, 1'b0});
      default: rg_llr_count = {rg_nsym[1:0], 3'b000};
    endcase
  end

  // Register the beat into P1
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
    s1_nsym <= rg_nsym;
    s1_llr_count <= rg_llr_count;
    s1_llr <= rg_llr;
    s1_qm <= lookup_qm;
    s1_nprime <= lookup_nprime;
    s1_stride <= lookup_stride;
    s1_left <= rg_left;
    s1_offset <= rg_offset;
    s1_drain_len <= lookup_drain_len;
    s1_f_high <= lookup_f_high;
    s1_from_p2 <= rg_after_p1;
    s1_from_written <= rg_after_p2;
  end

  // P1: count progress
  // A beat wholly past E leaves the counters and the scrambling state alone.
  assign s1_write = s1_left != 16'd0;
  assign s1_step = step_mod(s1_nsym, s1_nprime);
  assign progress_en = s1_valid & s1_write & adv;
  assign progress_slot = s1_slot;
  assign progress_left = (s1_left > {12'd0, s1_nsym}) ? s1_left - {12'd0, s1_nsym} : 16'd0;
  assign progress_offset = add_mod(s1_offset, {9'd0, s1_step}, s1_nprime);

  // Forward the scrambling state of the two previous beats of the slot
  // The beat in P2 has not been written back yet, and the one written on the edge that read
  // this beat's context was not seen by that read.
  always_comb begin
    if (s1_from_p2) begin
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

  // Step the first interleaver rows
  assign stride2 = add_mod(s1_stride, s1_stride, s1_nprime);
  assign row1 = add_mod(s1_offset, s1_stride, s1_nprime);
  assign stride4 = add_mod(stride2, stride2, s1_nprime);
  assign row2 = add_mod(s1_offset, stride2, s1_nprime);
  assign row3 = add_mod(row1, stride2, s1_nprime);

  // Mark the symbols present and within E
  always_comb begin
    for (int m = 0; m < 8; m++)
      symbol_ok[m] = (4'(m) < s1_nsym) && (16'(m) < s1_left);
  end

  // Register into P2
  assign gate2_en = core_rst | (adv & s1_valid);

  harq_clock_gate u_gate2 (
    .clk     (core_clk),
    .en      (gate2_en),
    .test_en (scan_en),
    .gclk    (gclk2)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)
      s2_valid <= 1'b0;
    else if (adv)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gclk2) begin
    s2_slot <= s1_slot;
    s2_qm <= s1_qm;
    s2_nprime <= s1_nprime;
    s2_row <= {row3, row2, row1, s1_offset};
    s2_stride4 <= stride4;
    s2_symbol_ok <= symbol_ok;
    s2_beyond <= {12'd0, s1_nsym} > s1_left;
    s2_last <= s1_write & ({12'd0, s1_nsym} >= s1_left);
    s2_write <= s1_write;
    s2_llr <= s1_llr;
    s2_chips <= chips;
    s2_x1_next <= x1_next;
    s2_x2_next <= x2_next;
    s2_drain_len <= s1_drain_len;
    s2_fs <= ctx_read_data2[41:29];
    s2_f <= {s1_f_high, ctx_read_data1[38:31]};
    s2_base <= ctx_read_data1[45:39];
  end

  // Write the scrambling state back as the beat leaves P2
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

  // P2: step the last four interleaver rows
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row[i] = s2_row[i];
      row[i + 4] = add_mod(s2_row[i], s2_stride4, s2_nprime);
    end
  end

  // Reduce each symbol offset below N'
  always_comb begin
    for (int m = 0; m < 8; m++)
      symbol_step[m] = step_mod(4'(m), s2_nprime);
  end

  // Place each lane and descramble it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] place;
    logic [2:0] lane_row;
    logic [2:0] lane_symbol;
    logic       lane_exists;

    assign place = lane_place(lane, s2_qm);
    assign lane_row = place[5:3];
    assign lane_symbol = place[2:0];
    assign lane_exists = (s2_qm != QM_64QAM) || (lane < 12);
    assign lane_pos[lane] = add_mod(row[lane_row], {9'd0, symbol_step[lane_symbol]}, s2_nprime);
    assign lane_ok[lane] = lane_exists & s2_symbol_ok[lane_symbol];
    assign lane_llr[lane] = s2_chips[lane] ? 8'(-s2_llr[lane]) : s2_llr[lane];
  end

  // Register into P3
  assign gate3_en = core_rst | (adv & s2_valid);

  harq_clock_gate u_gate3 (
    .clk     (core_clk),
    .en      (gate3_en),
    .test_en (scan_en),
    .gclk    (gclk3)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
      err_beyond_e <= 1'b0;
    end else begin
      if (adv)
        s3_valid <= s2_valid;
      err_beyond_e <= adv & s2_valid & s2_beyond;
    end
  end

  always_ff @(posedge gclk3) begin
    s3_slot <= s2_slot;
    s3_pos <= lane_pos;
    s3_lane_valid <= lane_ok;
    s3_llr <= lane_llr;
    s3_last <= s2_last;
    s3_drain_len <= s2_drain_len;
    s3_fs <= s2_fs;
    s3_f <= s2_f;
    s3_base <= s2_base;
  end

  // P3: skip the filler and add the cache base
  for (genvar lane = 0; lane < LANES; lane++) begin : g_addr
    logic [12:0] position;
    logic [6:0]  block;

    assign position = (s3_pos[lane] < s3_fs) ? s3_pos[lane] : s3_pos[lane] + {3'd0, s3_f};
    assign block = position[12:6] + s3_base;
    assign addr[lane] = {block, position[5:0]};
    assign bank[lane] = bank_of(addr[lane][12:3]);
  end

  // Match lanes against the lower lanes of the beat
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          same_word[i][j] = s3_lane_valid[i] & s3_lane_valid[j] & (addr[i][12:3] == addr[j][12:3]);
          same_val[i][j] = s3_lane_valid[i] & s3_lane_valid[j] & (s3_pos[i] == s3_pos[j]);
        end else begin
          same_word[i][j] = 1'b0;
          same_val[i][j] = 1'b0;
        end
      end
    end
  end

  // Register the lane register input
  assign gate4_en = core_rst | (adv & s3_valid);

  harq_clock_gate u_gate4 (
    .clk     (core_clk),
    .en      (gate4_en),
    .test_en (scan_en),
    .gclk    (gclk4)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)
      p3_valid <= 1'b0;
    else if (adv)
      p3_valid <= s3_valid;
  end

  always_ff @(posedge gclk4) begin
    p3_slot <= s3_slot;
    p3_lane_valid <= s3_lane_valid;
    p3_addr <= addr;
    p3_bank <= bank;
    p3_llr <= s3_llr;
    p3_same_word <= same_word;
    p3_same_val <= same_val;
    p3_last <= s3_last;
    p3_drain_base <= s3_base;
    p3_drain_len <= s3_drain_len;
    p3_fs <= s3_fs;
    p3_f <= s3_f;
  end

endmodule
