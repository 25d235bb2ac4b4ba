// Unit pool and fill trace
`timescale 1ns / 1ps

module pool_fill_trace_tb;
  import harq_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic adv = 1'b0;
  logic alloc_last = 1'b0;
  logic [4:0] alloc_last_slot = '0;
  logic awake = 1'b1;
  logic [6:0] cm_base = '0;
  logic [15:0] cm_e = '0;
  logic [9:0] cm_f = '0;
  logic [12:0] cm_fs = '0;
  logic [12:0] cm_k0 = '0;
  logic [12:0] cm_ncb_m1 = '0;
  logic cm_newtx = 1'b0;
  logic [1:0] cm_nu = '0;
  logic [2:0] cm_qm = QM_QPSK;
  logic [4:0] cm_slot = '0;
  logic cm_valid = 1'b0;
  logic [30:0] cm_x1 = 31'd1;
  logic [30:0] cm_x2 = 31'd1;
  logic ctx_read_en = 1'b0;
  logic [4:0] ctx_read_slot = '0;
  logic drain_done = 1'b0;
  logic [4:0] drain_done_slot = '0;
  logic [4:0] drain_logical = '0;
  logic [4:0] drain_slot = '0;
  logic [BANKS-1:0] drain_rd = '0;
  logic [127:0] fill_tdata = '0;
  logic [15:0] fill_tkeep = '1;
  logic fill_tlast = 1'b0;
  logic [4:0] fill_tuser = '0;
  logic fill_tvalid = 1'b0;
  logic lane_ask = 1'b0;
  logic [4:0] lane_ask_home = '0;
  logic [4:0] lane_ask_logical = '0;
  logic [4:0] lane_ask_slot = '0;
  logic [SLOTS-1:0] lookup_slot_hot = '0;
  logic [4:0] map_slot = '0;
  logic progress_en = 1'b0;
  logic [15:0] progress_left = '0;
  logic [12:0] progress_offset = '0;
  logic [4:0] progress_slot = '0;
  logic return_valid = 1'b0;
  logic [4:0] return_unit = '0;
  logic scan_en = 1'b0;
  logic scram_write_en = 1'b0;
  logic [4:0] scram_write_slot = '0;
  logic [30:0] scram_write_x1 = '0;
  logic [30:0] scram_write_x2 = '0;

  `include "outputs.svh"

  proof_pool_fill dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Fill beats in order
  typedef struct {
    int slot;
    bit last;
  } fill_beat;

  fill_beat beats[$];
  logic taken;

  always @(posedge clk) taken <= fill_tvalid & fill_tready;

  always @(negedge clk) begin
    if (taken)
      void'(beats.pop_front());
    fill_tvalid <= beats.size() > 0;
    if (beats.size() > 0) begin
      fill_tuser <= 5'(beats[0].slot);
      fill_tlast <= beats[0].last;
      fill_tdata <= {8{16'(beats[0].slot)}};
    end
  end

  // Commit a slot and wait for its arming and admission
  task automatic commit(int slot, bit newtx, int ncb, int base);
    @(negedge clk);
    cm_valid <= 1'b1;
    cm_slot <= 5'(slot);
    cm_newtx <= newtx;
    cm_ncb_m1 <= 13'(ncb - 1);
    cm_e <= 16'(ncb);
    cm_fs <= 13'(ncb);
    cm_base <= 7'(base);
    @(negedge clk);
    cm_valid <= 1'b0;
    repeat (200) @(negedge clk);
    $display("[%0d] slot %0d in state %0d with %0d units from home %0d", cycle, slot, dut.slot_state[slot],
             dut.slot_units[slot] + 1, dut.slot_home[slot]);
  endtask

  // Print every cycle with a request, an answer or a fill event
  always @(posedge clk) begin
    if (fill_ask || fill_taken || fill_refused || answer_valid || err_fill_state || fill_done || fill_tready
        || return_valid || lane_ask)
      $display("[%0d] fill_ask %b taken %b refused %b | answer %b lane %b slot %0d logical %0d unit %0d | fill_tready %b done %b err %b | return %b lane_ask %b",
               cycle, fill_ask, fill_taken, fill_refused, answer_valid, answer_lane, answer_slot, answer_logical,
               answer_unit, fill_tready, fill_done, err_fill_state, return_valid, lane_ask);
  end

  // Ask for a mapped pair of slot 1 in the cycle after its last fill beat goes
  int last_go = -100;

  always @(posedge clk)
    if (dut.u_fill.head_go && dut.u_fill.head_last && dut.u_fill.head_slot == 5'd1)
      last_go <= cycle;

  always @(negedge clk) begin
    lane_ask <= cycle == last_go + 1;
    lane_ask_slot <= 5'd1;
  end

  task automatic return_one(int unit);
    @(negedge clk);
    return_valid <= 1'b1;
    return_unit <= 5'(unit);
    @(negedge clk);
    return_valid <= 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;

    // Hold every unit in a drain that returns only what the bench gives back
    commit(0, 1'b1, 8192, 0);
    @(negedge clk);
    alloc_last <= 1'b1;
    @(negedge clk);
    alloc_last <= 1'b0;

    // Two retransmissions on the held home unit 0, of 2 units and 1 unit
    commit(1, 1'b0, 512, 0);
    commit(2, 1'b0, 256, 0);

    // Fill slot 1 with one unit, one beat more for it after its last, then slot 2
    for (int b = 0; b < 16; b++)
      beats.push_back('{1, b == 15});
    beats.push_back('{1, 1'b1});
    beats.push_back('{2, 1'b1});
    repeat (10) @(negedge clk);
    return_one(5);
    wait (last_go > 0);
    @(negedge clk);
    return_one(6);
    repeat (3) @(negedge clk);
    return_one(7);
    repeat (20) @(negedge clk);
    $finish;
  end

endmodule
