// Write arbiter and bank queues
module harq_write_arb
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Groups from the lane register
  input  logic [LANES-1:0]                group_req,
  input  logic [LANES-1:0][7:0]           group_mask,
  input  logic [LANES-1:0][3:0]           lane_leader,
  input  logic [LANES-1:0][BANKS-1:0]     lane_bank,
  input  logic [LANES-1:0][ROW_W-1:0]     lane_row,
  input  logic [LANES-1:0][2:0]           lane_byte,
  input  logic [LANES-1:0][LLR_W-1:0]     lane_llr,
  output logic [LANES-1:0]                group_accept,

  // Read port use by the drain and the fill
  input  logic [BANKS-1:0]                drain_rd,
  input  logic [BANKS-1:0]                fill_req,

  // Queue heads to the banks
  output logic [BANKS-1:0]                head_valid,
  output logic [BANKS-1:0][ROW_W-1:0]     head_row,
  output logic [BANKS-1:0][63:0]          head_data,
  output logic [BANKS-1:0][7:0]           head_mask,
  output logic [BANKS-1:0][2:0]           queue_count,

  // Ingress throttle
  output logic                            queue_low
);

  localparam int DEPTH = QDEPTH;

  logic [BANKS-1:0][LANES-1:0]  pick0;
  logic [BANKS-1:0][LANES-1:0]  pick1;
  logic [BANKS-1:0][1:0]        accept;
  logic [LANES-1:0]             picked0;
  logic [LANES-1:0]             picked1;
  logic [LANES-1:0]             member0;
  logic [LANES-1:0]             member1;

  // Pick the highest-priority request at or above the pointer
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request,
                                                   input logic [LANES-1:0] from);
    logic [LANES-1:0] upper;
    logic [LANES-1:0] lower;
    upper = request & from;
    lower = request & ~from;
    for (int i = 0; i < LANES; i++) begin
      round_robin[i] = (upper[i] & ~|(upper & LANES'((1 << i) - 1)))
                     | (lower[i] & ~|upper & ~|(lower & LANES'((1 << i) - 1)));
    end
  endfunction

  // Place each lane on the port that took its group
  always_comb begin
    picked0 = '0;
    picked1 = '0;
    for (int k = 0; k < BANKS; k++) begin
      picked0 = picked0 | pick0[k];
      picked1 = picked1 | pick1[k];
    end
    for (int j = 0; j < LANES; j++) begin
      member0[j] = picked0[lane_leader[j]];
      member1[j] = picked1[lane_leader[j]];
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [LANES-1:0]           request;
    logic [LANES-1:0]           from;
    logic [1:0]                 port_valid;
    logic [1:0][ROW_W-1:0]      port_row;
    logic [1:0][7:0]            port_mask;
    logic [1:0][63:0]           port_data;
    logic                       port_swap;

    // Choose up to two groups by round robin
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        request[i] = group_req[i] & lane_bank[i][k];
      end
      pick0[k] = round_robin(request, from);
      pick1[k] = round_robin(request & ~pick0[k], from);
      port_valid[0] = |pick0[k];
      port_valid[1] = |pick1[k];
      port_swap = |(pick0[k] & from) & |(pick1[k] & ~from);
    end

    // Gather row, mask and data of the chosen groups
    always_comb begin
      port_row = '0;
      port_mask = '0;
      port_data = '0;
      for (int i = 0; i < LANES; i++) begin
        if (pick0[k][i]) begin
          port_row[0] = port_row[0] | lane_row[i];
          port_mask[0] = port_mask[0] | group_mask[i];
        end
        if (pick1[k][i]) begin
          port_row[1] = port_row[1] | lane_row[i];
          port_mask[1] = port_mask[1] | group_mask[i];
        end
      end
      for (int j = 0; j < LANES; j++) begin
        for (int b = 0; b < 8; b++) begin
          if (member0[j] && lane_bank[j][k] && lane_byte[j] == 3'(b)) begin
            port_data[0][8*b +: 8] = port_data[0][8*b +: 8] | lane_llr[j];
          end
          if (member1[j] && lane_bank[j][k] && lane_byte[j] == 3'(b)) begin
            port_data[1][8*b +: 8] = port_data[1][8*b +: 8] | lane_llr[j];
          end
        end
      end
    end

    // Move the pointer past the last group taken
    // A first pick that found no room keeps the pointer, so it is tried first again.
    always_ff @(posedge clk) begin
      if (rst) begin
        from <= '1;
      end else if (port_valid[0] & ~accept[k][0]) begin
        from <= ~(pick0[k] - LANES'(1));
      end else if (accept[k][1]) begin
        from <= ~((pick1[k] << 1) - LANES'(1));
      end else if (accept[k][0]) begin
        from <= ~((pick0[k] << 1) - LANES'(1));
      end
    end

    harq_bank_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .drain_rd    (drain_rd[k]),
      .fill_req    (fill_req[k]),
      .port_valid  (port_valid),
      .port_row    (port_row),
      .port_mask   (port_mask),
      .port_data   (port_data),
      .port_swap   (port_swap),
      .port_accept (accept[k]),
      .head_valid  (head_valid[k]),
      .head_row    (head_row[k]),
      .head_data   (head_data[k]),
      .head_mask   (head_mask[k]),
      .count       (queue_count[k])
    );
  end

  // Report the groups taken
  always_comb begin
    group_accept = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (accept[k][0]) begin
        group_accept = group_accept | pick0[k];
      end
      if (accept[k][1]) begin
        group_accept = group_accept | pick1[k];
      end
    end
  end

  // Throttle the ingress when any queue runs short of free entries
  logic low_any;

  always_comb begin
    low_any = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      if (int'(queue_count[k]) > DEPTH - READY_FREE) begin
        low_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_low <= 1'b0;
    end else begin
      queue_low <= low_any;
    end
  end

endmodule
