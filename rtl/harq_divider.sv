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

  // Held from done until the next start
  output logic        done,
  output logic [13:0] nprime,
  output logic [15:0] symbols,
  output logic [12:0] stride,
  output logic [12:0] offset,
  output logic [13:0] drain_len
);

  logic        busy;
  logic [3:0]  step;
  logic        gate_en;
  logic        gclk;
  logic [15:0] dividend;
  logic [1:0]  remainder;
  logic [1:0]  pair;
  logic [1:0]  pair_last;
  logic [1:0]  remainder_next;
  logic [2:0]  partial_hi;
  logic [2:0]  partial_lo;
  logic [1:0]  remainder_mid;
  logic        quotient_hi;
  logic        quotient_lo;
  logic [13:0] reduce_hi;
  logic [13:0] reduce_lo;
  logic [12:0] reduce_mid;
  logic [12:0] stride_next;
  logic [14:0] reduce_diff_hi;
  logic [14:0] reduce_diff_lo;
  logic [15:0] source;
  logic [13:0] filler_end;
  logic [12:0] first_count;
  logic [13:0] nprime_next;
  logic [13:0] first_wrapped;
  logic [15:0] e_last;
  logic        no_wrap;
  logic [13:0] last_pos;
  logic [13:0] ncb;
  logic [14:0] last_beat_end;

  // Clock only while a division runs
  assign gate_en = rst | start | busy | done;

  harq_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Pick the source of the symbol count
  // For 64QAM this is E / 2, divided by 3 two bits at a time below.
  always_comb begin
    case (qm)
      QM_16QAM: source = {2'b00, e[15:2]};
      QM_256QAM: source = {3'b000, e[15:3]};
      default: source = {1'b0, e[15:1]};
    endcase
  end

  // Count the non-filler positions below k0
  assign filler_end = {1'b0, fs} + {4'b0, f};
  assign nprime_next = {1'b0, ncb_m1} + 14'd1 - {4'b0, f};

  always_comb begin
    if (k0 < fs)
      first_count = k0;
    else if ({1'b0, k0} < filler_end)
      first_count = fs;
    else
      first_count = k0 - {3'b0, f};
  end

  // Divide two bits by 3 per cycle
  assign partial_hi = {remainder, dividend[15]};
  assign quotient_hi = partial_hi >= 3'd3;
  assign remainder_mid = quotient_hi ? 2'(partial_hi - 3'd3) : partial_hi[1:0];
  assign partial_lo = {remainder_mid, dividend[14]};
  assign quotient_lo = partial_lo >= 3'd3;
  assign remainder_next = quotient_lo ? 2'(partial_lo - 3'd3) : partial_lo[1:0];
  assign pair = (qm == QM_64QAM) ? {quotient_hi, quotient_lo} : dividend[15:14];

  // Reduce the symbol count modulo N' two bits per cycle, one cycle behind the quotient
  assign reduce_hi = {stride, pair_last[1]};
  assign reduce_diff_hi = {1'b0, reduce_hi} - {1'b0, nprime};
  assign reduce_mid = reduce_diff_hi[14] ? reduce_hi[12:0] : reduce_diff_hi[12:0];
  assign reduce_lo = {reduce_mid, pair_last[0]};
  assign reduce_diff_lo = {1'b0, reduce_lo} - {1'b0, nprime};
  assign stride_next = reduce_diff_lo[14] ? reduce_lo[12:0] : reduce_diff_lo[12:0];

  // Find the drain end of a new transmission that does not wrap
  assign e_last = e - 16'd1;
  assign ncb = {1'b0, ncb_m1} + 14'd1;
  assign first_wrapped = {1'b0, first_count} - nprime;
  assign last_beat_end = {1'b0, last_pos[13:4], 4'b0000} + 15'd16;

  // Sequence the steps
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & (step != 4'd8));
      done <= busy & (step == 4'd8);
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      step <= 4'd0;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  // Load the operands
  always_ff @(posedge gclk) begin
    if (start) begin
      nprime <= nprime_next;
      dividend <= source;
      remainder <= 2'b00;
      stride <= 13'd0;
      offset <= first_count;
    end else if (busy) begin
      dividend <= {dividend[13:0], 2'b00};
      remainder <= remainder_next;
      pair_last <= pair;
      if (step != 4'd8)
        symbols <= {symbols[13:0], pair};
      if (step != 4'd0)
        stride <= stride_next;
      if (step == 4'd0 && !first_wrapped[13])
        offset <= first_wrapped[12:0];
    end
  end

  // Work out the drain length
  always_ff @(posedge gclk) begin
    if (start) begin
      no_wrap <= newtx & (k0 == 13'd0);
      last_pos <= {1'b0, e_last[12:0]};
    end else if (busy && step == 4'd0) begin
      no_wrap <= no_wrap & (e < {2'b00, nprime});
      if (e_last[12:0] >= fs)
        last_pos <= {1'b0, e_last[12:0]} + {4'b0, f};
    end else if (busy && step == 4'd1) begin
      if (no_wrap && last_beat_end < {1'b0, ncb})
        drain_len <= last_beat_end[13:0];
      else
        drain_len <= ncb;
    end
  end

endmodule
