// Layer buffer and codeword regroup
module harq_regroup
  import harq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Head beat from the ingress
  input  logic                        hd_valid,
  input  logic [LANES-1:0][LLR_W-1:0] hd_llr,
  input  logic [LANES-1:0]            hd_keep,
  input  logic [4:0]                  hd_slot,
  input  logic [1:0]                  hd_layer,
  output logic                        hd_pop,
  output logic                        hd_may_wait,

  // Slot table
  input  logic [SLOTS-1:0][2:0]       slot_state,
  input  logic [SLOTS-1:0][1:0]       slot_nu,
  input  logic [SLOTS-1:0][2:0]       slot_qm,

  // Front pipeline
  input  logic                        adv,
  output logic                        rg_valid,
  output logic [4:0]                  rg_slot,
  output logic [SLOTS-1:0]            rg_slot_hot,
  output logic [LANES-1:0][LLR_W-1:0] rg_llr,
  output logic [3:0]                  rg_nsym,
  output logic                        rg_stale,

  // Error pulses
  output logic                        err_beat_state,
  output logic                        err_layer_seq
);

  logic                                     tag_valid;
  logic [4:0]                               tag_slot;
  logic [LANES-1:0]                         tag_keep;
  logic [SLOTS-1:0]                         tag_hot;
  logic                                     tag_first;
  logic                                     tag_match;

  logic [SLOTS-1:0]                         slot_active;
  logic [SLOTS-1:0]                         slot_waits;
  logic [SLOTS-1:0]                         slot_single;
  logic                                     any_wait;
  logic                                     tag_single;
  logic [1:0]                               tag_nu;
  logic [2:0]                               tag_qm;
  logic                                     tag_active;
  logic                                     tag_waits;
  logic                                     tag_next;
  logic                                     tag_hold;

  logic                                     fill_half;
  logic [1:0]                               fill_row;
  logic [1:0]                               next_layer;
  logic [1:0]                               next_layer_next;
  logic [4:0]                               open_slot_next;
  logic                                     group_open;
  logic                                     fill_half_next;
  logic [1:0]                               fill_row_next;
  logic                                     room;
  logic                                     start;
  logic                                     extend;
  logic                                     take;
  logic                                     restart;
  logic                                     complete;
  logic                                     drop_state;
  logic                                     drop_sequence;

  logic [1:0]                               half_full;
  logic [1:0][3:0][LANES-1:0][LLR_W-1:0]    half_llr;
  logic [1:0][LANES-1:0]                    half_keep;
  logic [1:0][4:0]                          half_slot;
  logic [1:0][1:0]                          half_nu;
  logic [1:0][2:0]                          half_qm;
  logic [1:0][1:0]                          half_base;
  logic [1:0][3:0]                          row_en;
  logic [LANES-1:0][LLR_W-1:0]              hd_llr_held;
  logic [1:0]                               half_set;
  logic [1:0]                               half_release;
  logic [1:0]                               half_holds;
  logic [1:0]                               half_left;
  logic [1:0]                               half_stale;
  logic                                     drain_stale;
  logic                                     rg_active;

  logic                                     drain_half;
  logic [1:0]                               beat;
  logic                                     drain_new;
  logic                                     drain_full;
  logic                                     drain_any;
  logic [3:0][LANES-1:0][LLR_W-1:0]         drain_llr;
  logic [LANES-1:0]                         drain_keep;
  logic [4:0]                               drain_slot;
  logic [1:0]                               drain_nu;
  logic [2:0]                               drain_qm;
  logic [1:0]                               drain_base;
  logic                                     drain_step;
  logic [LANES-1:0][3:0][LANES-1:0]         lane_sel;
  logic [LANES-1:0][3:0][LANES-1:0]         row_sel;
  logic                                     next_present;
  logic [3:0]                               nsym;
  logic [LANES-1:0]                         lane_on;
  logic [LANES-1:0][LLR_W-1:0]              regroup_llr;

  // Classify slot states
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_active[s] = slot_state[s] == SLOT_ACTIVE;
      slot_waits[s] = (slot_state[s] == SLOT_ARMING) | (slot_state[s] == SLOT_WAIT) | (slot_state[s] == SLOT_FILL);
      slot_single[s] = slot_nu[s] == 2'd0;
    end
  end

  assign any_wait = |slot_waits;

  // Look up the slot of the registered head beat
  // The head beat is checked one cycle after its handshake, from these flops,
  // to keep the slot table lookup off the path from the detector port. The
  // slot is also held one-hot, so that the lookup is a single AND-OR.
  assign tag_active = |(tag_hot & slot_active);
  assign tag_waits = |(tag_hot & slot_waits);
  assign tag_single = |(tag_hot & slot_single);

  always_comb begin
    tag_nu = '0;
    tag_qm = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tag_nu = tag_nu | (slot_nu[s] & {2{tag_hot[s]}});
      tag_qm = tag_qm | (slot_qm[s] & {3{tag_hot[s]}});
    end
  end

  // Check the layer sequence
  assign group_open = next_layer != 2'd0;
  assign tag_next = group_open & tag_match;

  // Decide take, drop or wait
  // A layer 0 beat on an open group abandons that group and starts a new one.
  // Only a layer 0 beat is held or dropped by its slot state. A beat that
  // continues the open group is taken in any state, because the slot can enter
  // DRAIN part-way through a group past E, and any other beat is dropped at
  // once, because a held stray beat can block the beats its slot waits for.
  assign start = tag_valid & tag_active & tag_first;
  assign extend = tag_valid & tag_next;
  assign take = start | extend;
  assign restart = start & group_open;
  assign complete = (start & tag_single) | (extend & (next_layer == half_nu[fill_half]));
  assign drop_state = tag_valid & tag_first & ~tag_active & ~tag_waits;
  assign drop_sequence = tag_valid & ~tag_first & ~tag_next;
  assign tag_hold = tag_valid & tag_first & tag_waits;

  // Find the group state and the row of the next head beat
  assign fill_half_next = fill_half ^ complete;
  assign open_slot_next = start ? tag_slot : half_slot[fill_half];

  always_comb begin
    if (complete) begin
      next_layer_next = 2'd0;
    end else if (start) begin
      next_layer_next = 2'd1;
    end else if (extend) begin
      next_layer_next = next_layer + 2'd1;
    end else begin
      next_layer_next = next_layer;
    end
  end

  always_comb begin
    if (complete) begin
      fill_row_next = 2'd0;
    end else if (take) begin
      fill_row_next = fill_row + 2'd1;
    end else begin
      fill_row_next = fill_row;
    end
  end

  // Take the head beat when the tag register frees and its row is empty
  assign room = ~half_full[fill_half_next];
  assign hd_pop = hd_valid & ~tag_hold & room;

  // The skid needs a copy of a bypassed beat only if the pop can fail
  assign hd_may_wait = (tag_valid & any_wait) | half_full[0] | half_full[1];

  // Register the head beat tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else if (!tag_hold) begin
      tag_valid <= hd_pop;
    end
  end

  // Load the tags whenever the register frees, to keep them off the late pop.
  // Tags loaded without a pop stay invalid. The sequence check is made here
  // against the group state that the current decision leaves, and it stays
  // valid while the beat waits because a waiting beat changes no state.
  always_ff @(posedge clk) begin
    if (!tag_hold) begin
      tag_slot <= hd_slot;
      tag_first <= hd_layer == 2'd0;
      tag_match <= (hd_layer == next_layer_next) & (hd_slot == open_slot_next);
      tag_keep <= hd_keep;
      tag_hot <= SLOTS'(1) << hd_slot;
    end
  end

  // Track the filling group
  // Rows are used in turn from the group's first row, so that a beat dropped
  // after its data was written lands on a row outside the open group.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
      fill_row <= 2'd0;
      next_layer <= 2'd0;
    end else begin
      fill_half <= fill_half_next;
      fill_row <= fill_row_next;
      next_layer <= next_layer_next;
    end
  end

  // Capture the group header with layer 0
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        half_keep[h] <= '0;
        half_slot[h] <= '0;
        half_nu[h] <= '0;
        half_qm[h] <= '0;
        half_base[h] <= '0;
      end else if (start && fill_half == 1'(h)) begin
        half_keep[h] <= tag_keep;
        half_slot[h] <= tag_slot;
        half_nu[h] <= tag_nu;
        half_qm[h] <= tag_qm;
        half_base[h] <= fill_row;
      end
    end
  end

  // Mark a group whose slot has left ACTIVE
  // A group is opened only in an ACTIVE slot, and a slot leaves ACTIVE only
  // when a beat ahead of the group reaches E, so every LLR of a group that
  // sees its slot in another state lies past E of the allocation it began
  // in. The slot may be committed again before the group's last layer comes,
  // and the mark keeps the group from being written into the new allocation.
  // It is kept from the first such cycle until the half takes a new group.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_holds[h] = half_full[h] | (group_open & (fill_half == 1'(h)));
      half_left[h] = half_holds[h] & ~slot_active[half_slot[h]];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        half_stale[h] <= 1'b0;
      end else if (start && fill_half == 1'(h)) begin
        half_stale[h] <= 1'b0;
      end else if (half_left[h]) begin
        half_stale[h] <= 1'b1;
      end
    end
  end

  // A marked group's later layers are taken to keep the sequence, and its
  // beats leave marked, so that the address path drops them as past E
  // (ERR[1]). The mark is taken in the first cycle as well. A group that
  // drains from the tags has just opened in an ACTIVE slot.
  assign drain_stale = (half_stale[drain_half] | half_left[drain_half]) & ~drain_new;

  // A beat held in the output register is marked the same way, since it
  // reads the slot's count only when it moves on
  assign rg_active = |(rg_slot_hot & slot_active);

  // Gate each row on its write
  // The rows are written in reset so that they never hold unknown values.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < 4; r++) begin
        row_en[h][r] = rst | (hd_pop & (fill_half_next == 1'(h)) & (fill_row_next == 2'(r)));
      end
    end
  end

  // Hold -128 at -127 before the rows
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      hd_llr_held[m] = (hd_llr[m] == 8'h80) ? 8'h81 : hd_llr[m];
    end
  end

  // Store layer beats
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic                        row_clk;
      logic [LANES-1:0][LLR_W-1:0] row_llr;

      harq_clock_gate u_row_gate (
        .clk     (clk),
        .en      (row_en[h][r]),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_llr <= hd_llr_held;
      end

      assign half_llr[h][r] = row_llr;
    end
  end

  // Select the draining half
  // A group completed by the beat under decision drains in the same cycle.
  // A single-layer group has no header flops yet, so it drains from the tags.
  assign drain_full = half_full[drain_half] | (complete & (fill_half == drain_half));
  assign drain_new = ~half_full[drain_half] & tag_first;
  assign drain_any = half_full[drain_half] | tag_valid;
  assign drain_llr = half_llr[drain_half];
  assign drain_keep = drain_new ? tag_keep : half_keep[drain_half];
  assign drain_slot = drain_new ? tag_slot : half_slot[drain_half];
  assign drain_nu = drain_new ? 2'd0 : half_nu[drain_half];
  assign drain_qm = drain_new ? tag_qm : half_qm[drain_half];
  assign drain_base = drain_new ? fill_row : half_base[drain_half];

  // Count whole symbols on a layer
  // Every layer carries the keep of layer 0, so a layer symbol is present when
  // its last lane is kept.
  always_comb begin
    nsym = 4'd0;
    for (int qm = 1; qm <= 4; qm++) begin
      if (drain_qm == 3'(qm)) begin
        for (int j = 0; j < LANES / (2 * qm); j++) begin
          if (drain_keep[j * 2 * qm + 2 * qm - 1]) begin
            nsym = 4'(j + 1);
          end
        end
      end
    end
  end

  // Decode the lane map of the current beat
  // Codeword symbol c sits on layer c mod nu as that layer's symbol c div nu.
  // Each of the nu + 1 beats carries as many symbols as a layer, also in a
  // short last group. Fuller beats would need fewer cycles, but their symbols
  // wrap a small buffer more often and can hit one value twice in a beat.
  // Every loop bound is a constant, so the divisions fold away and only the
  // comparisons on nu, Qm, the symbol count and the beat index remain.
  always_comb begin
    int symbol;
    symbol = 0;
    lane_sel = '0;
    for (int layers = 1; layers <= 4; layers++) begin
      for (int qm = 1; qm <= 4; qm++) begin
        for (int n = 1; n <= LANES / (2 * qm); n++) begin
          for (int b = 0; b < layers; b++) begin
            if ((drain_nu == 2'(layers - 1)) && (drain_qm == 3'(qm)) && (nsym == 4'(n)) && (beat == 2'(b))) begin
              for (int j = 0; j < n; j++) begin
                symbol = b * n + j;
                for (int i = 0; i < 2 * qm; i++) begin
                  lane_sel[j * 2 * qm + i][symbol % layers][(symbol / layers) * 2 * qm + i] = 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  assign next_present = (nsym != 4'd0) & (beat < drain_nu);

  // Rotate layers onto the rows of the group
  always_comb begin
    row_sel = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < 4; l++) begin
        for (int r = 0; r < 4; r++) begin
          if (2'(drain_base + 2'(l)) == 2'(r)) begin
            row_sel[k][r] = row_sel[k][r] | lane_sel[k][l];
          end
        end
      end
    end
  end

  // Mark lanes below nsym * Qm
  always_comb begin
    lane_on = '0;
    for (int qm = 1; qm <= 4; qm++) begin
      if (drain_qm == 3'(qm)) begin
        for (int k = 0; k < LANES; k++) begin
          lane_on[k] = nsym > 4'(k / (2 * qm));
        end
      end
    end
  end

  // Gather lanes in codeword order
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      regroup_llr[k] = '0;
      for (int r = 0; r < 4; r++) begin
        for (int m = 0; m < LANES; m++) begin
          regroup_llr[k] = regroup_llr[k] | (drain_llr[r][m] & {LLR_W{row_sel[k][r][m]}});
        end
      end
    end
  end

  // Release the half after its last beat
  assign drain_step = adv & drain_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_half <= 1'b0;
      beat <= 2'd0;
    end else if (drain_step) begin
      if (next_present) begin
        beat <= beat + 2'd1;
      end else begin
        drain_half <= ~drain_half;
        beat <= 2'd0;
      end
    end
  end

  // Set and clear the full flags
  // A single-beat group drains in the cycle it completes and is never marked.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_set[h] = complete & (fill_half == 1'(h));
      half_release[h] = drain_step & ~next_present & (drain_half == 1'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= '0;
    end else begin
      half_full <= (half_full | half_set) & ~half_release;
    end
  end

  // Load the regrouped beat
  // A group without one whole symbol is released without a beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      rg_valid <= 1'b0;
    end else if (adv) begin
      rg_valid <= drain_full & (nsym != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (adv && drain_any) begin
      rg_stale <= drain_stale;
    end else if (rg_valid && !rg_active) begin
      rg_stale <= 1'b1;
    end
  end

  // Load the data on any possible drain, since the drain itself is decided late
  always_ff @(posedge clk) begin
    if (adv && drain_any) begin
      rg_slot <= drain_slot;
      rg_slot_hot <= SLOTS'(1) << drain_slot;
      rg_nsym <= nsym;
      for (int k = 0; k < LANES; k++) begin
        rg_llr[k] <= regroup_llr[k] & {LLR_W{lane_on[k]}};
      end
    end
  end

  // Flag dropped beats and abandoned groups
  always_ff @(posedge clk) begin
    if (rst) begin
      err_beat_state <= 1'b0;
      err_layer_seq <= 1'b0;
    end else begin
      err_beat_state <= drop_state;
      err_layer_seq <= drop_sequence | restart;
    end
  end

endmodule
