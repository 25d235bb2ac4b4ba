// Bank write queue
module harq_bank_queue
  import harq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Read port taken by the drain or a fill word this cycle
  input  logic                      drain_rd,
  input  logic                      fill_req,

  // Two groups from the arbiter, port 0 picked first
  input  logic [1:0]                port_valid,
  input  logic [1:0][ROW_W-1:0]     port_row,
  input  logic [1:0][7:0]           port_mask,
  input  logic [1:0][63:0]          port_data,
  input  logic                      port_swap,
  output logic [1:0]                port_accept,

  // Oldest entry to the bank
  output logic                      head_valid,
  output logic [ROW_W-1:0]          head_row,
  output logic [63:0]               head_data,
  output logic [7:0]                head_mask,
  output logic [2:0]                count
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

  // Present the head and release it when the read port is free
  logic             pop;
  logic [DEPTH-1:0] leaving;

  assign head_valid = entry_valid[head];
  assign head_row = entry_row[head];
  assign head_data = entry_data[head];
  assign head_mask = entry_mask[head];
  assign pop = head_valid & ~drain_rd & ~fill_req;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      leaving[e] = pop & (head == IW'(e));
    end
  end

  // Find the youngest entry of each port's word and test its bytes
  // An entry that leaves in this cycle is not merged into, because its read has started.
  logic [1:0][DEPTH-1:0] hit;
  logic [1:0]            merge;
  logic [1:0]            open;
  logic                  room1;
  logic                  room2;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      merge[p] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        hit[p][e] = entry_valid[e] & entry_young[e] & ~leaving[e] & (entry_row[e] == port_row[p]);
        if (hit[p][e] && (entry_mask[e] & port_mask[p]) == 8'h00) begin
          merge[p] = 1'b1;
        end
      end
    end

    room1 = (int'(count) < DEPTH) | pop;
    room2 = (int'(count) < DEPTH - 1) | (pop & (int'(count) < DEPTH));

    port_accept[0] = port_valid[0] & (merge[0] | room1);
    open[0] = port_accept[0] & ~merge[0];
    port_accept[1] = port_valid[1] & (merge[1] | (open[0] ? room2 : room1));
    open[1] = port_accept[1] & ~merge[1];
  end

  // Place new entries at the tail in lane order
  logic [IW-1:0]    tail0;
  logic [IW-1:0]    tail1;
  logic [1:0][IW-1:0] slot;

  always_comb begin
    tail0 = head;
    for (int n = 0; n < DEPTH; n++) begin
      if (n < int'(count)) begin
        tail0 = step(tail0);
      end
    end
    tail1 = step(tail0);
    slot[0] = (open[1] & port_swap) ? tail1 : tail0;
    slot[1] = (open[0] & ~port_swap) ? tail1 : tail0;
  end

  // Update entries
  always_ff @(posedge clk) begin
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
        for (int p = 0; p < 2; p++) begin
          if (open[p] & hit[p][e]) begin
            entry_young[e] <= 1'b0;
          end
          if (open[p] && slot[p] == IW'(e)) begin
            entry_valid[e] <= 1'b1;
            entry_young[e] <= 1'b1;
          end
        end
      end
      if (pop) begin
        head <= step(head);
      end
      count <= count - IW'(pop) + IW'(open[0]) + IW'(open[1]);
    end
  end

  // Write a new entry whole, or OR merged bytes into it
  // Merged bytes are free in the entry and zero outside the port mask. An entry reused in the
  // cycle it leaves keeps none of its old contents.
  logic [DEPTH-1:0][1:0] write;
  logic [DEPTH-1:0]      keep;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      keep[e] = entry_valid[e] & ~leaving[e];
      for (int p = 0; p < 2; p++) begin
        write[e][p] = (open[p] && slot[p] == IW'(e)) || (port_accept[p] && merge[p] && hit[p][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write[e] != 2'b00) begin
        entry_data[e] <= (keep[e] ? entry_data[e] : 64'd0)
                       | (write[e][0] ? port_data[0] : 64'd0)
                       | (write[e][1] ? port_data[1] : 64'd0);
        entry_mask[e] <= (keep[e] ? entry_mask[e] : 8'd0)
                       | (write[e][0] ? port_mask[0] : 8'd0)
                       | (write[e][1] ? port_mask[1] : 8'd0);
      end
      if (open[0] && slot[0] == IW'(e)) begin
        entry_row[e] <= port_row[0];
      end else if (open[1] && slot[1] == IW'(e)) begin
        entry_row[e] <= port_row[1];
      end
    end
  end

endmodule
