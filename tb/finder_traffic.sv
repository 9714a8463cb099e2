package finder_traffic_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import refit_model_pkg::*;

  localparam int GEOMETRY      = 0;
  localparam int WEIGHT        = 1;
  localparam int RANDOM_LAYOUT = 0;
  localparam int LATE_LAYOUT   = 1;
  localparam int EARLY_LAYOUT  = 2;

  class finder_traffic;
    refit_model  model;
    int          lanes;
    int          problems;
    logic [63:0] random_state;

    // slots, one per clk_core cycle
    logic [72:0] slot_queue [2][$];
    bit          core_reset_plan [int];
    int          drive_count;

    logic [71:0] frame_words [2][$];
    int          stream_end [2];
    int          last_trailer [2];
    int          last_reference;
    int          stub_serial;
    int          bx_serial;
    int          trailer_history [2][$];
    int          reference_history [$];
    int          stale_ids [8][4];

    // own copy of every table entry
    logic [31:0] geometry_plan [256];
    logic [31:0] shadow_value [2][4][256];
    logic [31:0] shadow_other [2][4][256];
    bit          shadow_known [2][4][256];
    bit          shadow_either [2][4][256];

    function new(refit_model model, int seed);
      this.model = model;
      lanes = 3;
      problems = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      drive_count = 0;
      last_reference = -1000;
      stub_serial = 1;
      bx_serial = 0;
      for (int s = 0; s < 2; s++) begin
        stream_end[s] = 0;
        last_trailer[s] = -1000;
      end
      for (int entry = 0; entry < 256; entry++) begin
        geometry_plan[entry] = 0;
        for (int t = 0; t < 2; t++) begin
          for (int lane = 0; lane < 4; lane++) begin
            shadow_value[t][lane][entry] = 0;
            shadow_other[t][lane][entry] = 0;
            shadow_known[t][lane][entry] = 0;
            shadow_either[t][lane][entry] = 0;
          end
        end
      end
    endfunction

    function void complain(string message);
      problems++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // random numbers
    function logic [63:0] random64();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int pick(int low, int high);
      logic [63:0] span = 64'(high - low + 1);
      return low + int'(random64() % span);
    endfunction

    static function int max2(int a, int b);
      return a > b ? a : b;
    endfunction

    // words
    // Tag bit 7 is left 0 here, because placement reads it as the mark of a misnumbered word.
    function logic [7:0] tag(logic [1:0] kind, logic last);
      logic [63:0] noise = random64();
      return {1'b0, noise[3:0], last, kind};
    endfunction

    // frame number in tag bits 5:3, from the frame's bx and the word's own offset
    function logic [71:0] numbered(logic [71:0] word, int bx);
      logic [63:0] noise = random64();
      logic [2:0]  offset = word[71] ? word[69:67] : 3'd0;
      return {noise[1:0], 3'(bx) + offset, word[66:0]};
    endfunction

    function logic [71:0] misnumbered(logic [71:0] word, int offset);
      return {1'b1, word[70], 3'(offset), word[66:0]};
    endfunction

    function logic [71:0] header_word(int pt, int charge, int eta, int phi, int quality);
      logic [63:0] noise = random64();
      return {tag(2'd1, 1'b0), noise[24:0], 4'(quality), 16'(phi), 9'(eta), 1'(charge), 9'(pt)};
    endfunction

    function logic [71:0] stub_word(int phi, int chamber, int station, int quality, int id, logic last);
      logic [63:0] noise = random64();
      return {tag(2'd2, last), noise[15:0], 16'(id), noise[18:16], 3'(quality), 2'(station), 8'(chamber), 16'(phi)};
    endfunction

    function logic [71:0] trailer_word(int bx);
      logic [63:0] noise = random64();
      return {tag(2'd3, 1'b0), noise[51:0], 12'(bx)};
    endfunction

    function logic [71:0] reserved_word();
      logic [63:0] noise = random64();
      return {tag(2'd0, noise[40]), noise};
    endfunction

    function logic [71:0] bad_header_word();
      return {tag(2'd1, 1'b1), random64()};
    endfunction

    // stub phi on a straight track
    function int track_phi(int a_phi, int slope, int chamber, int offset);
      logic signed [15:0] radius = geometry_plan[chamber][15:0];
      logic signed [15:0] alignment = geometry_plan[chamber][31:16];
      return (a_phi + slope * radius + offset - alignment) & 16'hFFFF;
    endfunction

    function void add_word(int stream, logic [71:0] word);
      frame_words[stream].push_back(word);
    endfunction

    function void add_misnumbered(int stream, logic [71:0] word, int offset);
      frame_words[stream].push_back(misnumbered(word, offset));
    endfunction

    function void add_header(int stream, int pt, int charge, int eta, int phi, int quality);
      add_word(stream, header_word(pt, charge, eta, phi, quality));
    endfunction

    function void add_stub(int stream, int phi, int chamber, int station, int quality, int id, logic last);
      add_word(stream, stub_word(phi, chamber, station, quality, id, last));
    endfunction

    function void random_header(int stream);
      add_word(stream, header_word(pick(64, 127), pick(0, 1), pick(0, 511), pick(0, 65535), pick(0, 15)));
    endfunction

    function void random_stub(int stream, int id, logic last);
      add_word(stream, stub_word(pick(0, 65535), pick(0, 23), pick(0, 3), pick(0, 7), id, last));
    endfunction

    function int next_bx();
      bx_serial = (bx_serial + 1) & 12'hFFF;
      return bx_serial;
    endfunction

    function int next_stub_id();
      stub_serial = (stub_serial + 1) & 16'hFFFF;
      if (stub_serial == 0) stub_serial = 1;
      return stub_serial;
    endfunction

    // slots
    function void put_slot(int stream, int slot, logic [72:0] value);
      int next = drive_count + slot_queue[stream].size();
      if (slot < next) begin
        complain($sformatf("bench: slot %0d of stream %0d is already past (%0d)", slot, stream, next));
        return;
      end
      while (next < slot) begin
        slot_queue[stream].push_back(73'd0);
        next++;
      end
      slot_queue[stream].push_back(value);
      if (slot + 1 > stream_end[stream]) stream_end[stream] = slot + 1;
    endfunction

    function int first_free(int stream);
      return max2(max2(stream_end[stream], drive_count + slot_queue[stream].size()), drive_count + 2);
    endfunction

    function int first_free_both();
      return max2(first_free(0), first_free(1));
    endfunction

    function bit idle();
      return slot_queue[0].size() == 0 && slot_queue[1].size() == 0 && drive_count >= last_reference + 52;
    endfunction

    // Queues are popped in statements of their own, because a simulator may evaluate both arms of a wide conditional.
    function void next_slot(output logic [72:0] a, output logic [72:0] b, output bit reset_change, output bit reset_level);
      reset_change = core_reset_plan.exists(drive_count);
      reset_level = 1'b0;
      if (reset_change) begin
        reset_level = core_reset_plan[drive_count];
        core_reset_plan.delete(drive_count);
      end
      a = 73'd0;
      b = 73'd0;
      if (slot_queue[0].size() != 0) a = slot_queue[0].pop_front();
      if (slot_queue[1].size() != 0) b = slot_queue[1].pop_front();
      drive_count++;
    endfunction

    function void plan_core_reset(int start, int length);
      core_reset_plan[start] = 0;
      core_reset_plan[start + length] = 1;
    endfunction

    // A pin change moved to the next slot. A fall takes its rise along, so that the reset keeps its length.
    function void defer_core_reset(bit level);
      int slot;
      if (!level && core_reset_plan.first(slot)) begin
        do begin
          if (slot >= drive_count && core_reset_plan[slot]) begin
            core_reset_plan.delete(slot);
            core_reset_plan[slot + 1] = 1;
            break;
          end
        end while (core_reset_plan.next(slot));
      end
      core_reset_plan[drive_count] = level;
    endfunction

    // Frame words before the trailer slot. The trailer may carry another number or bx, or be lost.
    function void place_frame(int stream, int trailer_slot, int bx, int layout, int number_offset = 0, int bx_offset = 0,
                              bit lost = 0);
      int first = first_free(stream);
      int count = frame_words[stream].size();
      int slot = first;
      if (trailer_slot - first < count) begin
        complain($sformatf("bench: a frame of %0d words does not fit before slot %0d", count, trailer_slot));
        frame_words[stream].delete();
        return;
      end
      for (int i = 0; i < count; i++) begin
        int position;
        if (layout == LATE_LAYOUT) begin
          position = trailer_slot - count + i;
        end else if (layout == EARLY_LAYOUT) begin
          position = first + i;
        end else begin
          position = slot;
          while (trailer_slot - position > count - i && pick(0, trailer_slot - position - 1) >= count - i) position++;
        end
        put_slot(stream, position, {1'b1, numbered(frame_words[stream][i], bx)});
        slot = position + 1;
      end
      frame_words[stream].delete();
      if (lost) return;
      put_slot(stream, trailer_slot, {1'b1, numbered(misnumbered(trailer_word(bx + bx_offset), number_offset), bx)});
      last_trailer[stream] = trailer_slot;
      trailer_history[stream].push_back(trailer_slot);
    endfunction

    // crossing within the contract, skew being the A trailer slot minus the B one
    function void send_crossing(int bx, int skew, int extra, int layout);
      int length_a = frame_words[0].size() + 1;
      int length_b = frame_words[1].size() + 1;
      int trailer_b = first_free(1) + length_b - 1;
      trailer_b = max2(trailer_b, first_free(0) + length_a - 1 - skew);
      trailer_b = max2(trailer_b, last_trailer[1] + 22);
      trailer_b = max2(trailer_b, last_trailer[0] + 22 - skew);
      trailer_b = max2(trailer_b, last_reference + 22 - max2(skew, 0));
      trailer_b += extra;
      place_frame(0, trailer_b + skew, bx, layout);
      place_frame(1, trailer_b, bx, layout);
      last_reference = max2(trailer_b + skew, trailer_b);
      reference_history.push_back(last_reference);
    endfunction

    // crossing at given trailer slots
    function void send_at(int bx_a, int bx_b, int trailer_a, int trailer_b, int layout);
      place_frame(0, trailer_a, bx_a, layout);
      place_frame(1, trailer_b, bx_b, layout);
      last_reference = max2(trailer_a, trailer_b);
      reference_history.push_back(last_reference);
    endfunction

    // frame words at consecutive slots from first, the trailer placed on its own
    function void place_words(int stream, int first, int bx);
      for (int i = 0; i < frame_words[stream].size(); i++)
        put_slot(stream, first + i, {1'b1, numbered(frame_words[stream][i], bx)});
      frame_words[stream].delete();
    endfunction

    function void distinct_chambers(int chambers, int count, output int picked [8]);
      for (int i = 0; i < 8; i++) picked[i] = 0;
      for (int i = 0; i < count; i++) begin
        bit fresh;
        do begin
          picked[i] = pick(0, chambers - 1);
          fresh = 1;
          for (int j = 0; j < i; j++) if (picked[j] == picked[i]) fresh = 0;
        end while (!fresh);
      end
    endfunction

    function void shuffle(int count, output int order [8]);
      for (int p = 0; p < 8; p++) order[p] = p;
      for (int p = count - 1; p > 0; p--) begin
        int other = pick(0, p);
        int held = order[p];
        order[p] = order[other];
        order[other] = held;
      end
    endfunction

    // tables
    static function logic [15:0] table_address(int table_index, int lane, int entry);
      return (table_index == GEOMETRY ? 16'h4000 : 16'h5000) + 16'(lane * 16'h400) + 16'(entry * 4);
    endfunction

    static function logic [7:0] weight_entry(int station, int pt, int quality);
      return {2'(station), 3'(pt >> 6), 3'(quality)};
    endfunction

    function void refresh_model_entry(int table_index, int entry);
      bit          agreed = 1;
      logic [31:0] value = shadow_value[table_index][0][entry];
      for (int lane = 0; lane < lanes; lane++)
        if (!shadow_known[table_index][lane][entry] || shadow_either[table_index][lane][entry]
            || shadow_value[table_index][lane][entry] !== value) agreed = 0;
      if (table_index == GEOMETRY) begin
        model.geometry[entry] = value;
        model.geometry_known[entry] = agreed;
        geometry_plan[entry] = value;
      end else begin
        model.weight[entry] = value;
        model.weight_known[entry] = agreed;
      end
    endfunction

    function void table_written(int table_index, int lane, int entry, logic [31:0] value);
      shadow_value[table_index][lane][entry] = value;
      shadow_known[table_index][lane][entry] = 1;
      shadow_either[table_index][lane][entry] = 0;
      refresh_model_entry(table_index, entry);
    endfunction

    // write of undecided effect
    function void table_undecided(int table_index, int lane, int entry, logic [31:0] value);
      if (shadow_known[table_index][lane][entry]) begin
        shadow_other[table_index][lane][entry] = value;
        shadow_either[table_index][lane][entry] = 1;
      end else begin
        shadow_value[table_index][lane][entry] = value;
        shadow_known[table_index][lane][entry] = 1;
      end
      refresh_model_entry(table_index, entry);
    endfunction

    // read-back, settling undecided writes
    function void table_read(int table_index, int lane, int entry, logic [31:0] data);
      if (!shadow_known[table_index][lane][entry]) return;
      if (shadow_either[table_index][lane][entry]) begin
        if (data === shadow_value[table_index][lane][entry] || data === shadow_other[table_index][lane][entry]) begin
          table_written(table_index, lane, entry, data);
        end else begin
          complain($sformatf("table %0d lane %0d entry %0d reads %h, neither %h nor %h", table_index, lane, entry, data,
                             shadow_value[table_index][lane][entry], shadow_other[table_index][lane][entry]));
        end
      end else if (data !== shadow_value[table_index][lane][entry]) begin
        complain($sformatf("table %0d lane %0d entry %0d reads %h, expected %h", table_index, lane, entry, data,
                           shadow_value[table_index][lane][entry]));
      end
    endfunction

    // table profile
    function void table_profile(int chambers, int radius_low, int radius_high, int alignment_span, int weight_low,
                                int weight_high, int pt_bins [$], int zero_percent,
                                ref int tables [$], ref int entries [$], ref logic [31:0] values [$]);
      for (int chamber = 0; chamber < chambers; chamber++) begin
        int          radius = radius_low + (radius_high - radius_low) * chamber / max2(chambers - 1, 1) + pick(0, 7);
        logic [15:0] alignment = pick(-alignment_span, alignment_span);
        tables.push_back(GEOMETRY);
        entries.push_back(chamber);
        values.push_back({alignment, 16'(radius)});
      end
      foreach (pt_bins[b]) begin
        for (int station = 0; station < 4; station++) begin
          for (int quality = 0; quality < 8; quality++) begin
            logic [15:0] upper = random64();
            int          value = pick(0, 99) < zero_percent ? 0 : pick(weight_low, weight_high);
            tables.push_back(WEIGHT);
            entries.push_back(weight_entry(station, pt_bins[b] * 64, quality));
            values.push_back({upper, 16'(value)});
          end
        end
      end
    endfunction

    function void expect_counts(string where, int crossings, int unpaired, int dropped, int format_errors,
                                int overflow, int degenerate);
      int wanted [6];
      wanted[CROSSINGS] = crossings;
      wanted[UNPAIRED] = unpaired;
      wanted[DROPPED] = dropped;
      wanted[FORMAT] = format_errors;
      wanted[OVERFLOW] = overflow;
      wanted[DEGENERATE] = degenerate;
      for (int i = 0; i < 6; i++)
        if (wanted[i] >= 0 && model.counters[i] != wanted[i])
          complain($sformatf("%s: the scenario should give counter %0d the value %0d, the model has %0d",
                             where, i, wanted[i], model.counters[i]));
    endfunction

    // candidate on a straight track
    function void track_candidate(int stream, int pt, int quality, int a_phi, int slope, int stubs, int chambers [8],
                                  int first, int ids [4], int spread);
      add_header(stream, pt, pick(0, 1), pick(0, 511), a_phi, quality);
      for (int i = 0; i < stubs; i++)
        add_stub(stream, track_phi(a_phi, slope, chambers[first + i], pick(-spread, spread)), chambers[first + i],
                 pick(0, 3), pick(0, 7), ids[i], i == stubs - 1);
    endfunction

    // Full-rate frames whose candidates all merge and refit, each refit pt below every header pt.
    function void workload_frames(int candidates);
      int          stubs_per_frame = 21 - candidates;
      int          counts [8];
      int          order_b [8];
      logic [71:0] words_b [8][$];

      // large A counts facing small B counts
      for (int p = 0; p < candidates; p++) begin
        counts[p] = stubs_per_frame / candidates + (p < stubs_per_frame % candidates ? 1 : 0);
        if (counts[p] > 4) counts[p] = 4;
      end
      shuffle(candidates, order_b);

      for (int p = 0; p < candidates; p++) begin
        int chambers [8];
        int ids [4];
        int b_ids [4];
        int count_b = counts[candidates - 1 - p];
        int slope = pick(12, 40) * (pick(0, 1) ? 1 : -1);
        int a_phi = pick(0, 65535);
        distinct_chambers(32, counts[p] + count_b, chambers);
        for (int i = 0; i < 4; i++) begin
          ids[i] = next_stub_id();
          b_ids[i] = next_stub_id();
        end
        b_ids[pick(0, count_b - 1)] = ids[pick(0, counts[p] - 1)];
        track_candidate(0, pick(480, 511), pick(0, 15), a_phi, slope, counts[p], chambers, 0, ids, 3);
        begin
          logic [71:0] held [$] = frame_words[1];
          frame_words[1].delete();
          track_candidate(1, pick(480, 511), pick(0, 15), a_phi, slope, count_b, chambers, counts[p], b_ids, 3);
          words_b[order_b[p]] = frame_words[1];
          frame_words[1] = held;
        end
      end
      for (int q = 0; q < candidates; q++)
        for (int w = 0; w < words_b[q].size(); w++) add_word(1, words_b[q][w]);
    endfunction

    // random frames, optionally with format errors
    function void random_frames(bit flawed, int chambers, int pt_bins [$]);
      int pool_base = stub_serial;
      int pool = pick(3, 40);
      int ids_a [$];
      stub_serial = (stub_serial + pool + 1) & 16'hFFFF;
      for (int stream = 0; stream < 2; stream++) begin
        int count = pick(0, 3) == 0 ? pick(0, 8) : pick(1, 5);
        for (int c = 0; c < count; c++) begin
          int stubs = pick(1, 4);
          int pt = pick(0, 4) == 0 ? 64 + pick(0, 1) : pt_bins[pick(0, pt_bins.size() - 1)] * 64 + pick(0, 63);
          int quality = pick(0, 4) == 0 ? pick(0, 1) : pick(0, 15);
          int a_phi = pick(0, 65535);
          int slope = pick(0, 2) == 0 ? pick(-200, 200) : pick(-20, 20);
          bit broken = flawed && pick(0, 9) == 0;
          int flaw = pick(0, 3);
          if (flawed && pick(0, 12) == 0) add_word(stream, reserved_word());
          add_header(stream, pt, pick(0, 1), pick(0, 511), a_phi, quality);
          for (int i = 0; i < stubs; i++) begin
            int id = (pool_base + pick(0, pool - 1)) & 16'hFFFF;
            int chamber = pick(0, chambers - 1);
            int phi = pick(0, 3) == 0 ? pick(0, 65535) : track_phi(a_phi, slope, chamber, pick(-50, 50));
            if (stream == 0) ids_a.push_back(id);
            else if (ids_a.size() != 0 && pick(0, 2) == 0) id = ids_a[pick(0, ids_a.size() - 1)];
            add_stub(stream, phi, chamber, pick(0, 3), pick(0, 7), id, i == stubs - 1 && !(broken && flaw <= 1));
            // misnumbered header or stub inside the candidate
            if (flawed && i < stubs - 1 && pick(0, 11) == 0) begin
              int shared = ids_a.size() != 0 ? ids_a[pick(0, ids_a.size() - 1)] : id;
              if (pick(0, 1)) add_misnumbered(stream, header_word(pt, 0, 0, a_phi, 15), pick(1, 7));
              else add_misnumbered(stream, stub_word(phi, chamber, 0, 0, shared, pick(0, 1)), pick(1, 7));
            end
          end
          // fifth stubs, open candidates, stray stubs
          if (broken && flaw == 0 && stubs == 4) begin
            add_stub(stream, pick(0, 65535), pick(0, chambers - 1), 0, 0, next_stub_id(), 1'b0);
            add_stub(stream, pick(0, 65535), pick(0, chambers - 1), 0, 0, next_stub_id(), 1'b1);
          end else if (broken && flaw == 2) begin
            add_stub(stream, pick(0, 65535), pick(0, chambers - 1), 0, 0, next_stub_id(), pick(0, 1));
          end
        end
      end
    endfunction

    // one-stub candidates merging in shuffled order, some B ones with a second stub
    function void merged_frames(int candidates, int b_two_stubs, int spread_slope);
      int          order [8];
      logic [71:0] words_b [8][$];
      shuffle(candidates, order);
      for (int p = 0; p < candidates; p++) begin
        int a_phi = pick(0, 65535);
        int slope = pick(-spread_slope, spread_slope);
        int chambers [8];
        int id = next_stub_id();
        distinct_chambers(24, 2, chambers);
        add_header(0, pick(0, 511), pick(0, 1), pick(0, 511), a_phi, pick(0, 15));
        add_stub(0, track_phi(a_phi, slope, chambers[0], pick(-9, 9)), chambers[0], pick(0, 3), pick(0, 7), id, 1'b1);
        words_b[order[p]].push_back(header_word(pick(0, 511), pick(0, 1), pick(0, 511), pick(0, 65535), pick(0, 15)));
        if (p < b_two_stubs) begin
          words_b[order[p]].push_back(stub_word(pick(0, 65535), pick(0, 23), pick(0, 3), pick(0, 7), id, 1'b0));
          words_b[order[p]].push_back(stub_word(track_phi(a_phi, slope, chambers[1], pick(-9, 9)), chambers[1], pick(0, 3),
                                                pick(0, 7), next_stub_id(), 1'b1));
        end else begin
          words_b[order[p]].push_back(stub_word(pick(0, 65535), pick(0, 23), pick(0, 3), pick(0, 7), id, 1'b1));
        end
      end
      for (int q = 0; q < candidates; q++)
        for (int w = 0; w < words_b[q].size(); w++) add_word(1, words_b[q][w]);
    endfunction

    // last candidates over stale slots
    function void last_frames(int k);
      int a_phi = pick(0, 65535);
      int slope = pick(-30, 30);
      int chambers [8];
      // Low header pt on the first seven keeps the refit of the last ones among the four words sent.
      for (int c = 0; c < 7; c++) begin
        int id = next_stub_id();
        int chamber = pick(0, 23);
        add_header(0, pick(0, 100), pick(0, 1), pick(0, 511), pick(0, 65535), pick(0, 15));
        add_stub(0, pick(0, 65535), chamber, pick(0, 3), pick(0, 7), id, 1'b1);
        add_header(1, pick(0, 100), pick(0, 1), pick(0, 511), pick(0, 65535), pick(0, 15));
        add_stub(1, pick(0, 65535), (chamber + 5) % 24, pick(0, 3), pick(0, 7), c == k % 3 ? id : next_stub_id(), 1'b1);
      end
      distinct_chambers(24, 4, chambers);
      add_header(0, pick(0, 511), pick(0, 1), pick(0, 511), a_phi, pick(0, 15));
      add_header(1, pick(0, 511), pick(0, 1), pick(0, 511), pick(0, 65535), pick(0, 15));
      if (k < 8) begin
        for (int i = 0; i < 4; i++) begin
          stale_ids[k][i] = next_stub_id();
          add_stub(0, track_phi(a_phi, slope + 7, chambers[i], 0), chambers[i], pick(0, 3), pick(0, 7), stale_ids[k][i], i == 3);
        end
        for (int i = 0; i < 4; i++)
          add_stub(1, track_phi(a_phi, slope, chambers[3 - i], 0), chambers[3 - i], pick(0, 3), pick(0, 7),
                   i == 0 ? stale_ids[k][0] : next_stub_id(), i == 3);
      end else begin
        // one stub on A; on B the shared one and one that carries an ID left in the slot of A
        int id = next_stub_id();
        add_stub(0, track_phi(a_phi, slope, chambers[0], pick(-5, 5)), chambers[0], pick(0, 3), pick(0, 7), id, 1'b1);
        add_stub(1, pick(0, 65535), chambers[2], pick(0, 3), pick(0, 7), id, 1'b0);
        add_stub(1, track_phi(a_phi, slope, chambers[1], pick(-5, 5)), chambers[1], pick(0, 3), pick(0, 7),
                 stale_ids[k % 8][1 + k % 3], 1'b1);
      end
    endfunction

    // eight merges
    function void overflow_frames(int k);
      for (int c = 0; c < 8; c++) begin
        int chambers [8];
        int ids [2];
        int a_phi = pick(0, 65535);
        int slope = pick(-20, 20);
        int quality_a = k == 0 ? 5 : pick(0, 15);
        int quality_b = k == 0 ? 5 : k == 1 ? 15 : pick(0, 15);
        distinct_chambers(24, 4, chambers);
        ids[0] = next_stub_id();
        ids[1] = next_stub_id();
        add_header(0, pick(448, 511), pick(0, 1), pick(0, 511), a_phi, quality_a);
        for (int i = 0; i < 2; i++)
          add_stub(0, track_phi(a_phi, slope, chambers[i], pick(-3, 3)), chambers[i], i, pick(0, 7), ids[i], i == 1);
        add_header(1, pick(448, 511), pick(0, 1), pick(0, 511), pick(0, 65535), quality_b);
        add_stub(1, pick(0, 65535), chambers[2], 0, pick(0, 7), ids[1], 1'b0);
        add_stub(1, track_phi(a_phi, slope, chambers[3], pick(-3, 3)), chambers[3], 1, pick(0, 7), next_stub_id(), 1'b1);
      end
    endfunction

    // candidate with the given stub IDs, on a track through its header phi
    function void id_candidate(int stream, int pt, int quality, int ids [$]);
      int a_phi = pick(0, 65535);
      int slope = pick(-40, 40);
      int chambers [8];
      distinct_chambers(24, ids.size(), chambers);
      add_header(stream, pt, pick(0, 1), pick(0, 511), a_phi, quality);
      foreach (ids[i])
        add_stub(stream, track_phi(a_phi, slope, chambers[i], pick(-4, 4)), chambers[i], pick(0, 3), pick(0, 7), ids[i],
                 i == ids.size() - 1);
    endfunction

    // merging candidates
    function void plain_frames(int candidates);
      for (int c = 0; c < candidates; c++) begin
        int a_phi = pick(0, 65535);
        int slope = pick(-40, 40);
        int chambers [8];
        int id = next_stub_id();
        distinct_chambers(24, 3, chambers);
        add_header(0, pick(64, 127), pick(0, 1), pick(0, 511), a_phi, pick(0, 15));
        add_stub(0, track_phi(a_phi, slope, chambers[0], pick(-4, 4)), chambers[0], pick(0, 3), pick(0, 7), id, 1'b0);
        add_stub(0, track_phi(a_phi, slope, chambers[1], pick(-4, 4)), chambers[1], pick(0, 3), pick(0, 7), next_stub_id(), 1'b1);
        random_header(1);
        add_stub(1, pick(0, 65535), chambers[2], pick(0, 3), pick(0, 7), id, 1'b0);
        add_stub(1, track_phi(a_phi, slope, chambers[2], pick(-4, 4)), chambers[2], pick(0, 3), pick(0, 7), next_stub_id(), 1'b1);
      end
    endfunction

    // one-stub candidates back to back, so that each stream completes one every second word
    function void dense_frames(int merges);
      for (int c = 0; c < 8; c++) begin
        int id = next_stub_id();
        random_header(0);
        random_stub(0, id, 1'b1);
        random_header(1);
        random_stub(1, c < merges ? id : next_stub_id(), 1'b1);
      end
    endfunction

    // directed merges, returning the A header phi
    function int degenerate_frames(int which);
      int a_phi = pick(0, 65535);
      int id = next_stub_id();
      int residuals [7] = '{1, -1, 1, -2, 0, 1, 0};
      case (which)
        // one shared stub only, B of higher quality
        0: begin
          add_header(0, 100, 0, 11, a_phi, 5);
          add_stub(0, 1000, 0, 0, 0, id, 1'b1);
          add_header(1, 90, 1, 22, 2000, 9);
          add_stub(1, 5000, 1, 0, 0, id, 1'b1);
        end
        // equal radii, equal quality
        1: begin
          add_header(0, 101, 1, 33, a_phi, 7);
          add_stub(0, track_phi(a_phi, 5, 8, 0), 8, 0, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, 5, 9, 40), 9, 0, 1, next_stub_id(), 1'b1);
          add_header(1, 99, 0, 44, 3000, 7);
          add_stub(1, 0, 3, 0, 0, id, 1'b0);
          add_stub(1, track_phi(a_phi, 5, 10, -40), 10, 0, 2, next_stub_id(), 1'b1);
        end
        // all but one weight zero
        2: begin
          add_header(0, 102, 0, 55, a_phi, 3);
          add_stub(0, track_phi(a_phi, 3, 0, 0), 0, 0, 4, id, 1'b0);
          add_stub(0, track_phi(a_phi, 3, 1, 0), 1, 1, 4, next_stub_id(), 1'b0);
          add_stub(0, track_phi(a_phi, 3, 2, 0), 2, 1, 5, next_stub_id(), 1'b1);
          add_header(1, 98, 0, 66, 4000, 2);
          add_stub(1, 0, 5, 1, 0, id, 1'b0);
          add_stub(1, track_phi(a_phi, 3, 6, 0), 6, 1, 6, next_stub_id(), 1'b1);
        end
        // det = 3 x 3 x (20 - 10)^2 = 900
        3: begin
          add_header(0, 103, 0, 77, a_phi, 4);
          add_stub(0, track_phi(a_phi, 50, 13, 0), 13, 2, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, 50, 14, 3), 14, 2, 1, next_stub_id(), 1'b1);
          add_header(1, 97, 0, 88, 5000, 4);
          add_stub(1, 0, 7, 3, 0, id, 1'b1);
        end
        // equal radii again, for DET_FLOOR 0
        4: begin
          add_header(0, 104, 0, 99, a_phi, 6);
          add_stub(0, track_phi(a_phi, 9, 8, 10), 8, 0, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, 9, 9, -10), 9, 3, 1, next_stub_id(), 1'b1);
          add_header(1, 96, 0, 111, 6000, 1);
          add_stub(1, 0, 2, 0, 0, id, 1'b1);
        end
        // seven hits at phi = 4 r + residual, exact chi-square 4096 x 8
        5: begin
          add_header(0, 105, 1, 123, a_phi, 8);
          for (int h = 0; h < 4; h++)
            add_stub(0, track_phi(a_phi, 4, h, residuals[h]), h, 0, h, h == 3 ? id : next_stub_id(), h == 3);
          add_header(1, 95, 0, 45, 7000, 11);
          add_stub(1, pick(0, 65535), 7, 3, 0, id, 1'b0);
          for (int h = 4; h < 7; h++)
            add_stub(1, track_phi(a_phi, 4, h, residuals[h]), h, 0, h, next_stub_id(), h == 6);
        end
        // flat and falling tracks
        6, 7: begin
          add_header(0, 106, 0, 1, a_phi, 2);
          add_stub(0, track_phi(a_phi, which == 6 ? 0 : -24, 3, 0), 3, 0, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, which == 6 ? 0 : -24, 4, 0), 4, 0, 1, next_stub_id(), 1'b1);
          add_header(1, 94, 0, 2, 7000, 1);
          add_stub(1, pick(0, 65535), 6, 0, 0, id, 1'b1);
        end
        // intercept beyond its limit, far from the reference radius
        8: begin
          add_header(0, 107, 0, 3, a_phi, 2);
          add_stub(0, track_phi(a_phi, 0, 11, 100), 11, 0, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, 0, 12, 1100), 12, 0, 1, next_stub_id(), 1'b1);
          add_header(1, 93, 0, 4, 7000, 1);
          add_stub(1, pick(0, 65535), 6, 0, 0, id, 1'b1);
        end
        // chi-square beyond its limit
        9: begin
          add_header(0, 108, 0, 5, a_phi, 2);
          add_stub(0, track_phi(a_phi, 0, 0, 20000), 0, 3, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, 0, 4, -20000), 4, 3, 1, next_stub_id(), 1'b0);
          add_stub(0, track_phi(a_phi, 0, 7, 20000), 7, 3, 2, next_stub_id(), 1'b1);
          add_header(1, 92, 0, 6, 7000, 1);
          add_stub(1, pick(0, 65535), 6, 0, 0, id, 1'b1);
        end
        // pt beyond its limit from a small slope
        default: begin
          add_header(0, 109, 0, 7, a_phi, 2);
          add_stub(0, track_phi(a_phi, 0, 0, 0), 0, 0, 0, id, 1'b0);
          add_stub(0, track_phi(a_phi, 0, 7, 1), 7, 0, 1, next_stub_id(), 1'b1);
          add_header(1, 91, 0, 8, 7000, 1);
          add_stub(1, pick(0, 65535), 6, 0, 0, id, 1'b1);
        end
      endcase
      return a_phi;
    endfunction

    // format error sections
    function void error_frames(int section);
      int id = next_stub_id();
      case (section)
        // reserved words between candidates and inside one
        0: begin
          plain_frames(2);
          add_word(0, reserved_word());
          random_header(1);
          random_stub(1, id, 1'b0);
          add_word(1, reserved_word());
          random_stub(1, next_stub_id(), 1'b1);
          random_header(0);
          random_stub(0, id, 1'b1);
        end
        // header with the last bit set, stubs with no open candidate, header while open
        1: begin
          random_header(0);
          random_stub(0, id, 1'b0);
          add_word(0, bad_header_word());
          random_stub(0, next_stub_id(), 1'b0);
          plain_frames(2);
          random_header(0);
          random_stub(0, next_stub_id(), 1'b0);
          random_header(0);
          random_stub(0, next_stub_id(), 1'b1);
          random_stub(0, next_stub_id(), 1'b1);
          random_header(1);
          random_stub(1, id, 1'b1);
        end
        // a stub first in the frame, fifth and sixth stubs, trailer while open
        2: begin
          int a_phi = pick(0, 65535);
          int ids [6];
          random_stub(0, next_stub_id(), 1'b1);
          random_stub(1, next_stub_id(), 1'b0);
          plain_frames(1);
          for (int i = 0; i < 6; i++) ids[i] = next_stub_id();
          add_header(0, pick(64, 127), 0, 1, a_phi, 3);
          for (int i = 0; i < 6; i++) add_stub(0, track_phi(a_phi, 11, 3 + i, 0), 3 + i, 0, 0, ids[i], i == 5);
          random_header(1);
          random_stub(1, ids[2], 1'b0);
          random_stub(1, next_stub_id(), 1'b1);
          random_header(1);
          random_stub(1, ids[5], 1'b1);
          random_header(0);
          random_stub(0, next_stub_id(), 1'b0);
        end
        // headers beyond the eighth; the last candidate of B shares only with the ignored ninth of A
        3: begin
          plain_frames(8);
          random_header(0);
          random_stub(0, id, 1'b0);
          random_stub(0, next_stub_id(), 1'b1);
          random_header(0);
          random_stub(0, next_stub_id(), 1'b1);
          for (int i = 0; i < 3; i++) void'(frame_words[1].pop_back());
          random_header(1);
          random_stub(1, id, 1'b1);
        end
        // a frame of 40 words
        default: begin
          for (int c = 0; c < 8; c++) begin
            int a_phi = pick(0, 65535);
            int ids [4];
            random_header(0);
            random_header(1);
            for (int i = 0; i < 4; i++) begin
              ids[i] = next_stub_id();
              add_stub(0, track_phi(a_phi, 9, 2 * i, 0), 2 * i, 0, 0, ids[i], i == 3);
              add_stub(1, track_phi(a_phi, 9, 2 * i + 1, 0), 2 * i + 1, 0, 0, i == c % 4 ? ids[i] : next_stub_id(), i == 3);
            end
          end
        end
      endcase
    endfunction

  endclass

endpackage
