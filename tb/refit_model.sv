package refit_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic signed [159:0] wide_t;

  localparam int CROSSINGS  = 0;
  localparam int UNPAIRED   = 1;
  localparam int DROPPED    = 2;
  localparam int FORMAT     = 3;
  localparam int OVERFLOW   = 4;
  localparam int DEGENERATE = 5;

  class candidate_record;
    logic [63:0] header;
    logic [63:0] stubs [4];
    int          stub_count;
    int          complete_edge;

    function new(logic [63:0] header);
      this.header = header;
      stub_count = 0;
      complete_edge = -1;
    endfunction
  endclass

  class frame_record;
    int              id;
    logic [11:0]     bx;
    bit              numbered;
    logic [2:0]      number;
    candidate_record candidates [8];
    int              candidate_count;
    int              open_index;
    bit              skipping;
    logic [15:0]     stub_ids [$];
    int              stub_owners [$];

    function new(int id);
      this.id = id;
      bx = 0;
      numbered = 0;
      number = 0;
      candidate_count = 0;
      open_index = -1;
      skipping = 0;
    endfunction
  endclass

  class fit_record;
    wide_t             det;
    wide_t             intercept_numerator;
    wide_t             slope_numerator;
    wide_t             chi_numerator;
    int                hits;
    bit                degenerate;
    logic [8:0]        pt;
    logic              charge;
    logic signed [15:0] intercept;
    logic [15:0]       chi_square;
  endclass

  class word_record;
    logic [63:0] data;
    int          order;
    bit          refit;
    logic [15:0] a_phi;
    fit_record   fit;
  endclass

  class crossing_record;
    int          reference;
    logic [11:0] bx;
    int          candidates_a;
    int          candidates_b;
    int          merges;
    int          lowest_header_pt;
  endclass

  class refit_model;
    int          lanes;
    logic [31:0] det_floor;
    logic [31:0] geometry [256];
    logic [31:0] weight [256];
    bit          geometry_known [256];
    bit          weight_known [256];
    int          counters [6];
    int          table_misses;

    int          edge_count;
    bit          pin_one;
    bit          pin_two;
    bit          syncing [2];
    frame_record open_frame [2];
    frame_record waiting_frame [2];
    int          frame_serial;
    bit          scheduled_before;
    int          last_reference;
    int          last_merges;
    logic [63:0] shared_pairs [longint];

    logic [63:0]    planned_data [int];
    bit             planned_last [int];
    word_record     planned_word [int];
    crossing_record scheduled [$];

    bit          expect_valid;
    bit          expect_last;
    logic [63:0] expect_data;
    word_record  expect_word;

    function new(int lanes);
      this.lanes = lanes;
      edge_count = 0;
      frame_serial = 0;
      table_misses = 0;
      for (int i = 0; i < 256; i++) begin
        geometry[i] = 0;
        weight[i] = 0;
        geometry_known[i] = 0;
        weight_known[i] = 0;
      end
      pin_one = 0;
      pin_two = 0;
      last_merges = -1;
      clear_core();
    endfunction

    function void clear_core();
      for (int i = 0; i < 6; i++) counters[i] = 0;
      det_floor = 32'd1;
      for (int s = 0; s < 2; s++) begin
        syncing[s] = 1;
        open_frame[s] = null;
        waiting_frame[s] = null;
      end
      scheduled_before = 0;
      last_reference = 0;
      shared_pairs.delete();
      planned_data.delete();
      planned_last.delete();
      planned_word.delete();
      scheduled.delete();
    endfunction

    function void count(int which, int amount);
      counters[which] += amount;
      if (counters[which] > 65535) counters[which] = 65535;
    endfunction

    function void clear_counter(int which);
      counters[which] = 0;
    endfunction

    function frame_record fresh_frame();
      frame_record frame = new(frame_serial);
      frame_serial++;
      return frame;
    endfunction

    // one rising edge of clk_core, with the words sampled there
    function void step(bit reset_n, bit a_valid, logic [71:0] a_word, bit b_valid, logic [71:0] b_word);
      bit          valid [2];
      logic [71:0] word [2];
      bit          stub_arrived [2];
      logic [63:0] stub_payload [2];
      int          stub_owner [2];
      bit          trailer [2];
      bit          dropped [2];
      frame_record partner [2];
      bit          in_reset;

      expect_word = null;
      expect_valid = 0;
      expect_last = 0;
      expect_data = 0;
      if (planned_data.exists(edge_count)) begin
        expect_valid = 1;
        expect_last = planned_last[edge_count];
        expect_data = planned_data[edge_count];
        expect_word = planned_word[edge_count];
        planned_data.delete(edge_count);
        planned_last.delete(edge_count);
        planned_word.delete(edge_count);
      end

      // core reset, taken two edges after the pin is sampled
      // The word due at this edge was loaded before it, so it is sent even at the edge that resets the core.
      in_reset = !pin_two;
      pin_two = pin_one;
      pin_one = reset_n;
      if (in_reset) begin
        clear_core();
        edge_count++;
        return;
      end

      valid[0] = a_valid;
      valid[1] = b_valid;
      word[0] = a_word;
      word[1] = b_word;
      find_partners(partner);

      // frame format and numbers per stream
      for (int s = 0; s < 2; s++) begin
        stub_arrived[s] = 0;
        trailer[s] = 0;
        dropped[s] = 0;
        stub_owner[s] = -1;
        stub_payload[s] = 0;
        if (valid[s]) begin
          logic [1:0]  kind = word[s][65:64];
          bit          last = word[s][66];
          logic [2:0]  number = word[s][69:67];
          logic [63:0] payload = word[s][63:0];
          frame_record frame = open_frame[s];
          bit          foreign = frame != null && frame.numbered && number != frame.number;

          if (syncing[s]) begin
            if (kind == 2'd3) begin
              syncing[s] = 0;
              open_frame[s] = fresh_frame();
            end
          end else begin
            case (kind)
              2'd0: count(FORMAT, 1);
              2'd1: begin
                if (last) begin
                  count(FORMAT, 1);
                  frame.open_index = -1;
                end else if (frame.candidate_count == 8) begin
                  // The bench never sends a ninth header while the eighth candidate is open, which is left open.
                  count(FORMAT, 1);
                  frame.skipping = 1;
                  frame.open_index = -1;
                end else if (foreign) begin
                  count(FORMAT, 1);
                end else begin
                  if (frame.open_index >= 0) count(FORMAT, 1);
                  frame.numbered = 1;
                  frame.number = number;
                  frame.candidates[frame.candidate_count] = new(payload);
                  frame.open_index = frame.candidate_count;
                  frame.candidate_count++;
                  frame.skipping = 0;
                end
              end
              2'd2: begin
                // stubs after a header beyond the eighth are dropped without a count
                if (frame.skipping) begin
                  stub_arrived[s] = 0;
                end else if (frame.open_index < 0 || foreign) begin
                  count(FORMAT, 1);
                end else begin
                  candidate_record candidate = frame.candidates[frame.open_index];
                  if (candidate.stub_count < 4) begin
                    candidate.stubs[candidate.stub_count] = payload;
                    candidate.stub_count++;
                    stub_arrived[s] = 1;
                    stub_payload[s] = payload;
                    stub_owner[s] = frame.open_index;
                  end else begin
                    // Whether a fifth stub is matched is left open, so the bench gives such stubs IDs used nowhere.
                    count(FORMAT, 1);
                  end
                  if (last) begin
                    candidate.complete_edge = edge_count;
                    frame.open_index = -1;
                  end
                end
              end
              2'd3: begin
                bit broken = frame.open_index >= 0;
                frame.open_index = -1;
                if (!frame.numbered) begin
                  frame.numbered = 1;
                  frame.number = number;
                end
                if (number != frame.number || payload[2:0] != frame.number) begin
                  count(FORMAT, 1);
                  dropped[s] = 1;
                end else begin
                  if (broken) count(FORMAT, 1);
                  frame.bx = payload[11:0];
                  trailer[s] = 1;
                end
              end
            endcase
          end
        end
      end

      // stub comparisons
      for (int s = 0; s < 2; s++) begin
        if (stub_arrived[s] && partner[s] != null) begin
          for (int i = 0; i < partner[s].stub_ids.size(); i++) begin
            if (partner[s].stub_ids[i] == stub_payload[s][47:32]) begin
              if (s == 0) note_match(open_frame[0], stub_owner[0], partner[0], partner[0].stub_owners[i]);
              else note_match(partner[1], partner[1].stub_owners[i], open_frame[1], stub_owner[1]);
            end
          end
        end
      end
      if (stub_arrived[0] && stub_arrived[1] && partner[0] == open_frame[1] && partner[1] == open_frame[0]
          && stub_payload[0][47:32] == stub_payload[1][47:32])
        note_match(open_frame[0], stub_owner[0], open_frame[1], stub_owner[1]);
      for (int s = 0; s < 2; s++) begin
        if (stub_arrived[s]) begin
          open_frame[s].stub_ids.push_back(stub_payload[s][47:32]);
          open_frame[s].stub_owners.push_back(stub_owner[s]);
        end
      end

      // A frame closed by a trailer of the wrong number or bx is gone before pairing, counted in FORMAT only.
      for (int s = 0; s < 2; s++) begin
        if (dropped[s]) begin
          forget(open_frame[s]);
          open_frame[s] = fresh_frame();
        end
      end

      // pairing of frames
      // trailers of both streams at one edge, any waiting frame discarded first
      if (trailer[0] && trailer[1]) begin
        for (int s = 0; s < 2; s++) begin
          if (waiting_frame[s] != null) begin
            discard(waiting_frame[s]);
            waiting_frame[s] = null;
          end
        end
        if (open_frame[0].bx == open_frame[1].bx) begin
          form_crossing(open_frame[0], open_frame[1]);
        end else begin
          discard(open_frame[0]);
          discard(open_frame[1]);
        end
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (trailer[s]) begin
            frame_record frame = open_frame[s];
            frame_record other = waiting_frame[1 - s];
            if (other != null && other.bx == frame.bx) begin
              if (s == 0) form_crossing(frame, other);
              else form_crossing(other, frame);
              waiting_frame[1 - s] = null;
            end else begin
              if (other != null) begin
                discard(other);
                waiting_frame[1 - s] = null;
              end
              if (waiting_frame[s] != null) discard(waiting_frame[s]);
              waiting_frame[s] = frame;
            end
          end
        end
      end
      for (int s = 0; s < 2; s++)
        if (trailer[s]) open_frame[s] = fresh_frame();

      edge_count++;
    endfunction

    // Partners carry one frame number, open or waiting. A waiting frame takes precedence over the open frame
    // of its own stream, so there is one pair at most. partner[s] is the partner of the open frame of s.
    function void find_partners(output frame_record partner [2]);
      partner[0] = null;
      partner[1] = null;
      for (int s = 0; s < 2; s++) begin
        frame_record waiting = waiting_frame[s];
        frame_record open = open_frame[1 - s];
        if (waiting != null && open != null && open.numbered && waiting.number == open.number) begin
          partner[1 - s] = waiting;
          return;
        end
      end
      if (open_frame[0] == null || open_frame[1] == null) return;
      if (!open_frame[0].numbered || !open_frame[1].numbered || open_frame[0].number != open_frame[1].number) return;
      for (int s = 0; s < 2; s++)
        if (waiting_frame[s] != null && waiting_frame[s].number == open_frame[s].number) return;
      partner[0] = open_frame[1];
      partner[1] = open_frame[0];
    endfunction

    function longint pair_key(frame_record a, frame_record b);
      return {a.id, b.id};
    endfunction

    function void note_match(frame_record a, int a_index, frame_record b, int b_index);
      longint key = pair_key(a, b);
      if (!shared_pairs.exists(key)) shared_pairs[key] = 64'd0;
      shared_pairs[key][a_index * 8 + b_index] = 1'b1;
    endfunction

    function void forget(frame_record frame);
      longint keys [$];
      foreach (shared_pairs[key]) keys.push_back(key);
      foreach (keys[i]) begin
        if (keys[i][63:32] == frame.id || keys[i][31:0] == frame.id) shared_pairs.delete(keys[i]);
      end
    endfunction

    function void discard(frame_record frame);
      count(UNPAIRED, 1);
      forget(frame);
    endfunction

    // merges, refits and ranking of a crossing at its reference edge
    function void form_crossing(frame_record a, frame_record b);
      logic [63:0]    shared;
      int             merge_a [8];
      int             merge_b [8];
      int             merge_count;
      bit             taken_a [8];
      bit             taken_b [8];
      int             next_a;
      int             next_b;
      word_record     words [$];
      crossing_record record;

      shared = shared_pairs.exists(pair_key(a, b)) ? shared_pairs[pair_key(a, b)] : 64'd0;
      forget(a);
      forget(b);
      last_merges = -1;

      // spacing rule
      if (scheduled_before && edge_count - last_reference < 22) begin
        count(DROPPED, 1);
        return;
      end
      count(CROSSINGS, 1);
      scheduled_before = 1;
      last_reference = edge_count;

      // merges in completion order, A first on the same edge
      for (int i = 0; i < 8; i++) begin
        taken_a[i] = 0;
        taken_b[i] = 0;
      end
      merge_count = 0;
      next_a = next_completed(a, 0);
      next_b = next_completed(b, 0);
      while (next_a < 8 || next_b < 8) begin
        bit from_a = next_b >= 8
                     || (next_a < 8 && a.candidates[next_a].complete_edge <= b.candidates[next_b].complete_edge);
        if (from_a) begin
          int turn_edge = a.candidates[next_a].complete_edge;
          if (!taken_a[next_a]) begin
            for (int j = 0; j < b.candidate_count; j++) begin
              if (b.candidates[j] != null && b.candidates[j].complete_edge >= 0
                  && b.candidates[j].complete_edge <= turn_edge && !taken_b[j] && shared[next_a * 8 + j]) begin
                taken_a[next_a] = 1;
                taken_b[j] = 1;
                merge_a[merge_count] = next_a;
                merge_b[merge_count] = j;
                merge_count++;
                break;
              end
            end
          end
          next_a = next_completed(a, next_a + 1);
        end else begin
          int turn_edge = b.candidates[next_b].complete_edge;
          if (!taken_b[next_b]) begin
            for (int i = 0; i < a.candidate_count; i++) begin
              if (a.candidates[i] != null && a.candidates[i].complete_edge >= 0
                  && a.candidates[i].complete_edge <= turn_edge && !taken_a[i] && shared[i * 8 + next_b]) begin
                taken_a[i] = 1;
                taken_b[next_b] = 1;
                merge_a[merge_count] = i;
                merge_b[merge_count] = next_b;
                merge_count++;
                break;
              end
            end
          end
          next_b = next_completed(b, next_b + 1);
        end
      end

      last_merges = merge_count;

      // words of merges
      for (int k = 0; k < merge_count; k++) begin
        candidate_record ca = a.candidates[merge_a[k]];
        candidate_record cb = b.candidates[merge_b[k]];
        word_record      entry = new();
        entry.order = k;
        entry.refit = 0;
        entry.fit = null;
        entry.a_phi = ca.header[34:19];
        if (k < 2 * lanes) begin
          fit_record fit = fit_merge(ca, cb);
          if (fit.degenerate) begin
            count(DEGENERATE, 1);
          end else begin
            entry.refit = 1;
            entry.fit = fit;
          end
        end else begin
          count(OVERFLOW, 1);
        end
        if (entry.refit) begin
          logic [3:0]  quality = ca.header[38:35] > cb.header[38:35] ? ca.header[38:35] : cb.header[38:35];
          logic [15:0] phi = ca.header[34:19] + entry.fit.intercept;
          entry.data = muon_word(entry.fit.pt, entry.fit.charge, ca.header[18:10], phi, quality,
                                 1'b1, 1'b1, 1'b0, entry.fit.chi_square, a.bx);
        end else if (cb.header[38:35] > ca.header[38:35]) begin
          entry.data = header_word(cb.header, 1'b1, 1'b1, a.bx);
        end else begin
          entry.data = header_word(ca.header, 1'b1, 1'b0, a.bx);
        end
        words.push_back(entry);
      end

      // words of unmerged candidates
      for (int i = 0; i < a.candidate_count; i++) begin
        if (a.candidates[i] != null && a.candidates[i].complete_edge >= 0 && !taken_a[i]) begin
          word_record entry = new();
          entry.order = 8 + i;
          entry.refit = 0;
          entry.fit = null;
          entry.data = header_word(a.candidates[i].header, 1'b0, 1'b0, a.bx);
          words.push_back(entry);
        end
      end
      for (int j = 0; j < b.candidate_count; j++) begin
        if (b.candidates[j] != null && b.candidates[j].complete_edge >= 0 && !taken_b[j]) begin
          word_record entry = new();
          entry.order = 16 + j;
          entry.refit = 0;
          entry.fit = null;
          entry.data = header_word(b.candidates[j].header, 1'b0, 1'b1, a.bx);
          words.push_back(entry);
        end
      end

      // ranking, four words out
      for (int position = 0; position < 4; position++) begin
        int best = -1;
        for (int i = position; i < words.size(); i++)
          if (best < 0 || ranks_before(words[i], words[best])) best = i;
        if (best >= 0) begin
          word_record held = words[position];
          words[position] = words[best];
          words[best] = held;
          planned_data[edge_count + 44 + position] = words[position].data;
          planned_word[edge_count + 44 + position] = words[position];
        end else begin
          planned_data[edge_count + 44 + position] = 64'd0;
          planned_word[edge_count + 44 + position] = null;
        end
        planned_last[edge_count + 44 + position] = position == 3;
      end

      // port-visible facts for the figures
      record = new();
      record.reference = edge_count;
      record.bx = a.bx;
      record.candidates_a = 0;
      record.candidates_b = 0;
      record.merges = merge_count;
      record.lowest_header_pt = 512;
      for (int i = 0; i < a.candidate_count; i++) begin
        if (a.candidates[i] != null && a.candidates[i].complete_edge >= 0) begin
          record.candidates_a++;
          if (a.candidates[i].header[8:0] < record.lowest_header_pt) record.lowest_header_pt = a.candidates[i].header[8:0];
        end
      end
      for (int j = 0; j < b.candidate_count; j++) begin
        if (b.candidates[j] != null && b.candidates[j].complete_edge >= 0) begin
          record.candidates_b++;
          if (b.candidates[j].header[8:0] < record.lowest_header_pt) record.lowest_header_pt = b.candidates[j].header[8:0];
        end
      end
      scheduled.push_back(record);
    endfunction

    function int next_completed(frame_record frame, int from);
      for (int i = from; i < frame.candidate_count; i++)
        if (frame.candidates[i] != null && frame.candidates[i].complete_edge >= 0) return i;
      return 8;
    endfunction

    function bit ranks_before(word_record x, word_record y);
      if (x.data[8:0] != y.data[8:0]) return x.data[8:0] > y.data[8:0];
      if (x.data[38:35] != y.data[38:35]) return x.data[38:35] > y.data[38:35];
      return x.order < y.order;
    endfunction

    static function logic [63:0] muon_word(logic [8:0] pt, logic charge, logic [8:0] eta, logic [15:0] phi,
                                           logic [3:0] quality, logic merged, logic refit, logic source,
                                           logic [15:0] chi_square, logic [11:0] bx);
      return {bx[5:0], chi_square, source, refit, merged, quality, phi, eta, charge, pt};
    endfunction

    static function logic [63:0] header_word(logic [63:0] header, logic merged, logic source, logic [11:0] bx);
      return muon_word(header[8:0], header[9], header[18:10], header[34:19], header[38:35],
                       merged, 1'b0, source, 16'd0, bx);
    endfunction

    // hits of a merge, read from the tables
    function fit_record fit_merge(candidate_record a, candidate_record b);
      wide_t       weights [8];
      wide_t       radii [8];
      wide_t       phis [8];
      int          count = 0;
      logic [63:0] stubs [8];

      for (int i = 0; i < a.stub_count; i++) begin
        stubs[count] = a.stubs[i];
        count++;
      end
      for (int j = 0; j < b.stub_count; j++) begin
        bit duplicate = 0;
        for (int i = 0; i < a.stub_count; i++)
          if (a.stubs[i][47:32] == b.stubs[j][47:32]) duplicate = 1;
        if (!duplicate) begin
          stubs[count] = b.stubs[j];
          count++;
        end
      end

      for (int h = 0; h < count; h++) begin
        logic [7:0]         chamber = stubs[h][23:16];
        logic [7:0]         weight_address = {stubs[h][25:24], a.header[8:6], stubs[h][28:26]};
        logic signed [15:0] radius = geometry[chamber][15:0];
        logic [15:0]        phi = stubs[h][15:0] + geometry[chamber][31:16] - a.header[34:19];
        logic signed [15:0] signed_phi = phi;
        logic [15:0]        hit_weight = weight[weight_address][15:0];
        if (!geometry_known[chamber] || !weight_known[weight_address]) table_misses++;
        weights[h] = hit_weight;
        radii[h] = radius;
        phis[h] = signed_phi;
      end
      return fit_hits(count, weights, radii, phis, det_floor);
    endfunction

    // exact sums and quotients
    static function fit_record fit_hits(int count, wide_t weights [8], wide_t radii [8], wide_t phis [8],
                                        logic [31:0] floor_value);
      fit_record fit = new();
      wide_t     s0 = 0, s1 = 0, s2 = 0, t0 = 0, t1 = 0, u = 0;
      bit        first_seen = 0;
      bit        second_seen = 0;
      wide_t     first_radius = 0;
      wide_t     floor_wide;

      for (int h = 0; h < count; h++) begin
        s0 += weights[h];
        s1 += weights[h] * radii[h];
        s2 += weights[h] * radii[h] * radii[h];
        t0 += weights[h] * phis[h];
        t1 += weights[h] * radii[h] * phis[h];
        u  += weights[h] * phis[h] * phis[h];
        if (weights[h] != 0) begin
          if (!first_seen) begin
            first_seen = 1;
            first_radius = radii[h];
          end else if (radii[h] != first_radius) begin
            second_seen = 1;
          end
        end
      end
      fit.hits = count;
      fit.det = s0 * s2 - s1 * s1;
      fit.intercept_numerator = s2 * t0 - s1 * t1;
      fit.slope_numerator = s0 * t1 - s1 * t0;
      fit.chi_numerator = u * fit.det - fit.intercept_numerator * t0 - fit.slope_numerator * t1;
      floor_wide = {128'd0, floor_value};
      fit.degenerate = !second_seen || fit.det < floor_wide;
      fit.pt = 0;
      fit.charge = 0;
      fit.intercept = 0;
      fit.chi_square = 0;
      if (!fit.degenerate) begin
        wide_t magnitude = fit.intercept_numerator < 0 ? -fit.intercept_numerator : fit.intercept_numerator;
        wide_t quotient = divide(magnitude, fit.det, 32767);
        logic signed [15:0] intercept = quotient[15:0];
        fit.intercept = fit.intercept_numerator < 0 ? -intercept : intercept;
        if (fit.slope_numerator == 0) begin
          fit.pt = 9'd511;
        end else begin
          wide_t slope = fit.slope_numerator < 0 ? -fit.slope_numerator : fit.slope_numerator;
          wide_t pt = divide(fit.det * 4096, slope, 511);
          fit.pt = pt[8:0];
        end
        fit.charge = fit.slope_numerator < 0;
        begin
          wide_t chi = divide(fit.chi_numerator, fit.det, 65535);
          fit.chi_square = chi[15:0];
        end
      end
      return fit;
    endfunction

    static function wide_t divide(wide_t numerator, wide_t denominator, wide_t limit);
      logic [159:0] x = numerator;
      logic [159:0] d = denominator;
      logic [159:0] quotient;
      int           length = 0;
      int           shift;
      for (int i = 159; i >= 0; i--) begin
        if (d[i]) begin
          length = i + 1;
          break;
        end
      end
      shift = length > 24 ? length - 24 : 0;
      quotient = (x >> shift) / (d >> shift);
      return quotient > limit ? limit : quotient;
    endfunction

    // |seen - x/d| < 2 + |x/d| 2^-22, with x/d held within +-limit
    static function bit within_bound(wide_t seen, wide_t numerator, wide_t denominator, wide_t limit);
      wide_t magnitude = numerator < 0 ? -numerator : numerator;
      wide_t difference;
      if (magnitude >= limit * denominator) begin
        difference = seen - (numerator < 0 ? -limit : limit);
        if (difference < 0) difference = -difference;
        return (difference <<< 22) < (wide_t'(1) <<< 23) + limit;
      end
      difference = seen * denominator - numerator;
      if (difference < 0) difference = -difference;
      return (difference <<< 22) < (denominator <<< 23) + magnitude;
    endfunction

  endclass

endpackage
