// Reference model of the ring slices, their registers and the read scoreboard
package atr_reference_model_pkg;
  import gunzburg_atr_pkg::*;

  typedef logic [DATA_BITS-1:0] line_t;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int LINE_RULE_CYCLES = 8;
  localparam int LIMIT_SETTLE_CYCLES = 8;

  // Lower bounds of WAVE_LIMIT and LINE_LIMIT
  localparam int WAVE_LIMIT_LOWEST = 2;
  localparam int LINE_LIMIT_LOWEST = 512;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] WAVE_LIMIT_OFFSET = 12'h00;
  localparam logic [11:0] LINE_LIMIT_OFFSET = 12'h04;
  localparam logic [11:0] WATERMARK_OFFSET = 12'h08;
  localparam logic [11:0] OCCUPANCY_OFFSET = 12'h0C;
  localparam logic [11:0] STATUS_OFFSET = 12'h10;
  localparam logic [11:0] LINES_WRITTEN_OFFSET = 12'h14;
  localparam logic [11:0] LINES_READ_OFFSET = 12'h18;
  localparam logic [11:0] PRIMITIVES_RETIRED_OFFSET = 12'h1C;
  localparam logic [11:0] WAVES_RELEASED_OFFSET = 12'h20;
  localparam logic [11:0] RETIRE_ERRORS_OFFSET = 12'h24;
  localparam logic [11:0] READ_ERRORS_OFFSET = 12'h28;
  localparam logic [11:0] EXPORT_ERRORS_OFFSET = 12'h2C;
  localparam logic [31:0] ID_VALUE = {16'h4154, 16'(SLOTS)};

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  function automatic logic [11:0] slice_address(int slice, logic [11:0] offset);
    return 12'(12'h100 * (slice + 1)) + offset;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int bank_of_line(int line);
    return ((line & 3) + ((line >> 5) & 3)) & 3;
  endfunction

  class wave_entry;
    bit allocated;
    bit base_known;
    bit export_done;
    int lines_per_vertex;
    int base;
    int beats;
    longint done_cycle;
    int serial;
    int count[WAVE_SLOTS];

    function void clear();
      allocated = 0;
      base_known = 0;
      export_done = 0;
      lines_per_vertex = 1;
      base = 0;
      beats = 0;
      done_cycle = NEVER;
      serial = -1;
      foreach (count[v]) count[v] = 0;
    endfunction

    function bit finished();
      if (!allocated || !export_done) return 0;
      foreach (count[v]) if (count[v] != 0) return 0;
      return 1;
    endfunction
  endclass

  class read_expectation;
    bit valid;
    int slice;
    int slot;
    int attr;
    int entry;
    int serial;
    bit error;
    bit check_data;
    line_t data;
    bit old_allowed;
    line_t old_data;
    int line;
    longint cycle;
  endclass

  class ring_reference;
    int slice;
    wave_entry waves[WAVES];
    int credits[$];
    int next_credit_entry;
    int order[$];
    int line_head;
    int lines_used;
    int waves_used;
    int serial_next;

    line_t line_data[LINES];
    line_t line_previous[LINES];
    longint line_cycle[LINES];
    bit line_known[LINES];
    bit line_previous_known[LINES];

    // configuration as software wrote it, and the looser limits allowed while a change settles
    int wave_limit;
    int line_limit;
    int watermark;
    int wave_limit_loose;
    int line_limit_loose;
    longint loose_until;

    int unsigned lines_written;
    int unsigned lines_read;
    int unsigned primitives_retired;
    int unsigned waves_released;
    int unsigned retire_errors;
    int unsigned read_errors;
    int unsigned export_errors;
    bit [3:0] status;

    function new(int index);
      slice = index;
      serial_next = 0;
      foreach (waves[i]) waves[i] = new();
      foreach (line_known[i]) begin
        line_known[i] = 0;
        line_previous_known[i] = 0;
        line_cycle[i] = -1000;
        line_data[i] = '0;
        line_previous[i] = '0;
      end
      wave_limit = WAVES;
      line_limit = LINES;
      watermark = LINES;
      wave_limit_loose = WAVES;
      line_limit_loose = LINES;
      loose_until = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (waves[i]) waves[i].clear();
      credits.delete();
      order.delete();
      next_credit_entry = 0;
      line_head = 0;
      lines_used = 0;
      waves_used = 0;
      lines_written = 0;
      lines_read = 0;
      primitives_retired = 0;
      waves_released = 0;
      retire_errors = 0;
      read_errors = 0;
      export_errors = 0;
      status = '0;
    endfunction

    // Limits: while a change settles, the loose one allows either value and the tight one neither
    function int limit(bit lines, bit loose, longint now);
      int written;
      int previous;
      written = lines ? line_limit : wave_limit;
      previous = lines ? line_limit_loose : wave_limit_loose;
      if (now >= loose_until) return written;
      return loose ? max2(written, previous) : min2(written, previous);
    endfunction

    function void open_limit_window(longint now);
      wave_limit_loose = (now < loose_until) ? max2(wave_limit, wave_limit_loose) : wave_limit;
      line_limit_loose = (now < loose_until) ? max2(line_limit, line_limit_loose) : line_limit;
      loose_until = NEVER;
    endfunction

    function void close_limit_window(longint response_cycle);
      loose_until = response_cycle + LIMIT_SETTLE_CYCLES;
    endfunction

    function void configuration_reset(longint now);
      open_limit_window(now);
      wave_limit = WAVES;
      line_limit = LINES;
      watermark = LINES;
    endfunction

    // Credit rule on the state before this cycle's transfers
    function bit credit_allowed(int wave_limit_now, int line_limit_now);
      if (credits.size() >= MAX_CREDITS) return 0;
      if (waves_used + credits.size() >= wave_limit_now) return 0;
      if (lines_used + CREDIT_LINES * (credits.size() + 1) > line_limit_now) return 0;
      return 1;
    endfunction

    function bit credit_surely_allowed(longint now);
      return credit_allowed(limit(0, 0, now), limit(1, 0, now));
    endfunction

    function string credit(int entry, longint now);
      string problem;
      problem = "";
      if (credits.size() >= MAX_CREDITS)
        problem = $sformatf("third credit outstanding (%0d held)", credits.size());
      else if (waves_used + credits.size() >= limit(0, 1, now))
        problem = $sformatf("wave limit %0d exceeded: %0d waves used, %0d credits outstanding",
                           limit(0, 1, now), waves_used, credits.size());
      else if (lines_used + CREDIT_LINES * (credits.size() + 1) > limit(1, 1, now))
        problem = $sformatf("line limit %0d exceeded: %0d lines used, %0d credits outstanding",
                           limit(1, 1, now), lines_used, credits.size());
      else if (entry != next_credit_entry)
        problem = $sformatf("credit names entry %0d, ring order gives %0d", entry, next_credit_entry);
      else if (waves[entry].allocated)
        problem = $sformatf("credit names entry %0d, which is still allocated", entry);
      credits.push_back(entry);
      next_credit_entry = (entry + 1) % WAVES;
      return problem;
    endfunction

    // Allocation: returns the entry, or -1 when no credit was held
    function int allocate(int lines_per_vertex, longint now);
      int entry;
      wave_entry w;
      if (credits.size() == 0) begin
        export_errors++;
        status[3] = 1'b1;
        return -1;
      end
      entry = credits.pop_front();
      w = waves[entry];
      w.clear();
      w.allocated = 1;
      w.base_known = 1;
      w.lines_per_vertex = lines_per_vertex;
      w.base = line_head;
      w.serial = serial_next;
      serial_next++;
      line_head = (line_head + WAVE_SLOTS * lines_per_vertex) % LINES;
      lines_used += WAVE_SLOTS * lines_per_vertex;
      waves_used++;
      order.push_back(entry);
      return entry;
    endfunction

    function int waiting_entry();
      for (int i = 0; i < order.size(); i++)
        if (!waves[order[i]].export_done) return order[i];
      return -1;
    endfunction

    // Export beat: 0 written, 1 dropped for want of a wave, 2 attribute out of range
    function int beat(int vertex, int attr, int count, line_t data, longint now,
                      output int entry, output bit done);
      wave_entry w;
      int line;
      int outcome;
      done = 0;
      entry = waiting_entry();
      if (entry < 0) begin
        export_errors++;
        status[3] = 1'b1;
        return 1;
      end
      w = waves[entry];
      outcome = 0;
      if (attr >= w.lines_per_vertex) begin
        export_errors++;
        status[3] = 1'b1;
        outcome = 2;
      end else begin
        line = (w.base + WAVE_SLOTS * attr + vertex) % LINES;
        line_previous[line] = line_data[line];
        line_previous_known[line] = line_known[line];
        line_data[line] = data;
        line_known[line] = 1;
        line_cycle[line] = now;
        lines_written++;
        if (attr == 0) w.count[vertex] = count;
      end
      w.beats++;
      if (w.beats == WAVE_SLOTS * w.lines_per_vertex) begin
        w.export_done = 1;
        w.done_cycle = now;
        done = 1;
        void'(release_waves());
      end
      return outcome;
    endfunction

    // Release in allocation order over every contiguous finished wave
    function int release_waves();
      int released;
      wave_entry w;
      released = 0;
      while (order.size() > 0) begin
        w = waves[order[0]];
        if (!w.finished()) break;
        w.allocated = 0;
        w.export_done = 0;
        lines_used -= WAVE_SLOTS * w.lines_per_vertex;
        waves_used--;
        waves_released++;
        void'(order.pop_front());
        released++;
      end
      return released;
    endfunction

    // Retirement: returns the number of slots counted as errors
    function int retire(int slot0, int slot1, int slot2, longint now);
      int slots[3];
      int errors;
      wave_entry w;
      slots[0] = slot0;
      slots[1] = slot1;
      slots[2] = slot2;
      errors = 0;
      primitives_retired++;
      foreach (slots[k]) begin
        if (slots[k] >= SLOTS) begin
          errors++;
        end else begin
          w = waves[slots[k] / WAVE_SLOTS];
          if (!w.allocated || !w.export_done)
            errors++;
          else if (w.count[slots[k] % WAVE_SLOTS] == 0)
            errors++;
          else
            w.count[slots[k] % WAVE_SLOTS]--;
        end
      end
      retire_errors += errors;
      if (errors != 0) status[1] = 1'b1;
      void'(release_waves());
      return errors;
    endfunction

    // Read: the expected line, by the line rule of the specification
    function read_expectation read(int slot, int attr, longint now);
      read_expectation e;
      wave_entry w;
      int line;
      e = new();
      e.valid = 1;
      e.slice = slice;
      e.slot = slot;
      e.attr = attr;
      e.cycle = now;
      e.check_data = 0;
      e.old_allowed = 0;
      e.line = -1;
      if (slot >= SLOTS) begin
        e.error = 1;
        e.check_data = 1;
        e.data = '0;
        e.entry = -1;
      end else begin
        e.entry = slot / WAVE_SLOTS;
        w = waves[e.entry];
        e.serial = w.serial;
        e.error = !w.allocated || attr >= w.lines_per_vertex;
        if (w.base_known) begin
          line = (w.base + WAVE_SLOTS * attr + slot % WAVE_SLOTS) % LINES;
          e.line = line;
          if (line_known[line]) begin
            e.data = line_data[line];
            e.check_data = 1;
            if (now - line_cycle[line] < LINE_RULE_CYCLES) begin
              e.old_allowed = 1;
              e.old_data = line_previous[line];
              if (!line_previous_known[line]) e.check_data = 0;
            end
          end
        end
      end
      if (e.error) begin
        read_errors++;
        status[2] = 1'b1;
      end
      return e;
    endfunction

    function logic [31:0] occupancy();
      return {12'd0, 4'(waves_used), 5'd0, 11'(lines_used)};
    endfunction

    function void clear_counter(logic [11:0] offset);
      case (offset)
        LINES_WRITTEN_OFFSET: lines_written = 0;
        LINES_READ_OFFSET: lines_read = 0;
        PRIMITIVES_RETIRED_OFFSET: primitives_retired = 0;
        WAVES_RELEASED_OFFSET: waves_released = 0;
        RETIRE_ERRORS_OFFSET: retire_errors = 0;
        READ_ERRORS_OFFSET: read_errors = 0;
        EXPORT_ERRORS_OFFSET: export_errors = 0;
        default: ;
      endcase
    endfunction

    function logic [31:0] counter(logic [11:0] offset);
      case (offset)
        LINES_WRITTEN_OFFSET: return lines_written;
        LINES_READ_OFFSET: return lines_read;
        PRIMITIVES_RETIRED_OFFSET: return primitives_retired;
        WAVES_RELEASED_OFFSET: return waves_released;
        RETIRE_ERRORS_OFFSET: return retire_errors;
        READ_ERRORS_OFFSET: return read_errors;
        EXPORT_ERRORS_OFFSET: return export_errors;
        default: return 0;
      endcase
    endfunction
  endclass

  // Four slices and the scoreboard of outstanding reads
  class atr_reference;
    ring_reference rings[SLICES];
    read_expectation pending[RASTERS][1 << TAG_BITS];

    function new();
      foreach (rings[i]) rings[i] = new(i);
      foreach (pending[r, t]) pending[r][t] = null;
    endfunction

    function void core_reset();
      foreach (rings[i]) rings[i].core_reset();
      foreach (pending[r, t]) pending[r][t] = null;
    endfunction

    function int outstanding_reads();
      int n;
      n = 0;
      foreach (pending[r, t]) if (pending[r][t] != null) n++;
      return n;
    endfunction

    // A read handshake; legal reads are checked against the raster rules as well
    function string read(int raster, int tag, int slice, int slot, int attr, bit expect_error, longint now);
      read_expectation e;
      wave_entry w;
      string problem;
      problem = "";
      if (pending[raster][tag] != null)
        problem = $sformatf("raster %0d reused tag %0d before its response", raster, tag);
      e = rings[slice].read(slot, attr, now);
      pending[raster][tag] = e;
      if (!expect_error) begin
        w = rings[slice].waves[e.entry];
        if (e.error)
          problem = $sformatf("raster %0d read slice %0d slot %0d attr %0d of an entry that is not allocated or beyond its lines",
                              raster, slice, slot, attr);
        else if (!w.export_done || now < w.done_cycle + LINE_RULE_CYCLES)
          problem = $sformatf("raster %0d read slice %0d slot %0d before export-done plus %0d cycles",
                              raster, slice, slot, LINE_RULE_CYCLES);
      end else if (!e.error) begin
        problem = $sformatf("raster %0d read slice %0d slot %0d attr %0d meant as an error read is legal",
                            raster, slice, slot, attr);
      end
      return problem;
    endfunction

    function string response(int raster, int tag, line_t data, longint now);
      read_expectation e;
      wave_entry w;
      string problem;
      problem = "";
      e = pending[raster][tag];
      if (e == null)
        return $sformatf("raster %0d response with tag %0d, which has no read outstanding", raster, tag);
      pending[raster][tag] = null;
      rings[e.slice].lines_read++;
      if (!e.error) begin
        w = rings[e.slice].waves[e.entry];
        if (!w.allocated || w.serial != e.serial)
          problem = $sformatf("raster %0d tag %0d: read of slice %0d entry %0d answered after its wave was released",
                              raster, tag, e.slice, e.entry);
      end
      if (problem == "" && e.check_data && data !== e.data && !(e.old_allowed && data === e.old_data))
        problem = $sformatf("raster %0d tag %0d: slice %0d slot %0d attr %0d line %0d read in cycle %0d returned %h, expected %h",
                            raster, tag, e.slice, e.slot, e.attr, e.line, e.cycle, data, e.data);
      return problem;
    endfunction
  endclass

endpackage
