// Bank write queue
module harq_bank_queue
  import harq_pkg::*;
#(
  parameter int MERGES = 2
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Read port taken by the drain or a fill word this cycle
  input  logic                          drain_rd,
  input  logic                          fill_req,

  // Groups of this bank and their merge test
  input  logic                          active,
  input  logic [LANES-1:0][ROW_W-1:0]   group_row,
  input  logic [LANES-1:0][7:0]         group_mask,
  output logic [LANES-1:0]              merge_free,

  // Merge ports, each into the youngest entry of its word
  input  logic [MERGES-1:0][LANES-1:0]  merge_pick,
  input  logic [MERGES-1:0][7:0]        merge_mask,

  // Two new entries, port 0 picked first
  input  logic [1:0][LANES-1:0]         open_pick,
  input  logic [1:0][ROW_W-1:0]         open_row,
  input  logic [1:0][7:0]               open_mask,
  input  logic                          open_swap,
  output logic [1:0]                    open_accept,

  // Data of the ports, one cycle after their grants
  input  logic [MERGES-1:0][63:0]       merge_data,
  input  logic [1:0][63:0]              open_data,

  // Oldest entry to the bank
  output logic                          head_valid,
  output logic [ROW_W-1:0]              head_row,
  output logic [63:0]                   head_data,
  output logic [7:0]                    head_mask,
  output logic [2:0]                    count
);

  localparam int DEPTH = QDEPTH;
  localparam int IW = 3;

  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 entry_young;
  logic [DEPTH-1:0][ROW_W-1:0]      entry_row;
  logic [DEPTH-1:0][63:0]           entry_data;
  logic [DEPTH-1:0][7:0]            entry_mask;
  logic [IW-1:0]                    head;

  function automatic logic [IW-1:0] step(input logic [IW-1:0] index);
    step = (int'(index) == DEPTH - 1) ? '0 : index + IW'(1);
  endfunction

  // Clock the queue only while groups arrive or entries wait
  logic [1:0][DEPTH-1:0]        open_late;
  logic [MERGES-1:0][DEPTH-1:0] merge_late;
  logic                         queue_clk;

  harq_clock_gate u_queue_gate (
    .clk     (clk),
    .en      (active | (|entry_valid) | (|open_late) | (|merge_late) | rst),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  // Present the head and release it when the read port is free
  // An entry granted in the last cycle is read with the data that it takes on this edge.
  logic             pop;
  logic [DEPTH-1:0] leaving;
  logic [DEPTH-1:0] at_head;
  logic [DEPTH-1:0][63:0] data_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      at_head[e] = head == IW'(e);
    end
    head_valid = 1'b0;
    head_row = '0;
    head_data = '0;
    head_mask = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (at_head[e]) begin
        head_valid = head_valid | entry_valid[e];
        head_row = head_row | entry_row[e];
        head_data = head_data | data_next[e];
        head_mask = head_mask | entry_mask[e];
      end
    end
  end

  assign pop = head_valid & ~drain_rd & ~fill_req;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      leaving[e] = pop & at_head[e];
    end
  end

  // Test every group against the youngest entry of its word
  // Each word has at most one young entry, and an entry that leaves in this cycle is not
  // merged into, because its read has started.
  logic [LANES-1:0][DEPTH-1:0] hit;
  logic [DEPTH-1:0]            live;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      live[e] = entry_valid[e] & entry_young[e] & ~leaving[e];
    end
    for (int i = 0; i < LANES; i++) begin
      merge_free[i] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        hit[i][e] = live[e] & (entry_row[e] == group_row[i]);
        if (hit[i][e] && (entry_mask[e] & group_mask[i]) == 8'h00) begin
          merge_free[i] = 1'b1;
        end
      end
    end
  end

  // Route the merge ports to their entries
  logic [MERGES-1:0][DEPTH-1:0] merge_to;
  logic [1:0][DEPTH-1:0]        open_hit;

  always_comb begin
    merge_to = '0;
    open_hit = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int m = 0; m < MERGES; m++) begin
        if (merge_pick[m][i]) begin
          merge_to[m] = merge_to[m] | hit[i];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (open_pick[p][i]) begin
          open_hit[p] = open_hit[p] | hit[i];
        end
      end
    end
  end

  // Grant new entries while there is room
  logic [1:0] open_valid;
  logic [1:0] open;
  logic       room1;
  logic       room2;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      open_valid[p] = |open_pick[p];
    end
    room1 = (int'(count) < DEPTH) | pop;
    room2 = (int'(count) < DEPTH - 1) | (pop & (int'(count) < DEPTH));
    open_accept[0] = open_valid[0] & room1;
    open_accept[1] = open_valid[1] & room2;
    open = open_accept;
  end

  // Place new entries at the tail in lane order
  logic [IW-1:0]      tail0;
  logic [IW-1:0]      tail1;
  logic [1:0][IW-1:0] slot;

  always_comb begin
    tail0 = head;
    for (int n = 0; n < DEPTH; n++) begin
      if (n < int'(count)) begin
        tail0 = step(tail0);
      end
    end
    tail1 = step(tail0);
    slot[0] = (open[1] & open_swap) ? tail1 : tail0;
    slot[1] = (open[0] & ~open_swap) ? tail1 : tail0;
  end

  // Update entry flags, head and count
  logic [1:0][DEPTH-1:0] open_to;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        open_to[p][e] = open[p] & (slot[p] == IW'(e));
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_young <= '0;
      head <= '0;
      count <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (leaving[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if ((open[0] & open_hit[0][e]) | (open[1] & open_hit[1][e])) begin
          entry_young[e] <= 1'b0;
        end
        if (open_to[0][e] | open_to[1][e]) begin
          entry_valid[e] <= 1'b1;
          entry_young[e] <= 1'b1;
        end
      end
      if (pop) begin
        head <= step(head);
      end
      count <= count - IW'(pop) + IW'(open[0]) + IW'(open[1]);
    end
  end

  // Write row and mask of a new entry whole, or OR merged bytes into the mask
  logic [DEPTH-1:0][7:0]        mask_next;
  logic [DEPTH-1:0][ROW_W-1:0]  row_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      mask_next[e] = (open_to[0][e] | open_to[1][e]) ? 8'd0 : entry_mask[e];
      row_next[e] = open_to[1][e] ? open_row[1] : (open_to[0][e] ? open_row[0] : entry_row[e]);
      for (int p = 0; p < 2; p++) begin
        if (open_to[p][e]) begin
          mask_next[e] = mask_next[e] | open_mask[p];
        end
      end
      for (int m = 0; m < MERGES; m++) begin
        if (merge_to[m][e]) begin
          mask_next[e] = mask_next[e] | merge_mask[m];
        end
      end
    end
  end

  // Clock row and mask only while the bank has groups to take
  // The gate enable is taken before the grants, because a gate needs its enable well ahead
  // of the clock edge. The entries hold their contents when clocked without a write.
  logic entry_clk;

  harq_clock_gate u_gate (
    .clk     (queue_clk),
    .en      (active | rst),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [7:0]        mask_q;
    logic [ROW_W-1:0]  row_q;

    always_ff @(posedge entry_clk) begin
      mask_q <= mask_next[e];
      row_q <= row_next[e];
    end

    assign entry_mask[e] = mask_q;
    assign entry_row[e] = row_q;
  end

  // Note where the data of this cycle's grants goes
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      open_late <= '0;
      merge_late <= '0;
    end else begin
      open_late <= open_to;
      merge_late <= merge_to;
    end
  end

  // Write the data a cycle after the grant
  // A new entry takes its port's word whole. Merged bytes are free in the entry and zero
  // outside the port's group, so an OR combines them.
  logic [DEPTH-1:0] data_write;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      data_write[e] = open_late[0][e] | open_late[1][e];
      data_next[e] = open_late[1][e] ? open_data[1] : (open_late[0][e] ? open_data[0] : entry_data[e]);
      for (int m = 0; m < MERGES; m++) begin
        data_write[e] = data_write[e] | merge_late[m][e];
        if (merge_late[m][e]) begin
          data_next[e] = data_next[e] | merge_data[m];
        end
      end
    end
  end

  // Clock each entry's data only in the cycle that it is written
  for (genvar e = 0; e < DEPTH; e++) begin : g_data
    logic        data_clk;
    logic [63:0] data_q;

    harq_clock_gate u_gate (
      .clk     (queue_clk),
      .en      (data_write[e] | rst),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data_next[e];
    end

    assign entry_data[e] = data_q;
  end

endmodule
