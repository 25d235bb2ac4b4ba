// Cromarty-HARQ testbench model
package harq_tb_pkg;

  localparam int POSITIONS = 8192;
  localparam int BLOCKS = 128;
  localparam int UNITS = 32;
  localparam int UNIT_POSITIONS = 256;

  typedef struct {
    logic [127:0] data;
    logic [15:0] keep;
    logic [6:0] user;
    logic last;
    int alloc;
    int llrs;
  } beat_t;

  // Hold a value to the symmetric 8-bit range
  function automatic int clamp(int value);
    if (value > 127)
      return 127;
    if (value < -127)
      return -127;
    return value;
  endfunction

  function automatic int symbols_per_beat(int qm);
    case (qm)
      2: return 8;
      4: return 4;
      default: return 2;
    endcase
  endfunction

  // Bank fold of a row as harq_pkg::bank_of forms it
  function automatic int row_fold(int row);
    int parity0;
    int parity1;
    int parity2;
    parity0 = ((row >> 4) ^ (row >> 5) ^ (row >> 6)) & 1;
    parity1 = (row ^ (row >> 2) ^ (row >> 4) ^ (row >> 5) ^ (row >> 6)) & 1;
    parity2 = ((row >> 4) ^ (row >> 6)) & 1;
    return parity0 | (parity1 << 1) | (parity2 << 2);
  endfunction

  function automatic int ceil16(int value);
    return (value + 15) / 16 * 16;
  endfunction

  // Allocation and its expected soft buffer
  class harq_alloc;
    int id;
    int slot;
    logic [30:0] x1;
    logic [30:0] x2;
    int e_len;
    int qm;
    int layers;
    int k0;
    int ncb;
    int filler_start;
    int filler_len;
    int base;
    bit new_tx;
    int fill_len;
    byte llr[];
    byte fill[];
    bit scramble[];
    int combined[];
    int drain_len;
    int first_valid_cycle;
    int last_beat_cycle;
    int beats_taken;
    int done_cycle;
    int commit_order;
    int taken[2];
    bit armed;
    bit fill_sent;
    bit done;
    bit abandoned;

    function new(int id);
      this.id = id;
      slot = 0;
      x1 = 31'h1;
      x2 = 31'h0;
      e_len = 0;
      qm = 2;
      layers = 1;
      k0 = 0;
      ncb = 0;
      filler_start = 0;
      filler_len = 0;
      base = 0;
      new_tx = 1;
      fill_len = 0;
      drain_len = 0;
      first_valid_cycle = -1;
      last_beat_cycle = -1;
      beats_taken = 0;
      done_cycle = -1;
      commit_order = -1;
      taken = '{0, 0};
      armed = 0;
      fill_sent = 0;
      done = 0;
      abandoned = 0;
    endfunction

    // Set the code from base graph, lifting size and redundancy version, limiting the buffer to limit if given
    function void set_code(int graph, int zc, int rv, int filler, int limit = 0);
      int columns;
      int info;
      int numerator;
      columns = (graph == 1) ? 66 : 50;
      info = (graph == 1) ? 22 * zc : 10 * zc;
      ncb = columns * zc;
      if (limit > 0 && limit < ncb)
        ncb = limit;
      filler_len = filler;
      filler_start = info - 2 * zc - filler;
      case (rv)
        1: numerator = (graph == 1) ? 17 : 13;
        2: numerator = (graph == 1) ? 33 : 25;
        3: numerator = (graph == 1) ? 56 : 43;
        default: numerator = 0;
      endcase
      k0 = (numerator * ncb / (columns * zc)) * zc;

      // Size the fill to the new buffer
      if (llr.size() > 0)
        random_data();
    endfunction

    // Set a small buffer with the filler anywhere in it, starting a retransmission past the filler
    function void set_small(int size, int filler);
      ncb = size;
      filler_len = filler;
      filler_start = $urandom_range(size - filler);
      k0 = 0;
      if (!new_tx) begin
        k0 = $urandom_range(size - 1);
        if (k0 >= filler_start && k0 < filler_start + filler_len)
          k0 = (filler_start + filler_len) % size;
      end
      if (llr.size() > 0)
        random_data();
    endfunction

    // Keep LLRs and old values small, so that many additions to one value stay clear of saturation
    function void small_values(int llr_limit, int fill_limit);
      foreach (llr[n])
        llr[n] = byte'($urandom_range(2 * llr_limit) - llr_limit);
      foreach (fill[p])
        fill[p] = byte'($urandom_range(2 * fill_limit) - fill_limit);
    endfunction

    function int non_filler();
      return ncb - filler_len;
    endfunction

    function int layer_symbols();
      return e_len / qm / layers;
    endfunction

    function int groups();
      int per_beat;
      per_beat = symbols_per_beat(qm);
      return (layer_symbols() + per_beat - 1) / per_beat;
    endfunction

    function int drain_beat_count();
      return (drain_len + 15) / 16;
    endfunction

    function int blocks();
      return (ncb + 63) / 64;
    endfunction

    // Pool units that the drain length covers, as admission counts them
    function int units();
      return (drain_len + UNIT_POSITIONS - 1) / UNIT_POSITIONS;
    endfunction

    // Buffer address of position k when the home range was free at admission. The home unit drops the
    // two low bits of the cache base, so only a base that is a multiple of 4 keeps the base revision's rows.
    function int buffer_address(int k);
      int unit;
      unit = (base / 4 + k / UNIT_POSITIONS) % UNITS;
      return unit * UNIT_POSITIONS + k % UNIT_POSITIONS;
    endfunction

    // Register values as written over AHB
    function logic [31:0] stage(int index);
      case (index)
        0: return {1'b0, x1};
        1: return {1'b0, x2};
        2: return {1'b0, 2'(layers - 1), 13'(k0), 16'(e_len)};
        3: return {3'b0, 13'(filler_start), 3'b0, 13'(ncb - 1)};
        default: return {11'b0, 1'(new_tx), 3'(qm / 2), 7'(base), 10'(filler_len)};
      endcase
    endfunction

    function void set_stage(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2,
                            logic [31:0] word3, logic [31:0] word4);
      x1 = word0[30:0];
      x2 = word1[30:0];
      e_len = int'(word2[15:0]);
      k0 = int'(word2[28:16]);
      layers = int'(word2[30:29]) + 1;
      ncb = int'(word3[12:0]) + 1;
      filler_start = int'(word3[28:16]);
      filler_len = int'(word4[9:0]);
      base = int'(word4[16:10]);
      qm = 2 * int'(word4[19:17]);
      new_tx = word4[20];
    endfunction

    // Fill codeword LLRs and the old soft values at random
    function void random_data();
      llr = new[e_len];
      foreach (llr[n])
        llr[n] = byte'($urandom);
      if (!new_tx) begin
        fill_len = ncb;
        fill = new[ncb];
        foreach (fill[p])
          fill[p] = byte'($urandom);
      end
    endfunction

    function void make_scramble();
      logic [30:0] state1;
      logic [30:0] state2;
      state1 = x1;
      state2 = x2;
      scramble = new[e_len];
      for (int n = 0; n < e_len; n++) begin
        scramble[n] = state1[0] ^ state2[0];
        state1 = {state1[3] ^ state1[0], state1[30:1]};
        state2 = {state2[3] ^ state2[2] ^ state2[1] ^ state2[0], state2[30:1]};
      end
    endfunction

    // Non-filler positions ahead of k0
    function int skip_before_k0();
      int overlap;
      overlap = filler_start + filler_len;
      if (overlap > k0)
        overlap = k0;
      overlap = overlap - filler_start;
      if (overlap < 0)
        overlap = 0;
      return k0 - overlap;
    endfunction

    // Buffer position of codeword LLR n
    function int position(int n);
      int column;
      int row;
      int index;
      int wrapped;
      column = n / qm;
      row = n % qm;
      index = row * (e_len / qm) + column;
      wrapped = (skip_before_k0() + index) % non_filler();
      return (wrapped < filler_start) ? wrapped : wrapped + filler_len;
    endfunction

    function bit is_filler(int p);
      return p >= filler_start && p < filler_start + filler_len;
    endfunction

    function bit is_shortened();
      return new_tx && k0 == 0 && e_len < non_filler();
    endfunction

    // Combine in codeword order and size the drain
    function void expect_soft();
      int value;
      int p;
      make_scramble();
      combined = new[ncb];
      foreach (combined[q])
        combined[q] = (!new_tx && q < fill_len) ? clamp(fill[q]) : 0;
      for (int n = 0; n < e_len; n++) begin
        value = clamp(llr[n]);
        if (scramble[n])
          value = -value;
        p = position(n);
        combined[p] = clamp(combined[p] + value);
      end
      drain_len = ncb;
      if (is_shortened()) begin
        drain_len = ceil16(position(e_len - 1) + 1);
        if (drain_len > ncb)
          drain_len = ncb;
      end
    endfunction

    function int drain_value(int p);
      return is_filler(p) ? 127 : combined[p];
    endfunction

    // Beat of one layer in symbol group g, optionally padded past E to a full beat
    function beat_t det_beat(int g, int layer, bit overrun);
      beat_t beat;
      int per_beat;
      int first;
      int count;
      int sent;
      int lane;
      int n;
      per_beat = symbols_per_beat(qm);
      first = g * per_beat;
      count = layer_symbols() - first;
      if (count > per_beat)
        count = per_beat;
      sent = overrun ? per_beat : count;
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.keep = '0;
      for (int s = 0; s < sent; s++) begin
        for (int b = 0; b < qm; b++) begin
          lane = s * qm + b;
          n = ((first + s) * layers + layer) * qm + b;
          if (s < count)
            beat.data[lane*8 +: 8] = llr[n];
          beat.keep[lane] = 1'b1;
        end
      end
      beat.user = {2'(layer), 5'(slot)};
      beat.last = (g == groups() - 1) && (layer == layers - 1);
      beat.alloc = id;
      beat.llrs = count * qm;
      return beat;
    endfunction

    function void group_beats(int g, ref beat_t beats[$]);
      for (int layer = 0; layer < layers; layer++)
        beats.push_back(det_beat(g, layer, 1'b0));
    endfunction

    function void fill_beats(ref beat_t beats[$]);
      beat_t beat;
      for (int p = 0; p < fill_len; p += 16) begin
        beat.data = '0;
        beat.keep = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (p + lane < fill_len) begin
            beat.data[lane*8 +: 8] = fill[p + lane];
            beat.keep[lane] = 1'b1;
          end
        end
        beat.user = 7'(slot);
        beat.last = (p + 16 >= fill_len);
        beat.alloc = id;
        beat.llrs = 0;
        beats.push_back(beat);
      end
    endfunction

    function void drain_beats(ref beat_t beats[$]);
      beat_t beat;
      for (int p = 0; p < drain_len; p += 16) begin
        beat.data = '0;
        beat.keep = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (p + lane < drain_len) begin
            beat.data[lane*8 +: 8] = 8'(drain_value(p + lane));
            beat.keep[lane] = 1'b1;
          end
        end
        beat.user = 7'(slot);
        beat.last = (p + 16 >= drain_len);
        beat.alloc = id;
        beat.llrs = p;
        beats.push_back(beat);
      end
    endfunction

    // Cycles that the busiest bank and the lane register add to the last write of group g,
    // counting every write group of its regrouped beats as a new entry
    function int bank_slack(int g);
      int per_beat;
      int count;
      int first;
      int n;
      int address;
      int word;
      int row;
      int bank;
      int slack;
      int delay;
      int load[][8];
      int chain[][8];
      int hold[];
      int hits[int][int];
      int deepest[int];
      per_beat = symbols_per_beat(qm);
      count = layer_symbols() - g * per_beat;
      if (count > per_beat)
        count = per_beat;
      first = g * per_beat * layers * qm;
      load = new[layers];
      chain = new[layers];
      hold = new[layers];
      for (int b = 0; b < layers; b++) begin
        load[b] = '{default: 0};
        chain[b] = '{default: 0};
        hits.delete();
        deepest.delete();

        // Count the lanes on each value of each word
        for (int lane = 0; lane < count * qm; lane++) begin
          n = first + b * count * qm + lane;
          if (n >= e_len)
            continue;
          address = buffer_address(position(n));
          word = address / 8;
          if (!hits.exists(word) || !hits[word].exists(address))
            hits[word][address] = 0;
          hits[word][address]++;
          if (!deepest.exists(word) || hits[word][address] > deepest[word])
            deepest[word] = hits[word][address];
        end

        // Each word opens as many write groups as its most repeated value has lanes
        foreach (deepest[w]) begin
          row = w / 8;
          bank = (w % 8) ^ row_fold(row);
          load[b][bank] += deepest[w];
          if (deepest[w] > chain[b][bank])
            chain[b][bank] = deepest[w];
        end

        // Hold the beat for its slowest bank, at most (n + g) / 2 cycles
        hold[b] = 1;
        for (int k = 0; k < 8; k++)
          if ((load[b][k] + chain[b][k]) / 2 > hold[b])
            hold[b] = (load[b][k] + chain[b][k]) / 2;
      end

      // Take the worst bank over the last t beats, delayed by the holds of the beats before them
      slack = 0;
      for (int k = 0; k < 8; k++) begin
        n = 0;
        for (int t = 1; t <= layers; t++) begin
          n += load[layers - t][k];
          delay = 0;
          for (int b = 0; b < layers - t; b++)
            delay += hold[b] - 1;
          if (n - t + delay > slack)
            slack = n - t + delay;
        end
      end
      return slack;
    endfunction

    // Play the bank queues of a one-layer allocation sent alone at one beat a cycle, by the merge rules.
    // It returns 0 when a beat repeats a position, asks a bank for more than two merges or two new entries,
    // or leaves a queue with fewer than three free entries, since any of these may hold the stream.
    function bit keeps_pace(output int merges);
      int per_beat;
      int count;
      int address;
      int word;
      int youngest;
      int merged;
      int opened;
      int entry_word[8][$];
      int entry_mask[8][$];
      int bytes[int];
      int lane_words[$];
      merges = 0;
      if (layers != 1)
        return 0;
      per_beat = symbols_per_beat(qm);
      for (int b = 0; b < groups(); b++) begin
        count = layer_symbols() - b * per_beat;
        if (count > per_beat)
          count = per_beat;

        // Collect the bytes of each word in the beat
        bytes.delete();
        lane_words = '{};
        for (int lane = 0; lane < count * qm; lane++) begin
          address = buffer_address(position(b * per_beat * qm + lane));
          word = address / 8;
          if (!bytes.exists(word)) begin
            bytes[word] = 0;
            lane_words.push_back(word);
          end
          if (bytes[word] & (1 << (address % 8)))
            return 0;
          bytes[word] |= 1 << (address % 8);
        end

        // Merge into the youngest entry of the word unless it is the head, which leaves this cycle
        for (int k = 0; k < 8; k++) begin
          merged = 0;
          opened = 0;
          foreach (lane_words[g]) begin
            word = lane_words[g];
            if (((word % 8) ^ row_fold(word / 8)) != k)
              continue;
            youngest = -1;
            foreach (entry_word[k][e])
              if (entry_word[k][e] == word)
                youngest = e;
            if (youngest > 0 && (entry_mask[k][youngest] & bytes[word]) == 0) begin
              entry_mask[k][youngest] |= bytes[word];
              merged++;
            end else begin
              entry_word[k].push_back(word);
              entry_mask[k].push_back(bytes[word]);
              opened++;
            end
          end
          if (merged > 2 || opened > 2)
            return 0;
          merges += merged;

          // Send the head to the bank
          if (entry_word[k].size() > opened) begin
            void'(entry_word[k].pop_front());
            void'(entry_mask[k].pop_front());
          end
          if (entry_word[k].size() > 3)
            return 0;
        end
      end
      return 1;
    endfunction

    function string describe();
      return $sformatf("alloc %0d slot %0d Qm %0d layers %0d E %0d Ncb %0d F %0d@%0d k0 %0d base %0d %s",
                       id, slot, qm, layers, e_len, ncb, filler_len, filler_start, k0, base,
                       new_tx ? "new" : "retx");
    endfunction
  endclass

  // Check the model against hand-worked cases
  function automatic int model_selftest();
    harq_alloc alloc;
    int failures;
    int expected_plain[12] = '{0, 8, 1, 9, 2, 0, 3, 1, 6, 2, 7, 3};
    int expected_k0[12] = '{7, 3, 8, 6, 9, 7, 0, 8, 1, 9, 2, 0};
    logic [63:0] chips;
    failures = 0;

    // Compare Gold chips with an independent run from c_init 0x2A5F3 and 0x5EED1
    alloc = new(0);
    alloc.e_len = 64;
    alloc.x1 = 31'h5e485840;
    alloc.x2 = 31'h1cd5a5b6;
    alloc.make_scramble();
    foreach (chips[n])
      chips[n] = alloc.scramble[n];
    if (chips != 64'hf1c8fcff_429dfdf6)
      failures++;
    alloc.x2 = 31'h770cabb3;
    alloc.make_scramble();
    foreach (chips[n])
      chips[n] = alloc.scramble[n];
    if (chips != 64'hc514895c_2944f3f3)
      failures++;

    // Check positions with filler, without and with k0
    alloc.e_len = 12;
    alloc.qm = 2;
    alloc.ncb = 10;
    alloc.filler_start = 4;
    alloc.filler_len = 2;
    alloc.k0 = 0;
    for (int n = 0; n < 12; n++)
      if (alloc.position(n) != expected_plain[n])
        failures++;
    alloc.k0 = 7;
    for (int n = 0; n < 12; n++)
      if (alloc.position(n) != expected_k0[n])
        failures++;

    // Combine in codeword order with saturation and clamping
    alloc.k0 = 0;
    alloc.x1 = '0;
    alloc.x2 = '0;
    alloc.new_tx = 0;
    alloc.fill_len = 10;
    alloc.fill = new[10];
    alloc.llr = new[12];
    foreach (alloc.fill[p])
      alloc.fill[p] = 0;
    foreach (alloc.llr[n])
      alloc.llr[n] = 0;
    alloc.fill[0] = 100;
    alloc.llr[0] = -100;
    alloc.llr[5] = 100;
    alloc.fill[1] = -128;
    alloc.llr[2] = -128;
    alloc.llr[7] = 5;
    alloc.llr[1] = 90;
    alloc.llr[3] = 17;
    alloc.expect_soft();
    if (alloc.combined[0] != 100 || alloc.combined[1] != -122 || alloc.combined[8] != 90 || alloc.combined[9] != 17)
      failures++;
    if (alloc.drain_value(4) != 127 || alloc.drain_value(5) != 127 || alloc.drain_len != 10)
      failures++;

    // Negate by the scrambling chip after clamping
    alloc.x1 = 31'h1;
    alloc.fill[0] = -100;
    alloc.llr[0] = -128;
    alloc.llr[5] = 0;
    alloc.expect_soft();
    if (alloc.combined[0] != 27)
      failures++;

    // Shorten the drain of a new transmission that did not wrap
    alloc.new_tx = 1;
    alloc.ncb = 100;
    alloc.filler_len = 0;
    alloc.filler_start = 60;
    alloc.e_len = 20;
    alloc.llr = new[20];
    alloc.expect_soft();
    if (alloc.position(19) != 19 || alloc.drain_len != 32)
      failures++;
    alloc.k0 = 40;
    alloc.expect_soft();
    if (alloc.drain_len != 100)
      failures++;

    // Check the NR start of rv2 for BG2, Zc 160
    alloc.set_code(2, 160, 2, 40);
    if (alloc.k0 != 4000 || alloc.ncb != 8000 || alloc.filler_start != 1240)
      failures++;
    return failures;
  endfunction

endpackage
