// Arm-time divider
module harq_divider
  import harq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Held from start until done
  input  logic        start,
  input  logic [15:0] e,
  input  logic [2:0]  qm,
  input  logic [12:0] ncb_m1,
  input  logic [12:0] fs,
  input  logic [9:0]  f,
  input  logic [12:0] k0,
  input  logic        newtx,

  // Held from done until the next start, the drain length from drain_ready
  output logic        done,
  output logic        drain_ready,
  output logic [13:0] nprime,
  output logic [15:0] symbols,
  output logic [12:0] stride,
  output logic [12:0] offset,
  output logic [13:0] drain_len
);

  localparam logic [3:0] LAST_STEP = 4'd8;

  logic        busy;
  logic [3:0]  step;
  logic        gate_en;
  logic        gclk;
  logic [15:0] source;
  logic [15:0] dividend;
  logic [1:0]  remainder;
  logic [2:0]  partial_hi;
  logic [2:0]  partial_lo;
  logic [1:0]  remainder_mid;
  logic [1:0]  remainder_next;
  logic        quotient_hi;
  logic        quotient_lo;
  logic [1:0]  pair;
  logic [1:0]  pair_last;
  logic [14:0] reduce_sum;
  logic [16:0] reduce_diff1;
  logic [16:0] reduce_diff2;
  logic [16:0] reduce_diff3;
  logic [14:0] nprime2;
  logic [15:0] nprime3;
  logic [13:0] ncb;
  logic [13:0] filler_end;
  logic [13:0] k0_past_filler;
  logic [15:0] e_last;
  logic [13:0] e_last_past_filler;
  logic [12:0] first_count;
  logic [14:0] first_wrapped;
  logic        no_wrap;
  logic [13:0] last_pos;
  logic [14:0] last_beat_end;

  // Clock only while a division runs
  assign gate_en = rst | start | busy | done;

  harq_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Pick the dividend
  // For 64QAM this is E / 2, divided by 3 below.
  always_comb begin
    case (qm)
      QM_16QAM: source = {2'b00, e[15:2]};
      QM_256QAM: source = {3'b000, e[15:3]};
      default: source = {1'b0, e[15:1]};
    endcase
  end

  // Sequence the steps
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      busy <= start | (busy & (step != LAST_STEP));
      done <= busy & (step == LAST_STEP);
      drain_ready <= busy & (step == 4'd2);
    end
  end

  always_ff @(posedge gclk) begin
    if (start)
      step <= 4'd0;
    else if (busy)
      step <= step + 4'd1;
  end

  // Register the sums of the operands and find N'
  always_ff @(posedge gclk) begin
    if (start) begin
      ncb <= {1'b0, ncb_m1} + 14'd1;
      nprime <= {1'b0, ncb_m1} + 14'd1 - {4'b0, f};
      filler_end <= {1'b0, fs} + {4'b0, f};
      k0_past_filler <= {1'b0, k0} - {4'b0, f};
      e_last <= e - 16'd1;
    end
  end

  // Count the non-filler positions below k0
  always_ff @(posedge gclk) begin
    if (busy && step == 4'd0) begin
      nprime3 <= {1'b0, nprime, 1'b0} + {2'b00, nprime};
      e_last_past_filler <= {1'b0, e_last[12:0]} + {4'b0, f};
      if (k0 < fs)
        first_count <= k0;
      else if ({1'b0, k0} < filler_end)
        first_count <= fs;
      else
        first_count <= k0_past_filler[12:0];
    end
  end

  // Wrap p0 once below N' and place the last position
  assign first_wrapped = {2'b00, first_count} - {1'b0, nprime};

  always_ff @(posedge gclk) begin
    if (start) begin
      no_wrap <= newtx & (k0 == 13'd0);
    end else if (busy && step == 4'd1) begin
      offset <= first_wrapped[14] ? first_count : first_wrapped[12:0];
      no_wrap <= no_wrap & (e < {2'b00, nprime});
      if (e_last[12:0] >= fs)
        last_pos <= e_last_past_filler;
      else
        last_pos <= {1'b0, e_last[12:0]};
    end
  end

  // Pick the drain length
  assign last_beat_end = {1'b0, last_pos[13:4], 4'b0000} + 15'd16;

  always_ff @(posedge gclk) begin
    if (busy && step == 4'd2) begin
      if (no_wrap && last_beat_end < {1'b0, ncb})
        drain_len <= last_beat_end[13:0];
      else
        drain_len <= ncb;
    end
  end

  // Divide by 3 two bits a step, MSB first
  assign partial_hi = {remainder, dividend[15]};
  assign quotient_hi = partial_hi >= 3'd3;
  assign remainder_mid = quotient_hi ? 2'(partial_hi - 3'd3) : partial_hi[1:0];
  assign partial_lo = {remainder_mid, dividend[14]};
  assign quotient_lo = partial_lo >= 3'd3;
  assign remainder_next = quotient_lo ? 2'(partial_lo - 3'd3) : partial_lo[1:0];
  assign pair = (qm == QM_64QAM) ? {quotient_hi, quotient_lo} : dividend[15:14];

  always_ff @(posedge gclk) begin
    if (start) begin
      dividend <= source;
      remainder <= 2'b00;
    end else if (busy && !step[3]) begin
      dividend <= {dividend[13:0], 2'b00};
      remainder <= remainder_next;
      symbols <= {symbols[13:0], pair};
      pair_last <= pair;
    end
  end

  // Reduce the symbol count modulo N' two bits a step, one step behind the quotient
  // The three differences run side by side, so a step is one subtraction deep.
  assign nprime2 = {nprime, 1'b0};
  assign reduce_sum = {stride, pair_last};
  assign reduce_diff1 = {2'b00, reduce_sum} - {3'b000, nprime};
  assign reduce_diff2 = {2'b00, reduce_sum} - {2'b00, nprime2};
  assign reduce_diff3 = {2'b00, reduce_sum} - {1'b0, nprime3};

  always_ff @(posedge gclk) begin
    if (start)
      stride <= 13'd0;
    else if (busy && step != 4'd0) begin
      if (!reduce_diff3[16])
        stride <= reduce_diff3[12:0];
      else if (!reduce_diff2[16])
        stride <= reduce_diff2[12:0];
      else if (!reduce_diff1[16])
        stride <= reduce_diff1[12:0];
      else
        stride <= reduce_sum[12:0];
    end
  end

endmodule
