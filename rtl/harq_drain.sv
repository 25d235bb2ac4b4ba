// Drain sequencer and output ports
module harq_drain
  import harq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Allocation end and its descriptor
  input  logic                          alloc_last,
  input  logic [4:0]                    alloc_last_slot,
  input  logic [13:0]                   desc_len,
  input  logic [12:0]                   desc_fs,
  input  logic [9:0]                    desc_f,
  output logic                          drain_full,

  // Units of the draining slot, looked up in the pool, and their return
  output logic [4:0]                    drain_slot,
  output logic [4:0]                    drain_logical,
  input  logic                          drain_mapped,
  input  logic [4:0]                    drain_unit,
  output logic                          return_valid,
  output logic [4:0]                    return_unit,

  // Banks
  input  logic [BANKS-1:0][3:0]         fence_ahead,
  input  logic [BANKS-1:0]              fence_retire,
  input  logic [BANKS-1:0][63:0]        stored_word,
  output logic [BANKS-1:0]              drain_rd,
  output logic [ROW_W-1:0]              drain_row,

  // LDPC egress
  output logic [127:0]                  ldpc_tdata,
  output logic [15:0]                   ldpc_tkeep,
  output logic [4:0]                    ldpc_tuser,
  output logic                          ldpc_tlast,
  output logic                          ldpc_tvalid,
  input  logic                          ldpc_tready,

  // HARQ spill
  output logic [127:0]                  spill_tdata,
  output logic [15:0]                   spill_tkeep,
  output logic [4:0]                    spill_tuser,
  output logic                          spill_tlast,
  output logic                          spill_tvalid,
  input  logic                          spill_tready,

  output logic                          drain_done,
  output logic [4:0]                    drain_done_slot
);

  localparam int DESCS = 4;
  localparam int OUTS = 3;

  // Descriptor queue with a fence count per bank
  logic [DESCS-1:0]                     desc_valid;
  logic [DESCS-1:0][4:0]                desc_slot_q;
  logic [DESCS-1:0][13:0]               desc_len_q;
  logic [DESCS-1:0][12:0]               desc_fs_q;
  logic [DESCS-1:0][9:0]                desc_f_q;
  logic [DESCS-1:0][BANKS-1:0][3:0]     fence;
  logic [1:0]                           desc_head;
  logic [1:0]                           desc_tail;
  logic [2:0]                           desc_count;

  logic                                 issue;
  logic                                 issue_last;
  logic                                 fenced;
  logic [2:0]                           desc_next_count;

  assign desc_next_count = desc_count + 3'(alloc_last) - 3'(issue & issue_last);

  // Test the head's fence including this cycle's retirements
  always_comb begin
    fenced = desc_valid[desc_head];
    for (int k = 0; k < BANKS; k++) begin
      if (fence[desc_head][k] > 4'(fence_retire[k])) begin
        fenced = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= '0;
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
      drain_full <= 1'b0;
    end else begin
      if (alloc_last) begin
        desc_valid[desc_tail] <= 1'b1;
        desc_tail <= desc_tail + 2'd1;
      end
      if (issue & issue_last) begin
        desc_valid[desc_head] <= 1'b0;
        desc_head <= desc_head + 2'd1;
      end
      desc_count <= desc_next_count;
      drain_full <= int'(desc_next_count) >= DESCS - 1;
    end
  end

  // Count the fences down only while banks retire words or a descriptor arrives
  logic fence_clk;

  harq_clock_gate u_fence_gate (
    .clk     (clk),
    .en      (alloc_last | (|fence_retire) | rst),
    .test_en (scan_en),
    .gclk    (fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    if (!rst) begin
      for (int d = 0; d < DESCS; d++) begin
        for (int k = 0; k < BANKS; k++) begin
          if (fence[d][k] != 4'd0 && fence_retire[k]) begin
            fence[d][k] <= fence[d][k] - 4'd1;
          end
        end
      end
      if (alloc_last) begin
        for (int k = 0; k < BANKS; k++) begin
          fence[desc_tail][k] <= fence_ahead[k] - 4'(fence_retire[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_last) begin
      desc_slot_q[desc_tail] <= alloc_last_slot;
      desc_len_q[desc_tail] <= desc_len;
      desc_fs_q[desc_tail] <= desc_fs;
      desc_f_q[desc_tail] <= desc_f;
    end
  end

  // Work out the next beat of the head descriptor
  // A unit that the allocation never took is not read, and drains as zero.
  logic [8:0]           beat;
  logic [13:0]          position;
  logic [12:0]          address;
  logic [BANKS-1:0]     banks;
  logic [15:0]          keep;
  logic [15:0]          filler;
  logic signed [15:0]   left;
  logic signed [15:0]   filler_from;
  logic signed [15:0]   filler_to;

  always_comb begin
    position = {1'b0, beat, 4'd0};
    address = {drain_unit, position[7:0]};
    banks = BANKS'(1 << bank_of(address[12:3])) | BANKS'(1 << (bank_of(address[12:3]) ^ 3'd1));
    left = $signed({2'b00, desc_len_q[desc_head]}) - $signed({2'b00, position});
    filler_from = $signed({3'b000, desc_fs_q[desc_head]}) - $signed({2'b00, position});
    filler_to = filler_from + $signed({6'd0, desc_f_q[desc_head]});
    for (int i = 0; i < 16; i++) begin
      keep[i] = int'(left) > i;
      filler[i] = (int'(filler_from) <= i) & (int'(filler_to) > i);
    end
    issue_last = left <= 16'sd16;
  end

  // Issue a read when the output has room for it on arrival
  // Three output entries cover the two beats in flight, so the drain runs one beat a cycle.
  logic                 out_pop;
  logic [1:0]           out_count;
  logic                 rd_valid;
  logic                 cb_valid;

  assign drain_slot = desc_slot_q[desc_head];
  assign drain_logical = beat[8:4];

  always_comb begin
    issue = fenced & (int'(out_count) + int'(rd_valid) + int'(cb_valid) - int'(out_pop) < OUTS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      drain_rd <= '0;
    end else begin
      drain_rd <= (issue & drain_mapped) ? banks : '0;
      if (issue) begin
        beat <= issue_last ? '0 : beat + 9'd1;
      end
    end
  end

  // Carry the beat's tags alongside its read
  logic [4:0]   rd_slot;
  logic         rd_last;
  logic [15:0]  rd_keep;
  logic [15:0]  rd_filler;
  logic [2:0]   rd_even_bank;
  logic         rd_zero;
  logic [4:0]   cb_slot;
  logic         cb_last;
  logic [15:0]  cb_keep;
  logic [15:0]  cb_filler;
  logic [2:0]   cb_even_bank;
  logic         cb_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      cb_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
      cb_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      drain_row <= address[12:6];
      rd_slot <= desc_slot_q[desc_head];
      rd_last <= issue_last;
      rd_keep <= keep;
      rd_filler <= filler;
      rd_even_bank <= bank_of(address[12:3]);
      rd_zero <= ~drain_mapped;
    end
    if (rd_valid) begin
      cb_slot <= rd_slot;
      cb_last <= rd_last;
      cb_keep <= rd_keep;
      cb_filler <= rd_filler;
      cb_even_bank <= rd_even_bank;
      cb_zero <= rd_zero;
    end
  end

  // Return each unit two cycles after the read of its last row
  // The slot's last beat reaches drain_done a cycle after its return at the earliest, so every unit
  // is back before the slot is IDLE.
  logic         rd_return;
  logic         cb_return;
  logic [4:0]   rd_return_unit;
  logic [4:0]   cb_return_unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_return <= 1'b0;
      cb_return <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      rd_return <= issue & drain_mapped & ((beat[3:0] == 4'd15) | issue_last);
      cb_return <= rd_return;
      return_valid <= cb_return;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_return_unit <= drain_unit;
    end
    if (rd_return) begin
      cb_return_unit <= rd_return_unit;
    end
    if (cb_return) begin
      return_unit <= cb_return_unit;
    end
  end

  // Build the beat from the two banks
  logic [127:0] beat_data;
  logic [63:0]  even_word;
  logic [63:0]  odd_word;

  always_comb begin
    even_word = stored_word[cb_even_bank];
    odd_word = stored_word[cb_even_bank ^ 3'd1];
    for (int i = 0; i < 16; i++) begin
      if (!cb_keep[i]) begin
        beat_data[8*i +: 8] = 8'h00;
      end else if (cb_filler[i]) begin
        beat_data[8*i +: 8] = 8'sd127;
      end else if (cb_zero) begin
        beat_data[8*i +: 8] = 8'h00;
      end else if (i < 8) begin
        beat_data[8*i +: 8] = even_word[8*i +: 8];
      end else begin
        beat_data[8*i +: 8] = odd_word[8*(i-8) +: 8];
      end
    end
  end

  // Output queue, entry 0 on the ports
  logic [OUTS-1:0][127:0]   out_data;
  logic [OUTS-1:0][15:0]    out_keep;
  logic [OUTS-1:0][4:0]     out_slot;
  logic [OUTS-1:0]          out_last;
  logic                     ldpc_pending;
  logic                     spill_pending;
  logic                     out_head_valid;
  logic [1:0]               out_write;

  assign out_head_valid = out_count != 2'd0;
  assign out_pop = out_head_valid & (~ldpc_pending | ldpc_tready) & (~spill_pending | spill_tready);
  assign out_write = out_count - 2'(out_pop);

  always_ff @(posedge clk) begin
    for (int n = 0; n < OUTS; n++) begin
      if (cb_valid && out_write == 2'(n)) begin
        out_data[n] <= beat_data;
        out_keep[n] <= cb_keep;
        out_slot[n] <= cb_slot;
        out_last[n] <= cb_last;
      end else if (out_pop && n < OUTS - 1) begin
        out_data[n] <= out_data[n+1];
        out_keep[n] <= out_keep[n+1];
        out_slot[n] <= out_slot[n+1];
        out_last[n] <= out_last[n+1];
      end
    end
  end

  // Each port drops its valid once it has taken the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      ldpc_pending <= 1'b0;
      spill_pending <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      out_count <= out_count - 2'(out_pop) + 2'(cb_valid);
      if (out_pop) begin
        ldpc_pending <= (out_count > 2'd1) | cb_valid;
        spill_pending <= (out_count > 2'd1) | cb_valid;
      end else if (out_head_valid) begin
        ldpc_pending <= ldpc_pending & ~ldpc_tready;
        spill_pending <= spill_pending & ~spill_tready;
      end else begin
        ldpc_pending <= cb_valid;
        spill_pending <= cb_valid;
      end
      drain_done <= out_pop & out_last[0];
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      drain_done_slot <= out_slot[0];
    end
  end

  assign ldpc_tdata = out_data[0];
  assign ldpc_tkeep = out_keep[0];
  assign ldpc_tuser = out_slot[0];
  // Qualify tlast with the port's valid, since the queue data has no reset
  assign ldpc_tlast = out_last[0] & ldpc_pending;
  assign ldpc_tvalid = ldpc_pending & ~rst;
  assign spill_tdata = out_data[0];
  assign spill_tkeep = out_keep[0];
  assign spill_tuser = out_slot[0];
  assign spill_tlast = out_last[0] & spill_pending;
  assign spill_tvalid = spill_pending & ~rst;

endmodule
