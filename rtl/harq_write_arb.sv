// Write arbiter and bank queues
module harq_write_arb
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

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

  localparam int MERGES = 2;
  localparam int PORTS = MERGES + 2;

  // Pick the first request at or above the pointer, wrapping
  function automatic logic [LANES-1:0] first_from(input logic [LANES-1:0] request,
                                                  input logic [LANES-1:0] from);
    logic [LANES-1:0] upper;
    logic [LANES-1:0] lower;
    upper = request & from;
    lower = request & ~from;
    for (int i = 0; i < LANES; i++) begin
      first_from[i] = (upper[i] & ~|(upper & LANES'((1 << i) - 1)))
                    | (lower[i] & ~|upper & ~|(lower & LANES'((1 << i) - 1)));
    end
  endfunction

  // Pick the last request in the same order, the highest below the pointer first
  function automatic logic [LANES-1:0] last_from(input logic [LANES-1:0] request,
                                                 input logic [LANES-1:0] from);
    logic [LANES-1:0] upper;
    logic [LANES-1:0] lower;
    upper = request & from;
    lower = request & ~from;
    for (int i = 0; i < LANES; i++) begin
      last_from[i] = (lower[i] & ~|(lower & ~LANES'((2 << i) - 1)))
                   | (upper[i] & ~|lower & ~|(upper & ~LANES'((2 << i) - 1)));
    end
  endfunction

  // Leaders taken on each port, over all banks
  logic [BANKS-1:0][PORTS-1:0][LANES-1:0] pick;
  logic [BANKS-1:0][PORTS-1:0]            taken;
  logic [PORTS-1:0][LANES-1:0]            picked;

  always_comb begin
    picked = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        picked[p] = picked[p] | pick[k][p];
      end
    end
  end

  // Keep this cycle's picks and lanes for the data gather in the next cycle
  // The queues take the data one cycle after the grant, so the grant loop carries only the
  // decision. The copy is clocked whenever a group is offered.
  logic                          lanes_clk;
  logic [PORTS-1:0][LANES-1:0]   picked_q;
  logic [LANES-1:0][3:0]         leader_q;
  logic [LANES-1:0][LLR_W-1:0]   llr_q;
  logic [LANES-1:0][2:0]         byte_q;
  logic [LANES-1:0][2:0]         bank_q;
  logic [LANES-1:0][2:0]         bank_index;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      bank_index[j] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (lane_bank[j][k]) begin
          bank_index[j] = bank_index[j] | 3'(k);
        end
      end
    end
  end

  harq_clock_gate u_lanes_gate (
    .clk     (clk),
    .en      ((|group_req) | rst),
    .test_en (scan_en),
    .gclk    (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    picked_q <= picked;
    leader_q <= lane_leader;
    llr_q <= lane_llr;
    byte_q <= lane_byte;
    bank_q <= bank_index;
  end

  // Find the lanes of the groups picked in the last cycle
  logic [PORTS-1:0][LANES-1:0] member;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < LANES; j++) begin
        member[p][j] = picked_q[p][leader_q[j]];
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [LANES-1:0]                 request;
    logic [LANES-1:0]                 merge_free;
    logic [LANES-1:0]                 merge_want;
    logic [LANES-1:0]                 open_want;
    logic [LANES-1:0]                 merge_from;
    logic [LANES-1:0]                 open_from;
    logic [PORTS-1:0][7:0]            port_mask;
    logic [PORTS-1:0][63:0]           port_data;
    logic [1:0][ROW_W-1:0]            open_row;
    logic                             open_swap;
    logic [1:0]                       open_accept;

    // Split the requests into merges and new entries
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        request[i] = group_req[i] & lane_bank[i][k];
      end
      merge_want = request & merge_free;
      open_want = request & ~merge_free;
    end

    // Choose two merges and two new entries from both ends of the round-robin order
    // Both picks of a pair are made side by side, and the second is empty when it is the
    // same group as the first.
    logic [LANES-1:0] merge_first;
    logic [LANES-1:0] merge_last;
    logic [LANES-1:0] open_first;
    logic [LANES-1:0] open_last;

    always_comb begin
      merge_first = first_from(merge_want, merge_from);
      merge_last = last_from(merge_want, merge_from);
      open_first = first_from(open_want, open_from);
      open_last = last_from(open_want, open_from);
      pick[k][0] = merge_first;
      pick[k][1] = merge_last & ~merge_first;
      pick[k][MERGES] = open_first;
      pick[k][MERGES + 1] = open_last & ~open_first;
      open_swap = |(pick[k][MERGES] & open_from) & |(pick[k][MERGES + 1] & ~open_from);
    end

    always_comb begin
      for (int m = 0; m < MERGES; m++) begin
        taken[k][m] = |pick[k][m];
      end
      taken[k][MERGES] = open_accept[0];
      taken[k][MERGES + 1] = open_accept[1];
    end

    // Gather row and mask of the chosen groups
    always_comb begin
      port_mask = '0;
      open_row = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < LANES; i++) begin
          if (pick[k][p][i]) begin
            port_mask[p] = port_mask[p] | group_mask[i];
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < LANES; i++) begin
          if (pick[k][p + MERGES][i]) begin
            open_row[p] = open_row[p] | lane_row[i];
          end
        end
      end
    end

    // Gather the data of last cycle's groups
    always_comb begin
      port_data = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < LANES; j++) begin
          for (int b = 0; b < 8; b++) begin
            if (member[p][j] && bank_q[j] == 3'(k) && byte_q[j] == 3'(b)) begin
              port_data[p][8*b +: 8] = port_data[p][8*b +: 8] | llr_q[j];
            end
          end
        end
      end
    end

    // Move the pointers past the first group taken
    // A new entry that found no room keeps its pointer, so it is tried first again.
    logic pointer_clk;

    harq_clock_gate u_pointer_gate (
      .clk     (clk),
      .en      ((|request) | rst),
      .test_en (scan_en),
      .gclk    (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (rst) begin
        merge_from <= '1;
        open_from <= '1;
      end else begin
        if (|merge_first) begin
          merge_from <= ~((merge_first << 1) - LANES'(1));
        end
        if (open_accept[0]) begin
          open_from <= ~((open_first << 1) - LANES'(1));
        end else if (|open_first) begin
          open_from <= ~(open_first - LANES'(1));
        end
      end
    end

    harq_bank_queue #(
      .MERGES (MERGES)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .drain_rd    (drain_rd[k]),
      .active      (|request),
      .fill_req    (fill_req[k]),
      .group_row   (lane_row),
      .group_mask  (group_mask),
      .merge_free  (merge_free),
      .merge_pick  (pick[k][MERGES-1:0]),
      .merge_mask  (port_mask[MERGES-1:0]),
      .merge_data  (port_data[MERGES-1:0]),
      .open_pick   (pick[k][PORTS-1:MERGES]),
      .open_row    (open_row),
      .open_mask   (port_mask[PORTS-1:MERGES]),
      .open_data   (port_data[PORTS-1:MERGES]),
      .open_swap   (open_swap),
      .open_accept (open_accept),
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
      for (int p = 0; p < PORTS; p++) begin
        if (taken[k][p]) begin
          group_accept = group_accept | pick[k][p];
        end
      end
    end
  end

  // Throttle the ingress when any queue runs short of free entries
  logic low_any;

  always_comb begin
    low_any = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      if (int'(queue_count[k]) > QDEPTH - READY_FREE) begin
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
