// Soft-value bank pipeline
module harq_bank
  import harq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Queue head
  input  logic                  head_valid,
  input  logic [ROW_W-1:0]      head_row,
  input  logic [63:0]           head_data,
  input  logic [7:0]            head_mask,
  input  logic [2:0]            queue_count,

  // Drain read, which has priority at the read port
  input  logic                  drain_rd,
  input  logic [ROW_W-1:0]      drain_row,

  // Fill word, written whole
  input  logic                  fill_req,
  input  logic                  fill_odd,
  input  logic [ROW_W-1:0]      fill_row,
  input  logic [63:0]           fill_word_even,
  input  logic [63:0]           fill_word_odd,

  // Valid-bit clear of granted units
  input  logic [UNITS-1:0]      clear_units,

  // Stored word in the cycle after a read, and the fence counts
  output logic [63:0]           stored_word,
  output logic [3:0]            fence_ahead,
  output logic                  fence_retire
);

  // Choose the word for the read port
  logic                 rd_drain;
  logic                 rd_fill;
  logic                 rd_queue;
  logic [ROW_W-1:0]     rd_row;
  logic                 rd_valid_bit;

  logic                 cb_write;
  logic                 cb_fill;
  logic                 cb_queue;
  logic [ROW_W-1:0]     cb_row;
  logic [63:0]          cb_data;
  logic [7:0]           cb_mask;
  logic                 cb_valid_bit;
  logic                 cb_from_wr;
  logic                 cb_from_late;
  logic [63:0]          cb_late_data;

  logic                 wr_write;
  logic                 wr_queue;
  logic [ROW_W-1:0]     wr_row;
  logic [63:0]          wr_data;
  logic [63:0]          wr_mask;

  logic [ROWS-1:0]      row_valid;
  logic [63:0]          rdata;

  assign rd_drain = drain_rd;
  assign rd_fill = ~drain_rd & fill_req;
  assign rd_queue = ~drain_rd & ~fill_req & head_valid;

  always_comb begin
    if (rd_drain) begin
      rd_row = drain_row;
    end else if (rd_fill) begin
      rd_row = fill_row;
    end else begin
      rd_row = head_row;
    end
  end

  assign rd_valid_bit = row_valid[rd_row];

  // Clock the pipeline and the valid bits only while the bank has work
  // The macro stays on the bank clock, since its clock pin is tapped ahead of the registers.
  logic pipe_clk;

  harq_clock_gate u_gate (
    .clk     (clk),
    .en      (rd_drain | rd_fill | head_valid | cb_write | wr_write | (|clear_units) | rst),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Register the word into CB with its forwarding sources
  // The word in WR is written on this edge while the macro returns the old value, so its data is kept here.
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      cb_write <= 1'b0;
      cb_queue <= 1'b0;
    end else begin
      cb_write <= rd_fill | rd_queue;
      cb_queue <= rd_queue;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rd_drain | rd_fill | rd_queue) begin
      cb_fill <= rd_fill;
      cb_row <= rd_row;
      cb_data <= (rd_fill & fill_odd) ? fill_word_odd : (rd_fill ? fill_word_even : head_data);
      cb_mask <= head_mask;
      cb_valid_bit <= rd_valid_bit;
      cb_from_wr <= cb_write & (cb_row == rd_row);
      cb_from_late <= wr_write & (wr_row == rd_row);
      cb_late_data <= wr_data;
    end
  end

  // Combine with the newest copy of the word
  logic [63:0] combined;
  logic [63:0] write_mask;
  logic        word_valid;

  function automatic logic [7:0] add_sat(input logic [7:0] stored, input logic [7:0] llr);
    logic signed [8:0] sum;
    sum = $signed({stored[7], stored}) + $signed({llr[7], llr});
    if (sum > 9'sd127) begin
      add_sat = 8'sd127;
    end else if (sum < -9'sd127) begin
      add_sat = -8'sd127;
    end else begin
      add_sat = sum[7:0];
    end
  endfunction

  always_comb begin
    if (cb_from_wr) begin
      stored_word = wr_data;
    end else if (cb_from_late) begin
      stored_word = cb_late_data;
    end else if (cb_valid_bit) begin
      stored_word = rdata;
    end else begin
      stored_word = '0;
    end
    word_valid = cb_from_wr | cb_from_late | cb_valid_bit;

    for (int b = 0; b < 8; b++) begin
      if (cb_fill) begin
        combined[8*b +: 8] = cb_data[8*b +: 8];
      end else if (cb_mask[b]) begin
        combined[8*b +: 8] = add_sat(stored_word[8*b +: 8], cb_data[8*b +: 8]);
      end else begin
        combined[8*b +: 8] = stored_word[8*b +: 8];
      end
      write_mask[8*b +: 8] = (cb_fill | ~word_valid | cb_mask[b]) ? 8'hff : 8'h00;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      wr_write <= 1'b0;
      wr_queue <= 1'b0;
    end else begin
      wr_write <= cb_write;
      wr_queue <= cb_queue;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (cb_write) begin
      wr_row <= cb_row;
      wr_data <= combined;
      wr_mask <= write_mask;
    end
  end

  // Soft-value macro
  harq_regfile_128x64 u_mem (
    .clk   (clk),
    .ren   (rd_drain | rd_queue),
    .raddr (rd_row),
    .rdata (rdata),
    .wen   (wr_write),
    .waddr (wr_row),
    .wdata (wr_data),
    .wmask (wr_mask)
  );

  // Update valid bits, the clear winning over a write on the same edge
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (clear_units[r / 4]) begin
          row_valid[r] <= 1'b0;
        end else if (wr_write && wr_row == ROW_W'(r)) begin
          row_valid[r] <= 1'b1;
        end
      end
    end
  end

  // Count queue words ahead of a fence
  assign fence_ahead = 4'(queue_count) + 4'(cb_queue) + 4'(wr_queue);
  assign fence_retire = wr_queue;

endmodule
