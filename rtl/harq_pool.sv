// Soft-buffer unit pool
module harq_pool
  import harq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Slots leaving ARMING, with the state, home unit and units(L) - 1 of every slot
  input  logic                        wait_valid,
  input  logic [4:0]                  wait_slot,
  input  logic [SLOTS-1:0][2:0]       slot_state,
  input  logic [SLOTS-1:0][4:0]       slot_home,
  input  logic [SLOTS-1:0][4:0]       slot_units,
  output logic                        admit,
  output logic [4:0]                  admit_slot,

  // Slots entering DRAIN
  input  logic                        drain_enter,
  input  logic [4:0]                  drain_enter_slot,

  // Unit requests of the lane register and the fill
  input  logic                        lane_ask,
  input  logic [4:0]                  lane_ask_slot,
  input  logic [4:0]                  lane_ask_logical,
  input  logic [4:0]                  lane_ask_home,
  output logic                        lane_taken,
  output logic                        lane_refused,
  input  logic                        fill_ask,
  input  logic [4:0]                  fill_ask_slot,
  input  logic [4:0]                  fill_ask_logical,
  input  logic [4:0]                  fill_ask_home,
  output logic                        fill_taken,
  output logic                        fill_refused,

  // Answer to a request or a background grant, and whose request it answers
  output logic                        answer_valid,
  output logic                        answer_lane,
  output logic                        answer_fill,
  output logic [4:0]                  answer_slot,
  output logic [4:0]                  answer_logical,
  output logic [4:0]                  answer_unit,

  // Units whose valid bits the banks clear
  output logic [UNITS-1:0]            clear_units,

  // Map of the slot of the beat in P2
  input  logic [4:0]                  map_slot,
  output logic [UNITS-1:0]            map_mapped,
  output logic [UNITS-1:0][4:0]       map_unit,

  // Lookups of the fill and the drain, and unit returns
  input  logic [4:0]                  fill_slot,
  input  logic [4:0]                  fill_logical,
  output logic                        fill_mapped,
  output logic [4:0]                  fill_unit,
  input  logic [4:0]                  drain_slot,
  input  logic [4:0]                  drain_logical,
  output logic                        drain_mapped,
  output logic [4:0]                  drain_unit,
  input  logic                        return_valid,
  input  logic [4:0]                  return_unit
);

  // Unit table
  logic [UNITS-1:0]                   held;
  logic [UNITS-1:0][4:0]              holder;
  logic [UNITS-1:0][4:0]              logical;

  // Find the unit that stands for a logical unit of a slot
  function automatic logic [5:0] find_unit(input logic [UNITS-1:0] held_now,
                                           input logic [UNITS-1:0][4:0] holder_now,
                                           input logic [UNITS-1:0][4:0] logical_now,
                                           input logic [4:0] slot, input logic [4:0] unit_logical);
    find_unit = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (held_now[u] && holder_now[u] == slot && logical_now[u] == unit_logical) begin
        find_unit = find_unit | {1'b1, 5'(u)};
      end
    end
  endfunction

  // Form the map of one slot
  logic [UNITS-1:0] of_slot;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      of_slot[u] = held[u] & (holder[u] == map_slot);
    end
    map_mapped = '0;
    map_unit = '0;
    for (int l = 0; l < UNITS; l++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (of_slot[u] && logical[u] == 5'(l)) begin
          map_mapped[l] = 1'b1;
          map_unit[l] = map_unit[l] | 5'(u);
        end
      end
    end
  end

  assign {fill_mapped, fill_unit} = find_unit(held, holder, logical, fill_slot, fill_logical);
  assign {drain_mapped, drain_unit} = find_unit(held, holder, logical, drain_slot, drain_logical);

  // Admission queue in the order the slots left ARMING
  // Admitted entries stay between the cursor and the read pointer, in admission order, for the
  // background grants.
  logic [SLOTS-1:0][4:0]              queue;
  logic [5:0]                         queue_write;
  logic [5:0]                         queue_read;
  logic [5:0]                         cursor;
  logic                               cursor_next;
  logic [5:0]                         count;

  always_ff @(posedge clk) begin
    if (wait_valid) begin
      queue[queue_write[4:0]] <= wait_slot;
    end
  end

  // Register the queue head with its home range
  // The head is read a cycle ahead to keep the queue and slot selects off the grant, so an
  // admission leaves a bubble cycle and a slot that has just joined the queue waits one more.
  logic                               head_valid;
  logic [4:0]                         head_slot;
  logic [4:0]                         head_home;
  logic [4:0]                         head_units;
  logic [UNITS-1:0]                   head_range;
  logic [4:0]                         head_next;

  assign head_next = queue[queue_read[4:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~admit & (queue_write != queue_read);
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= head_next;
    head_home <= slot_home[head_next];
    head_units <= slot_units[head_next];
    for (int u = 0; u < UNITS; u++) begin
      head_range[u] <= 5'(5'(u) - slot_home[head_next]) <= slot_units[head_next];
    end
  end

  assign admit = head_valid & ({1'b0, count} + {2'b00, head_units} < 7'd32);
  assign admit_slot = head_slot;

  // Count the units of admitted slots not yet in DRAIN
  logic [5:0] count_up;
  logic [5:0] count_down;

  assign count_up = admit ? {1'b0, head_units} + 6'd1 : 6'd0;
  assign count_down = drain_enter ? {1'b0, slot_units[drain_enter_slot]} + 6'd1 : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      cursor <= '0;
      count <= '0;
    end else begin
      queue_write <= queue_write + 6'(wait_valid);
      queue_read <= queue_read + 6'(admit);
      cursor <= cursor + 6'(cursor_next);
      count <= count + count_up - count_down;
    end
  end

  // Grant every free unit of the home range at admission
  logic [UNITS-1:0]                   admit_grant;
  logic [UNITS-1:0][4:0]              admit_logical;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      admit_logical[u] = 5'(u) - head_home;
      admit_grant[u] = admit & ~held[u] & head_range[u];
    end
  end

  // Hold one request, taken in turns when both ask
  // The request is served from this register in the next cycle, among the units that the
  // admission left, and answered in the cycle after. One that finds no free unit is refused
  // rather than held, so that it never keeps the other requester from the pool.
  logic [UNITS-1:0]                   free;
  logic [4:0]                         lowest_free;
  logic                               fill_first;
  logic                               lane_chosen;
  logic                               pending;
  logic                               pending_lane;
  logic [4:0]                         pending_slot;
  logic [4:0]                         pending_logical;
  logic [4:0]                         pending_home;
  logic [5:0]                         hit;
  logic [4:0]                         request_unit;
  logic                               serve;

  assign lane_chosen = lane_ask & (~fill_ask | ~fill_first);
  assign lane_taken = lane_chosen;
  assign fill_taken = fill_ask & ~lane_chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      fill_first <= 1'b0;
    end else begin
      pending <= lane_taken | fill_taken;
      if (lane_taken | fill_taken) begin
        fill_first <= lane_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_taken | fill_taken) begin
      pending_lane <= lane_taken;
      pending_slot <= lane_taken ? lane_ask_slot : fill_ask_slot;
      pending_logical <= lane_taken ? lane_ask_logical : fill_ask_logical;
      pending_home <= lane_taken ? lane_ask_home : fill_ask_home;
    end
  end

  assign hit = find_unit(held, holder, logical, pending_slot, pending_logical);
  assign free = ~held & ~admit_grant;

  always_comb begin
    lowest_free = '0;
    for (int u = UNITS - 1; u >= 0; u--) begin
      if (free[u]) begin
        lowest_free = 5'(u);
      end
    end
  end

  // Answer a known pair with its unit, else give the home unit or the lowest free one
  assign request_unit = hit[5] ? hit[4:0] : (free[pending_home] ? pending_home : lowest_free);
  assign serve = pending & (hit[5] | (|free));
  assign lane_refused = pending & ~serve & pending_lane;
  assign fill_refused = pending & ~serve & ~pending_lane;

  // Walk the admitted slots in admission order and map their units in the background
  // Only a cycle without a held request or a new one makes a background grant, so that a unit
  // returned while a refused requester asks again goes to that requester. A slot that has left FILL and
  // ACTIVE, or whose last logical unit has been visited, passes the cursor on. So does the
  // cursor's entry when the queue would otherwise overwrite it, which costs only the background
  // grants of that slot. The slot is read a cycle ahead, like the queue head.
  logic       seek_valid;
  logic [4:0] seek_slot;
  logic [4:0] seek_units;
  logic [4:0] seek;
  logic       seek_live;
  logic [5:0] seek_hit;
  logic       background;
  logic       seek_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      seek_valid <= 1'b0;
    end else begin
      seek_valid <= ~cursor_next & (cursor != queue_read);
    end
  end

  always_ff @(posedge clk) begin
    seek_slot <= queue[cursor[4:0]];
    seek_units <= slot_units[queue[cursor[4:0]]];
  end

  assign seek_live = (slot_state[seek_slot] == SLOT_FILL) | (slot_state[seek_slot] == SLOT_ACTIVE);
  assign seek_hit = find_unit(held, holder, logical, seek_slot, seek);
  assign background = seek_valid & seek_live & ~seek_hit[5] & ~pending & ~lane_ask & ~fill_ask & (|free);
  assign seek_step = seek_valid & seek_live & (seek_hit[5] | background);
  assign cursor_next = (seek_valid & ~seek_live) | (seek_step & (seek == seek_units))
                     | (wait_valid & (queue_write - cursor == 6'd32));

  always_ff @(posedge clk) begin
    if (rst | cursor_next) begin
      seek <= '0;
    end else if (seek_step) begin
      seek <= seek + 5'd1;
    end
  end

  // Grant a free unit on a request that missed or in the background
  logic       fresh;
  logic [4:0] fresh_unit;
  logic [4:0] fresh_slot;
  logic [4:0] fresh_logical;

  assign fresh = (serve & ~hit[5]) | background;
  assign fresh_unit = serve ? request_unit : lowest_free;
  assign fresh_slot = serve ? pending_slot : seek_slot;
  assign fresh_logical = serve ? pending_logical : seek;

  // Announce every answer and background grant
  // The map in front of P3 and the lane register take any grant for their slot from here.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_lane <= 1'b0;
      answer_fill <= 1'b0;
      clear_units <= '0;
    end else begin
      answer_valid <= serve | background;
      answer_lane <= serve & pending_lane;
      answer_fill <= serve & ~pending_lane;
      clear_units <= admit_grant | (fresh ? UNITS'(1) << fresh_unit : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (serve | background) begin
      answer_slot <= fresh_slot;
      answer_logical <= fresh_logical;
      answer_unit <= fresh_unit;
    end
  end

  // Write grants and returns into the table
  // A returned unit is held until this edge, so no grant of the same cycle can pick it.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst) begin
        held[u] <= 1'b0;
      end else if (admit_grant[u] || (fresh && fresh_unit == 5'(u))) begin
        held[u] <= 1'b1;
      end else if (return_valid && return_unit == 5'(u)) begin
        held[u] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (admit_grant[u]) begin
        holder[u] <= head_slot;
        logical[u] <= admit_logical[u];
      end else if (fresh && fresh_unit == 5'(u)) begin
        holder[u] <= fresh_slot;
        logical[u] <= fresh_logical;
      end
    end
  end

endmodule
