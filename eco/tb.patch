--- a/tb/harq_tb.sv
+++ b/tb/harq_tb.sv
@@ -2306,6 +2306,429 @@
     end
   endtask
 
+  // Respin: ingress ready at two free entries, CTRL[1] forces a new transmission
+
+  localparam logic [31:0] STAGE4_NEW_TX = 32'h0010_0000;
+
+  task automatic write_force(bit value);
+    ahb_write(REG_CTRL, {30'h0, value, 1'b1});
+  endtask
+
+  task automatic check_ctrl(logic [31:0] want, string when);
+    logic [31:0] value;
+    ahb_read(REG_CTRL, value);
+    if (value !== want)
+      fail($sformatf("CTRL reads %h %s, expected %h", value, when, want));
+  endtask
+
+  // Retransmission that the force bit turns into a new transmission: no fill, buffer overwritten
+  function automatic harq_alloc forced_alloc(int qm, int layers, int size, int symbols);
+    harq_alloc alloc;
+    alloc = small_alloc(qm, layers, size, $urandom_range(size / 8), symbols, 1'b1);
+    alloc.new_tx = 1'b1;
+    alloc.fill_len = 0;
+    return alloc;
+  endfunction
+
+  // Stage with STAGE4[20] clear, so that only the force bit can make a new transmission
+  task automatic stage_retx(harq_alloc alloc);
+    logic [31:0] value;
+    for (int i = 0; i < 5; i++)
+      ahb_write(REG_STAGE0 + 8'(4 * i), (i == 4) ? alloc.stage(i) & ~STAGE4_NEW_TX : alloc.stage(i));
+    ahb_read(REG_STAGE0 + 8'h10, value);
+    if (value !== (alloc.stage(4) & ~STAGE4_NEW_TX))
+      fail($sformatf("STAGE4 reads %h after writing %h", value, alloc.stage(4) & ~STAGE4_NEW_TX));
+  endtask
+
+  task automatic commit_retx(harq_alloc alloc);
+    stage_retx(alloc);
+    ahb_write(REG_CMD, 32'(alloc.slot));
+  endtask
+
+  task automatic check_armed(harq_alloc alloc);
+    logic [31:0] busy;
+    ahb_read(REG_BUSY, busy);
+    if (busy[alloc.slot] !== 1'b1)
+      fail($sformatf("BUSY %h once the commit of slot %0d is taken", busy, alloc.slot));
+  endtask
+
+  task automatic check_still_pending(string when);
+    logic [31:0] value;
+    ahb_read(REG_STATUS, value);
+    if (value[0] !== 1'b1)
+      fail($sformatf("bench case: commit no longer pending %s", when));
+  endtask
+
+  // Run allocations that were committed by hand
+  task automatic feed_and_wait(harq_alloc plan[$]);
+    foreach (plan[i])
+      send_all(plan[i]);
+    wait_done(plan);
+  endtask
+
+  // Set and clear the force bit, with retransmissions committed under each
+  task automatic test_force();
+    harq_alloc forced;
+    harq_alloc plan[$];
+    harq_alloc later;
+    $display("phase: respin, CTRL force bit written and read back");
+    check_ctrl(32'h1, "before any write");
+    ahb_write(REG_CTRL, 32'hffff_ffff);
+    check_ctrl(32'h3, "after writing all ones");
+    ahb_write(REG_CTRL, 32'h2);
+    check_ctrl(32'h2, "with only the force bit written");
+    write_force(1'b0);
+    check_ctrl(32'h1, "with the force bit cleared");
+    write_force(1'b1);
+    check_ctrl(32'h3, "with the force bit set");
+
+    // Shortened drain from k0 = 0, and a start past 0, both overwritten
+    $display("phase: respin, retransmissions committed with force set");
+    forced = forced_alloc(2, 1, 400, 64);
+    forced.k0 = 0;
+    later = forced_alloc(4, 2, 300, 60);
+    place(forced, 32);
+    place(later, 32);
+    if (!forced.is_shortened())
+      fail("bench case: forced retransmission does not shorten its drain");
+    commit_retx(forced);
+    wait_not_pending();
+    check_armed(forced);
+    expect_armed(forced);
+    commit_retx(later);
+    wait_not_pending();
+    check_armed(later);
+    expect_armed(later);
+    plan = '{forced, later};
+    feed_and_wait(plan);
+
+    // The same slot and region again, combined with its fill
+    $display("phase: respin, retransmission committed with force clear");
+    write_force(1'b0);
+    check_ctrl(32'h1, "with the force bit cleared");
+    later = small_alloc(2, 1, 400, 16, 64, 1'b1);
+    later.k0 = 0;
+    take_slot(later, forced.slot);
+    later.base = forced.base;
+    mark_region(later.base, later.blocks());
+    plan = '{later};
+    run_allocs(plan, 1);
+    check_err(6'b000000, "retransmissions with force set and clear");
+  endtask
+
+  // Force written while a commit is pending, against the value taken with its command
+  task automatic test_force_pending();
+    harq_alloc forced;
+    harq_alloc combined;
+    harq_alloc later;
+    harq_alloc plan[$];
+    $display("phase: respin, force cleared while a forced commit is pending");
+    forced = forced_alloc(8, 1, 500, 80);
+    place(forced, 32);
+    write_force(1'b1);
+    commit_retx(forced);
+    write_force(1'b0);
+    check_still_pending("after the force bit was cleared");
+    wait_not_pending();
+    check_armed(forced);
+    expect_armed(forced);
+    plan = '{forced};
+    feed_and_wait(plan);
+
+    // Hold the core in reset, so that it copies the staging words only after the later writes.
+    // A command dropped while pending must not take the new value either.
+    $display("phase: respin, force set while a combining commit is pending, then a dropped command");
+    combined = small_alloc(4, 1, 500, 20, 90, 1'b1);
+    place(combined, 32);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    drain_check = 1'b0;
+    write_stage(combined);
+    ahb_write(REG_CMD, 32'(combined.slot));
+    write_force(1'b1);
+    ahb_write(REG_CMD, 32'(free_slots[0]));
+    check_still_pending("after the force bit was set");
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    drain_check = 1'b1;
+    wait_not_pending();
+    check_armed(combined);
+    expect_armed(combined);
+    plan = '{combined};
+    feed_and_wait(plan);
+    check_err(6'b010000, "a command while pending");
+
+    // The next accepted command takes the force bit
+    later = forced_alloc(2, 2, 200, 40);
+    place(later, 32);
+    commit_retx(later);
+    wait_not_pending();
+    check_armed(later);
+    expect_armed(later);
+    plan = '{later};
+    feed_and_wait(plan);
+    write_force(1'b0);
+    check_err(6'b000000, "commits with force written while pending");
+  endtask
+
+  // Fabric reset pin falling at several times from the start of a forced command, whose address is
+  // taken 2 ns after the start and its data 4 ns after it. The capture flop has no reset, so a commit
+  // that the core takes is forced, and the force bit itself reads 0 after release.
+  real reset_offsets[7] = '{-3.5, -1.5, 0.5, 2.5, 4.5, 8.5, 20.5};
+
+  task automatic test_force_reset_fab();
+    harq_alloc forced;
+    harq_alloc combined;
+    harq_alloc plan[$];
+    logic [31:0] value;
+    int taken;
+    taken = 0;
+    foreach (reset_offsets[i]) begin
+      $display("phase: respin, fabric reset pin falls %0.1f ns into a forced command", reset_offsets[i]);
+      forced = forced_alloc(4, 1, 300, 40);
+      combined = small_alloc(2, 1, 300, 12, 50, 1'b1);
+      place(forced, 32);
+      place(combined, 32);
+      write_force(1'b1);
+      stage_retx(forced);
+
+      // Start both two cycles on, so that the pin may fall first. The offsets keep it clear of the clock edges.
+      fork
+        begin
+          #4.0;
+          ahb_write(REG_CMD, 32'(forced.slot));
+        end
+        begin
+          #(reset_offsets[i] + 4.0);
+          fab_rst_n = 1'b0;
+        end
+      join
+      repeat (3) @(posedge fab_clk);
+      @(negedge fab_clk);
+      fab_rst_n = 1'b1;
+
+      // Read in the first cycle after the synchronized release
+      repeat (2) @(posedge fab_clk);
+      check_ctrl(32'h1, "in the first cycle after a fabric reset");
+      write_stage(combined);
+      ahb_write(REG_CMD, 32'(combined.slot));
+      wait_not_pending();
+      repeat (10) @(posedge fab_clk);
+      check_armed(combined);
+      expect_armed(combined);
+      plan = '{combined};
+      ahb_read(REG_BUSY, value);
+      if (value[forced.slot] === 1'b1) begin
+        $display("phase: slot %0d was taken, checking that it was overwritten", forced.slot);
+        taken++;
+        expect_armed(forced);
+        plan.push_back(forced);
+      end else begin
+        drop_alloc(forced);
+      end
+      feed_and_wait(plan);
+    end
+    $display("phase: %0d of %0d forced commands taken across their fabric reset", taken, $size(reset_offsets));
+    if (taken == 0 || taken == $size(reset_offsets))
+      fail("bench case: fabric resets did not both cut and keep a forced command");
+
+    // Write in the first cycle after release, then commit under it
+    $display("phase: respin, force set in the first cycle after a fabric reset");
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    repeat (3) @(posedge fab_clk);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    repeat (2) @(posedge fab_clk);
+    write_force(1'b1);
+    check_ctrl(32'h3, "after a write in the first cycle after a fabric reset");
+    forced = forced_alloc(6, 2, 400, 60);
+    place(forced, 32);
+    commit_retx(forced);
+    wait_not_pending();
+    check_armed(forced);
+    expect_armed(forced);
+    plan = '{forced};
+    feed_and_wait(plan);
+    write_force(1'b0);
+    check_err(6'b000000, "forced commits around fabric resets");
+  endtask
+
+  // Core reset with force set: the bit and a pending commit's copy of it survive
+  task automatic test_force_reset_core();
+    harq_alloc forced;
+    harq_alloc combined;
+    harq_alloc plan[$];
+    beat_t beat;
+    $display("phase: respin, forced commit pending through a core reset");
+    forced = forced_alloc(4, 2, 400, 80);
+    place(forced, 32);
+    write_force(1'b1);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    drain_check = 1'b0;
+    wait_cycles(4);
+    check_ctrl(32'h3, "in core reset");
+    commit_retx(forced);
+    write_force(1'b0);
+    check_still_pending("with the core in reset");
+
+    // Release with a beat for an idle slot valid in the first cycle, which is dropped
+    beat = forced.det_beat(0, 0, 1'b0);
+    beat.user = {2'b00, 5'(free_slots[$])};
+    beat.last = 1'b0;
+    beat.alloc = 0;
+    beat.llrs = 0;
+    det_queue.push_back(beat);
+    wait_cycles(20);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    drain_check = 1'b1;
+    wait_not_pending();
+    check_armed(forced);
+    expect_armed(forced);
+    plan = '{forced};
+    feed_and_wait(plan);
+    check_err(6'b000001, "a beat for an idle slot in the first cycle after a core reset");
+
+    $display("phase: respin, retransmission combined after the forced one");
+    combined = small_alloc(8, 1, 400, 30, 60, 1'b1);
+    plan = '{combined};
+    run_allocs(plan, 32);
+
+    // Core reset alone keeps the force bit
+    $display("phase: respin, core reset with force set and no commit");
+    write_force(1'b1);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    drain_check = 1'b0;
+    wait_cycles(6);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    drain_check = 1'b1;
+    check_ctrl(32'h3, "after a core reset");
+    forced = forced_alloc(2, 1, 300, 40);
+    place(forced, 32);
+    commit_retx(forced);
+    wait_not_pending();
+    check_armed(forced);
+    expect_armed(forced);
+    plan = '{forced};
+    feed_and_wait(plan);
+    write_force(1'b0);
+    check_err(6'b000000, "forced commits around core resets");
+  endtask
+
+  // Bank of both words of one beat of a one-layer QPSK allocation, or -1 if they differ
+  function automatic int beat_bank(harq_alloc alloc, int g);
+    int bank;
+    int word;
+    int found;
+    found = -1;
+    for (int n = 16 * g; n < 16 * g + 16; n++) begin
+      word = (64 * alloc.base + alloc.position(n)) % POSITIONS / 8;
+      bank = (word % 8) ^ row_fold(word / 8);
+      if (found >= 0 && bank != found)
+        return -1;
+      found = bank;
+    end
+    return found;
+  endfunction
+
+  // Send group g of the first count allocations back to back, and watch the ready until the queue drains
+  task automatic ready_burst(harq_alloc list[$], int g, int count, output bit fell, output bit high_after);
+    int start;
+    start = det_handshakes;
+    for (int i = 0; i < count; i++)
+      det_queue.push_back(list[i].det_beat(g, 0, 1'b0));
+    fell = 1'b0;
+    while (det_handshakes == start)
+      @(negedge core_clk);
+    while (det_handshakes < start + count) begin
+      @(negedge core_clk);
+      if (det_tready !== 1'b1)
+        fell = 1'b1;
+    end
+    repeat (15) begin
+      @(negedge core_clk);
+      if (det_tready !== 1'b1)
+        fell = 1'b1;
+    end
+    high_after = det_tready === 1'b1;
+  endtask
+
+  // Each beat opens two entries in one bank, which takes one a cycle, so k beats in a row peak at
+  // k + 1 entries: three beats leave two free entries, four leave one.
+  int ready_rows[4] = '{0, 8, 80, 88};
+
+  task automatic test_ready_edge();
+    harq_alloc list[$];
+    harq_alloc alloc;
+    bit fell;
+    bit high_after;
+    int count;
+    int falls[2];
+    int bursts[2];
+    $display("phase: respin, ingress ready against the free entries of one bank queue");
+    for (int i = 0; i < 4; i++) begin
+      alloc = small_alloc(2, 1, 256, 0, 128, 1'b0);
+      alloc.base = ready_rows[i];
+      mark_region(alloc.base, alloc.blocks());
+      take_slot(alloc, free_slots[0]);
+      list.push_back(alloc);
+    end
+    for (int g = 0; g < list[0].groups(); g++)
+      for (int i = 0; i < 4; i++)
+        if (beat_bank(list[i], g) != beat_bank(list[0], g) || beat_bank(list[i], g) < 0)
+          fail($sformatf("bench case: group %0d of %s is not on one bank", g, list[i].describe()));
+    foreach (list[i])
+      arm(list[i]);
+    wait_cycles(70);
+
+    // The last two groups stay out, since the first drains then take read cycles from the banks
+    falls = '{0, 0};
+    bursts = '{0, 0};
+    for (int g = 0; g < list[0].groups() - 2; g++) begin
+      count = 3 + g % 2;
+      wait_det_empty();
+      wait_cycles(20);
+      ready_burst(list, g, count, fell, high_after);
+      bursts[count - 3]++;
+      if (fell)
+        falls[count - 3]++;
+      if (!high_after)
+        fail($sformatf("det_tready low 15 cycles after a burst of %0d beats on bank %0d", count,
+                       beat_bank(list[0], g)));
+      if (count == 3 && fell)
+        fail($sformatf("det_tready fell with two free entries in bank %0d (group %0d)", beat_bank(list[0], g), g));
+      if (count == 4 && !fell)
+        fail($sformatf("det_tready stayed high with one free entry in bank %0d (group %0d)", beat_bank(list[0], g),
+                       g));
+      for (int i = count; i < 4; i++)
+        det_queue.push_back(list[i].det_beat(g, 0, 1'b0));
+    end
+    $display("phase: ready fell in %0d of %0d bursts of three beats and %0d of %0d of four", falls[0], bursts[0],
+             falls[1], bursts[1]);
+    for (int g = list[0].groups() - 2; g < list[0].groups(); g++)
+      foreach (list[i])
+        list[i].group_beats(g, det_queue);
+    wait_done(list);
+  endtask
+
+  // Respin runs, alone or after the base run of the same subject
+  task automatic respin_runs(string name);
+    if (name == "ready_edge" || name == "backpressure")
+      test_ready_edge();
+    if (name == "force_pending" || name == "backpressure")
+      test_force_pending();
+    if (name == "force" || name == "k0")
+      test_force();
+    if (name == "force_reset_fab" || name == "reset_fab")
+      test_force_reset_fab();
+    if (name == "force_reset_core" || name == "reset_core")
+      test_force_reset_core();
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2327,8 +2750,10 @@
       "backpressure": test_backpressure();
       "k0": test_k0();
       "xcheck": test_xcheck();
+      "ready_edge", "force", "force_pending", "force_reset_fab", "force_reset_core": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    respin_runs(test_name);
     finish_run();
   end
 
