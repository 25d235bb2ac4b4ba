// NR Gold sequence, 16 steps a cycle
module harq_gold (
  input  logic [30:0] x1,
  input  logic [30:0] x2,
  input  logic [3:0]  pairs,
  output logic [15:0] chips,
  output logic [30:0] x1_next,
  output logic [30:0] x2_next
);

  logic [15:0] x1_ext;
  logic [15:0] x2_ext;
  logic [46:0] x1_seq;
  logic [46:0] x2_seq;
  logic [46:0] x1_shift;
  logic [46:0] x2_shift;

  // Extend both registers by their next 16 outputs
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      x1_ext[t] = x1[t + 3] ^ x1[t];
      x2_ext[t] = x2[t + 3] ^ x2[t + 2] ^ x2[t + 1] ^ x2[t];
    end
  end

  assign x1_seq = {x1_ext, x1};
  assign x2_seq = {x2_ext, x2};

  // Take the chips of the current beat
  assign chips = x1[15:0] ^ x2[15:0];

  // Advance by the LLR count of the beat, which is always even
  assign x1_shift = x1_seq >> {pairs, 1'b0};
  assign x2_shift = x2_seq >> {pairs, 1'b0};
  assign x1_next = x1_shift[30:0];
  assign x2_next = x2_shift[30:0];

endmodule
