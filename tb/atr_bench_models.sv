// Shader engine and raster unit models for the Gunzburg-ATR bench
package atr_bench_models_pkg;
  import gunzburg_atr_pkg::*;
  import atr_reference_model_pkg::*;

  typedef enum int {
    ORDER_ATTRIBUTE_MAJOR,
    ORDER_VERTEX_MAJOR,
    ORDER_RANDOM,
    ORDER_BANK_FIRST,
    ORDER_MIXED
  } beat_order_t;

  typedef enum int {
    PRIMITIVES_STRIP,
    PRIMITIVES_HEAVY,
    PRIMITIVES_NONE
  } primitive_mix_t;

  // Counts set directly, with no primitives handed out: every vertex the same, 0 for
  // vertex value mod 32 and 1 + (vertex + value) mod 3 for the others, or one count per vertex
  typedef enum int {
    COUNTS_FROM_PRIMITIVES,
    COUNTS_FIXED,
    COUNTS_CYCLIC,
    COUNTS_GIVEN
  } count_rule_t;

  function automatic int random_below(int n);
    if (n <= 1) return 0;
    return int'($urandom % n);
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + random_below(high - low + 1);
  endfunction

  // One wave as the engine plans it
  class export_wave;
    int slice;
    int entry;
    int base;
    int lines_per_vertex;
    int serial;
    int count[WAVE_SLOTS];
    int primitive_vertex[$];
    int beat_vertex[$];
    int beat_attr[$];
    bit beats_ready;
    longint first_beat_cycle;
    int bad_attr_beats;

    function new(int slice_index, int entry_index, int lines, int serial_number);
      slice = slice_index;
      entry = entry_index;
      base = -1;
      lines_per_vertex = lines;
      serial = serial_number;
      beats_ready = 0;
      first_beat_cycle = 0;
      bad_attr_beats = 0;
      foreach (count[v]) count[v] = 0;
    endfunction

    function void add_primitive(int v0, int v1, int v2);
      primitive_vertex.push_back(v0);
      primitive_vertex.push_back(v1);
      primitive_vertex.push_back(v2);
      count[v0]++;
      count[v1]++;
      count[v2]++;
    endfunction

    function int primitives();
      return primitive_vertex.size() / 3;
    endfunction

    // Triangle strips over a shuffled set of the used vertices, a few degenerate
    function void plan_primitives(primitive_mix_t mix, int unused_max, int primitive_count);
      int used[$];
      int vertices;
      int v0;
      int v1;
      int v2;
      for (int v = 0; v < WAVE_SLOTS; v++) used.push_back(v);
      used.shuffle();
      vertices = WAVE_SLOTS - random_between(0, unused_max);
      if (mix == PRIMITIVES_NONE) return;
      for (int i = 0; i < primitive_count; i++) begin
        v0 = used[i % vertices];
        v1 = used[(i + 1) % vertices];
        v2 = used[(i + 2) % vertices];
        if (mix == PRIMITIVES_STRIP && random_below(20) == 0) v2 = v0;
        if (count[v0] >= 61 || count[v1] >= 61 || count[v2] >= 61) break;
        add_primitive(v0, v1, v2);
      end
    endfunction

    function void plan_beats(beat_order_t order, int target_bank);
      int first_vertex[$];
      int first_attr[$];
      int rest_vertex[$];
      int rest_attr[$];
      int index[$];
      beat_order_t chosen;
      chosen = order;
      if (order == ORDER_MIXED) chosen = beat_order_t'(random_below(3));
      beat_vertex.delete();
      beat_attr.delete();
      if (chosen == ORDER_VERTEX_MAJOR) begin
        for (int v = 0; v < WAVE_SLOTS; v++)
          for (int a = 0; a < lines_per_vertex; a++) begin
            beat_vertex.push_back(v);
            beat_attr.push_back(a);
          end
      end else begin
        for (int a = 0; a < lines_per_vertex; a++)
          for (int v = 0; v < WAVE_SLOTS; v++) begin
            beat_vertex.push_back(v);
            beat_attr.push_back(a);
          end
      end
      if (chosen == ORDER_RANDOM) begin
        for (int i = 0; i < beat_vertex.size(); i++) index.push_back(i);
        index.shuffle();
        first_vertex = beat_vertex;
        first_attr = beat_attr;
        foreach (index[i]) begin
          beat_vertex[i] = first_vertex[index[i]];
          beat_attr[i] = first_attr[index[i]];
        end
      end
      if (chosen == ORDER_BANK_FIRST && base >= 0) begin
        first_vertex.delete();
        first_attr.delete();
        foreach (beat_vertex[i]) begin
          if (bank_of_line((base + WAVE_SLOTS * beat_attr[i] + beat_vertex[i]) % LINES) == target_bank) begin
            first_vertex.push_back(beat_vertex[i]);
            first_attr.push_back(beat_attr[i]);
          end else begin
            rest_vertex.push_back(beat_vertex[i]);
            rest_attr.push_back(beat_attr[i]);
          end
        end
        beat_vertex = {first_vertex, rest_vertex};
        beat_attr = {first_attr, rest_attr};
      end
      beats_ready = 1;
    endfunction
  endclass

  class engine_model;
    int slice;

    // settings
    bit allocate_enabled;
    int waves_left;
    int lines_min;
    int lines_max;
    int waves_ahead;
    beat_order_t order;
    int target_bank;
    bit beats_enabled;
    int beat_gap_percent;
    primitive_mix_t mix;
    int unused_max;
    int primitives_min;
    int primitives_max;
    int bad_attr_next_wave;
    int bad_attr_each_wave;
    count_rule_t count_rule;
    int count_value;
    int count_given[WAVE_SLOTS];

    // state
    int credits[$];
    export_wave waves[$];
    int serial_next;
    int credits_seen;
    int waves_allocated;
    longint beats_accepted;

    // one-shot stimulus outside the protocol
    bit force_alloc;
    bit force_beat;
    int force_vertex;
    int force_attr;

    // drive values
    bit alloc_valid;
    int alloc_lines;
    bit alloc_forced;
    export_wave alloc_wave;
    bit valid;
    bit beat_forced;
    line_t data;
    int vertex;
    int attr;
    int count;

    function new(int index);
      slice = index;
      serial_next = 0;
      defaults();
      reset();
    endfunction

    function void defaults();
      allocate_enabled = 0;
      waves_left = -1;
      lines_min = 1;
      lines_max = 8;
      waves_ahead = 2;
      order = ORDER_MIXED;
      target_bank = 0;
      beats_enabled = 1;
      beat_gap_percent = 0;
      mix = PRIMITIVES_STRIP;
      unused_max = 3;
      primitives_min = 24;
      primitives_max = 32;
      bad_attr_next_wave = 0;
      bad_attr_each_wave = 0;
      count_rule = COUNTS_FROM_PRIMITIVES;
      count_value = 0;
      foreach (count_given[v]) count_given[v] = 0;
    endfunction

    // A number of waves (-1 for no end), each with the same lines per vertex
    function void plan_waves(int waves, int lines);
      allocate_enabled = 1;
      waves_left = waves;
      lines_min = lines;
      lines_max = lines;
    endfunction

    // What an engine does when it sees rst_n low: every credit and wave is gone
    function void reset();
      credits.delete();
      waves.delete();
      force_alloc = 0;
      force_beat = 0;
      alloc_valid = 0;
      alloc_forced = 0;
      alloc_wave = null;
      valid = 0;
      beat_forced = 0;
      data = '0;
      vertex = 0;
      attr = 0;
      count = 0;
    endfunction

    function bit idle();
      return waves.size() == 0 && !valid && !alloc_valid;
    endfunction

    function line_t line_pattern(int wave_serial, int v, int a);
      return {8'(slice), 24'(wave_serial), 8'(v), 8'(a), 16'($urandom), 32'($urandom), 32'($urandom)};
    endfunction

    function export_wave plan_wave(int entry, int lines);
      export_wave w;
      int primitive_count;
      w = new(slice, entry, lines, serial_next);
      serial_next++;
      w.bad_attr_beats = (bad_attr_next_wave > 0) ? bad_attr_next_wave : bad_attr_each_wave;
      bad_attr_next_wave = 0;
      if (count_rule != COUNTS_FROM_PRIMITIVES) begin
        foreach (w.count[v])
          if (count_rule == COUNTS_FIXED) w.count[v] = count_value;
          else if (count_rule == COUNTS_GIVEN) w.count[v] = count_given[v];
          else w.count[v] = (v == count_value % WAVE_SLOTS) ? 0 : 1 + (v + count_value) % 3;
        return w;
      end
      primitive_count = random_between(primitives_min, primitives_max);
      // Keep retirements below one primitive per slice per cycle
      if (mix == PRIMITIVES_STRIP && primitive_count > 20 * lines) primitive_count = 20 * lines;
      w.plan_primitives(mix, unused_max, primitive_count);
      return w;
    endfunction

    function void decide(longint now);
      export_wave w;
      alloc_valid = 0;
      alloc_forced = 0;
      alloc_wave = null;
      if (force_alloc) begin
        force_alloc = 0;
        alloc_valid = 1;
        alloc_forced = 1;
        alloc_lines = random_between(lines_min, lines_max);
      end else if (allocate_enabled && waves_left != 0 && credits.size() > 0 && waves.size() < waves_ahead) begin
        alloc_lines = random_between(lines_min, lines_max);
        w = plan_wave(credits.pop_front(), alloc_lines);
        w.first_beat_cycle = now + 1;
        waves.push_back(w);
        alloc_wave = w;
        alloc_valid = 1;
        waves_allocated++;
        if (waves_left > 0) waves_left--;
      end

      if (valid) return;
      beat_forced = 0;
      if (force_beat) begin
        force_beat = 0;
        valid = 1;
        beat_forced = 1;
        vertex = force_vertex;
        attr = force_attr;
        count = random_below(64);
        data = line_pattern(32'hffffff, vertex, attr);
        return;
      end
      if (!beats_enabled || waves.size() == 0) return;
      w = waves[0];
      if (now < w.first_beat_cycle || w.base < 0) return;
      if (random_below(100) < beat_gap_percent) return;
      if (!w.beats_ready) begin
        w.plan_beats(order, target_bank);
        // attribute indices at or above N replace a few beats of this wave
        for (int i = 0; i < min2(w.bad_attr_beats, w.beat_attr.size()); i++) begin
          w.beat_attr[w.beat_attr.size() - 1 - i] = w.lines_per_vertex + random_below(8 - w.lines_per_vertex);
        end
      end
      valid = 1;
      vertex = w.beat_vertex[0];
      attr = w.beat_attr[0];
      // the count field is read on attribute-0 beats only, so other beats carry noise
      count = (attr == 0) ? w.count[vertex] : random_below(64);
      data = line_pattern(w.serial, vertex, attr);
    endfunction

    function string on_credit(int entry);
      credits.push_back(entry);
      credits_seen++;
      if (credits.size() > MAX_CREDITS)
        return $sformatf("engine %0d holds %0d credits", slice, credits.size());
      return "";
    endfunction

    // Returns the wave that became export-done with this beat, if any
    function export_wave on_beat_accepted();
      export_wave w;
      valid = 0;
      beats_accepted++;
      if (beat_forced) return null;
      w = waves[0];
      void'(w.beat_vertex.pop_front());
      void'(w.beat_attr.pop_front());
      if (w.beat_vertex.size() == 0) begin
        void'(waves.pop_front());
        return w;
      end
      return null;
    endfunction
  endclass

  class raster_primitive;
    int slice;
    int entry;
    int base;
    int lines_per_vertex;
    int slot[3];
    longint ready_cycle;
    longint handed_cycle;
    int reads_required;
    int reads_issued;
    int responses;
    int outstanding;
    bit retiring;
  endclass

  class raster_read;
    int slice;
    int slot;
    int attr;
    bit expect_error;
    bit untracked;
    raster_primitive owner;
    longint accept_cycle = -1;
    longint response_cycle = -1;
  endclass

  class raster_retirement;
    int slice;
    int slot[3];
    int expected_errors;
    bit untracked;
    raster_primitive owner;
  endclass

  typedef enum int {
    SLICE_UNIFORM,
    SLICE_FIXED
  } slice_choice_t;

  class raster_model;
    int index;
    raster_primitive pool[SLICES][$];
    raster_read directed_reads[$];
    raster_retirement directed_retires[$];
    raster_primitive tag_owner[1 << TAG_BITS];
    raster_read tag_read[1 << TAG_BITS];
    bit tag_busy[1 << TAG_BITS];
    longint tag_cycle[1 << TAG_BITS];
    int outstanding;
    int directed_outstanding;
    int active[SLICES];

    // settings
    bit reads_enabled;
    bit rereads_enabled;
    slice_choice_t slice_choice;
    int fixed_slice;
    int bank_filter;
    int max_outstanding;
    bit retire_enabled;
    bit hold_last;
    int hold_cycles;
    bit retire_allow[SLICES][WAVES];

    // measurements
    longint responses_seen;
    longint retirements_accepted;
    int latency_last;

    // drive values
    bit read_valid;
    raster_read current_read;
    int read_tag;
    bit retire_valid;
    raster_retirement current_retire;

    function new(int raster_index);
      index = raster_index;
      defaults();
      reset();
      responses_seen = 0;
      retirements_accepted = 0;
      latency_last = 0;
    endfunction

    function void defaults();
      reads_enabled = 0;
      rereads_enabled = 1;
      slice_choice = SLICE_UNIFORM;
      fixed_slice = 0;
      bank_filter = -1;
      max_outstanding = 1 << TAG_BITS;
      retire_enabled = 0;
      hold_last = 0;
      hold_cycles = 300;
      foreach (retire_allow[s, e]) retire_allow[s][e] = 1;
    endfunction

    // What a raster unit does when it sees rst_n low: every tag and primitive is gone
    function void reset();
      foreach (pool[s]) pool[s].delete();
      directed_reads.delete();
      directed_retires.delete();
      foreach (tag_busy[t]) begin
        tag_busy[t] = 0;
        tag_owner[t] = null;
        tag_read[t] = null;
        tag_cycle[t] = 0;
      end
      outstanding = 0;
      directed_outstanding = 0;
      read_valid = 0;
      current_read = null;
      read_tag = 0;
      retire_valid = 0;
      current_retire = null;
    endfunction

    function int held();
      int n;
      n = 0;
      foreach (pool[s]) n += pool[s].size();
      return n;
    endfunction

    function bit directed_reads_done();
      return directed_reads.size() == 0 && directed_outstanding == 0
             && !(read_valid && current_read != null && current_read.owner == null);
    endfunction

    function bit idle();
      return held() == 0 && outstanding == 0 && !read_valid && !retire_valid
             && directed_reads.size() == 0 && directed_retires.size() == 0;
    endfunction

    function void take(raster_primitive p);
      pool[p.slice].push_back(p);
    endfunction

    function int free_tag();
      int start;
      int t;
      start = random_below(1 << TAG_BITS);
      for (int i = 0; i < (1 << TAG_BITS); i++) begin
        t = (start + i) % (1 << TAG_BITS);
        if (!tag_busy[t]) return t;
      end
      return -1;
    endfunction

    function bit readable(raster_primitive p, longint now);
      return !p.retiring && now >= p.ready_cycle;
    endfunction

    // A primitive about to retire gets no more reads, so its responses can drain
    function bit rereadable(raster_primitive p, int s, longint now);
      return readable(p, now) && !wants_retire(p, s, now);
    endfunction

    function int readable_count(int s, longint now);
      int n;
      n = 0;
      foreach (pool[s][i])
        if (readable(pool[s][i], now)
            && (pool[s][i].reads_issued < pool[s][i].reads_required || (rereads_enabled && rereadable(pool[s][i], s, now))))
          n++;
      return n;
    endfunction

    function raster_read next_read(longint now);
      raster_read rd;
      raster_primitive p;
      int s;
      int choices[$];
      int vertex;
      int wanted;
      if (slice_choice == SLICE_FIXED) begin
        s = fixed_slice;
        if (readable_count(s, now) == 0) return null;
      end else begin
        s = random_below(SLICES);
        if (readable_count(s, now) == 0) begin
          for (int i = 0; i < SLICES; i++) if (readable_count(i, now) > 0) choices.push_back(i);
          if (choices.size() == 0) return null;
          s = choices[random_below(choices.size())];
        end
      end
      p = null;
      foreach (pool[s][i])
        if (readable(pool[s][i], now) && pool[s][i].reads_issued < pool[s][i].reads_required) begin
          p = pool[s][i];
          break;
        end
      rd = new();
      rd.slice = s;
      rd.expect_error = 0;
      rd.untracked = 0;
      if (p != null) begin
        rd.owner = p;
        vertex = p.slot[p.reads_issued % 3] % WAVE_SLOTS;
      end else begin
        if (!rereads_enabled) return null;
        choices.delete();
        foreach (pool[s][i]) if (rereadable(pool[s][i], s, now)) choices.push_back(i);
        if (choices.size() == 0) return null;
        rd.owner = pool[s][choices[random_below(choices.size())]];
        vertex = random_below(WAVE_SLOTS);
      end
      rd.attr = random_below(rd.owner.lines_per_vertex);
      if (bank_filter >= 0) begin
        wanted = (bank_filter - ((rd.owner.base / WAVE_SLOTS) + rd.attr)) & 3;
        vertex = (vertex & ~3) | wanted;
      end
      rd.slot = rd.owner.entry * WAVE_SLOTS + vertex;
      return rd;
    endfunction

    function bit wants_retire(raster_primitive p, int s, longint now);
      int others;
      if (!retire_enabled || p.retiring || p.reads_issued < p.reads_required) return 0;
      if (!retire_allow[s][p.entry]) return 0;
      if (now < p.ready_cycle) return 0;
      if (!hold_last || now - p.handed_cycle > hold_cycles) return 1;
      others = active[s] - (p.retiring ? 0 : 1);
      return others > 0;
    endfunction

    function void count_active();
      foreach (active[s]) begin
        active[s] = 0;
        foreach (pool[s][i]) if (!pool[s][i].retiring) active[s]++;
      end
    endfunction

    function bit retire_candidate(raster_primitive p, int s, longint now);
      if (!wants_retire(p, s, now) || p.outstanding != 0) return 0;
      if (read_valid && current_read != null && current_read.owner == p) return 0;
      return 1;
    endfunction

    function void decide(longint now);
      raster_read rd;
      raster_retirement rt;
      int start;
      int s;
      int t;

      count_active();
      if (!read_valid) begin
        current_read = null;
        t = free_tag();
        if (t >= 0 && outstanding < max_outstanding) begin
          if (directed_reads.size() > 0)
            rd = directed_reads.pop_front();
          else if (reads_enabled)
            rd = next_read(now);
          else
            rd = null;
          if (rd != null) begin
            current_read = rd;
            read_tag = t;
            read_valid = 1;
          end
        end
      end

      if (!retire_valid) begin
        current_retire = null;
        if (directed_retires.size() > 0) begin
          current_retire = directed_retires.pop_front();
          retire_valid = 1;
        end else if (retire_enabled) begin
          start = random_below(SLICES);
          for (int i = 0; i < SLICES && !retire_valid; i++) begin
            s = (start + i) % SLICES;
            foreach (pool[s][k]) begin
              if (retire_candidate(pool[s][k], s, now)) begin
                rt = new();
                rt.owner = pool[s][k];
                rt.slice = s;
                rt.slot = pool[s][k].slot;
                rt.expected_errors = 0;
                rt.untracked = 0;
                rt.owner.retiring = 1;
                active[s]--;
                current_retire = rt;
                retire_valid = 1;
                break;
              end
            end
          end
        end
      end
    endfunction

    function void on_read_accepted(longint now);
      read_valid = 0;
      if (current_read.untracked) return;
      current_read.accept_cycle = now;
      tag_busy[read_tag] = 1;
      tag_owner[read_tag] = current_read.owner;
      tag_read[read_tag] = current_read;
      tag_cycle[read_tag] = now;
      outstanding++;
      if (current_read.owner == null) directed_outstanding++;
      if (current_read.owner != null) begin
        current_read.owner.outstanding++;
        current_read.owner.reads_issued++;
      end
    endfunction

    function void on_response(int tag, longint now);
      raster_primitive p;
      responses_seen++;
      if (!tag_busy[tag]) return;
      latency_last = int'(now - tag_cycle[tag]);
      tag_read[tag].response_cycle = now;
      p = tag_owner[tag];
      tag_busy[tag] = 0;
      tag_owner[tag] = null;
      tag_read[tag] = null;
      outstanding--;
      if (p != null) begin
        p.outstanding--;
        p.responses++;
      end else begin
        directed_outstanding--;
      end
    endfunction

    // The rule that keeps a queued read from overtaking the release of its wave
    function string check_retire_rule(raster_primitive p);
      if (p == null) return "";
      if (p.outstanding != 0)
        return $sformatf("raster %0d retires a primitive of slice %0d entry %0d with %0d reads still outstanding",
                         index, p.slice, p.entry, p.outstanding);
      if (read_valid && current_read != null && current_read.owner == p)
        return $sformatf("raster %0d retires a primitive of slice %0d entry %0d while a read of it is presented",
                         index, p.slice, p.entry);
      return "";
    endfunction

    function string on_retire_accepted();
      raster_primitive p;
      string problem;
      retire_valid = 0;
      retirements_accepted++;
      p = current_retire.owner;
      problem = check_retire_rule(p);
      if (p != null) begin
        foreach (pool[p.slice][i])
          if (pool[p.slice][i] == p) begin
            pool[p.slice].delete(i);
            break;
          end
      end
      return problem;
    endfunction
  endclass

endpackage
