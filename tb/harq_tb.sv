// Cromarty-HARQ top-level testbench
`timescale 1ns / 1ps

module harq_tb;
  import harq_tb_pkg::*;

  localparam logic [7:0] REG_STAGE0 = 8'h00;
  localparam logic [7:0] REG_CMD = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_ERR = 8'h1C;
  localparam logic [7:0] REG_BUSY = 8'h20;
  localparam logic [7:0] REG_CTRL = 8'h24;
  localparam logic [7:0] REG_WAITING = 8'h28;

  localparam int ERR_BEAT_STATE = 0;
  localparam int ERR_BEYOND_E = 1;
  localparam int ERR_FILL_STATE = 2;
  localparam int ERR_COMMIT_BUSY = 3;
  localparam int ERR_STAGE_PENDING = 4;
  localparam int ERR_LAYER_SEQ = 5;

  localparam int LATENCY_BOUND = 13;

  // Clocks
  real core_period_ns = 0.9042;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.377;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [127:0] det_tdata = '0;
  logic [15:0] det_tkeep = '0;
  logic [6:0] det_tuser = '0;
  logic det_tvalid = 1'b0;
  logic det_tready;

  logic [127:0] ldpc_tdata;
  logic [15:0] ldpc_tkeep;
  logic [4:0] ldpc_tuser;
  logic ldpc_tlast;
  logic ldpc_tvalid;
  logic ldpc_tready = 1'b0;

  logic [127:0] fill_tdata = '0;
  logic [15:0] fill_tkeep = '0;
  logic [4:0] fill_tuser = '0;
  logic fill_tlast = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;

  logic [127:0] spill_tdata;
  logic [15:0] spill_tkeep;
  logic [4:0] spill_tuser;
  logic spill_tlast;
  logic spill_tvalid;
  logic spill_tready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  cromarty_harq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .det_tdata     (det_tdata),
    .det_tkeep     (det_tkeep),
    .det_tuser     (det_tuser),
    .det_tvalid    (det_tvalid),
    .det_tready    (det_tready),
    .ldpc_tdata    (ldpc_tdata),
    .ldpc_tkeep    (ldpc_tkeep),
    .ldpc_tuser    (ldpc_tuser),
    .ldpc_tlast    (ldpc_tlast),
    .ldpc_tvalid   (ldpc_tvalid),
    .ldpc_tready   (ldpc_tready),
    .fill_tdata    (fill_tdata),
    .fill_tkeep    (fill_tkeep),
    .fill_tuser    (fill_tuser),
    .fill_tlast    (fill_tlast),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .spill_tdata   (spill_tdata),
    .spill_tkeep   (spill_tkeep),
    .spill_tuser   (spill_tuser),
    .spill_tlast   (spill_tlast),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "workload";
  int errors = 0;
  bit checking = 1'b0;
  bit drain_check = 1'b1;
  int core_cycle = 0;
  int fab_cycle = 0;
  int watchdog_cycles = 100000;
  int compared_beats = 0;
  int completed = 0;
  logic [5:0] expected_err = '0;

  harq_alloc allocs[int];
  int next_id = 1;
  int free_slots[$];
  int block_users[BLOCKS];
  int commit_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Allocation bookkeeping
  function automatic harq_alloc new_alloc();
    harq_alloc alloc;
    alloc = new(next_id);
    allocs[next_id] = alloc;
    next_id++;
    return alloc;
  endfunction

  // Find rows that no live allocation covers. Homes may overlap, but runs that keep them apart stay legal
  // for the base revision and find their home ranges free at admission.
  function automatic int take_region(int blocks);
    bit clear;
    for (int start = 0; start < BLOCKS; start++) begin
      clear = 1'b1;
      for (int b = 0; b < blocks; b++)
        if (block_users[(start + b) % BLOCKS] != 0)
          clear = 1'b0;
      if (clear) begin
        mark_region(start, blocks);
        return start;
      end
    end
    return -1;
  endfunction

  function automatic void mark_region(int base, int blocks);
    for (int b = 0; b < blocks; b++)
      block_users[(base + b) % BLOCKS]++;
  endfunction

  function automatic void release_alloc(harq_alloc alloc);
    for (int b = 0; b < alloc.blocks(); b++) begin
      if (block_users[(alloc.base + b) % BLOCKS] == 0)
        fail($sformatf("bench released row %0d twice", (alloc.base + b) % BLOCKS));
      else
        block_users[(alloc.base + b) % BLOCKS]--;
    end
    free_slots.push_back(alloc.slot);
  endfunction

  function automatic void take_slot(harq_alloc alloc, int slot);
    foreach (free_slots[i]) begin
      if (free_slots[i] == slot) begin
        free_slots.delete(i);
        alloc.slot = slot;
        return;
      end
    end
    fail($sformatf("bench reused live slot %0d", slot));
  endfunction

  // Record the commit order, which admission follows
  function automatic void note_commit(harq_alloc alloc);
    alloc.armed = 1'b1;
    alloc.commit_order = commit_count;
    commit_count++;
  endfunction

  // Units that admission may still count for the allocations committed up to this one. The bench cannot
  // see DRAIN, so an allocation counts until its first drain beat is offered, which is later than the block.
  // With send_rule_exact set, an allocation whose detector beats have all been taken no longer counts, as
  // the interface rule allows.
  bit send_rule_exact = 1'b0;

  function automatic int units_committed(harq_alloc alloc);
    int total;
    total = 0;
    foreach (allocs[id])
      if (allocs[id].armed && !allocs[id].done && !allocs[id].abandoned && allocs[id].first_valid_cycle < 0
          && allocs[id].commit_order <= alloc.commit_order
          && (!send_rule_exact || allocs[id].last_beat_cycle < 0 || allocs[id] == alloc))
        total += allocs[id].units();
    return total;
  endfunction

  // Earliest allocation committed before this one whose last detector beat has not been taken
  function automatic int open_before(harq_alloc alloc);
    int open;
    open = -1;
    foreach (allocs[id])
      if (allocs[id].armed && !allocs[id].done && !allocs[id].abandoned && allocs[id].last_beat_cycle < 0
          && allocs[id].commit_order < alloc.commit_order
          && (open < 0 || allocs[id].commit_order < allocs[open].commit_order))
        open = id;
    return open;
  endfunction

  // A beat may pass the remaining beats of an earlier commit only while everything committed up to it fits
  // in the pool, or it could wait at the port for an admission that those beats hold back.
  function automatic bit may_send(harq_alloc alloc);
    return open_before(alloc) < 0 || units_committed(alloc) <= UNITS;
  endfunction

  // Whether a queued detector or fill beat belongs to a live allocation that the rule holds back
  function automatic bit held_back(beat_t beat);
    harq_alloc alloc;
    if (!allocs.exists(beat.alloc))
      return 1'b0;
    alloc = allocs[beat.alloc];
    if (!alloc.armed || alloc.done || alloc.abandoned || beat.user[4:0] != 5'(alloc.slot))
      return 1'b0;
    return !may_send(alloc);
  endfunction

  function automatic void check_send_order(beat_t beat, string port);
    if (held_back(beat))
      fail($sformatf("bench sent a %s beat of alloc %0d ahead of alloc %0d with %0d units committed", port,
                     beat.alloc, open_before(allocs[beat.alloc]), units_committed(allocs[beat.alloc])));
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    foreach (allocs[id])
      if (allocs[id].armed && !allocs[id].done && !allocs[id].abandoned)
        count++;
    return count;
  endfunction

  // Detector driver
  int drain_order[$];
  beat_t det_queue[$];
  beat_t det_current;
  bit det_loaded = 1'b0;
  int det_gap_percent = 0;
  int det_start_cycle = 0;
  longint measure_llrs = 0;
  int measure_first = -1;
  int measure_last = -1;
  int measure_beats = 0;
  int det_handshakes = 0;
  int idle_cycles = 0;
  int idle_at_last = 0;
  int starved_cycles = 0;
  int starved_at_last = 0;
  bit feed_starved = 1'b0;

  function automatic void measure_restart();
    measure_llrs = 0;
    measure_first = -1;
    measure_last = -1;
    measure_beats = 0;
    idle_cycles = 0;
    idle_at_last = 0;
    starved_cycles = 0;
    starved_at_last = 0;
  endfunction

  always @(posedge core_clk) begin
    // Count window cycles without an offered beat, and those with nothing armed left to send
    if (measure_first >= 0 && det_tvalid !== 1'b1) begin
      idle_cycles++;
      if (feed_starved)
        starved_cycles++;
    end
    if (det_tvalid && det_tready === 1'b1) begin
      det_handshakes++;
      if (!send_rule_exact)
        check_send_order(det_current, "detector");
      if (allocs.exists(det_current.alloc))
        allocs[det_current.alloc].beats_taken++;
      measure_llrs += det_current.llrs;
      if (measure_first < 0)
        measure_first = core_cycle;
      measure_last = core_cycle;
      measure_beats++;
      idle_at_last = idle_cycles;
      starved_at_last = starved_cycles;
      if (det_current.last && allocs.exists(det_current.alloc)) begin
        allocs[det_current.alloc].last_beat_cycle = core_cycle;
        drain_order.push_back(det_current.alloc);
      end
      det_loaded = 1'b0;
    end
    // Judge the interface's own rule as the beat is offered, because a beat that breaks it can wait at the
    // port for good. The default count keeps an allocation until its drain starts, which can happen while
    // a beat waits, so that rule is judged at the handshake.
    if (!det_loaded && det_queue.size() > 0 && core_cycle + 1 >= det_start_cycle
        && $urandom_range(99) >= det_gap_percent) begin
      det_current = det_queue.pop_front();
      det_loaded = 1'b1;
      if (send_rule_exact)
        check_send_order(det_current, "detector");
    end
    det_tvalid <= det_loaded;
    det_tdata <= det_current.data;
    det_tkeep <= det_current.keep;
    det_tuser <= det_current.user;
  end

  // Fill driver
  beat_t fill_queue[$];
  beat_t fill_current;
  bit fill_loaded = 1'b0;
  int fill_gap_percent = 0;
  int fill_handshakes = 0;

  always @(posedge core_clk) begin
    if (fill_tvalid && fill_tready === 1'b1) begin
      fill_handshakes++;
      check_send_order(fill_current, "fill");
      if (fill_current.last && allocs.exists(fill_current.alloc))
        allocs[fill_current.alloc].fill_sent = 1'b1;
      fill_loaded = 1'b0;
    end
    // Hold a fill back by the detector-order rule too, since a fill beat that waits for admission holds
    // back the fills behind it
    if (!fill_loaded && fill_queue.size() > 0 && !held_back(fill_queue[0])
        && $urandom_range(99) >= fill_gap_percent) begin
      fill_current = fill_queue.pop_front();
      fill_loaded = 1'b1;
    end
    fill_tvalid <= fill_loaded;
    fill_tdata <= fill_current.data;
    fill_tkeep <= fill_current.keep;
    fill_tuser <= fill_current.user[4:0];
    fill_tlast <= fill_current.last;
  end

  // Drain scoreboard
  beat_t expect_queue[2][32][$];
  int ldpc_ready_percent = 100;
  int ldpc_pulse_first = -1;
  int ldpc_pulse_last = -1;
  int spill_ready_percent = 100;
  logic [1:0] core_pin_history = 2'b00;
  logic [1:0] fab_pin_history = 2'b00;
  bit core_forced = 1'b0;
  bit held[2] = '{1'b0, 1'b0};
  int draining[2] = '{-1, -1};
  logic [148:0] held_beat[2];
  int drain_handshakes = 0;
  int last_drain_cycle = -1;

  function automatic string port_name(int port);
    return (port == 0) ? "ldpc" : "spill";
  endfunction

  function automatic void drain_taken(int port, logic [127:0] data, logic [15:0] keep,
                                      logic [4:0] slot, logic last);
    beat_t want;
    harq_alloc alloc;
    drain_handshakes++;
    last_drain_cycle = core_cycle;
    if ($isunknown({slot, keep, last})) begin
      fail($sformatf("%s beat with unknown control", port_name(port)));
      return;
    end
    if (expect_queue[port][slot].size() == 0) begin
      fail($sformatf("%s beat for slot %0d not expected", port_name(port), slot));
      return;
    end
    want = expect_queue[port][slot].pop_front();
    alloc = allocs[want.alloc];
    compared_beats++;

    // Drains leave whole and in the order of their last detector beats
    if (draining[port] >= 0 && draining[port] != want.alloc)
      fail($sformatf("%s beat of alloc %0d inside the drain of alloc %0d", port_name(port), want.alloc,
                     draining[port]));
    draining[port] = want.last ? -1 : want.alloc;
    if (port == 0 && alloc.taken[0] == 0) begin
      if (drain_order.size() == 0 || drain_order[0] != want.alloc)
        fail($sformatf("alloc %0d drains out of order", want.alloc));
      foreach (drain_order[i])
        if (drain_order[i] == want.alloc) begin
          drain_order.delete(i);
          break;
        end
    end
    if (keep !== want.keep || last !== want.last)
      fail($sformatf("%s alloc %0d position %0d: tkeep %h tlast %b, expected %h %b", port_name(port),
                     want.alloc, want.llrs, keep, last, want.keep, want.last));
    for (int lane = 0; lane < 16; lane++) begin
      if (want.keep[lane] && data[lane*8 +: 8] !== want.data[lane*8 +: 8]) begin
        fail($sformatf("%s alloc %0d position %0d: %0d, expected %0d (%s)", port_name(port), want.alloc,
                       want.llrs + lane, $signed(data[lane*8 +: 8]), $signed(want.data[lane*8 +: 8]),
                       alloc.describe()));
        break;
      end
    end
    alloc.taken[port]++;
    if (alloc.taken[0] == alloc.drain_beat_count() && alloc.taken[1] == alloc.drain_beat_count()) begin
      alloc.done = 1'b1;
      alloc.done_cycle = core_cycle;
      completed++;
      release_alloc(alloc);
    end
  endfunction

  function automatic void expect_drain(harq_alloc alloc);
    beat_t beats[$];
    alloc.drain_beats(beats);
    foreach (beats[i]) begin
      expect_queue[0][alloc.slot].push_back(beats[i]);
      expect_queue[1][alloc.slot].push_back(beats[i]);
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles", core_cycle));
      end_run();
    end

    // Ports stay idle while the core is in reset
    core_forced = checking && core_pin_history[1] == 1'b0;
    if (core_forced) begin
      if (det_tready !== 1'b0)
        fail("det_tready not low in core reset");
      if (fill_tready !== 1'b0)
        fail("fill_tready not low in core reset");
      if (ldpc_tvalid !== 1'b0)
        fail("ldpc_tvalid not low in core reset");
      if (spill_tvalid !== 1'b0)
        fail("spill_tvalid not low in core reset");
    end
    core_pin_history = {core_pin_history[0], core_rst_n};

    if (checking && drain_check && !core_forced) begin
      // Valid is held with its beat until taken
      if (held[0] && !(ldpc_tvalid === 1'b1 && held_beat[0] === {ldpc_tdata, ldpc_tkeep, ldpc_tuser}))
        fail("ldpc beat changed or withdrawn before it was taken");
      if (held[1] && !(spill_tvalid === 1'b1 && held_beat[1] === {spill_tdata, spill_tkeep, spill_tuser}))
        fail("spill beat changed or withdrawn before it was taken");

      // Note the first valid of each allocation
      if (ldpc_tvalid === 1'b1 && !$isunknown(ldpc_tuser) && expect_queue[0][ldpc_tuser].size() > 0)
        if (allocs[expect_queue[0][ldpc_tuser][0].alloc].first_valid_cycle < 0)
          allocs[expect_queue[0][ldpc_tuser][0].alloc].first_valid_cycle = core_cycle;

      if (ldpc_tvalid === 1'b1 && ldpc_tready)
        drain_taken(0, ldpc_tdata, ldpc_tkeep, ldpc_tuser, ldpc_tlast);
      if (spill_tvalid === 1'b1 && spill_tready)
        drain_taken(1, spill_tdata, spill_tkeep, spill_tuser, spill_tlast);
      held[0] = ldpc_tvalid === 1'b1 && !ldpc_tready;
      held[1] = spill_tvalid === 1'b1 && !spill_tready;
      held_beat[0] = {ldpc_tdata, ldpc_tkeep, ldpc_tuser};
      held_beat[1] = {spill_tdata, spill_tkeep, spill_tuser};
    end else begin
      held[0] = 1'b0;
      held[1] = 1'b0;
    end

    ldpc_tready <= $urandom_range(99) < ldpc_ready_percent
                   || (core_cycle + 1 >= ldpc_pulse_first && core_cycle + 1 <= ldpc_pulse_last);
    spill_tready <= $urandom_range(99) < spill_ready_percent;
  end

  // HREADYOUT stays high while the fabric is in reset
  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    if (checking && fab_pin_history[1] == 1'b0 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout not high in fabric reset");
    fab_pin_history = {fab_pin_history[0], fab_rst_n};
  end

  // Read data is zero outside the data phase of a read
  bit ahb_read_phase = 1'b0;

  always @(posedge fab_clk) begin
    if (ahb_hready === 1'b1)
      ahb_read_phase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
  end

  always @(negedge fab_clk) begin
    if (checking && !ahb_read_phase && ahb_hrdata !== 32'h0)
      fail($sformatf("ahb_hrdata %h outside the data phase of a read", ahb_hrdata));
  end

  // AHB master
  bit ahb_locked = 1'b0;

  // Drive and sample at the falling edge, so the slave sees each phase at the next rising edge
  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    logic ready;
    logic response;
    while (ahb_locked)
      @(posedge fab_clk);
    ahb_locked = 1'b1;

    // Address phase
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ready = ahb_hreadyout;
    while (ready !== 1'b1) begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
    end

    // Data phase
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    ready = ahb_hreadyout;
    while (ready !== 1'b1) begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    @(posedge fab_clk);
    if (response !== 1'b0)
      fail($sformatf("AHB error response at %h", address));
    ahb_locked = 1'b0;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 500) begin
        fail("commit still pending after 500 polls");
        return;
      end
    end while (status[0] !== 1'b0);
  endtask

  task automatic write_stage(harq_alloc alloc);
    for (int i = 0; i < 5; i++)
      ahb_write(REG_STAGE0 + 8'(4 * i), alloc.stage(i));
  endtask

  task automatic check_stage(harq_alloc alloc);
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      ahb_read(REG_STAGE0 + 8'(4 * i), value);
      if (value !== alloc.stage(i))
        fail($sformatf("STAGE%0d reads %h after writing %h", i, value, alloc.stage(i)));
    end
  endtask

  // Commit an allocation and queue its fill and expected drain
  task automatic arm(harq_alloc alloc, bit read_back = 1'b0);
    logic [31:0] busy;
    if (!alloc.new_tx && alloc.fill_len > alloc.ncb)
      fail($sformatf("bench fill of %0d positions for Ncb %0d", alloc.fill_len, alloc.ncb));
    if (alloc.e_len % (alloc.qm * alloc.layers) != 0)
      fail($sformatf("bench E %0d is not a multiple of Qm times layers", alloc.e_len));
    alloc.expect_soft();
    expect_drain(alloc);
    note_commit(alloc);
    write_stage(alloc);
    if (read_back)
      check_stage(alloc);
    ahb_write(REG_CMD, 32'(alloc.slot));
    wait_not_pending();
    ahb_read(REG_BUSY, busy);
    if (busy[alloc.slot] !== 1'b1)
      fail($sformatf("BUSY %h once the commit of slot %0d is taken", busy, alloc.slot));
    if (alloc.new_tx)
      alloc.fill_sent = 1'b1;
    else
      alloc.fill_beats(fill_queue);
  endtask

  // Place an allocation in a free slot and region
  task automatic place(harq_alloc alloc, int max_live);
    int base;
    forever begin
      if (live_count() < max_live && free_slots.size() > 0) begin
        base = take_region(alloc.blocks());
        if (base >= 0) begin
          alloc.base = base;
          alloc.slot = free_slots.pop_front();
          return;
        end
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Give an allocation a chosen slot and the first free region
  function automatic void claim(harq_alloc alloc, int slot);
    take_slot(alloc, slot);
    alloc.base = take_region(alloc.blocks());
    if (alloc.base < 0)
      fail($sformatf("bench found no region for %s", alloc.describe()));
  endfunction

  // Give an allocation the next free slot and a free region at a random base
  function automatic void claim_random(harq_alloc alloc);
    int base;
    bit clear;
    for (int tries = 0; tries < 20; tries++) begin
      base = $urandom_range(BLOCKS - 1);
      clear = 1'b1;
      for (int b = 0; b < alloc.blocks(); b++)
        if (block_users[(base + b) % BLOCKS] != 0)
          clear = 1'b0;
      if (clear) begin
        alloc.base = base;
        mark_region(base, alloc.blocks());
        take_slot(alloc, free_slots[0]);
        return;
      end
    end
    claim(alloc, free_slots[0]);
  endfunction

  // Expect the drain of an allocation committed by hand
  function automatic void expect_armed(harq_alloc alloc);
    alloc.expect_soft();
    expect_drain(alloc);
    note_commit(alloc);
    if (alloc.new_tx)
      alloc.fill_sent = 1'b1;
    else
      alloc.fill_beats(fill_queue);
  endfunction

  // Forget an allocation whose commit was lost to a reset
  function automatic void drop_alloc(harq_alloc alloc);
    alloc.abandoned = 1'b1;
    release_alloc(alloc);
  endfunction

  function automatic void send_all(harq_alloc alloc);
    for (int g = 0; g < alloc.groups(); g++)
      alloc.group_beats(g, det_queue);
  endfunction

  task automatic wait_done(harq_alloc list[$]);
    foreach (list[i])
      while (!list[i].done && !list[i].abandoned)
        @(posedge core_clk);
  endtask

  task automatic wait_det_empty();
    while (det_queue.size() > 0 || det_loaded)
      @(posedge core_clk);
  endtask

  // Arm in order and send groups round robin over the live allocations
  task automatic run_allocs(harq_alloc plan[$], int max_live);
    harq_alloc feeding[$];
    int next_group[int];
    int armed_count;
    int fed;
    int turn;
    int pick;
    harq_alloc alloc;
    armed_count = 0;
    fed = 0;
    turn = 0;
    fork
      begin
        foreach (plan[i]) begin
          if (plan[i].slot < 0)
            place(plan[i], max_live);
          arm(plan[i]);
          next_group[plan[i].id] = 0;
          feeding.push_back(plan[i]);
          armed_count++;
        end
      end
      begin
        while (fed < plan.size()) begin
          @(posedge core_clk);
          if (det_queue.size() < 4 && feeding.size() > 0) begin
            pick = -1;
            for (int i = 0; i < feeding.size() && pick < 0; i++)
              if (feeding[(turn + i) % feeding.size()].fill_sent && may_send(feeding[(turn + i) % feeding.size()]))
                pick = (turn + i) % feeding.size();
            if (pick >= 0) begin
              alloc = feeding[pick];
              alloc.group_beats(next_group[alloc.id], det_queue);
              next_group[alloc.id]++;
              if (next_group[alloc.id] >= alloc.groups()) begin
                feeding.delete(pick);
                fed++;
              end else begin
                turn = pick + 1;
              end
            end
          end
        end
      end
    join
    wait_done(plan);
  endtask

  // Random NR-like allocation
  int graph1_zc[$] = '{16, 24, 32, 40, 48, 56, 64, 72, 80, 88, 96, 104, 112, 120};
  int graph2_zc[$] = '{16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56, 60, 64, 72, 80, 88, 96, 104, 112, 120, 128, 144, 160};

  function automatic void pick_code(harq_alloc alloc, int max_ncb, int rv);
    int graph;
    int zc;
    int filler;
    if (max_ncb < 800)
      max_ncb = 800;
    do begin
      graph = 1 + $urandom_range(1);
      zc = (graph == 1) ? graph1_zc[$urandom_range(graph1_zc.size() - 1)]
                        : graph2_zc[$urandom_range(graph2_zc.size() - 1)];
    end while (((graph == 1) ? 66 : 50) * zc > max_ncb);
    filler = $urandom_range(zc < 255 ? zc : 255);
    alloc.set_code(graph, zc, rv, filler);
  endfunction

  function automatic harq_alloc random_alloc(int qm, int layers, int e_len, int max_ncb, bit retx);
    harq_alloc alloc;
    alloc = new_alloc();
    alloc.slot = -1;
    alloc.qm = qm;
    alloc.layers = layers;
    alloc.e_len = e_len;
    alloc.new_tx = !retx;
    alloc.x1 = 31'($urandom);
    alloc.x2 = 31'($urandom);
    pick_code(alloc, max_ncb, retx ? $urandom_range(3) : 0);
    alloc.random_data();
    return alloc;
  endfunction

  // Allocation on a small buffer, E rounded up to whole groups of symbols
  function automatic harq_alloc small_alloc(int qm, int layers, int size, int filler, int symbols, bit retx);
    harq_alloc alloc;
    alloc = new_alloc();
    alloc.slot = -1;
    alloc.qm = qm;
    alloc.layers = layers;
    alloc.e_len = qm * layers * ((symbols + layers - 1) / layers);
    alloc.new_tx = !retx;
    alloc.x1 = 31'($urandom);
    alloc.x2 = 31'($urandom);
    alloc.set_small(size, filler);
    alloc.random_data();
    return alloc;
  endfunction

  function automatic int random_qm();
    return 2 * (1 + $urandom_range(3));
  endfunction

  // End of run
  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // An idle block stops its core clock and holds both input readies low
  task automatic check_clock_stopped(string when);
    wait_cycles(40);
    if (det_tready !== 1'b0 || fill_tready !== 1'b0)
      fail($sformatf("det_tready %b, fill_tready %b 40 idle cycles %s, expected 0 with the core clock stopped",
                     det_tready, fill_tready, when));
  endtask

  task automatic check_err(logic [5:0] want, string when);
    logic [31:0] value;
    wait_cycles(60);
    ahb_read(REG_ERR, value);
    if (value[5:0] !== want)
      fail($sformatf("ERR %b after %s, expected %b", value[5:0], when, want));
    if (value[5:0] != 0)
      ahb_write(REG_ERR, {26'h0, value[5:0]});
    ahb_read(REG_ERR, value);
    if (value[5:0] !== 6'h0)
      fail($sformatf("ERR %b after clearing", value[5:0]));
  endtask

  task automatic finish_run();
    logic [31:0] value;
    int armed_count;
    $display("phase: final checks");
    wait_det_empty();
    wait_cycles(200);
    armed_count = 0;
    foreach (allocs[id]) begin
      if (allocs[id].armed && !allocs[id].abandoned) begin
        armed_count++;
        if (!allocs[id].done)
          fail($sformatf("%s never drained", allocs[id].describe()));
      end
    end
    for (int port = 0; port < 2; port++)
      for (int slot = 0; slot < 32; slot++)
        if (expect_queue[port][slot].size() > 0)
          fail($sformatf("%s: %0d beats of slot %0d missing", port_name(port),
                         expect_queue[port][slot].size(), slot));
    check_err(expected_err, "the run");
    ahb_read(REG_BUSY, value);
    if (value !== 32'h0)
      fail($sformatf("BUSY %h at the end", value));
    if (compared_beats == 0 || armed_count == 0)
      fail("nothing was compared");
    $display("compared %0d drain beats of %0d allocations, %0d detector beats", compared_beats,
             completed, det_handshakes);
    end_run();
  endtask

  // Reset both domains at the start
  task automatic power_on();
    for (int slot = 0; slot < 32; slot++)
      free_slots.push_back(slot);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (12) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(8);
    checking = 1'b1;
    $display("phase: reset released");
  endtask

  // Whether the detector has taken every beat of the plan's allocations before index last
  function automatic bit sent_before(harq_alloc plan[$], int last);
    for (int i = 0; i < last; i++)
      if (plan[i].last_beat_cycle < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Workload feed as a DU drives the block. Software commits one allocation ahead of the one that the
  // detector is sending, to the first free slot, with the home ranges laid out as a ring over the pool.
  // Beats go out in commit order, and a later allocation whose fill is complete may go first only
  // where the detector-order rule allows it.
  task automatic run_stream(harq_alloc plan[$]);
    harq_alloc armed_list[$];
    harq_alloc current;
    int next_group;
    int queued;
    int pick;
    int home;
    current = null;
    next_group = 0;
    queued = 0;
    home = 0;
    fork
      begin
        foreach (plan[i]) begin
          while (!sent_before(plan, i - 1) || free_slots.size() == 0)
            @(posedge core_clk);
          plan[i].slot = free_slots.pop_front();
          plan[i].base = home;
          mark_region(plan[i].base, plan[i].blocks());
          arm(plan[i]);
          home = (home + 4 * plan[i].units()) % BLOCKS;
          armed_list.push_back(plan[i]);
        end
      end
      begin
        while (queued < plan.size()) begin
          @(posedge core_clk);
          while (det_queue.size() < 8 && (current != null || armed_list.size() > 0)) begin
            if (current == null) begin
              pick = 0;
              foreach (armed_list[i])
                if (armed_list[i].fill_sent && (i == 0 || may_send(armed_list[i]))) begin
                  pick = i;
                  break;
                end
              current = armed_list[pick];
              armed_list.delete(pick);
              next_group = 0;
            end
            current.group_beats(next_group, det_queue);
            next_group++;
            if (next_group >= current.groups()) begin
              current = null;
              queued++;
            end
          end
          feed_starved = current == null && armed_list.size() == 0;
        end
        feed_starved = 1'b0;
      end
    join
    wait_done(plan);
  endtask

  // Lifting sizes of TS 38.212 table 5.3.2-1, ascending
  int lifting_sizes[$] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 26, 28, 30, 32, 36,
                           40, 44, 48, 52, 56, 60, 64, 72, 80, 88, 96, 104, 112, 120, 128, 144, 160, 176, 192, 208,
                           224, 240, 256, 288, 320, 352, 384};

  // Code rate range of each modulation in the 256QAM MCS table
  function automatic real random_rate(int qm);
    real low;
    real high;
    case (qm)
      2: begin low = 0.12; high = 0.59; end
      4: begin low = 0.37; high = 0.64; end
      6: begin low = 0.45; high = 0.85; end
      default: begin low = 0.67; high = 0.93; end
    endcase
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // Segment one user's transport block as in TS 38.212 and queue the code blocks that end in this symbol.
  // A slot has 12 data symbols, so the symbol carries on average C/12 of the user's C code blocks.
  function automatic void add_user(ref harq_alloc plan[$], input int layers, input int prbs);
    harq_alloc alloc;
    int qm;
    real rate;
    int slot_symbols;
    int tbs;
    int graph;
    int segment_bits;
    int code_blocks;
    int info_bits;
    int block_bits;
    int rows;
    int zc;
    int blocks_here;
    int e_len;
    qm = random_qm();
    rate = random_rate(qm);
    slot_symbols = 12 * 12 * prbs;
    tbs = int'(real'(slot_symbols * layers * qm) * rate) / 8 * 8;

    // Choose the base graph and split into code blocks
    graph = (tbs <= 292 || (tbs <= 3824 && rate <= 0.67) || rate <= 0.25) ? 2 : 1;
    segment_bits = tbs + ((tbs > 3824) ? 24 : 16);
    code_blocks = 1;
    info_bits = segment_bits;
    if (segment_bits > ((graph == 1) ? 8448 : 3840)) begin
      code_blocks = (segment_bits + ((graph == 1) ? 8423 : 3815)) / ((graph == 1) ? 8424 : 3816);
      info_bits = segment_bits + 24 * code_blocks;
    end
    block_bits = (info_bits + code_blocks - 1) / code_blocks;

    // Find the smallest lifting size that holds a block
    if (graph == 1)
      rows = 22;
    else if (segment_bits > 640)
      rows = 10;
    else if (segment_bits > 560)
      rows = 9;
    else if (segment_bits > 192)
      rows = 8;
    else
      rows = 6;
    zc = 384;
    foreach (lifting_sizes[i])
      if (rows * lifting_sizes[i] >= block_bits) begin
        zc = lifting_sizes[i];
        break;
      end

    blocks_here = (code_blocks + $urandom_range(11)) / 12;
    for (int r = code_blocks - blocks_here; r < code_blocks; r++) begin
      e_len = layers * qm * ((r < code_blocks - slot_symbols % code_blocks) ? slot_symbols / code_blocks
                                                                             : slot_symbols / code_blocks + 1);
      alloc = new_alloc();
      alloc.slot = -1;
      alloc.qm = qm;
      alloc.layers = layers;
      alloc.e_len = e_len;
      alloc.new_tx = plan.size() % 10 != 9;
      alloc.x1 = 31'($urandom);
      alloc.x2 = 31'($urandom);
      alloc.set_code(graph, zc, alloc.new_tx ? 0 : 2, ((graph == 1) ? 22 : 10) * zc - block_bits, 8192);
      alloc.random_data();
      plan.push_back(alloc);
    end
  endfunction

  // Copy the code of an allocation into a new one with fresh data
  function automatic harq_alloc copy_alloc(harq_alloc from);
    harq_alloc alloc;
    alloc = new_alloc();
    alloc.slot = -1;
    alloc.qm = from.qm;
    alloc.layers = from.layers;
    alloc.e_len = from.e_len;
    alloc.new_tx = from.new_tx;
    alloc.ncb = from.ncb;
    alloc.k0 = from.k0;
    alloc.filler_start = from.filler_start;
    alloc.filler_len = from.filler_len;
    alloc.x1 = 31'($urandom);
    alloc.x2 = 31'($urandom);
    alloc.random_data();
    return alloc;
  endfunction

  // Time one stream of allocations from its first beat to its last
  task automatic measure_stream(harq_alloc plan[$], output longint llrs, output int window);
    longint total;
    total = 0;
    foreach (plan[i])
      total += plan[i].e_len;
    measure_restart();
    run_stream(plan);
    llrs = measure_llrs;
    window = measure_last - measure_first + 1;
    if (llrs != total)
      fail($sformatf("detector took %0d LLRs of %0d", llrs, total));
  endtask

  // Workload: one OFDM symbol of a loaded 16-layer, 273-PRB cell with mixed allocations.
  // Users of one to four layers share the 16 layers. In every layer group a third of the 273 PRBs (91)
  // goes to many small users of 2 to 16 PRBs each, and the other 182 to a few large users of 24 PRBs or
  // more. Each user draws a modulation evenly from QPSK to 256QAM and a code rate from that modulation's
  // MCS range. Buffers above 8,192 (BG1 Zc > 120, BG2 Zc > 160) are limited to 8,192, and every tenth
  // block is a retransmission with rv2.
  // The full-size blocks of the mix are then run again alone. The soft buffer holds them below
  // 16 E / (E + 8192) LLRs a cycle, and their rate is printed for information.
  task automatic test_workload();
    harq_alloc plan[$];
    harq_alloc full_blocks[$];
    int layers_left;
    int layers;
    int prb_left;
    int prbs;
    int users;
    int small_count;
    int ncb_bins[9];
    longint bin_llrs[9];
    int bin;
    int retx_count;
    longint total;
    longint llrs;
    int window;
    real figure;
    users = 0;
    small_count = 0;
    layers_left = 16;
    while (layers_left > 0) begin
      layers = 1 + $urandom_range(3);
      if (layers > layers_left)
        layers = layers_left;
      layers_left -= layers;

      // Small users
      prb_left = 91;
      while (prb_left > 0) begin
        prbs = 2 + $urandom_range(14);
        if (prbs > prb_left)
          prbs = prb_left;
        prb_left -= prbs;
        add_user(plan, layers, prbs);
        users++;
        small_count++;
      end

      // Large users
      prb_left = 182;
      while (prb_left > 0) begin
        prbs = 24 + $urandom_range(158);
        if (prbs > prb_left || prb_left - prbs < 24)
          prbs = prb_left;
        prb_left -= prbs;
        add_user(plan, layers, prbs);
        users++;
      end
    end

    // Report the mix of code-block sizes
    total = 0;
    retx_count = 0;
    ncb_bins = '{default: 0};
    bin_llrs = '{default: 0};
    foreach (plan[i]) begin
      bin = (plan[i].ncb == 8192) ? 8 : (plan[i].ncb - 1) / 1024;
      ncb_bins[bin]++;
      bin_llrs[bin] += plan[i].e_len;
      total += plan[i].e_len;
      if (!plan[i].new_tx)
        retx_count++;
      if (plan[i].ncb == 8192 && full_blocks.size() < 6)
        full_blocks.push_back(copy_alloc(plan[i]));
    end
    $display("phase: workload of %0d users (%0d small), %0d code blocks (%0d retransmissions), %0d LLRs", users,
             small_count, plan.size(), retx_count, total);
    for (int b = 0; b < 9; b++)
      $display("phase: Ncb %s: %0d blocks, %0.1f%% of the LLRs",
               (b == 8) ? "8192" : $sformatf("%0d-%0d", 1024 * b + 1, 1024 * (b + 1) - ((b == 7) ? 1 : 0)),
               ncb_bins[b], 100.0 * real'(bin_llrs[b]) / real'(total));

    rate_plan(plan);
    watchdog_cycles = 400000;
    measure_stream(plan, llrs, window);
    figure = real'(llrs) / real'(window);
    $display("phase: workload took %0d LLRs in %0d cycles", llrs, window);
    $display("phase: no beat offered in %0.1f%% of the window, %0.1f%% with every armed allocation fed",
             100.0 * real'(idle_at_last) / real'(window), 100.0 * real'(starved_at_last) / real'(window));
    $display("phase: %0.2f LLRs a cycle while a beat was offered", real'(llrs) / real'(window - idle_at_last));
    $display("FIGURE llr_per_cycle %0.2f", figure);
    $display("FIGURE cycles %0d", core_cycle);

    // Check that the figure rests on a window of at most one beat a cycle
    if (window < measure_beats || figure <= 0.0 || figure > 16.0)
      fail($sformatf("workload figure %0.2f from %0d LLRs and %0d beats in a window of %0d cycles", figure, llrs,
                     measure_beats, window));
    // The rate is judged against its limit by sign-off's goal on this figure
    if (figure < 10.0)
      $display("phase: workload rate %0.2f is below the specification's 10 LLRs a cycle", figure);

    if (full_blocks.size() == 0) begin
      $display("phase: no full-size code block in the mix");
      return;
    end
    $display("phase: %0d full-size code blocks alone", full_blocks.size());
    measure_stream(full_blocks, llrs, window);
    $display("large-block rate %0.2f", real'(llrs) / real'(window));
    $display("phase: %0d LLRs in %0d cycles", llrs, window);
  endtask

  // Back-to-back full beats of one long allocation at a time
  task automatic test_peak();
    harq_alloc alloc;
    harq_alloc one[$];
    int qms[3] = '{2, 4, 8};
    int layer_counts[3] = '{1, 4, 2};
    int e_lens[3] = '{12800, 9600, 9600};
    real rate;
    real qpsk_rate;
    qpsk_rate = 0.0;
    check_clock_stopped("after reset");
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        check_clock_stopped("after a drain");
      alloc = random_alloc(qms[i], layer_counts[i], e_lens[i], 8192, 1'b0);
      alloc.set_code(2, 160, 0, 0);
      one = '{alloc};
      place(alloc, 1);
      arm(alloc);
      wait_cycles(20);

      // Queue the whole allocation so the port never waits on the bench
      for (int g = 0; g < alloc.groups(); g++)
        alloc.group_beats(g, det_queue);
      measure_restart();
      wait_done(one);
      rate = real'(measure_llrs) / real'(measure_last - measure_first + 1);
      $display("phase: peak stretch Qm %0d, %0d layers: %0d LLRs in %0d cycles, %0.2f a cycle", qms[i],
               layer_counts[i], measure_llrs, measure_last - measure_first + 1, rate);
      if (i == 0)
        qpsk_rate = rate;
    end

    // One-layer QPSK puts each beat on few words, so it must run at one beat a cycle
    $display("FIGURE peak_llr_per_cycle %0.2f", qpsk_rate);
    if (qpsk_rate < 15.5)
      fail($sformatf("peak rate %0.2f, expected one full beat a cycle", qpsk_rate));
    peak_with_commits();
    peak_with_merges();
    full_behind_full();
  endtask

  // Commit other slots during a one-beat-a-cycle stream. Each commit holds the front stages for
  // one write cycle, so the stream may lose only a few cycles to each.
  task automatic peak_with_commits();
    harq_alloc alloc;
    harq_alloc one[$];
    harq_alloc armed[$];
    harq_alloc committed;
    int beats;
    int window;
    int extra;
    alloc = random_alloc(2, 1, 12800, 8192, 1'b0);
    alloc.set_code(2, 80, 0, 0);
    one = '{alloc};
    place(alloc, 1);
    arm(alloc);
    wait_cycles(20);
    for (int g = 0; g < alloc.groups(); g++)
      alloc.group_beats(g, det_queue);
    beats = det_queue.size();
    measure_restart();
    fork
      wait_done(one);
      while (det_queue.size() > 100) begin
        committed = small_alloc(2, 1, 16 + $urandom_range(48), 0, 8, 1'b0);
        place(committed, 32);
        arm(committed);
        armed.push_back(committed);
      end
    join
    window = measure_last - measure_first + 1;
    extra = window - beats;
    $display("phase: %0d commits during a stream of %0d beats, %0d cycles lost", armed.size(), beats, extra);
    if (armed.size() < 4)
      fail("too few commits during the stream");
    if (extra > 3 * armed.size() + 8)
      fail($sformatf("%0d commits cost %0d cycles of a one-beat-a-cycle stream", armed.size(), extra));

    foreach (armed[i])
      send_all(armed[i]);
    wait_done(armed);
  endtask

  // Isolated single-group allocations for every modulation and layer count
  task automatic test_latency();
    harq_alloc alloc;
    int latency;
    int worst;
    int counted;
    int layers;
    int qm;
    int size;
    worst = 0;
    counted = 0;
    for (int qm = 2; qm <= 8; qm += 2) begin
      for (int layers = 1; layers <= 4; layers++) begin
        alloc = random_alloc(qm, layers, symbols_per_beat(qm) * qm * layers, 8192, 1'b0);
        alloc.set_code(2, 40, 0, 16);
        place(alloc, 1);
        run_lone_group(alloc, latency);
        $display("phase: latency Qm %0d, %0d layers: %0d cycles", qm, layers, latency);
        if (latency > LATENCY_BOUND || latency < 1)
          fail($sformatf("latency %0d for Qm %0d, %0d layers", latency, qm, layers));
        check_group_latency(alloc, latency, worst, counted);
      end
    end

    // Short last groups with E > N'
    $display("phase: short groups that wrap a small buffer");
    for (int i = 0; i < 3; i++) begin
      alloc = short_group(short_cases[i]);
      run_lone_group(alloc, latency);
      $display("phase: short group Qm %0d, %0d layers of %0d symbols, Ncb %0d, k0 %0d at %0d: latency %0d, bank slack %0d",
               alloc.qm, alloc.layers, alloc.layer_symbols(), alloc.ncb, alloc.k0, alloc.base, latency,
               alloc.bank_slack(0));
      check_group_latency(alloc, latency, worst, counted);
    end

    // Single groups on small buffers at random bases
    $display("phase: single groups against the bound from their bank load");
    for (int i = 0; i < 48; i++) begin
      layers = 1 + $urandom_range(3);
      qm = random_qm();
      size = 16 + $urandom_range(300);
      alloc = small_alloc(qm, layers, size, $urandom_range(size / 8), symbols_per_beat(qm) * layers, 1'b0);
      alloc.base = 4 * $urandom_range((BLOCKS - alloc.blocks()) / 4);
      mark_region(alloc.base, alloc.blocks());
      take_slot(alloc, free_slots[0]);
      run_lone_group(alloc, latency);
      $display("phase: Qm %0d, %0d layers, Ncb %0d at %0d: latency %0d, bank slack %0d", qm, layers, size,
               alloc.base, latency, alloc.bank_slack(0));
      check_group_latency(alloc, latency, worst, counted);
    end

    $display("phase: %0d lone groups within the 13-cycle bound by their bank slack", counted);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Qm, layers, symbols a layer, Ncb, filler start, k0 and base of the short groups. Every one is a new
  // transmission without filler, and the formula gives it a bank slack of 0.
  int short_cases[3][7] = '{'{4, 4, 3, 21, 0, 0, 0}, '{2, 4, 6, 31, 11, 18, 108}, '{4, 4, 3, 21, 0, 7, 0}};

  function automatic harq_alloc short_group(int fields[7]);
    harq_alloc alloc;
    alloc = new_alloc();
    alloc.slot = -1;
    alloc.qm = fields[0];
    alloc.layers = fields[1];
    alloc.e_len = fields[0] * fields[1] * fields[2];
    alloc.new_tx = 1'b1;
    alloc.x1 = 31'($urandom);
    alloc.x2 = 31'($urandom);
    alloc.ncb = fields[3];
    alloc.filler_start = fields[4];
    alloc.filler_len = 0;
    alloc.k0 = fields[5];
    alloc.base = fields[6];
    alloc.random_data();
    mark_region(alloc.base, alloc.blocks());
    take_slot(alloc, free_slots[0]);
    return alloc;
  endfunction

  // Arm an allocation of one group, send the group alone and measure it
  task automatic run_lone_group(harq_alloc alloc, output int latency);
    harq_alloc one[$];
    one = '{alloc};
    arm(alloc);
    wait_cycles(40);
    alloc.group_beats(0, det_queue);
    wait_done(one);
    latency = alloc.first_valid_cycle - alloc.last_beat_cycle - 2;
    wait_cycles(30);
  endtask

  // Hold a lone group to nu + 9 cycles plus the slack of its bank load and lane register holds.
  // A group whose slack leaves it within 13 cycles is also held to 13 and counts for the figure.
  function automatic void check_group_latency(harq_alloc alloc, int latency, ref int worst, ref int counted);
    int slack;
    slack = alloc.bank_slack(0);
    if (latency > alloc.layers + 8 + slack)
      fail($sformatf("latency %0d, bound %0d + %0d for the bank load and holds (%s)", latency, alloc.layers + 8, slack,
                     alloc.describe()));
    if (slack > 5 - alloc.layers)
      return;
    counted++;
    if (latency > worst)
      worst = latency;
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency %0d over %0d with bank slack %0d (%s)", latency, LATENCY_BOUND, slack,
                     alloc.describe()));
  endfunction

  // Rows whose fold puts word 1, 1, 2, 2, 3 and 3 of the region in bank 4
  // The fold is that of harq_pkg::bank_of (row bits 4 to 6 and 0 and 2), not r[2:0] ^ r[5:3].
  // Each base is a multiple of 4 whose row folds as the base revision's rows 17, 19, 49, 51, 16 and 18 did,
  // so the home unit keeps the bank of every word.
  int lane9_bases[6] = '{20, 28, 52, 60, 16, 24};

  // N', symbols and base row of the 256QAM merge cases. Bases that were not a multiple of 4 are rounded
  // down to one, which is the row that the home unit gives them.
  int merge_cases[12][3] = '{'{347, 1012, 40}, '{396, 1076, 112}, '{392, 1007, 100}, '{370, 1081, 8},
                             '{393, 1012, 120}, '{381, 1035, 24}, '{304, 853, 28}, '{342, 795, 52},
                             '{327, 945, 0}, '{385, 1120, 100}, '{346, 965, 36}, '{379, 908, 68}};

  // N' and base row of the 256QAM cases whose rows sit a block apart
  int block_rows[6][2] = '{'{512, 16}, '{536, 64}, '{560, 16}, '{576, 48}, '{584, 32}, '{600, 64}};

  // Row whose word 0 is in bank 4
  localparam int BANK4_ROW = 48;

  // Lane 9 on the earlier group of its word in every place of bank 4's queue
  // Each round starts from a core reset, so both rounds open the same entries, and the one-word
  // allocation of the second moves bank 4's later entries one place on. The first round meets the
  // earlier group in five of the six places, the second in the other five. Every LLR of the lane 9
  // blocks descrambles to 2, so a group merged into a byte that is already taken shows as 2 where the
  // sum is 4.
  task automatic lane9_every_place();
    harq_alloc plan[$];
    harq_alloc alloc;
    int groups;
    if (row_fold(BANK4_ROW) != 4)
      fail("bench case: the one-word allocation is not in bank 4");
    for (int round = 0; round < 2; round++) begin
      $display("phase: lane 9 on a queued entry of its word after a core reset, bank 4 moved by %0d", round);

      // Empty the queues
      @(negedge core_clk);
      core_rst_n = 1'b0;
      drain_check = 1'b0;
      wait_cycles(6);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      drain_check = 1'b1;
      wait_cycles(10);

      // Open one entry in bank 4
      if (round > 0) begin
        alloc = small_alloc(2, 1, 8, 0, 4, 1'b0);
        alloc.small_values(3, 0);
        alloc.base = BANK4_ROW;
        mark_region(alloc.base, 1);
        take_slot(alloc, free_slots[0]);
        plan = '{alloc};
        run_allocs(plan, 1);
      end

      // Lane 9 blocks and two 256QAM blocks of fixed size
      plan = '{};
      for (int i = 0; i < 6; i++) begin
        alloc = small_alloc(4, 1, 16 + 8 * i, 0, 89 + 44 * i, 1'b0);
        alloc.make_scramble();
        foreach (alloc.llr[n])
          alloc.llr[n] = alloc.scramble[n] ? -2 : 2;
        alloc.base = lane9_bases[i];
        mark_region(alloc.base, 1);
        take_slot(alloc, free_slots[0]);
        plan.push_back(alloc);
      end
      for (int i = 0; i < 2; i++) begin
        alloc = small_alloc(8, 1, 600 + 100 * i, 0, 664 + 100 * i, 1'b0);
        alloc.small_values(3, 0);
        claim(alloc, free_slots[0]);
        plan.push_back(alloc);
      end

      // Arm all, then send group by group in plan order
      foreach (plan[i])
        arm(plan[i]);
      groups = 0;
      foreach (plan[i])
        if (plan[i].groups() > groups)
          groups = plan[i].groups();
      for (int g = 0; g < groups; g++)
        foreach (plan[i])
          if (g < plan[i].groups())
            plan[i].group_beats(g, det_queue);
      wait_done(plan);
    end
  endtask

  // Repetition, saturation and ordering within a beat
  task automatic test_repetition();
    harq_alloc plan[$];
    harq_alloc alloc;
    int n;
    int k;

    // First beat waits at the port and hits the first filled word as the slot turns active
    $display("phase: first beat on the first filled word as the fill ends");
    alloc = random_alloc(2, 1, 400, 8192, 1'b1);
    alloc.set_code(2, 16, 0, 0);
    alloc.fill_len = 16;
    foreach (alloc.fill[p])
      alloc.fill[p] = byte'(1 + $urandom_range(99));
    foreach (alloc.llr[i])
      if (alloc.llr[i] == 0)
        alloc.llr[i] = 1;
    plan = '{alloc};
    place(alloc, 1);
    arm(alloc);
    send_all(alloc);
    wait_done(plan);
    plan = '{};

    // 256QAM, lanes 0 and 7 (and 8 and 15) of every beat on one soft value
    for (int layers = 1; layers <= 2; layers++) begin
      alloc = random_alloc(8, layers, 4112, 8192, 1'b1);
      alloc.set_code(2, 72, 0, 2);
      alloc.random_data();
      alloc.make_scramble();
      for (int symbol = 0; symbol < 514; symbol++) begin
        n = symbol * 8;
        alloc.llr[n] = alloc.scramble[n] ? 100 : -100;
        alloc.llr[n + 7] = alloc.scramble[n + 7] ? -100 : 100;
        alloc.fill[alloc.position(n)] = 100;
        if (alloc.position(n) != alloc.position(n + 7))
          fail("model puts lanes 0 and 7 apart");
      end
      plan.push_back(alloc);
    end

    // QPSK, E twice the non-filler length from position 4
    alloc = random_alloc(2, 1, 1584, 8192, 1'b1);
    alloc.set_code(2, 16, 0, 8);
    alloc.k0 = 4;
    alloc.random_data();
    alloc.make_scramble();
    for (n = 0; n < alloc.e_len; n += 2) begin
      alloc.llr[n] = alloc.scramble[n] ? -60 : 60;
      alloc.llr[n + 1] = alloc.scramble[n + 1] ? 60 : -60;
      alloc.fill[alloc.position(n)] = byte'(100 + $urandom_range(27));
    end
    plan.push_back(alloc);

    // 16QAM, four layers, four LLRs on every value
    alloc = random_alloc(4, 4, 3072, 8192, 1'b0);
    alloc.set_code(2, 16, 0, 32);
    alloc.e_len = 4 * alloc.non_filler() / 16 * 16;
    alloc.random_data();
    plan.push_back(alloc);
    $display("phase: repetition with %0d allocations", plan.size());
    run_allocs(plan, 4);

    // Check the documented case against the model
    alloc = plan[0];
    k = alloc.position(0);
    if (alloc.combined[k] != 100)
      fail($sformatf("model gives %0d for old 100, L0 -100, L7 +100", alloc.combined[k]));

    // 16QAM on 16 to 56 values, where lane 9 alone forms a later write group of its word at byte 7,
    // with that word in bank 4. Two 256QAM blocks alternate with them and open four entries a beat in
    // one bank, so bank 4 still holds the entry of the group before lane 9 when lane 9 asks.
    for (int round = 0; round < 3; round++) begin
      plan = '{};
      for (int i = 0; i < 6; i++) begin
        alloc = small_alloc(4, 1, 16 + 8 * i, 0, 89 + 44 * i, 1'b0);
        alloc.small_values(20, 0);
        alloc.base = lane9_bases[i];
        mark_region(alloc.base, 1);
        take_slot(alloc, free_slots[0]);
        plan.push_back(alloc);
      end
      for (int i = 0; i < 2; i++) begin
        n = 512 + $urandom_range(388);
        alloc = small_alloc(8, 1, n, 0, n + 64, 1'b0);
        alloc.small_values(3, 0);
        claim(alloc, free_slots[0]);
        plan.push_back(alloc);
      end
      $display("phase: lane 9 alone in a later write group beside 256QAM rows a block apart, round %0d", round);
      run_allocs(plan, 8);
    end

    // 256QAM where three or more rows of a beat meet words of one bank that the beat before also wrote,
    // so several groups want to merge into one bank in a cycle
    for (int set = 0; set < 2; set++) begin
      plan = '{};
      for (int i = 6 * set; i < 6 * set + 6; i++) begin
        alloc = small_alloc(8, 1, merge_cases[i][0], 0, merge_cases[i][1], 1'b0);
        alloc.small_values(3, 0);
        alloc.base = merge_cases[i][2];
        mark_region(alloc.base, alloc.blocks());
        take_slot(alloc, free_slots[0]);
        plan.push_back(alloc);
      end
      $display("phase: several merges into one bank in a cycle, set %0d", set);
      foreach (plan[i])
        arm(plan[i]);
      foreach (plan[i])
        send_all(plan[i]);
      wait_done(plan);
    end

    // 256QAM with E / Qm = N' + 64 puts the eight interleaver rows of a beat one block apart on one
    // word offset, so four rows meet one bank and the next three beats merge into their entries
    $display("phase: 256QAM rows a block apart, four merges into one bank");
    foreach (block_rows[i]) begin
      n = block_rows[i][0];
      alloc = small_alloc(8, 1, n, 0, n + 64, 1'b0);
      alloc.small_values(3, 0);
      alloc.base = block_rows[i][1];
      mark_region(alloc.base, alloc.blocks());
      take_slot(alloc, free_slots[0]);
      plan = '{alloc};
      run_allocs(plan, 1);
    end

    // Tiny buffers put one value on many lanes of a beat, and N' from 128 to 255 many times over
    // gives strides that the divider reduces in every step
    for (int round = 0; round < 3; round++) begin
      plan = '{};
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 0) begin
          n = 4 + $urandom_range(40);
          alloc = small_alloc(random_qm(), 1 + $urandom_range(3), n, $urandom_range(n / 4),
                              n * (1 + $urandom_range(5)), i % 2 == 1);
        end else begin
          n = 128 + $urandom_range(119);
          alloc = small_alloc((i % 3 == 1) ? 8 : random_qm(), 1 + $urandom_range(3), n + 8, $urandom_range(8),
                              n * (1 + $urandom_range(3)), i % 2 == 1);
        end
        alloc.small_values(3, 40);
        claim_random(alloc);
        plan.push_back(alloc);
      end
      $display("phase: %0d allocations on small buffers, many LLRs on every value", plan.size());
      foreach (plan[i])
        arm(plan[i]);
      foreach (plan[i])
        send_all(plan[i]);
      wait_done(plan);
    end

    lane9_every_place();
  endtask

  // Short last groups and two back-to-back QPSK blocks
  task automatic test_short();
    harq_alloc plan[$];
    harq_alloc first;
    harq_alloc second;
    int cases[4][3] = '{'{2, 2, 404}, '{4, 3, 516}, '{6, 2, 492}, '{8, 4, 992}};

    first = random_alloc(2, 1, 1002, 8192, 1'b0);
    first.set_code(2, 24, 0, 10);
    second = random_alloc(2, 1, 1002, 8192, 1'b0);
    second.set_code(2, 24, 0, 10);
    place(first, 8);
    place(second, 8);
    arm(first);
    arm(second);
    $display("phase: two QPSK blocks of E 1002 back to back");
    for (int g = 0; g < first.groups(); g++)
      first.group_beats(g, det_queue);
    for (int g = 0; g < second.groups(); g++)
      second.group_beats(g, det_queue);
    plan = '{first, second};
    wait_done(plan);

    plan = '{};
    for (int i = 0; i < 4; i++)
      for (int retx = 0; retx < 2; retx++)
        plan.push_back(random_alloc(cases[i][0], cases[i][1], cases[i][2], 3000, retx == 1));
    $display("phase: short last groups for every modulation");
    run_allocs(plan, 8);
    home_unit_held();
  endtask

  // Slots interleaved beat by beat and group by group
  task automatic test_interleave();
    harq_alloc plan[$];
    harq_alloc a;
    harq_alloc b;
    int groups;
    a = random_alloc(2, 1, 3200, 4200, 1'b0);
    b = random_alloc(4, 1, 3200, 4000, 1'b1);
    place(a, 8);
    place(b, 8);
    arm(a);
    arm(b);
    while (!b.fill_sent)
      @(posedge core_clk);
    wait_cycles(20);
    $display("phase: single-layer slots %0d and %0d alternating by beat", a.slot, b.slot);
    groups = (a.groups() > b.groups()) ? a.groups() : b.groups();
    for (int g = 0; g < groups; g++) begin
      if (g < a.groups())
        a.group_beats(g, det_queue);
      if (g < b.groups())
        b.group_beats(g, det_queue);
    end
    plan = '{a, b};
    wait_done(plan);

    plan = '{};
    for (int user = 0; user < 4; user++)
      plan.push_back(random_alloc(2 * (user + 1), 4, 4 * 48 * (user + 3), 4200, user == 1));
    $display("phase: four four-layer users alternating by group");
    run_allocs(plan, 4);

    run_every_slot(1'b0);
    run_every_slot(1'b1);
    refill_every_slot();
    two_fit_in_pool();
    later_beat_held();
  endtask

  // Fill every slot twice in a row, so that each second fill follows one of its own slot
  task automatic refill_every_slot();
    harq_alloc alloc;
    harq_alloc one[$];
    $display("phase: two fills in a row for every slot");
    for (int slot = 0; slot < 32; slot++) begin
      for (int turn = 0; turn < 2; turn++) begin
        alloc = small_alloc(random_qm(), 1, 64 + $urandom_range(60), $urandom_range(8), 20 + $urandom_range(20), 1'b1);
        claim(alloc, slot);
        one = '{alloc};
        arm(alloc);
        send_all(alloc);
        wait_done(one);
      end
    end
  endtask

  // Arm all 32 slots, fills one slot after another, then groups round robin over every slot
  task automatic run_every_slot(bit descending);
    harq_alloc plan[$];
    harq_alloc alloc;
    logic [31:0] value;
    int groups;
    int slot;
    if (descending)
      $display("phase: every slot busy, armed from slot 31 down");
    else
      $display("phase: every slot busy, armed from slot 0 up");
    for (int i = 0; i < 32; i++) begin
      slot = descending ? 31 - i : i;
      alloc = small_alloc(random_qm(), 1 + $urandom_range(3), 80 + $urandom_range(100),
                          $urandom_range(12), 40 + $urandom_range(60), i % 4 != 1);
      claim(alloc, slot);
      plan.push_back(alloc);
    end

    // Hold the fills until every slot is armed, so each fill runs with later slots waiting for theirs
    fill_gap_percent = 100;
    foreach (plan[i])
      arm(plan[i]);

    // Read BUSY with every slot armed and none yet fed
    ahb_read(REG_BUSY, value);
    if (value !== 32'hffff_ffff)
      fail($sformatf("BUSY %h with every slot armed", value));
    fill_gap_percent = 0;

    groups = 0;
    foreach (plan[i])
      if (plan[i].groups() > groups)
        groups = plan[i].groups();
    for (int g = 0; g < groups; g++)
      foreach (plan[i])
        if (g < plan[i].groups())
          plan[i].group_beats(g, det_queue);
    wait_done(plan);
  endtask

  // Start a fill as a long drain starts, so that fill words wait behind drain reads
  task automatic fill_beside_drain(int delay, int gap);
    harq_alloc drained;
    harq_alloc filled;
    harq_alloc plan[$];
    int stalled;
    drained = random_alloc(2, 1, 4800, 8192, 1'b0);
    drained.set_code(2, 80, 2, 0);
    filled = random_alloc(4, 1, 400, 8192, 1'b1);
    filled.set_code(2, 80, 0, 0);
    place(drained, 8);
    place(filled, 8);
    arm(drained);
    send_all(drained);
    fill_gap_percent = 100;
    arm(filled);
    while (drained.first_valid_cycle < 0)
      @(posedge core_clk);
    wait_cycles(delay);
    fill_gap_percent = gap;
    send_all(filled);
    plan = '{drained, filled};
    stalled = 0;
    while (!filled.fill_sent) begin
      @(posedge core_clk);
      if (fill_tvalid && fill_tready !== 1'b1)
        stalled++;
    end
    $display("phase: fill %0d cycles after the drain start, %0d%% gaps, %0d cycles not ready", delay, gap, stalled);
    fill_gap_percent = 0;
    wait_done(plan);
  endtask

  // ldpc and spill stalled separately
  task automatic test_backpressure();
    harq_alloc plan[$];
    harq_alloc alloc;
    harq_alloc retx;

    $display("phase: fill beside a full-length drain");
    for (int delay = 0; delay < 4; delay++)
      fill_beside_drain(delay, 0);
    for (int round = 0; round < 4; round++)
      fill_beside_drain(round, 30);

    // Last beat shares a word with the beat before it, drained at once
    $display("phase: last QPSK beat adds to a word of the beat before it");
    alloc = random_alloc(2, 1, 1000, 8192, 1'b0);
    alloc.set_code(2, 24, 0, 0);
    alloc.make_scramble();
    for (int n = alloc.e_len - 32; n < alloc.e_len; n++)
      alloc.llr[n] = alloc.scramble[n] ? -40 : 40;
    if (alloc.position(alloc.e_len - 9) / 8 != alloc.position(alloc.e_len - 1) / 8)
      fail("bench case: last two beats do not share a word");
    plan = '{alloc};
    place(alloc, 1);
    arm(alloc);
    send_all(alloc);
    wait_done(plan);

    // Detector beats and fill offered as soon as pending clears, while the slots arm
    $display("phase: beats and fill sent while the slots arm");
    alloc = random_alloc(4, 2, 4 * 2 * 100, 3000, 1'b0);
    retx = random_alloc(8, 1, 8 * 300, 3000, 1'b1);
    place(alloc, 8);
    place(retx, 8);
    arm(alloc);
    send_all(alloc);
    arm(retx);
    send_all(retx);
    plan = '{alloc, retx};
    wait_done(plan);
    plan = '{};
    for (int i = 0; i < 8; i++)
      plan.push_back(random_alloc(random_qm(), 1 + $urandom_range(3), 0, 3000, i % 3 == 1));
    foreach (plan[i]) begin
      plan[i].e_len = plan[i].qm * plan[i].layers * (100 + $urandom_range(200));
      plan[i].random_data();
    end
    det_gap_percent = 20;
    fill_gap_percent = 30;
    fork
      run_allocs(plan, 4);
      begin
        $display("phase: ldpc stalled, spill ready");
        ldpc_ready_percent = 0;
        spill_ready_percent = 100;
        wait_cycles(1500);
        $display("phase: spill stalled, ldpc ready");
        ldpc_ready_percent = 100;
        spill_ready_percent = 0;
        wait_cycles(1500);
        $display("phase: both ready at random");
        ldpc_ready_percent = 60;
        spill_ready_percent = 35;
        wait_cycles(500);
        $display("phase: ingress disabled through CTRL");
        ahb_write(REG_CTRL, 32'h0);
        wait_cycles(6);
        for (int i = 0; i < 200; i++) begin
          @(posedge core_clk);
          if (det_tready !== 1'b0)
            fail("det_tready high with ingress disabled");
        end
        ahb_write(REG_CTRL, 32'h1);
      end
    join
    ldpc_ready_percent = 100;
    spill_ready_percent = 100;
    det_gap_percent = 0;
    fill_gap_percent = 0;
    fill_behind_drain();
    fill_home_after_later_commits();
    fill_asks_again();
    fill_after_dropped_beat();
    beat_held_through_fill();
  endtask

  // New transmissions that start past position 0 and regions that wrap the buffer
  task automatic test_k0();
    harq_alloc plan[$];
    harq_alloc alloc;
    alloc = random_alloc(2, 2, 6000, 8192, 1'b0);
    alloc.set_code(2, 160, 2, 40);
    alloc.base = 0;
    alloc.slot = 5;
    mark_region(alloc.base, alloc.blocks());
    take_slot(alloc, alloc.slot);
    $display("phase: BG2 Zc 160 rv2 k0 %0d E 6000 new transmission", alloc.k0);
    plan.push_back(alloc);
    run_allocs(plan, 1);
    plan.delete();

    alloc = random_alloc(6, 3, 3006, 8192, 1'b0);
    alloc.set_code(1, 64, 3, 20);
    alloc.base = 100;
    alloc.slot = 9;
    mark_region(alloc.base, alloc.blocks());
    take_slot(alloc, alloc.slot);
    plan.push_back(alloc);
    alloc = random_alloc(4, 1, 2400, 8192, 1'b0);
    alloc.set_code(2, 40, 0, 24);
    plan.push_back(alloc);
    alloc = random_alloc(8, 2, 1600, 8192, 1'b0);
    alloc.set_code(2, 24, 0, 0);
    plan.push_back(alloc);
    $display("phase: rv3 across the buffer end, wrapped and shortened new transmissions");
    run_allocs(plan, 4);

    // BG1, K' 2872, Zc 144 gives 296 filler bits, with the buffer limited to 6336
    plan = '{};
    alloc = random_alloc(4, 2, 4000, 8192, 1'b0);
    alloc.set_code(1, 144, 2, 296, 6336);
    plan.push_back(alloc);
    alloc = random_alloc(6, 1, 3000, 8192, 1'b0);
    alloc.set_code(1, 144, 0, 296, 6336);
    plan.push_back(alloc);
    alloc = random_alloc(2, 2, 8000, 8192, 1'b1);
    alloc.set_code(1, 144, 3, 296, 6336);
    plan.push_back(alloc);
    $display("phase: filler of 296 at %0d, rv2, shortened rv0 and rv3 retransmission", plan[0].filler_start);
    run_allocs(plan, 1);
    unwritten_units();
  endtask

  // Error cases, each alone, with live traffic beside it
  task automatic test_errors();
    harq_alloc live;
    harq_alloc other;
    harq_alloc plan[$];
    harq_alloc one[$];
    logic [31:0] value;
    int idle_slot;
    beat_t beat;

    stray_beats();

    live = random_alloc(4, 2, 2400, 3000, 1'b0);
    place(live, 8);
    arm(live);
    $display("phase: commit to a busy slot");
    other = random_alloc(2, 1, 800, 3000, 1'b0);
    other.slot = live.slot;
    other.base = 64;
    write_stage(other);
    ahb_write(REG_CMD, 32'(live.slot));
    wait_not_pending();
    check_err(6'b001000, "commit to a busy slot");
    allocs.delete(other.id);

    $display("phase: beats for an idle slot");
    idle_slot = free_slots[0];
    for (int g = 0; g < live.groups(); g++) begin
      live.group_beats(g, det_queue);
      if (g == 3) begin
        beat = live.det_beat(0, 0, 1'b0);
        beat.user = {2'b00, 5'(idle_slot)};
        beat.llrs = 0;
        det_queue.push_back(beat);
      end
    end
    one = '{live};
    wait_done(one);
    check_err(6'b000001, "beats for an idle slot");

    $display("phase: staging write and command while pending");
    live = random_alloc(2, 1, 1200, 3000, 1'b0);
    place(live, 8);
    live.expect_soft();
    expect_drain(live);
    note_commit(live);
    live.fill_sent = 1'b1;
    write_stage(live);
    ahb_write(REG_CMD, 32'(live.slot));
    ahb_write(REG_STAGE0, ~live.stage(0));
    ahb_write(REG_CMD, 32'(free_slots[0]));
    ahb_read(REG_STAGE0, value);
    if (value[30:0] !== live.stage(0)[30:0])
      fail($sformatf("STAGE0 %h changed by a write while pending", value));
    wait_not_pending();
    check_err(6'b010000, "writes while pending");
    ahb_read(REG_BUSY, value);
    if (value[free_slots[0]] !== 1'b0 || value[live.slot] !== 1'b1)
      fail($sformatf("BUSY %h after a dropped command", value));
    ahb_read(REG_CMD, value);
    if (value[4:0] !== 5'(live.slot))
      fail($sformatf("CMD reads slot %0d after a dropped command", value[4:0]));

    $display("phase: layer order violation");
    other = random_alloc(6, 3, 6 * 3 * 40, 3000, 1'b0);
    place(other, 8);
    arm(other);
    beat = other.det_beat(0, 1, 1'b0);
    beat.llrs = 0;
    det_queue.push_back(beat);
    for (int g = 0; g < other.groups(); g++) begin
      other.group_beats(g, det_queue);
      if (g == 0)
        for (int g2 = 0; g2 < live.groups(); g2++)
          live.group_beats(g2, det_queue);
    end
    one = '{live, other};
    wait_done(one);
    check_err(6'b100000, "a layer order violation");

    $display("phase: LLRs beyond E");
    live = random_alloc(4, 2, 4 * 2 * 41, 3000, 1'b0);
    place(live, 8);
    arm(live);
    for (int g = 0; g < live.groups(); g++)
      for (int layer = 0; layer < live.layers; layer++)
        det_queue.push_back(live.det_beat(g, layer, g == live.groups() - 1));
    one = '{live};
    wait_done(one);
    check_err(6'b000010, "LLRs beyond E");

    $display("phase: fill for a slot not in FILL");
    live = random_alloc(8, 1, 1600, 3000, 1'b0);
    place(live, 8);
    arm(live);
    beat.data = {4{32'h7f7f7f7f}};
    beat.keep = '1;
    beat.user = 7'(live.slot);
    beat.last = 1'b1;
    beat.alloc = 0;
    beat.llrs = 0;
    fill_queue.push_back(beat);
    beat.user = 7'(free_slots[0]);
    fill_queue.push_back(beat);
    wait_cycles(40);
    for (int g = 0; g < live.groups(); g++)
      live.group_beats(g, det_queue);
    other = random_alloc(4, 1, 1600, 3000, 1'b1);
    plan = '{other};
    run_allocs(plan, 8);
    one = '{live};
    wait_done(one);
    check_err(6'b000100, "fill beats for slots not in FILL");
    fill_beat_after_last(small_alloc(2, 1, 512, 0, 100, 1'b1), 200, 0, "in a mapped unit");
    fill_beat_after_last(small_alloc(2, 1, 512, 0, 100, 1'b1), 200, 1, "in a mapped unit");
    fill_beat_after_last(full_alloc(2, 1, 400, 1'b1), 8192, 0, "past position 8,191");
    fill_beat_after_last(small_alloc(2, 1, 1536, 0, 100, 1'b1), 1536, 0, "past the last of six units");

    // A0 B0 C0 A1 B1 C1: B0 and C0 each discard the open group, A1 and B1 are dropped, C1 completes C
    $display("phase: groups of three allocations interleaved by layer");
    // Three buffers of up to 41 blocks fit in the 128 blocks together, since none is released before the end
    plan = '{};
    for (int i = 0; i < 3; i++) begin
      other = random_alloc(4, 2, 4 * 2 * 4 * 3, 2600, 1'b0);
      place(other, 8);
      arm(other);
      plan.push_back(other);
      $display("phase: %s", other.describe());
    end

    // Let every slot reach ACTIVE, so no layer 0 beat is held
    wait_cycles(70);
    for (int layer = 0; layer < 2; layer++)
      foreach (plan[i]) begin
        beat = plan[i].det_beat(0, layer, 1'b0);
        if (i < 2)
          beat.llrs = 0;
        det_queue.push_back(beat);
      end

    // Resend the two lost groups. A discarded group leaves its slot as it was, so each descrambles from the start.
    plan[0].group_beats(0, det_queue);
    plan[1].group_beats(0, det_queue);
    for (int g = 1; g < 3; g++)
      foreach (plan[i])
        plan[i].group_beats(g, det_queue);
    wait_done(plan);
    check_err(6'b100000, "interleaved groups");

    beyond_e_after_drain();
    stale_group_into_fill();
    stale_group_into_commit(1'b1);
    stale_group_into_commit(1'b0);
  endtask

  // A group past E is left open while its slot drains, and the slot is committed again. Once STATUS reads 0,
  // the group's last layer comes, and then the beats of the new allocation. The layer belongs to the old
  // allocation, so it must be dropped with ERR[1], and the new allocation must drain as its own beats give.
  // The new allocation is a new transmission, or a retransmission whose fill waits until the layer is taken.
  // The retransmission's layer comes 40 cycles after the commit, once the slot holds its new count.
  task automatic stale_group_into_commit(bit new_tx);
    harq_alloc target;
    harq_alloc next;
    harq_alloc plan[$];
    beat_t beat;
    string kind;
    int fills_before;
    kind = new_tx ? "new transmission" : "retransmission, ahead of its fill";
    $display("phase: group past E left open through a drain, continued behind a new commit of its slot as a %s",
             kind);
    target = small_alloc(2, 2, 4096, 0, 32, 1'b0);
    target.k0 = 0;
    claim(target, free_slots[0]);
    arm(target);
    wait_cycles(40);
    send_all(target);
    beat = target.det_beat(2, 0, 1'b1);
    beat.alloc = 0;
    beat.llrs = 0;
    det_queue.push_back(beat);
    plan = '{target};
    wait_done(plan);

    next = small_alloc(8, 3, new_tx ? 2048 : 900, 0, 48, !new_tx);
    take_slot(next, target.slot);
    next.base = take_region(next.blocks());
    fill_gap_percent = 100;
    fill_taken_at.delete();
    det_taken_at.delete();
    port_trace = 1'b1;
    arm(next);
    if (!new_tx)
      wait_cycles(40);
    beat = target.det_beat(2, 1, 1'b1);
    beat.alloc = 0;
    beat.llrs = 0;
    det_queue.push_back(beat);
    while (det_taken_at.size() < 1)
      @(posedge core_clk);
    fills_before = fill_taken_at.size();
    fill_gap_percent = 0;
    if (!new_tx)
      while (!next.fill_sent)
        @(posedge core_clk);
    $display("phase: layer 1 of the open group taken at cycle %0d, %0d fill beats taken by then", det_taken_at[0],
             fills_before);
    port_trace = 1'b0;
    wait_cycles(40);
    send_all(next);
    plan = '{next};
    wait_done(plan);
    check_err(6'b000010, {"a group past E continued behind a new commit of its slot as a ", kind});
  endtask

  // A group past E is left open while its slot drains, and the slot is committed again as a retransmission.
  // The group's later layers arrive while the new fill is under way. They belong to the old allocation, so
  // they must be dropped with ERR[1] and leave the new buffer as filled.
  task automatic stale_group_into_fill();
    harq_alloc target;
    harq_alloc filled;
    harq_alloc plan[$];
    beat_t beat;
    $display("phase: group past E left open through a drain, continued while the slot fills again");
    target = small_alloc(2, 4, 4096, 0, 96, 1'b0);
    claim(target, free_slots[0]);
    arm(target);
    wait_cycles(40);
    send_all(target);
    beat = target.det_beat(3, 0, 1'b1);
    beat.alloc = 0;
    beat.llrs = 0;
    det_queue.push_back(beat);
    plan = '{target};
    wait_done(plan);

    // Commit the slot again and send the open group's other layers once its fill has begun
    filled = small_alloc(2, 1, 512, 0, 100, 1'b1);
    filled.k0 = 0;
    take_slot(filled, target.slot);
    filled.base = take_region(filled.blocks());
    fill_gap_percent = 100;
    fill_taken_at.delete();
    det_taken_at.delete();
    port_trace = 1'b1;
    arm(filled);
    fill_gap_percent = 0;
    while (fill_taken_at.size() < 4)
      @(posedge core_clk);
    for (int layer = 1; layer < 4; layer++) begin
      beat = target.det_beat(3, layer, 1'b1);
      beat.alloc = 0;
      beat.llrs = 0;
      det_queue.push_back(beat);
    end
    while (!filled.fill_sent)
      @(posedge core_clk);
    $display("phase: layers 1 to 3 of the open group taken from cycle %0d, fill from %0d to %0d", det_taken_at[0],
             fill_taken_at[0], fill_taken_at[fill_taken_at.size() - 1]);
    port_trace = 1'b0;
    wait_cycles(40);
    send_all(filled);
    plan = '{filled};
    wait_done(plan);
    check_err(6'b000010, "a group past E continued while its slot fills again");
  endtask

  // A fill beat sent after the beat with fill_tlast must be dropped with ERR[2] and leave the buffer as it was.
  // With no idle cycle or one, the slot is still in FILL when the beat reaches the head. Behind a fill of all
  // 512 beats the beat counter has wrapped to unit 0, and behind a fill to the last of fewer units the beat is
  // past the slot's units.
  task automatic fill_beat_after_last(harq_alloc filled, int fill_len, int gap, string where);
    harq_alloc plan[$];
    beat_t extra;
    $display("phase: fill beat %0d idle cycles behind fill_tlast, Ncb %0d filled to %0d, %s", gap, filled.ncb,
             fill_len, where);
    filled.fill_len = fill_len;
    fill_gap_percent = 100;
    commit_home(filled, 0);
    extra.data = {16{8'd100}};
    extra.keep = '1;
    extra.user = 7'(filled.slot);
    extra.last = 1'b0;
    extra.alloc = 0;
    extra.llrs = 0;

    // Queue the extra beat behind the fill, or once the fill's last beat is taken
    if (gap == 0)
      fill_queue.push_back(extra);
    fill_gap_percent = 0;
    if (gap > 0) begin
      do
        @(negedge core_clk);
      while (!filled.fill_sent);
      repeat (gap - 1) @(negedge core_clk);
      fill_queue.push_back(extra);
    end
    wait_cycles(100);

    send_all(filled);
    plan = '{filled};
    wait_done(plan);
    check_err(6'b000100, $sformatf("a fill beat %0d idle cycles behind fill_tlast, %s", gap, where));
  endtask

  // Beats past E that leave P2 after every slot is IDLE must still hold the core clock.
  // With ldpc_tready low, three drains fill the drain queue, so the last beat of a four-layer allocation
  // waits in the lane register. Twelve beats past its E queue behind it: one in the other lane buffer, one
  // each in P3, P2 and P1, and two whole groups in the layer buffer.
  task automatic beyond_e_after_drain();
    harq_alloc plan[$];
    harq_alloc target;
    beat_t beat;
    int release_cycle;
    int fall;

    $display("phase: LLRs beyond E leaving after every slot drains");
    ldpc_ready_percent = 0;
    plan.push_back(small_alloc(2, 1, 64, 0, 32, 1'b0));
    plan.push_back(small_alloc(2, 1, 16, 0, 8, 1'b0));
    plan.push_back(small_alloc(2, 1, 16, 0, 8, 1'b0));
    target = small_alloc(2, 4, 16, 0, 32, 1'b0);
    plan.push_back(target);
    foreach (plan[i]) begin
      place(plan[i], 8);
      arm(plan[i]);
    end
    wait_cycles(40);

    // Queue every allocation, then three groups past the target's E
    foreach (plan[i])
      send_all(plan[i]);
    for (int g = 0; g < 3; g++)
      for (int layer = 0; layer < target.layers; layer++) begin
        beat = target.det_beat(0, layer, 1'b0);
        beat.last = 1'b0;
        beat.llrs = 0;
        det_queue.push_back(beat);
      end
    wait_det_empty();
    wait_cycles(60);
    if (det_tready !== 1'b1)
      fail("det_tready low while the drains are held");

    // Release the drains and wait for the readies to fall
    ldpc_ready_percent = 100;
    do
      @(posedge core_clk);
    while (ldpc_tready !== 1'b1);
    release_cycle = core_cycle;
    fall = -1;
    for (int k = 0; k < 80 && fall < 0; k++) begin
      if (det_tready !== 1'b1)
        fall = core_cycle;
      else
        @(posedge core_clk);
    end
    wait_done(plan);
    $display("phase: readies fall %0d cycles after the release, %0d after the last drain handshake",
             fall - release_cycle, fall - last_drain_cycle);

    // The two groups in the layer buffer leave it one beat a cycle from the release at the earliest, so the
    // last beat past E is in P2 no earlier than nine cycles after the release. Its error event holds the
    // clock for the 24 cycles after that.
    if (fall < 0)
      fail("readies still high 80 cycles after the release of the drains");
    else if (fall - release_cycle < 34)
      fail($sformatf("readies fell %0d cycles after the release, within 24 cycles of the last beat past E",
                     fall - release_cycle));
    else if (fall - last_drain_cycle < 25 || fall - last_drain_cycle > 40)
      fail($sformatf("readies fell %0d cycles after the last drain handshake, expected 25 to 40",
                     fall - last_drain_cycle));
    check_err(6'b000010, "LLRs beyond E leaving after every slot drains");
  endtask

  // Detector beat outside any allocation, with every lane kept
  function automatic beat_t stray_beat(int slot, int layer);
    beat_t beat;
    beat.data = {4{32'h11223344}};
    beat.keep = '1;
    beat.user = {2'(layer), 5'(slot)};
    beat.last = 1'b0;
    beat.alloc = 0;
    beat.llrs = 0;
    return beat;
  endfunction

  // Wait for an allocation to drain, and stop the run if it has not within the bound, since the port is stuck
  task automatic wait_done_within(harq_alloc alloc, int bound, string when);
    int start;
    start = core_cycle;
    while (!alloc.done && core_cycle - start < bound)
      @(posedge core_clk);
    if (!alloc.done) begin
      fail($sformatf("%s not drained %0d cycles %s, %0d of its detector beats taken, det_tready %b",
                     alloc.describe(), bound, when, alloc.beats_taken, det_tready));
      end_run();
    end
    $display("phase: %s drained %0d cycles %s", alloc.describe(), core_cycle - start, when);
  endtask

  // Beats that neither continue the open group nor start one. Every such beat is dropped with ERR[5] alone,
  // whatever its slot's state, and a layer 0 beat is the only one held or dropped by that state.
  task automatic stray_beats();
    harq_alloc pair;
    harq_alloc held;
    harq_alloc target;
    harq_alloc plan[$];
    beat_t beat;

    $display("phase: stray beats: layer 1 of an idle slot after reset");
    det_queue.push_back(stray_beat(2, 1));
    wait_det_empty();
    check_err(6'b100000, "a layer 1 beat of an idle slot after reset");

    $display("phase: stray beats: layer 1 of an idle slot inside another slot's group");
    pair = random_alloc(4, 2, 4 * 2 * 24, 3000, 1'b0);
    place(pair, 8);
    arm(pair);
    wait_cycles(70);
    for (int g = 0; g < pair.groups(); g++)
      for (int layer = 0; layer < pair.layers; layer++) begin
        det_queue.push_back(pair.det_beat(g, layer, 1'b0));
        if (g == 0 && layer == 0)
          det_queue.push_back(stray_beat(free_slots[0], 1));
      end
    plan = '{pair};
    wait_done(plan);
    check_err(6'b100000, "a layer 1 beat of an idle slot inside another group");

    // Hold the drain with ldpc_tready low, so the slot stays in DRAIN while the beat arrives
    $display("phase: stray beats: layer 1 of a slot in DRAIN");
    held = random_alloc(4, 2, 4 * 2 * 24, 3000, 1'b0);
    place(held, 8);
    ldpc_ready_percent = 0;
    arm(held);
    send_all(held);
    while (held.first_valid_cycle < 0)
      @(posedge core_clk);
    det_queue.push_back(stray_beat(held.slot, 1));
    wait_det_empty();
    wait_cycles(20);
    ldpc_ready_percent = 100;
    plan = '{held};
    wait_done(plan);
    check_err(6'b100000, "a layer 1 beat of a slot in DRAIN");

    // The fourth group starts while A is ACTIVE and continues once A is in DRAIN, so it is past E as a whole
    $display("phase: stray beats: group past E that continues into DRAIN");
    target = small_alloc(2, 4, 4096, 0, 96, 1'b0);
    place(target, 8);
    arm(target);
    wait_cycles(40);
    send_all(target);
    det_queue.push_back(target.det_beat(3, 0, 1'b1));
    wait_det_empty();
    wait_cycles(39);
    if (target.first_valid_cycle < 0)
      fail("bench case: the slot is not draining when its layer 1 beat past E is sent");
    for (int layer = 1; layer < 4; layer++)
      det_queue.push_back(target.det_beat(3, layer, 1'b1));
    plan = '{target};
    wait_done(plan);
    check_err(6'b000010, "a group past E begun before DRAIN");

    stray_ahead_of_full(1'b0);
    stray_ahead_of_full(1'b1);
  endtask

  // X holds all 32 units, so Y waits for admission until X drains. A layer 1 beat of Y must be dropped at
  // once, or X's beats queue behind it and X never reaches DRAIN.
  task automatic stray_ahead_of_full(bit mid_group);
    harq_alloc front;
    harq_alloc behind;
    harq_alloc plan[$];

    $display("phase: stray beats: layer 1 of a waiting slot %s a full-size group", mid_group ? "inside" : "ahead of");
    // Start X at rv2, so its short E does not shorten the drain and X counts all 32 units
    front = full_alloc(2, 2, 64, 1'b0);
    front.set_code(1, 128, 2, 64, 8192);
    behind = small_alloc(2, 2, 512, 0, 32, 1'b0);
    commit_home(front, 0);
    wait_cycles(40);
    commit_home(behind, 0);
    if (front.units() != UNITS)
      fail($sformatf("bench case: block of %0d units in front", front.units()));
    check_waiting(behind, 1'b1, "behind a full-size block");

    // Send the stray beat first, or between X's layer 0 and layer 1 beats
    if (!mid_group)
      det_queue.push_back(stray_beat(behind.slot, 1));
    for (int g = 0; g < front.groups(); g++)
      for (int layer = 0; layer < front.layers; layer++) begin
        det_queue.push_back(front.det_beat(g, layer, 1'b0));
        if (mid_group && g == 0 && layer == 0)
          det_queue.push_back(stray_beat(behind.slot, 1));
      end
    wait_done_within(front, 2000, "after its beats were queued");
    check_waiting(behind, 1'b0, "after the block in front drained");
    send_all(behind);
    wait_done_within(behind, 500, "after its admission");
    check_err(6'b100000, $sformatf("a layer 1 beat of a waiting slot %s a full-size group",
                                   mid_group ? "inside" : "ahead of"));
  endtask

  // Abandon every live allocation after a core reset
  function automatic void abandon_live();
    foreach (allocs[id]) begin
      if (allocs[id].armed && !allocs[id].done && !allocs[id].abandoned) begin
        allocs[id].abandoned = 1'b1;
        release_alloc(allocs[id]);
      end
    end
    for (int port = 0; port < 2; port++)
      for (int slot = 0; slot < 32; slot++)
        expect_queue[port][slot].delete();
    draining = '{-1, -1};
    det_queue.delete();
    fill_queue.delete();
    drain_order.delete();
  endfunction

  task automatic test_reset_core();
    harq_alloc filling;
    harq_alloc big;
    harq_alloc early;
    harq_alloc pending;
    harq_alloc plan[$];
    logic [31:0] value;
    int polls;

    filling = random_alloc(2, 1, 2000, 4000, 1'b1);
    big = random_alloc(2, 1, 8000, 3000, 1'b0);
    early = random_alloc(4, 1, 640, 1600, 1'b0);
    place(filling, 8);
    place(big, 8);
    place(early, 8);
    arm(early);
    arm(big);
    fill_gap_percent = 85;
    ldpc_ready_percent = 30;
    arm(filling);
    for (int g = 0; g < early.groups(); g++)
      early.group_beats(g, det_queue);
    for (int g = 0; g < big.groups(); g++)
      big.group_beats(g, det_queue);
    $display("phase: traffic before core reset");
    while (early.taken[0] < 4 || fill_queue.size() == 0 || !fill_loaded)
      @(posedge core_clk);

    // Hold the in-flight detector and fill beats through the reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    drain_check = 1'b0;
    $display("phase: core reset asserted with beats in flight");
    wait_cycles(3);
    abandon_live();

    // Keep one detector beat and one fill beat of cleared slots waiting at the ports
    fill_gap_percent = 0;
    if (!det_loaded)
      det_queue.push_back(big.det_beat(0, 0, 1'b0));
    if (!fill_loaded)
      filling.fill_beats(fill_queue);
    expected_err = 6'b000101;

    pending = random_alloc(4, 2, 1200, 3000, 1'b0);
    place(pending, 8);
    pending.expect_soft();
    expect_drain(pending);
    note_commit(pending);
    pending.fill_sent = 1'b1;
    write_stage(pending);
    ahb_write(REG_CMD, 32'(pending.slot));
    for (int i = 0; i < 4; i++) begin
      ahb_read(REG_STATUS, value);
      if (value[0] !== 1'b1)
        fail("commit not pending while the core is in reset");
    end
    check_cleared_in_reset("with beats in flight");
    wait_cycles(20);

    // Release with the detector beat already valid in the first cycle
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drain_check = 1'b1;
    $display("phase: core reset released, commit pending");
    wait_not_pending();
    wait_det_empty();
    for (int g = 0; g < pending.groups(); g++)
      pending.group_beats(g, det_queue);
    fill_queue.delete();
    ldpc_ready_percent = 100;
    plan = '{pending};
    wait_done(plan);
    check_err(6'b000101, "the held beats of cleared slots");
    expected_err = 6'b0;

    $display("phase: traffic after core reset");
    plan = '{};
    for (int i = 0; i < 4; i++)
      plan.push_back(random_alloc(2 * (i + 1), 4 - i, 2 * (i + 1) * (4 - i) * 40, 3000, i % 2 == 1));
    run_allocs(plan, 4);

    // Core reset in the first cycle after slot 5 shows busy, then slot 6 committed at once
    $display("phase: core reset as slot 5 turns busy, slot 6 committed after it");
    early = random_alloc(2, 1, 600, 3000, 1'b0);
    pending = random_alloc(4, 2, 4 * 2 * 40, 3000, 1'b0);
    claim(early, 5);
    claim(pending, 6);
    write_stage(early);
    ahb_write(REG_CMD, 32'd5);
    polls = 0;
    do begin
      ahb_read(REG_BUSY, value);
      polls++;
    end while (value[5] !== 1'b1 && polls < 100);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    drain_check = 1'b0;
    wait_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drain_check = 1'b1;
    drop_alloc(early);
    wait_not_pending();
    arm(pending);
    repeat (10) @(posedge fab_clk);
    ahb_read(REG_BUSY, value);
    if (value[5] !== 1'b0 || value[6] !== 1'b1)
      fail($sformatf("BUSY %h after the core reset and the commit of slot 6", value));
    send_all(pending);
    plan = '{pending};
    wait_done(plan);
    check_err(6'b000000, "a commit across a core reset");

    // Fabric reset in the cycle after a command while the core is held in reset
    $display("phase: fabric reset after the command for slot 7 with the core in reset");
    early = random_alloc(4, 1, 800, 3000, 1'b0);
    pending = random_alloc(8, 2, 8 * 2 * 50, 3000, 1'b0);
    claim(early, 7);
    claim(pending, 8);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    drain_check = 1'b0;
    wait_cycles(4);
    write_stage(early);
    ahb_write(REG_CMD, 32'd7);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (2) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drain_check = 1'b1;
    repeat (2) @(posedge fab_clk);
    write_stage(pending);
    ahb_write(REG_CMD, 32'd8);
    wait_not_pending();
    repeat (10) @(posedge fab_clk);
    ahb_read(REG_BUSY, value);
    if (value[8] !== 1'b1)
      fail($sformatf("BUSY %h, slot 8 not armed by its commit", value));
    expect_armed(pending);
    send_all(pending);
    plan = '{pending};
    if (value[7] === 1'b1) begin
      $display("phase: slot 7 was taken too, checking it against its own values");
      expect_armed(early);
      send_all(early);
      plan.push_back(early);
    end else begin
      drop_alloc(early);
    end
    wait_done(plan);
    check_err(6'b000000, "commits around both resets");
    reset_with_units_held();
  endtask

  task automatic test_reset_fab();
    harq_alloc plan[$];
    harq_alloc big;
    harq_alloc drained;
    logic [31:0] value;
    beat_t beat;
    int det_before;
    int drain_before;
    int idle_slot;

    // Leave an error flag set for the reset to clear
    idle_slot = free_slots[$];
    beat.data = '0;
    beat.keep = '1;
    beat.user = 7'(idle_slot);
    beat.last = 1'b0;
    beat.alloc = 0;
    beat.llrs = 0;
    det_queue.push_back(beat);
    wait_det_empty();
    wait_cycles(60);
    ahb_read(REG_ERR, value);
    if (value[0] !== 1'b1)
      fail("beat for an idle slot not flagged");

    big = random_alloc(2, 1, 12000, 8192, 1'b0);
    big.set_code(2, 80, 0, 0);
    drained = random_alloc(8, 2, 1600, 8192, 1'b1);
    drained.set_code(1, 40, 2, 8);
    place(big, 8);
    place(drained, 8);
    arm(big, 1'b1);
    arm(drained, 1'b1);
    while (!drained.fill_sent)
      @(posedge core_clk);
    ldpc_ready_percent = 40;
    for (int g = 0; g < drained.groups(); g++)
      drained.group_beats(g, det_queue);
    for (int g = 0; g < big.groups(); g++)
      big.group_beats(g, det_queue);
    $display("phase: traffic before fabric reset");
    while (drained.taken[0] < 4)
      @(posedge core_clk);

    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    det_before = det_handshakes;
    drain_before = drain_handshakes;
    $display("phase: fabric reset asserted");
    repeat (4) @(posedge fab_clk);
    ahb_write(REG_CTRL, 32'h0);
    repeat (8) @(posedge fab_clk);
    if (det_handshakes == det_before || drain_handshakes == drain_before)
      fail("core stopped during the fabric reset");

    // Access in the first cycle after the synchronized release
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    ahb_write(REG_STAGE0, 32'h1234_5678);
    $display("phase: fabric reset released");
    ahb_read(REG_STAGE0, value);
    if (value[30:0] !== 31'h1234_5678)
      fail($sformatf("STAGE0 %h after a write in the first cycle", value));
    ahb_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("pending set after fabric reset");
    ahb_read(REG_CTRL, value);
    if (value[0] !== 1'b1)
      fail("CTRL took a write during fabric reset");
    ahb_read(REG_ERR, value);
    if (value[5:0] !== 6'h0)
      fail($sformatf("ERR %b not cleared by fabric reset", value[5:0]));
    ldpc_ready_percent = 100;
    plan = '{big, drained};
    wait_done(plan);

    $display("phase: traffic after fabric reset");
    plan = '{};
    for (int i = 0; i < 4; i++)
      plan.push_back(random_alloc(2 * (4 - i), i + 1, 2 * (4 - i) * (i + 1) * 60, 3000, i % 2 == 0));
    run_allocs(plan, 4);

    // Commit slot 3, reset the fabric 2 ns after the command, commit slot 4 in the first cycle after release
    $display("phase: fabric reset 2 ns after the command for slot 3, slot 4 committed at once");
    big = random_alloc(4, 2, 4 * 2 * 60, 3000, 1'b0);
    drained = random_alloc(2, 1, 1000, 3000, 1'b0);
    claim(big, 3);
    claim(drained, 4);
    write_stage(big);
    ahb_write(REG_CMD, 32'd3);

    // Keep the pin edge clear of the clock edge
    #2.1;
    fab_rst_n = 1'b0;
    repeat (2) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    write_stage(drained);
    ahb_write(REG_CMD, 32'd4);
    wait_not_pending();
    repeat (10) @(posedge fab_clk);
    ahb_read(REG_BUSY, value);
    if (value[4] !== 1'b1)
      fail($sformatf("BUSY %h, slot 4 not armed once pending cleared", value));
    expect_armed(drained);
    send_all(drained);
    plan = '{drained};
    if (value[3] === 1'b1) begin
      $display("phase: slot 3 was taken before the reset, checking it too");
      expect_armed(big);
      send_all(big);
      plan.push_back(big);
    end else begin
      drop_alloc(big);
    end
    wait_done(plan);
    check_err(6'b000000, "commits around a fabric reset");
  endtask

  // Replay of the reference model's cases
  logic [31:0] xcheck_words[0:(1 << 20) - 1];

  task automatic test_xcheck();
    harq_alloc alloc;
    harq_alloc one[$];
    int file;
    int count;
    int at;
    int words;
    int length;
    int mismatches;
    beat_t expected[$];
    logic [7:0] value;

    file = $fopen("tests/cases/xcheck.hex", "r");
    if (file == 0) begin
      fail("tests/cases/xcheck.hex not found");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/xcheck.hex", xcheck_words);
    count = int'(xcheck_words[0]);
    if (count <= 0 || count > 1000) begin
      fail($sformatf("xcheck.hex holds %0d allocations", count));
      return;
    end
    $display("phase: replaying %0d reference cases", count);
    at = 1;
    for (int c = 0; c < count; c++) begin
      alloc = new_alloc();
      alloc.slot = int'(xcheck_words[at][4:0]);
      alloc.set_stage(xcheck_words[at + 1], xcheck_words[at + 2], xcheck_words[at + 3], xcheck_words[at + 4],
                      xcheck_words[at + 5]);
      at += 6;
      words = int'(xcheck_words[at]);
      at++;
      alloc.fill_len = words * 4;
      if (alloc.fill_len > alloc.ncb)
        alloc.fill_len = alloc.ncb;
      alloc.fill = new[words * 4];
      for (int i = 0; i < words * 4; i++)
        alloc.fill[i] = byte'(xcheck_words[at + i / 4][8 * (i % 4) +: 8]);
      at += words;
      length = int'(xcheck_words[at]);
      at++;
      if (length != alloc.e_len)
        fail($sformatf("case %0d: %0d LLRs for E %0d", c, length, alloc.e_len));
      alloc.llr = new[alloc.e_len];
      for (int i = 0; i < alloc.e_len; i++)
        alloc.llr[i] = byte'(xcheck_words[at + i / 4][8 * (i % 4) +: 8]);
      at += (length + 3) / 4;
      length = int'(xcheck_words[at]);
      at++;

      // Hold the bench model to the reference before the design is run
      alloc.expect_soft();
      mismatches = 0;
      if (length != alloc.drain_len)
        fail($sformatf("case %0d: reference drains %0d, model %0d", c, length, alloc.drain_len));
      for (int p = 0; p < length && p < alloc.drain_len; p++) begin
        value = xcheck_words[at + p / 4][8 * (p % 4) +: 8];
        if ($signed(value) != alloc.drain_value(p))
          mismatches++;
      end
      if (mismatches > 0)
        fail($sformatf("case %0d: model differs from the reference at %0d positions", c, mismatches));
      at += (length + 3) / 4;

      mark_region(alloc.base, alloc.blocks());
      take_slot(alloc, alloc.slot);
      one = '{alloc};
      run_allocs(one, 1);
      $display("phase: case %0d done (%s)", c, alloc.describe());
    end
  endtask

  // Unit pool cases

  // Commit to the first free slot with the home at a chosen base, whoever else holds those units
  task automatic commit_home(harq_alloc alloc, int base);
    while (free_slots.size() == 0)
      @(posedge core_clk);
    alloc.slot = free_slots.pop_front();
    alloc.base = base;
    mark_region(alloc.base, alloc.blocks());
    arm(alloc);
  endtask

  // Code block whose buffer is limited to 8,192 (BG1, Zc 128, 64 filler bits)
  function automatic harq_alloc full_alloc(int qm, int layers, int e_len, bit retx);
    harq_alloc alloc;
    alloc = random_alloc(qm, layers, e_len, 8192, retx);
    alloc.set_code(1, 128, retx ? 2 : 0, 64, 8192);
    return alloc;
  endfunction

  function automatic void send_groups(harq_alloc alloc, int first, int last);
    for (int g = first; g <= last && g < alloc.groups(); g++)
      alloc.group_beats(g, det_queue);
  endfunction

  // Commit a full-size block while another is sent, and queue its beats as soon as the commit completes.
  // It is admitted when the one in front enters DRAIN and must write behind that drain. BG1, Zc 144, rv1
  // (k0 2,016) with Ncb limited to 7,940 and E 5,936 on four QPSK layers wraps in its last group, whose
  // every layer first touches logical units 31 and 0. That group is held until 50 cycles after the drain
  // in front has ended, so that every unit was returned 40 cycles before it and the group keeps the
  // latency bound. Without background grants both units wait for a request in turn.
  task automatic full_behind_full();
    harq_alloc front;
    harq_alloc behind;
    harq_alloc plan[$];
    int early;
    int latency;
    $display("phase: full-size block admitted behind a full-size drain");
    front = full_alloc(2, 1, 12288, 1'b0);
    behind = random_alloc(2, 4, 5936, 8192, 1'b0);
    behind.set_code(1, 144, 1, 0, 7940);
    commit_home(front, 0);
    send_all(front);
    commit_home(behind, 0);
    send_groups(behind, 0, behind.groups() - 2);
    if (front.units() != UNITS || behind.units() != UNITS)
      fail($sformatf("bench case: blocks of %0d and %0d units", front.units(), behind.units()));
    check_waiting(behind, 1'b1, "while the block in front is sent");
    plan = '{front, behind};
    early = 0;
    fork
      wait_done(plan);
      begin
        while (!front.done && !front.abandoned)
          @(posedge core_clk);
        early = behind.beats_taken;
        wait_cycles(50);
        send_groups(behind, behind.groups() - 1, behind.groups() - 1);
      end
    join

    // The drain returns a unit every 16 beats, so the block behind must be taken well before it ends
    $display("phase: front drained from cycle %0d to %0d, %0d beats behind it taken by then", front.first_valid_cycle,
             front.done_cycle, early);
    if (early < 16)
      fail($sformatf("full-size block took %0d beats before the full-size drain in front of it ended", early));
    check_waiting(behind, 1'b0, "after the drain in front of it");

    latency = behind.first_valid_cycle - behind.last_beat_cycle - 2;
    $display("phase: last group of the block behind taken %0d cycles after the front drain ended, latency %0d",
             behind.last_beat_cycle - front.done_cycle, latency);
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency %0d of a group whose units returned at least 50 cycles before it", latency));
  endtask

  // Read WAITING and require the bit of one slot, which shows admission two to three fabric cycles late
  task automatic check_waiting(harq_alloc alloc, bit want, string when);
    logic [31:0] value;
    ahb_read(REG_WAITING, value);
    if (value[alloc.slot] !== want)
      fail($sformatf("WAITING %h %s, expected bit %0d at %b", value, when, alloc.slot, want));
  endtask

  // Fill of a full-size retransmission committed behind a full-size block whose drain is held
  task automatic fill_behind_drain();
    harq_alloc held;
    harq_alloc filled;
    harq_alloc plan[$];
    int fill_before;
    int taken;
    $display("phase: retransmission whose fill waits for units held by a drain");
    held = full_alloc(4, 1, 9600, 1'b0);
    filled = full_alloc(2, 1, 4000, 1'b1);
    ldpc_ready_percent = 0;
    commit_home(held, 0);
    send_all(held);
    fill_before = fill_handshakes;
    commit_home(filled, 0);
    while (held.first_valid_cycle < 0)
      @(posedge core_clk);
    wait_cycles(300);

    // Every unit is held by the stalled drain, which may have read a unit ahead at most
    taken = fill_handshakes - fill_before;
    $display("phase: %0d of %0d fill beats taken while the drain was held", taken, (filled.fill_len + 15) / 16);
    if (taken > 32)
      fail($sformatf("%0d fill beats taken while a held drain kept every unit", taken));
    ldpc_ready_percent = 100;
    send_all(filled);
    plan = '{held, filled};
    wait_done(plan);
  endtask

  // A one-unit retransmission on slot 22 (home unit 8) waits for admission behind a block of 16 units on
  // home 0, and two new transmissions are committed after it, the last on home unit 30. The block in front
  // holds units 0 to 23 and enters DRAIN with its drain held. The four are then admitted two cycles apart,
  // and the block of 16 takes the free units from unit 24 upward, one a cycle. The fill of slot 22 asks for
  // a unit while its home unit is held, so it must get the lowest free unit, and units 30 and 31 are still
  // free when the last allocation is admitted six cycles after the block. Its beats then need no unit from
  // the held drain, and all of them must be taken while ldpc_tready stays low.
  task automatic fill_home_after_later_commits();
    harq_alloc front;
    harq_alloc behind;
    harq_alloc refill;
    harq_alloc between;
    harq_alloc last;
    harq_alloc plan[$];
    int taken_before;
    int taken;
    $display("phase: fill of slot 22 admitted after two later commits, beside a held drain");
    front = small_alloc(2, 1, 6000, 0, 3000, 1'b0);
    behind = small_alloc(2, 1, 4096, 0, 2048, 1'b0);
    refill = small_alloc(2, 1, 200, 0, 100, 1'b1);
    between = small_alloc(2, 1, 200, 0, 100, 1'b0);
    last = small_alloc(2, 1, 512, 0, 400, 1'b0);
    ldpc_ready_percent = 0;
    take_slot(refill, 22);
    commit_home(front, 0);
    send_groups(front, 0, front.groups() - 2);
    commit_home(behind, 0);
    refill.base = 32;
    mark_region(refill.base, refill.blocks());
    arm(refill);
    commit_home(between, 16);
    commit_home(last, 120);
    if (front.units() != 24 || behind.units() != 16 || refill.units() != 1 || last.units() != 2)
      fail($sformatf("bench case: blocks of %0d, %0d, %0d and %0d units", front.units(), behind.units(),
                     refill.units(), last.units()));
    check_waiting(refill, 1'b1, "behind a block that waits for admission");

    // Send the last group in front, then every beat of the last allocation, with the drain held
    send_rule_exact = 1'b1;
    taken_before = last.beats_taken;
    send_groups(front, front.groups() - 1, front.groups() - 1);
    send_all(last);
    wait_cycles(400);
    taken = last.beats_taken - taken_before;
    $display("phase: %0d of %0d beats of slot %0d taken with the drain held", taken, last.groups(), last.slot);
    if (taken != last.groups())
      fail($sformatf("%0d of %0d beats taken for an allocation whose home units were free at admission", taken,
                     last.groups()));
    ldpc_ready_percent = 100;
    send_all(behind);
    send_all(refill);
    send_all(between);
    plan = '{front, behind, refill, between, last};
    wait_done(plan);
    send_rule_exact = 1'b0;
  endtask

  // Handshake cycles of the ports while a phase traces them
  bit port_trace = 1'b0;
  int fill_taken_at[$];
  int ldpc_taken_at[$];
  int det_taken_at[$];

  always @(posedge core_clk) begin
    if (port_trace) begin
      if (fill_tvalid && fill_tready === 1'b1)
        fill_taken_at.push_back(core_cycle);
      if (ldpc_tvalid === 1'b1 && ldpc_tready)
        ldpc_taken_at.push_back(core_cycle);
      if (det_tvalid && det_tready === 1'b1)
        det_taken_at.push_back(core_cycle);
    end
  end

  // Let a held drain hand over beats one a cycle, from a chosen cycle at least two cycles ahead
  task automatic pass_drain_beats(int at, int count);
    int taken;
    taken = ldpc_taken_at.size();
    ldpc_pulse_first = at;
    ldpc_pulse_last = at + count - 1;
    while (core_cycle < at + count)
      @(posedge core_clk);
    if (ldpc_taken_at.size() != taken + count || ldpc_taken_at[taken] != at)
      fail($sformatf("ldpc ready in cycles %0d to %0d alone did not hand over %0d beats", at, at + count - 1,
                     count));
  endtask

  // Cycle in which a fill beat that waits for a unit is written, by the request rule of the fill: the first
  // request in the cycle after the beat reaches the head, each further one two cycles after a refused one,
  // and the beat written two cycles after the request that finds a unit free
  function automatic int fill_written(int first_request, int unit_free);
    int ask;
    ask = first_request;
    while (ask + 1 < unit_free)
      ask += 2;
    return ask + 2;
  endfunction

  // A retransmission's fill waits for each of its first four units behind a held full-size drain, which
  // returns them one at a time. The port holds two beats while the first beat of a unit waits, so the beat
  // behind them is taken in the cycle after that first beat is written. In every second round the unit is
  // free two cycles after a request, where a fill that asked in every cycle would take it a cycle sooner.
  // Seen failing in rounds 1 and 3 on a copy of the RTL with the fill's asked flag held at 0 (mutant 107).
  task automatic fill_asks_again();
    harq_alloc front;
    harq_alloc filled;
    harq_alloc plan[$];
    int first;
    int first_request;
    int returned;
    int want;
    $display("phase: fill whose units a held drain returns one at a time");
    front = full_alloc(4, 1, 9600, 1'b0);
    filled = full_alloc(2, 1, 4000, 1'b1);
    filled.fill_len = 1024;
    ldpc_ready_percent = 0;
    commit_home(front, 0);
    send_all(front);
    while (front.first_valid_cycle < 0)
      @(posedge core_clk);

    // Hold the fill back until its slot is admitted, so that its first beat asks in the cycle after it is taken
    fill_gap_percent = 100;
    commit_home(filled, 0);
    wait_cycles(100);
    check_waiting(filled, 1'b0, "behind a held drain that holds every unit");
    fill_taken_at.delete();
    ldpc_taken_at.delete();
    port_trace = 1'b1;
    fill_gap_percent = 0;

    for (int unit = 0; unit < 4; unit++) begin
      first = 16 * unit;
      while (fill_taken_at.size() < first + 2)
        @(posedge core_clk);
      wait_cycles(8);
      if (fill_taken_at.size() != first + 2)
        fail($sformatf("%0d fill beats taken while unit %0d of the fill was held", fill_taken_at.size(), unit));
      first_request = fill_taken_at[first] + 1;

      // Pass the drain up to the beat three before the last row of the unit, then return it
      while (ldpc_taken_at.size() < first + 12)
        pass_drain_beats(core_cycle + 2, 1);
      returned = core_cycle + 4;
      if ((returned + 3 - first_request) % 2 != unit % 2)
        returned++;
      pass_drain_beats(returned, 1);
      want = fill_written(first_request, returned + 4) + 1;
      while (fill_taken_at.size() < first + 3)
        @(posedge core_clk);
      $display("phase: unit %0d asked for from cycle %0d, returned after cycle %0d, fill beat %0d taken in %0d",
               unit, first_request, returned, first + 2, fill_taken_at[first + 2]);
      if (fill_taken_at[first + 2] != want)
        fail($sformatf("fill beat %0d taken in cycle %0d, expected %0d: first request in %0d, unit free from %0d",
                       first + 2, fill_taken_at[first + 2], want, first_request, returned + 4));
    end
    port_trace = 1'b0;
    ldpc_ready_percent = 100;
    send_all(filled);
    plan = '{front, filled};
    wait_done(plan);
  endtask

  // A fill beat sent after its slot's fill_tlast is dropped, and the fill of another slot follows it. Every unit
  // is held: 28 by a retransmission whose detector beats are kept back, and four by three drains that the held
  // ldpc port lets return one unit at a time. The extra beat needs its slot's second unit and asks for it in
  // the cycle after the last beat is written, while the slot is still in FILL. A lane request of a third
  // slot's beat is taken in that cycle, because the fill was taken last, so the extra beat's request is taken
  // a cycle later and served in the cycle in which the beat is dropped. The next slot's first beat then asks
  // only after that answer, and its unit is freed in a cycle where asking one cycle sooner would gain a cycle.
  // Seen failing on a copy of the RTL whose lane answers also clear the fill's asked flag (mutant 92).
  task automatic fill_after_dropped_beat();
    harq_alloc holder;
    harq_alloc drains[3];
    harq_alloc dropped;
    harq_alloc next;
    harq_alloc lane;
    harq_alloc plan[$];
    beat_t extra;
    int first_request;
    int returned;
    int written;
    int last_written;
    int want;
    $display("phase: fill beat after its slot's fill_tlast, then another slot's fill, with every unit held");
    holder = small_alloc(2, 1, 7168, 0, 200, 1'b1);
    holder.fill_len = 16;
    drains[0] = small_alloc(2, 1, 272, 0, 136, 1'b0);
    drains[1] = small_alloc(2, 1, 16, 0, 8, 1'b0);
    drains[2] = small_alloc(2, 1, 16, 0, 8, 1'b0);
    dropped = small_alloc(2, 1, 512, 0, 100, 1'b1);
    dropped.fill_len = 256;
    next = small_alloc(2, 1, 48, 0, 24, 1'b1);
    lane = small_alloc(2, 1, 256, 0, 8, 1'b0);
    send_rule_exact = 1'b1;
    ldpc_ready_percent = 0;
    fill_gap_percent = 100;
    commit_home(holder, 0);
    commit_home(drains[0], 112);
    commit_home(drains[1], 120);
    commit_home(drains[2], 124);
    foreach (drains[i])
      send_all(drains[i]);
    fill_gap_percent = 0;
    while (!holder.fill_sent || drains[2].last_beat_cycle < 0 || drains[0].first_valid_cycle < 0)
      @(posedge core_clk);
    wait_cycles(20);

    // Queue the extra beat between the two fills, and keep both back until their slots are admitted
    fill_gap_percent = 100;
    commit_home(dropped, 32);
    extra.data = {4{32'h5a3c7f11}};
    extra.keep = '1;
    extra.user = 7'(dropped.slot);
    extra.last = 1'b0;
    extra.alloc = 0;
    extra.llrs = 0;
    fill_queue.push_back(extra);
    commit_home(next, 48);
    commit_home(lane, 64);
    if (holder.units() != 28 || drains[0].units() != 2 || drains[0].drain_beat_count() != 17
        || drains[1].drain_beat_count() != 1 || drains[2].drain_beat_count() != 1 || dropped.units() != 2
        || next.units() != 1 || lane.units() != 1 || lane.groups() != 1)
      fail("bench case: units or beats of the dropped-beat case");

    // Pass the first drain up to the beat three before the last row of its first unit
    fill_taken_at.delete();
    ldpc_taken_at.delete();
    det_taken_at.delete();
    port_trace = 1'b1;
    for (int beat = 0; beat < 12; beat++)
      pass_drain_beats(core_cycle + 2, 1);
    wait_cycles(100);
    check_waiting(dropped, 1'b0, "with every unit held");
    check_waiting(next, 1'b0, "with every unit held");
    check_waiting(lane, 1'b0, "with every unit held");

    // Return the dropped slot's first unit to its waiting first beat
    fill_gap_percent = 0;
    while (fill_taken_at.size() < 2)
      @(posedge core_clk);
    wait_cycles(8);
    if (fill_taken_at.size() != 2)
      fail($sformatf("%0d fill beats taken while every unit was held", fill_taken_at.size()));
    first_request = fill_taken_at[0] + 1;
    returned = core_cycle + 4;
    pass_drain_beats(returned, 1);
    written = fill_written(first_request, returned + 4);
    last_written = written + 15;

    // Hand the lane's beat over five cycles ahead of the extra beat's first request, which puts it in the lane
    // register then, and free two units in the two cycles after
    det_start_cycle = last_written - 4;
    send_all(lane);
    pass_drain_beats(last_written - 2, 2);

    // Free one more unit, which only a fill beat that asked for unit 30 would have to wait for
    returned = last_written + 3;
    pass_drain_beats(returned, 1);
    while (fill_taken_at.size() < 20)
      @(posedge core_clk);
    $display("phase: last fill beat written in %0d, extra beat taken in %0d, lane beat in %0d, next fill's third beat in %0d",
             last_written, fill_taken_at[16], det_taken_at.size() > 0 ? det_taken_at[0] : -1, fill_taken_at[19]);
    if (fill_taken_at[2] != written + 1 || fill_taken_at[16] != last_written)
      fail($sformatf("fill beats 2 and 16 taken in %0d and %0d, expected %0d and %0d", fill_taken_at[2],
                     fill_taken_at[16], written + 1, last_written));
    if (det_taken_at.size() != 1 || det_taken_at[0] != last_written - 4)
      fail($sformatf("lane beat not taken alone in cycle %0d", last_written - 4));

    // The extra beat reaches the head after the last beat is written and is dropped there without a request.
    // Its drop cycle is not fixed, so read it from the beat that takes its place, and require that the next
    // slot's first beat asks in the cycle after the drop and is served from unit 30, freed three cycles after
    // the last beat is written.
    if (fill_taken_at[18] < last_written + 2)
      fail($sformatf("fill beat 18 taken in %0d, before the extra beat could reach the head in %0d", fill_taken_at[18],
                     last_written + 1));
    want = fill_written(fill_taken_at[18], last_written + 3) + 1;
    if (fill_taken_at[19] != want)
      fail($sformatf("fill beat 19 taken in cycle %0d, expected %0d: extra beat dropped in %0d without a request, unit 30 free from %0d",
                     fill_taken_at[19], want, fill_taken_at[18] - 1, last_written + 3));
    port_trace = 1'b0;
    det_start_cycle = 0;
    ldpc_ready_percent = 100;
    send_all(holder);
    send_all(dropped);
    send_all(next);
    plan = '{holder, drains[0], drains[1], drains[2], dropped, next, lane};
    wait_done(plan);
    check_err(6'b000100, "a fill beat after its slot's fill_tlast");
    send_rule_exact = 1'b0;
  endtask

  // A layer 0 beat of a retransmission whose fill is paused part-way is held inside the block until the fill
  // ends, and the beats of a second, active slot wait behind it. The held group's positions start at 2,048,
  // past the paused fill, so a beat taken early is overwritten by the fill and the drain shows it.
  task automatic beat_held_through_fill();
    harq_alloc filled;
    harq_alloc other;
    harq_alloc plan[$];
    int paused_at;
    int held_count;
    int fill_last;
    int after_fill;
    $display("phase: layer 0 beat of a slot in FILL held until its fill ends, another slot's beats behind it");
    other = small_alloc(2, 1, 256, 0, 32, 1'b0);
    filled = small_alloc(2, 2, 4096, 0, 400, 1'b1);
    filled.k0 = 2048;
    fill_gap_percent = 100;
    commit_home(other, 0);
    commit_home(filled, 4);
    if (other.groups() != 4 || filled.position(0) != 2048)
      fail("bench case: groups or first position of the held-beat case");

    // Let eight fill beats in, which puts the slot in FILL, then pause the fill
    fill_taken_at.delete();
    det_taken_at.delete();
    ldpc_taken_at.delete();
    port_trace = 1'b1;
    fill_gap_percent = 0;
    while (fill_taken_at.size() < 8)
      @(posedge core_clk);
    fill_gap_percent = 100;
    wait_cycles(20);
    paused_at = fill_taken_at.size();

    // Offer the first group of the filling slot and every beat of the other slot
    send_groups(filled, 0, 0);
    send_all(other);
    wait_cycles(100);
    held_count = det_taken_at.size();
    for (int i = 0; i < 200; i++) begin
      @(posedge core_clk);
      if (det_tready !== 1'b0) begin
        fail($sformatf("det_tready %b with a layer 0 beat held for a slot in FILL, %0d beats taken", det_tready,
                       det_taken_at.size()));
        break;
      end
    end
    $display("phase: %0d fill beats taken, then %0d of %0d detector beats taken while the fill is paused",
             paused_at, det_taken_at.size(), filled.layers + other.groups());
    if (held_count == 0 || det_taken_at.size() != held_count || held_count >= filled.layers + other.groups())
      fail($sformatf("%0d detector beats taken 100 cycles into the pause and %0d after 300, expected the port to stop",
                     held_count, det_taken_at.size()));
    if (other.first_valid_cycle >= 0)
      fail($sformatf("slot %0d drained from cycle %0d behind a beat held for slot %0d in FILL", other.slot,
                     other.first_valid_cycle, filled.slot));
    check_err(6'b000000, "a layer 0 beat held for a slot in FILL");

    // Resume the fill and require no further detector beat before its last beat
    fill_gap_percent = 0;
    while (!filled.fill_sent)
      @(posedge core_clk);
    fill_last = fill_taken_at[fill_taken_at.size() - 1];
    while (other.first_valid_cycle < 0 && core_cycle < fill_last + 500)
      @(posedge core_clk);
    after_fill = -1;
    foreach (det_taken_at[i])
      if (i >= held_count && after_fill < 0)
        after_fill = det_taken_at[i];
    $display("phase: fill's last beat taken in %0d, next detector beat in %0d, slot %0d drains from %0d", fill_last,
             after_fill, other.slot, other.first_valid_cycle);
    if (after_fill >= 0 && after_fill <= fill_last)
      fail($sformatf("detector beat taken in %0d, before the fill's last beat in %0d", after_fill, fill_last));
    if (other.first_valid_cycle >= 0 && other.first_valid_cycle <= fill_last)
      fail($sformatf("slot %0d drained from %0d, before the fill's last beat in %0d", other.slot,
                     other.first_valid_cycle, fill_last));
    port_trace = 1'b0;
    send_groups(filled, 1, filled.groups() - 1);
    plan = '{other, filled};
    wait_done(plan);
    check_err(6'b000000, "a layer 0 beat held through a fill");
  endtask

  // Two busy slots hold units 0 and 1, and a third allocation with its home at unit 0 is filled and written
  // while they wait for their last groups, so it must take the lowest free units
  task automatic home_unit_held();
    harq_alloc first;
    harq_alloc second;
    harq_alloc third;
    harq_alloc plan[$];
    $display("phase: allocation whose home units are held by busy slots");
    first = small_alloc(2, 1, 250, 0, 200, 1'b0);
    second = small_alloc(4, 1, 250, 8, 100, 1'b0);
    third = small_alloc(8, 2, 700, 20, 200, 1'b1);
    commit_home(first, 0);
    commit_home(second, 4);
    send_groups(first, 0, first.groups() - 2);
    send_groups(second, 0, second.groups() - 2);
    wait_det_empty();
    commit_home(third, 0);
    $display("phase: %s beside units of slots %0d and %0d", third.describe(), first.slot, second.slot);
    send_all(third);
    send_groups(first, first.groups() - 1, first.groups() - 1);
    send_groups(second, second.groups() - 1, second.groups() - 1);
    plan = '{first, second, third};
    wait_done(plan);
  endtask

  // Two allocations on one home, 16 units each, with beats alternating
  task automatic two_fit_in_pool();
    harq_alloc a;
    harq_alloc b;
    harq_alloc plan[$];
    $display("phase: two allocations on one home filling the pool, alternating by beat");
    a = small_alloc(2, 1, 4096, 16, 2100, 1'b0);
    b = small_alloc(4, 1, 4096, 32, 1000, 1'b1);
    commit_home(a, 0);
    commit_home(b, 0);
    if (a.units() + b.units() != UNITS)
      fail($sformatf("bench case: %0d and %0d units", a.units(), b.units()));
    while (!b.fill_sent)
      @(posedge core_clk);
    wait_cycles(20);
    for (int g = 0; g < a.groups() || g < b.groups(); g++) begin
      send_groups(a, g, g);
      send_groups(b, g, g);
    end
    plan = '{a, b};
    wait_done(plan);
  endtask

  // New transmissions of 8, 32 and 8 units on slots 3, 4 and 5, committed in that order, so that slots 4
  // and 5 wait for admission. Slot 5's groups are offered from the first beat of slot 3 on and go first
  // wherever the rule allows. With slot 3 open the three count 48 units, and with slot 4 open 40, so no
  // beat of slot 5 may go before the last beat of slot 4, which itself waits for the last beat of slot 3.
  // +early_beat sends one beat of slot 5 right after slot 3's first, which the order check must flag.
  // That beat then waits at the port for an admission that the beats of slot 3 behind it hold back.
  task automatic later_beat_held();
    harq_alloc plan[$];
    int bases[3] = '{0, 0, 32};
    int order[3] = '{2, 0, 1};
    int next[3] = '{0, 0, 0};
    int pick;
    int offered;
    int first_taken;
    $display("phase: beats of slot 5 held behind slots 3 and 4 committed before it");
    plan.push_back(small_alloc(2, 1, 2048, 0, 1024, 1'b0));
    plan.push_back(full_alloc(4, 1, 8192, 1'b0));
    plan.push_back(small_alloc(8, 1, 2048, 0, 256, 1'b0));

    // Commit slots 3, 4 and 5 in order
    foreach (plan[i]) begin
      take_slot(plan[i], 3 + i);
      plan[i].base = bases[i];
      mark_region(plan[i].base, plan[i].blocks());
      arm(plan[i]);
    end
    if (plan[0].units() != 8 || plan[1].units() != UNITS || plan[2].units() != 8)
      fail($sformatf("bench case: blocks of %0d, %0d and %0d units", plan[0].units(), plan[1].units(),
                     plan[2].units()));
    check_waiting(plan[1], 1'b1, "behind slot 3");
    check_waiting(plan[2], 1'b1, "behind slot 4");

    // Send the first beat of slot 3
    send_rule_exact = 1'b1;
    send_groups(plan[0], 0, 0);
    next[0] = 1;
    while (plan[0].beats_taken == 0)
      @(posedge core_clk);

    // Break the rule once, on request only
    if ($test$plusargs("early_beat")) begin
      $display("phase: one beat of slot %0d sent after the first beat of slot %0d (+early_beat)", plan[2].slot,
               plan[0].slot);
      send_groups(plan[2], 0, 0);
      next[2] = 1;
    end

    // Offer slot 5 first, then slot 3, then slot 4, a group at a time where the rule allows
    offered = core_cycle;
    first_taken = -1;
    fork
      begin
        while (next[0] < plan[0].groups() || next[1] < plan[1].groups() || next[2] < plan[2].groups()) begin
          @(posedge core_clk);
          if (det_queue.size() >= 4)
            continue;
          pick = -1;
          foreach (order[i])
            if (pick < 0 && next[order[i]] < plan[order[i]].groups() && may_send(plan[order[i]]))
              pick = order[i];
          if (pick >= 0) begin
            send_groups(plan[pick], next[pick], next[pick]);
            next[pick]++;
          end
        end
      end
      begin
        while (plan[2].beats_taken == 0)
          @(posedge core_clk);
        first_taken = core_cycle;
      end
    join
    wait_done(plan);
    send_rule_exact = 1'b0;
    $display("phase: last beats of slots 3 and 4 taken at cycles %0d and %0d, slot 5 offered from %0d, taken from %0d",
             plan[0].last_beat_cycle, plan[1].last_beat_cycle, offered, first_taken);
  endtask

  // Read BUSY and WAITING while the core reset pin is held low, three fabric cycles after it asserts inside
  task automatic check_cleared_in_reset(string when);
    logic [31:0] value;
    repeat (3) @(posedge fab_clk);
    ahb_read(REG_BUSY, value);
    if (value !== 32'h0)
      fail($sformatf("BUSY %h in core reset %s", value, when));
    ahb_read(REG_WAITING, value);
    if (value !== 32'h0)
      fail($sformatf("WAITING %h in core reset %s", value, when));
    $display("phase: BUSY and WAITING read 0 in core reset %s", when);
  endtask

  // Core reset with a full-size block holding units and two slots in WAIT behind it, one of them a
  // retransmission whose fill is held back. Allocations after the release must start from zero on the same home.
  task automatic reset_with_units_held();
    harq_alloc front;
    harq_alloc waiting;
    harq_alloc third;
    harq_alloc again;
    harq_alloc fresh;
    harq_alloc plan[$];
    logic [31:0] value;
    $display("phase: core reset with units held and slots waiting for admission");
    front = full_alloc(2, 1, 12288, 1'b0);
    waiting = full_alloc(4, 1, 4000, 1'b1);
    third = small_alloc(4, 2, 600, 8, 200, 1'b0);
    commit_home(front, 0);
    send_all(front);
    commit_home(waiting, 0);
    commit_home(third, 64);
    while (front.beats_taken < 200)
      @(posedge core_clk);
    ahb_read(REG_BUSY, value);
    if (value[front.slot] !== 1'b1 || value[waiting.slot] !== 1'b1 || value[third.slot] !== 1'b1)
      fail($sformatf("BUSY %h with slots %0d, %0d and %0d committed", value, front.slot, waiting.slot, third.slot));
    check_waiting(front, 1'b0, "for the block holding units");
    check_waiting(waiting, 1'b1, "behind a full-size block");
    check_waiting(third, 1'b1, "behind a waiting slot");

    // Commit again to the slot in WAIT, which must be dropped as for any busy slot
    write_stage(third);
    ahb_write(REG_CMD, 32'(waiting.slot));
    wait_not_pending();
    check_err(6'b001000, "a commit to a slot in WAIT");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    drain_check = 1'b0;
    wait_cycles(3);
    abandon_live();

    // Keep one detector beat and the fill of cleared slots at the ports, to be dropped after the release
    if (!det_loaded)
      det_queue.push_back(front.det_beat(0, 0, 1'b0));
    if (!fill_loaded)
      waiting.fill_beats(fill_queue);
    expected_err = 6'b000101;
    check_cleared_in_reset("with slots waiting for admission");
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drain_check = 1'b1;
    $display("phase: core reset released with units held before it");
    wait_det_empty();
    while (fill_loaded || fill_queue.size() > 0)
      @(posedge core_clk);
    check_err(6'b000101, "beats of slots cleared by the core reset");
    expected_err = 6'b0;
    ahb_read(REG_BUSY, value);
    if (value !== 32'h0)
      fail($sformatf("BUSY %h after the core reset", value));
    ahb_read(REG_WAITING, value);
    if (value !== 32'h0)
      fail($sformatf("WAITING %h after the core reset", value));

    // A retransmission with a short fill, then a new transmission committed ahead, both on home 0
    again = full_alloc(2, 2, 6000, 1'b1);
    again.fill_len = 1000;
    fresh = full_alloc(8, 1, 9600, 1'b0);
    commit_home(again, 0);
    send_all(again);
    commit_home(fresh, 0);
    send_all(fresh);
    plan = '{again, fresh};
    wait_done(plan);
  endtask

  // Drains through units that the allocation never took. The holder writes units 4 and 5 and keeps them
  // while a new transmission with k0 > 0 is admitted on home 0, then drains, leaving its values in them.
  task automatic unwritten_units();
    harq_alloc holder;
    harq_alloc sparse;
    harq_alloc front;
    harq_alloc shortened;
    harq_alloc plan[$];
    $display("phase: drain of units never written, beside a slot that held them");
    holder = small_alloc(2, 1, 512, 0, 600, 1'b0);
    sparse = random_alloc(2, 1, 1600, 8192, 1'b0);
    sparse.set_code(2, 120, 2, 300);
    commit_home(holder, 16);
    send_groups(holder, 0, holder.groups() - 2);
    wait_det_empty();
    commit_home(sparse, 0);
    $display("phase: %s, positions %0d to %0d written", sparse.describe(), sparse.position(0),
             sparse.position(sparse.e_len - 1));
    wait_cycles(20);
    send_groups(holder, holder.groups() - 1, holder.groups() - 1);
    plan = '{holder};
    wait_done(plan);
    send_all(sparse);
    plan = '{sparse};
    wait_done(plan);

    // Admit a new transmission with k0 > 0 behind a held full-size drain, so that every unit it can take
    // still holds the drained values, and it drains before background grants can map all of its units
    $display("phase: drain of units never written, admitted behind a held full-size drain");
    front = full_alloc(2, 1, 12288, 1'b0);
    sparse = full_alloc(2, 1, 1600, 1'b0);
    sparse.set_code(1, 128, 2, 700, 8192);
    ldpc_ready_percent = 0;
    commit_home(front, 0);
    send_all(front);
    while (front.first_valid_cycle < 0)
      @(posedge core_clk);
    commit_home(sparse, 0);
    $display("phase: %s, positions %0d to %0d written", sparse.describe(), sparse.position(0),
             sparse.position(sparse.e_len - 1));
    send_all(sparse);
    wait_cycles(100);
    ldpc_ready_percent = 100;
    plan = '{front, sparse};
    wait_done(plan);

    // Filler over three whole units of a shortened new transmission
    shortened = small_alloc(2, 1, 4096, 768, 1200, 1'b0);
    shortened.filler_start = 512;
    commit_home(shortened, 36);
    $display("phase: %s, drain of %0d with units 2 to 4 all filler", shortened.describe(), shortened.drain_len);
    send_all(shortened);
    plan = '{shortened};
    wait_done(plan);
  endtask

  // Allocation timeline of the workload run, one RATE line per allocation for scripts/rate_breakdown.py
  typedef struct {
    int place;
    int armed;
    int fill_first;
    int fill_last;
    int beat_first;
    int beat_last;
    bit printed;
  } rate_times_t;

  bit rate_on = 1'b0;
  rate_times_t rate_times[int];
  int rate_slot_alloc[32];
  int rate_arming = -1;
  bit rate_busy_read = 1'b0;

  function automatic void rate_plan(harq_alloc plan[$]);
    rate_on = 1'b1;
    foreach (plan[i])
      $display("PLAN %0d qm %0d layers %0d E %0d Ncb %0d k0 %0d F %0d Fs %0d %s", plan[i].id, plan[i].qm,
               plan[i].layers, plan[i].e_len, plan[i].ncb, plan[i].k0, plan[i].filler_len, plan[i].filler_start,
               plan[i].new_tx ? "new" : "retx");
  endfunction

  // Take the end of a commit from the data phase of the BUSY read that closes it
  always @(posedge fab_clk) begin
    if (rate_busy_read && rate_arming >= 0) begin
      rate_times[rate_arming].armed = core_cycle;
      rate_arming = -1;
    end
    rate_busy_read <= rate_on && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0
                      && ahb_haddr == REG_BUSY;
  end

  always @(posedge core_clk) begin
    if (rate_on) begin
      foreach (allocs[id]) begin
        if (allocs[id].armed && !rate_times.exists(id)) begin
          rate_times[id] = '{core_cycle, -1, -1, -1, -1, -1, 1'b0};
          rate_slot_alloc[allocs[id].slot] = id;
          rate_arming = id;
        end
        if (allocs[id].done && rate_times.exists(id) && !rate_times[id].printed) begin
          rate_times[id].printed = 1'b1;
          $display("RATE %0d slot %0d place %0d armed %0d fill %0d %0d beats %0d %0d drain %0d done %0d", id,
                   allocs[id].slot, rate_times[id].place, rate_times[id].armed, rate_times[id].fill_first,
                   rate_times[id].fill_last, rate_times[id].beat_first, rate_times[id].beat_last,
                   allocs[id].first_valid_cycle, core_cycle);
        end
      end
      if (fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
        if (rate_times[rate_slot_alloc[fill_tuser]].fill_first < 0)
          rate_times[rate_slot_alloc[fill_tuser]].fill_first = core_cycle;
        if (fill_tlast)
          rate_times[rate_slot_alloc[fill_tuser]].fill_last = core_cycle;
      end
      if (det_tvalid === 1'b1 && det_tready === 1'b1) begin
        if (rate_times[rate_slot_alloc[det_tuser[4:0]]].beat_first < 0)
          rate_times[rate_slot_alloc[det_tuser[4:0]]].beat_first = core_cycle;
        rate_times[rate_slot_alloc[det_tuser[4:0]]].beat_last = core_cycle;
      end
    end
  end

  // Repetition streams where rows meet queued words, whose merges keep every queue short
  // Each row gives Qm, E, Ncb, filler start and length, and cache base. Bases 0 and 16 fold as the base
  // revision's 5 and 21 did, and the others are rounded down to a multiple of 4, as the home unit takes them.
  // The fifth stream drops its two filler bits, because with them no base that is a multiple of 4 keeps pace.
  int merge_streams[7][6] = '{'{8, 5488, 182, 100, 17, 0}, '{8, 5160, 189, 105, 15, 64},
                              '{6, 4464, 192, 146, 24, 28}, '{6, 4584, 172, 12, 10, 60},
                              '{8, 5672, 147, 53, 0, 84}, '{8, 5256, 136, 66, 2, 32},
                              '{8, 6248, 168, 161, 3, 16}};

  // Run each stream alone and hold it to one beat a cycle
  task automatic peak_with_merges();
    harq_alloc alloc;
    harq_alloc one[$];
    int merges;
    int beats;
    int window;
    foreach (merge_streams[i]) begin
      alloc = new_alloc();
      alloc.qm = merge_streams[i][0];
      alloc.e_len = merge_streams[i][1];
      alloc.ncb = merge_streams[i][2];
      alloc.filler_start = merge_streams[i][3];
      alloc.filler_len = merge_streams[i][4];
      alloc.base = merge_streams[i][5];
      alloc.x1 = 31'($urandom);
      alloc.x2 = 31'($urandom);
      alloc.random_data();
      if (!alloc.keeps_pace(merges)) begin
        fail($sformatf("bench case %0d: the queues cannot take %s at one beat a cycle", i, alloc.describe()));
        continue;
      end
      mark_region(alloc.base, alloc.blocks());
      take_slot(alloc, free_slots[0]);
      one = '{alloc};
      arm(alloc);
      wait_cycles(40);
      send_all(alloc);
      beats = det_queue.size();
      measure_restart();
      wait_done(one);
      window = measure_last - measure_first + 1;
      $display("phase: Qm %0d, E %0d on N' %0d, %0d merges: %0d beats in %0d cycles", alloc.qm, alloc.e_len,
               alloc.non_filler(), merges, beats, window);
      if (window != beats)
        fail($sformatf("%0d beats took %0d cycles with every queue at three entries or fewer (%s)", beats, window,
                       alloc.describe()));
    end
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("phase: test %s, core period %0.4f ns", test_name, core_period_ns);
    if (model_selftest() != 0)
      fail("scoreboard model fails its own hand-worked cases");
    power_on();
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "repetition": test_repetition();
      "short": test_short();
      "interleave": test_interleave();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "k0": test_k0();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
