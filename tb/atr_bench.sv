// Bench sequencer for Gunzburg-ATR: models, reference, checks and the runs, one port sample per cycle
package atr_bench_pkg;
  import gunzburg_atr_pkg::*;
  import atr_reference_model_pkg::*;
  import atr_bench_models_pkg::*;
  import atr_ports_pkg::*;

  class atr_bench;
    localparam int TAGS = 1 << TAG_BITS;
    localparam int CORE_RESET_DELAY = 7;
    localparam int AXI_RESET_DELAY = 3;
    localparam int CREDIT_WAIT_LIMIT = 64;
    localparam int READ_WAIT_LIMIT = 3000;
    localparam int AXI_WAIT_LIMIT = 400;
    localparam int FAR_READ_BOUND = 12;
    localparam int FAR_STREAM_READS = 64;
    localparam int PORT_SLOTS = 1 << SLOT_BITS;
    localparam int LIMIT_RESET_EDGES = 3;
    localparam int LIMIT_SWEEP_FIRST = -5;
    localparam int LIMIT_SWEEP_LAST = 2;

    // Ports: inputs are driven just after a rising clk edge, outputs sampled just before the next
    atr_inputs_t driven;
    atr_outputs_t sampled;
    logic aclk;

    atr_reference reference;
    engine_model engines[SLICES];
    raster_model rasters[RASTERS];

    string test;
    longint now;
    longint cycle_limit;
    int failures;

    // Resets as driven, and their history for the in-effect windows
    // rst_n is low in cycles [rst_low_from, rst_low_until), aresetn likewise in aclk cycles
    longint rst_low_from;
    longint rst_low_until;
    longint aresetn_low_from;
    longint aresetn_low_until;
    logic [15:0] rst_history;
    logic [7:0] aresetn_history;
    longint aclk_now;

    // Hand-out of finished waves to the raster units
    int handout_reads_required;
    int handout_raster;
    export_wave finished_waves[$];

    // Expected errors in ordinary traffic
    bit retire_errors_expected;

    // Throughput window
    longint window_start;
    longint window_end;
    longint window_beats;
    longint window_responses;
    longint window_retirements;
    longint window_read_presented;
    longint window_slice_reads[SLICES];
    longint window_ready_low[RASTERS];
    longint window_latency_sum;
    int window_latency_max;

    // Credit liveness
    int credit_wait[SLICES];

    // Reads presented only to be voided by a core reset are withdrawn from this cycle on
    longint ghost_deadline;

    // Accept cycles of the last transfers, for first-cycle-after-reset checks
    longint last_beat_cycle[SLICES];
    longint last_read_cycle[RASTERS];
    longint last_retire_cycle[RASTERS];

    // AXI master
    bit axi_request;
    bit axi_request_write;
    logic [11:0] axi_request_address;
    logic [31:0] axi_request_data;
    logic [3:0] axi_request_strobe;
    bit axi_active;
    bit axi_write;
    logic [11:0] axi_address;
    logic [31:0] axi_data;
    logic [3:0] axi_strobe;
    bit axi_aw_done;
    bit axi_w_done;
    bit axi_ar_done;
    bit axi_write_applied;
    bit axi_complete;
    logic [1:0] axi_resp;
    logic [31:0] axi_rdata;
    longint axi_present_cycle;
    longint axi_accept_cycle;
    longint axi_done_cycle;

    event cycle_done;

    function new();
      driven = '0;
      reference = new();
      foreach (engines[e]) engines[e] = new(e);
      foreach (rasters[r]) rasters[r] = new(r);
      now = 0;
      aclk_now = -1;
      failures = 0;
      cycle_limit = 30000;
      rst_history = '1;
      aresetn_history = '1;
      rst_low_from = 0;
      rst_low_until = 0;
      aresetn_low_from = 0;
      aresetn_low_until = 0;
      driven.rst_n = 0;
      driven.aresetn = 0;
      driven.scan_enable = 0;
      driven.scan_in = '0;
      handout_reads_required = 1;
      handout_raster = -1;
      retire_errors_expected = 0;
      window_start = NEVER;
      window_end = NEVER;
      ghost_deadline = NEVER;
      window_beats = 0;
      window_responses = 0;
      window_retirements = 0;
      window_read_presented = 0;
      foreach (window_slice_reads[s]) window_slice_reads[s] = 0;
      foreach (window_ready_low[r]) window_ready_low[r] = 0;
      window_latency_sum = 0;
      window_latency_max = 0;
      axi_request = 0;
      axi_active = 0;
      axi_complete = 0;
      axi_present_cycle = -1;
      axi_accept_cycle = -1;
      driven.s_axi_awvalid = 0;
      driven.s_axi_wvalid = 0;
      driven.s_axi_arvalid = 0;
      driven.s_axi_bready = 1;
      driven.s_axi_rready = 1;
      driven.s_axi_awaddr = '0;
      driven.s_axi_wdata = '0;
      driven.s_axi_wstrb = '0;
      driven.s_axi_araddr = '0;
      foreach (credit_wait[e]) credit_wait[e] = 0;
      foreach (last_beat_cycle[e]) last_beat_cycle[e] = -1;
      foreach (last_read_cycle[r]) last_read_cycle[r] = -1;
      foreach (last_retire_cycle[r]) last_retire_cycle[r] = -1;
      driven.export_alloc_valid = '0;
      driven.export_valid = '0;
      driven.read_valid = '0;
      driven.retire_valid = '0;
      if (!$value$plusargs("test=%s", test)) test = "workload";
    endfunction

    // ------------------------------------------------------------------
    // Reporting

    function void fail(string message);
      failures++;
      if (failures <= 40) $display("BENCH FAIL: cycle %0d: %s", now, message);
    endfunction

    function void note(string problem);
      if (problem != "") fail(problem);
    endfunction

    function void finish_run();
      $display("test %s: %0d cycles", test, now);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d checks failed in test %s", failures, test);
      $finish;
    endfunction

    // ------------------------------------------------------------------
    // Reset windows

    // Bit k of a history is the reset input k cycles ago. A reset is in effect from `delay`
    // cycles after the input is first low; the cycles before that are void.
    function bit in_effect(logic [15:0] history, int delay);
      return !history[delay];
    endfunction

    function bit in_void(logic [15:0] history, int delay);
      return history[delay] && ((history | (16'hFFFF << delay)) != 16'hFFFF);
    endfunction

    function bit core_reset_in_effect();
      return in_effect(rst_history, CORE_RESET_DELAY);
    endfunction

    function bit core_reset_void();
      return in_void(rst_history, CORE_RESET_DELAY);
    endfunction

    function bit axi_reset_in_effect();
      return in_effect(16'(aresetn_history), AXI_RESET_DELAY);
    endfunction

    function bit axi_reset_void();
      return in_void(16'(aresetn_history), AXI_RESET_DELAY);
    endfunction

    // Called by the clock glue after each sample
    function void end_cycle();
      now++;
      if (now >= cycle_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, now));
        finish_run();
      end
      -> cycle_done;
    endfunction

    task cycle();
      @(cycle_done);
    endtask

    task cycles(int n);
      repeat (n) cycle();
    endtask

    function logic [DATA_BITS-1:0] noise();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    task drive();
      driven.rst_n = !(now >= rst_low_from && now < rst_low_until);
      rst_history = {rst_history[14:0], driven.rst_n};
      if (aclk) begin
        aclk_now++;
        driven.aresetn = !(aclk_now >= aresetn_low_from && aclk_now < aresetn_low_until);
        aresetn_history = {aresetn_history[6:0], driven.aresetn};
      end

      foreach (engines[e]) begin
        engines[e].decide(now);
        driven.export_alloc_valid[e] = engines[e].alloc_valid;
        driven.export_alloc_lines[e] = engines[e].alloc_valid ? 3'(engines[e].alloc_lines - 1) : 3'($urandom);
        driven.export_valid[e] = engines[e].valid;
        if (engines[e].valid) begin
          driven.export_data[e] = engines[e].data;
          driven.export_vertex[e] = 5'(engines[e].vertex);
          driven.export_attr[e] = 3'(engines[e].attr);
          driven.export_count[e] = 6'(engines[e].count);
        end else begin
          driven.export_data[e] = noise();
          driven.export_vertex[e] = 5'($urandom);
          driven.export_attr[e] = 3'($urandom);
          // never zero, so that a count taken from an idle port shows in a wave's release
          driven.export_count[e] = 6'(random_between(1, 63));
        end
      end

      foreach (rasters[r]) begin
        rasters[r].decide(now);
        if (rasters[r].read_valid && rasters[r].current_read.untracked && now >= ghost_deadline)
          rasters[r].read_valid = 0;
        driven.read_valid[r] = rasters[r].read_valid;
        if (rasters[r].read_valid) begin
          driven.read_slice[r] = 2'(rasters[r].current_read.slice);
          driven.read_slot[r] = SLOT_BITS'(rasters[r].current_read.slot);
          driven.read_attr[r] = 3'(rasters[r].current_read.attr);
          driven.read_tag[r] = TAG_BITS'(rasters[r].read_tag);
        end else begin
          driven.read_slice[r] = 2'($urandom);
          driven.read_slot[r] = SLOT_BITS'($urandom);
          driven.read_attr[r] = 3'($urandom);
          driven.read_tag[r] = TAG_BITS'($urandom);
        end
        if (rasters[r].retire_valid && rasters[r].current_retire.untracked && now >= ghost_deadline)
          rasters[r].retire_valid = 0;
        driven.retire_valid[r] = rasters[r].retire_valid;
        if (rasters[r].retire_valid) begin
          driven.retire_slice[r] = 2'(rasters[r].current_retire.slice);
          driven.retire_slot0[r] = SLOT_BITS'(rasters[r].current_retire.slot[0]);
          driven.retire_slot1[r] = SLOT_BITS'(rasters[r].current_retire.slot[1]);
          driven.retire_slot2[r] = SLOT_BITS'(rasters[r].current_retire.slot[2]);
        end else begin
          driven.retire_slice[r] = 2'($urandom);
          driven.retire_slot0[r] = SLOT_BITS'($urandom);
          driven.retire_slot1[r] = SLOT_BITS'($urandom);
          driven.retire_slot2[r] = SLOT_BITS'($urandom);
        end
      end

      if (aclk) axi_drive();
    endtask

    // ------------------------------------------------------------------
    // Observation of every port in one cycle

    task observe();
      bit in_effect;
      bit ignore;
      int entry;
      int outcome;
      int errors;
      bit done;
      export_wave finished;
      string problem;

      in_effect = core_reset_in_effect();
      ignore = in_effect || core_reset_void();

      if (in_effect) begin
        if (sampled.export_ready != '0) fail($sformatf("export ready %b during a core reset", sampled.export_ready));
        if (sampled.export_credit != '0) fail($sformatf("credit %b during a core reset", sampled.export_credit));
        if (sampled.read_ready != '0) fail($sformatf("read ready %b during a core reset", sampled.read_ready));
        if (sampled.retire_ready != '0) fail($sformatf("retire ready %b during a core reset", sampled.retire_ready));
        if (sampled.response_valid != '0) fail($sformatf("response valid %b during a core reset", sampled.response_valid));
      end else if (!ignore) begin
        if (sampled.export_ready != '1)
          fail($sformatf("export ready %b outside a core reset, so an engine cannot export every cycle", sampled.export_ready));
      end

      // Credits, checked on the state before this cycle's transfers
      foreach (engines[e]) begin
        if (sampled.export_credit[e] === 1'b1 && !ignore) begin
          problem = reference.rings[e].credit(int'(sampled.export_credit_wave[e]), now);
          if (problem != "") fail($sformatf("slice %0d credit: %s", e, problem));
          note(engines[e].on_credit(int'(sampled.export_credit_wave[e])));
          credit_wait[e] = 0;
        end
      end

      // Allocations
      foreach (engines[e]) begin
        if (driven.export_alloc_valid[e] && !ignore) begin
          entry = reference.rings[e].allocate(int'(driven.export_alloc_lines[e]) + 1, now);
          if (engines[e].alloc_forced) begin
            if (entry >= 0) fail($sformatf("slice %0d: allocation meant to lack a credit found one", e));
          end else if (entry != engines[e].alloc_wave.entry) begin
            fail($sformatf("slice %0d: allocation took entry %0d, the engine expected %0d", e, entry,
                           engines[e].alloc_wave.entry));
          end else begin
            engines[e].alloc_wave.base = reference.rings[e].waves[entry].base;
          end
        end
      end

      // Export beats
      foreach (engines[e]) begin
        if (driven.export_valid[e] && sampled.export_ready[e]) begin
          last_beat_cycle[e] = now;
          if (ignore) begin
            void'(engines[e].on_beat_accepted());
          end else begin
            outcome = reference.rings[e].beat(engines[e].vertex, engines[e].attr, engines[e].count,
                                              engines[e].data, now, entry, done);
            if (engines[e].beat_forced && outcome != 1)
              fail($sformatf("slice %0d: beat meant to find no wave found entry %0d", e, entry));
            if (!engines[e].beat_forced && outcome == 1)
              fail($sformatf("slice %0d: beat of an allocated wave found no wave waiting", e));
            finished = engines[e].on_beat_accepted();
            if (!engines[e].beat_forced && ((finished != null) != done))
              fail($sformatf("slice %0d: engine and reference disagree on export-done", e));
            if (finished != null) hand_out(finished);
            if (now >= window_start && now < window_end) window_beats++;
          end
        end
      end

      // Retirements
      foreach (rasters[r]) begin
        if (driven.retire_valid[r] && sampled.retire_ready[r]) begin
          last_retire_cycle[r] = now;
          if (!ignore) begin
            errors = reference.rings[driven.retire_slice[r]].retire(int'(driven.retire_slot0[r]), int'(driven.retire_slot1[r]),
                                                             int'(driven.retire_slot2[r]), now);
            if (rasters[r].current_retire.owner != null && errors != 0 && !retire_errors_expected)
              fail($sformatf("raster %0d: retirement of slice %0d slots %0d %0d %0d gave %0d errors in legal traffic",
                             r, driven.retire_slice[r], driven.retire_slot0[r], driven.retire_slot1[r], driven.retire_slot2[r], errors));
            if (rasters[r].current_retire.owner == null && rasters[r].current_retire.expected_errors >= 0
                && errors != rasters[r].current_retire.expected_errors)
              fail($sformatf("raster %0d: directed retirement of slice %0d slots %0d %0d %0d gave %0d errors, meant %0d",
                             r, driven.retire_slice[r], driven.retire_slot0[r], driven.retire_slot1[r], driven.retire_slot2[r], errors,
                             rasters[r].current_retire.expected_errors));
            if (now >= window_start && now < window_end) window_retirements++;
          end
          note(rasters[r].on_retire_accepted());
        end
      end

      // Read requests
      foreach (rasters[r]) begin
        if (driven.read_valid[r] && now >= window_start && now < window_end) window_read_presented++;
        if (!sampled.read_ready[r] && now >= window_start && now < window_end) window_ready_low[r]++;
        if (driven.read_valid[r] && sampled.read_ready[r]) begin
          last_read_cycle[r] = now;
          if (now >= window_start && now < window_end) window_slice_reads[driven.read_slice[r]]++;
          if (!ignore && !rasters[r].current_read.untracked)
            note(reference.read(r, int'(driven.read_tag[r]), int'(driven.read_slice[r]), int'(driven.read_slot[r]), int'(driven.read_attr[r]),
                                rasters[r].current_read.expect_error, now));
          rasters[r].on_read_accepted(now);
        end
      end

      // Responses
      foreach (rasters[r]) begin
        if (sampled.response_valid[r] === 1'b1 && !ignore) begin
          note(reference.response(r, int'(sampled.response_tag[r]), sampled.response_data[r], now));
          rasters[r].on_response(int'(sampled.response_tag[r]), now);
          if (now >= window_start && now < window_end) begin
            window_responses++;
            window_latency_sum += rasters[r].latency_last;
            if (rasters[r].latency_last > window_latency_max) window_latency_max = rasters[r].latency_last;
          end
        end
      end

      // Reads that never return
      foreach (rasters[r])
        for (int t = 0; t < TAGS; t++)
          if (rasters[r].tag_busy[t] && now - rasters[r].tag_cycle[t] == READ_WAIT_LIMIT)
            fail($sformatf("raster %0d tag %0d: no response %0d cycles after the read", r, t, READ_WAIT_LIMIT));

      // A credit that the rule allows must come
      foreach (engines[e]) begin
        if (ignore || !reference.rings[e].credit_surely_allowed(now) || sampled.export_credit[e] === 1'b1)
          credit_wait[e] = 0;
        else
          credit_wait[e]++;
        if (credit_wait[e] == CREDIT_WAIT_LIMIT)
          fail($sformatf("slice %0d: no credit for %0d cycles although %0d waves and %0d lines are used with %0d credits out",
                         e, CREDIT_WAIT_LIMIT, reference.rings[e].waves_used, reference.rings[e].lines_used,
                         reference.rings[e].credits.size()));
      end

      if (!aclk) axi_observe();
    endtask

    // Primitives of a finished wave go to the raster units
    function void hand_out(export_wave w);
      raster_primitive p;
      int r;
      finished_waves.push_back(w);
      for (int i = 0; i < w.primitives(); i++) begin
        p = new();
        p.slice = w.slice;
        p.entry = w.entry;
        p.base = w.base;
        p.lines_per_vertex = w.lines_per_vertex;
        for (int k = 0; k < 3; k++) p.slot[k] = w.entry * WAVE_SLOTS + w.primitive_vertex[3 * i + k];
        p.ready_cycle = now + LINE_RULE_CYCLES;
        p.handed_cycle = now;
        p.reads_required = handout_reads_required;
        p.reads_issued = 0;
        p.responses = 0;
        p.outstanding = 0;
        p.retiring = 0;
        r = (handout_raster >= 0) ? handout_raster : random_below(RASTERS);
        rasters[r].take(p);
      end
    endfunction

    // ------------------------------------------------------------------
    // AXI4-Lite master

    task axi_drive();
      if (!driven.aresetn) begin
        axi_active = 0;
        axi_request = 0;
        driven.s_axi_awvalid = 0;
        driven.s_axi_wvalid = 0;
        driven.s_axi_arvalid = 0;
        driven.s_axi_bready = 1;
        driven.s_axi_rready = 1;
        return;
      end
      if (!axi_active && axi_request) begin
        axi_request = 0;
        axi_active = 1;
        axi_write = axi_request_write;
        axi_address = axi_request_address;
        axi_data = axi_request_data;
        axi_strobe = axi_request_strobe;
        axi_aw_done = 0;
        axi_w_done = 0;
        axi_ar_done = 0;
        axi_write_applied = 0;
        axi_present_cycle = now;
        axi_accept_cycle = -1;
      end
      driven.s_axi_awvalid = axi_active && axi_write && !axi_aw_done;
      driven.s_axi_wvalid = axi_active && axi_write && !axi_w_done;
      driven.s_axi_arvalid = axi_active && !axi_write && !axi_ar_done;
      driven.s_axi_awaddr = driven.s_axi_awvalid ? axi_address : 12'($urandom);
      driven.s_axi_wdata = driven.s_axi_wvalid ? axi_data : $urandom;
      driven.s_axi_wstrb = driven.s_axi_wvalid ? axi_strobe : 4'($urandom);
      driven.s_axi_araddr = driven.s_axi_arvalid ? axi_address : 12'($urandom);
      driven.s_axi_bready = 1;
      driven.s_axi_rready = 1;
    endtask

    task axi_observe();
      if (axi_reset_in_effect()) begin
        if (sampled.s_axi_awready || sampled.s_axi_wready || sampled.s_axi_arready || sampled.s_axi_bvalid || sampled.s_axi_rvalid)
          fail($sformatf("AXI ready or valid high during an AXI reset (aw %b w %b ar %b b %b r %b)",
                         sampled.s_axi_awready, sampled.s_axi_wready, sampled.s_axi_arready, sampled.s_axi_bvalid, sampled.s_axi_rvalid));
        return;
      end
      if (!driven.aresetn || axi_reset_void()) return;
      if (sampled.s_axi_bvalid === 1'b1) begin
        if (!(axi_active && axi_write && axi_aw_done && axi_w_done)) begin
          fail("AXI write response with no write outstanding");
        end else begin
          axi_resp = sampled.s_axi_bresp;
          axi_complete = 1;
          axi_active = 0;
          axi_done_cycle = now;
          register_write_done();
        end
      end
      if (sampled.s_axi_rvalid === 1'b1) begin
        if (!(axi_active && !axi_write && axi_ar_done)) begin
          fail("AXI read response with no read outstanding");
        end else begin
          axi_resp = sampled.s_axi_rresp;
          axi_rdata = sampled.s_axi_rdata;
          axi_complete = 1;
          axi_active = 0;
          axi_done_cycle = now;
        end
      end
      if (driven.s_axi_awvalid && sampled.s_axi_awready) begin
        axi_aw_done = 1;
        if (axi_accept_cycle < 0) axi_accept_cycle = now;
      end
      if (driven.s_axi_wvalid && sampled.s_axi_wready) axi_w_done = 1;
      if (driven.s_axi_arvalid && sampled.s_axi_arready) begin
        axi_ar_done = 1;
        axi_accept_cycle = now;
      end
      if (axi_active && axi_write && axi_aw_done && axi_w_done && !axi_write_applied) begin
        axi_write_applied = 1;
        register_write_begin();
      end
    endtask

    // Configuration writes open a window in which old and new limits are both allowed
    function void register_write_begin();
      int slice;
      logic [11:0] offset;
      logic [31:0] mask;
      logic [31:0] value;
      if (!decode_slice(axi_address, slice, offset)) return;
      for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{axi_strobe[b]}};
      case (offset)
        WAVE_LIMIT_OFFSET: begin
          value = (32'(reference.rings[slice].wave_limit) & ~mask) | (axi_data & mask);
          reference.rings[slice].open_limit_window(now);
          reference.rings[slice].wave_limit = clamp(int'(value[3:0]), WAVE_LIMIT_LOWEST, WAVES);
        end
        LINE_LIMIT_OFFSET: begin
          value = (32'(reference.rings[slice].line_limit) & ~mask) | (axi_data & mask);
          reference.rings[slice].open_limit_window(now);
          reference.rings[slice].line_limit = clamp(int'(value[10:0]), LINE_LIMIT_LOWEST, LINES);
        end
        WATERMARK_OFFSET: begin
          value = (32'(reference.rings[slice].watermark) & ~mask) | (axi_data & mask);
          reference.rings[slice].watermark = clamp(int'(value[10:0]), 0, LINES);
        end
        default: ;
      endcase
    endfunction

    function void register_write_done();
      int slice;
      logic [11:0] offset;
      if (!decode_slice(axi_address, slice, offset)) return;
      if (offset == WAVE_LIMIT_OFFSET || offset == LINE_LIMIT_OFFSET)
        reference.rings[slice].close_limit_window(now);
      if (axi_resp != RESP_OKAY) return;
      if (offset == STATUS_OFFSET && axi_strobe[0])
        reference.rings[slice].status &= ~axi_data[3:0];
      if (offset >= LINES_WRITTEN_OFFSET && offset <= EXPORT_ERRORS_OFFSET)
        reference.rings[slice].clear_counter(offset);
    endfunction

    function bit decode_slice(logic [11:0] address, output int slice, output logic [11:0] offset);
      logic [11:0] aligned;
      aligned = {address[11:2], 2'b00};
      slice = int'(aligned[11:8]) - 1;
      offset = {4'd0, aligned[7:0]};
      return slice >= 0 && slice < SLICES && offset <= EXPORT_ERRORS_OFFSET;
    endfunction

    function logic [1:0] expected_response(logic [11:0] address, bit core_in_reset);
      int slice;
      logic [11:0] offset;
      logic [11:0] aligned;
      aligned = {address[11:2], 2'b00};
      if (aligned == ID_ADDRESS || aligned == CORE_STATUS_ADDRESS) return RESP_OKAY;
      if (!decode_slice(address, slice, offset)) return RESP_DECERR;
      if (offset >= OCCUPANCY_OFFSET && core_in_reset) return RESP_SLVERR;
      return RESP_OKAY;
    endfunction

    // Start an access at the next aclk cycle; axi_finish waits for its response
    task axi_start(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      while (axi_active || axi_request) cycle();
      axi_request = 1;
      axi_request_write = write;
      axi_request_address = address;
      axi_request_data = data;
      axi_request_strobe = strobe;
      axi_complete = 0;
    endtask

    // Present an access in this very cycle, which must start an aclk cycle
    function void axi_present(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      if (axi_active || axi_request) fail("AXI access presented while another is in flight");
      axi_request = 1;
      axi_request_write = write;
      axi_request_address = address;
      axi_request_data = data;
      axi_request_strobe = strobe;
      axi_complete = 0;
    endfunction

    task axi_finish(output logic [31:0] rdata, output logic [1:0] resp);
      longint start;
      start = now;
      while (!axi_complete) begin
        cycle();
        if (now - start > AXI_WAIT_LIMIT) begin
          fail($sformatf("AXI access to %h got no response in %0d cycles", axi_request_address, AXI_WAIT_LIMIT));
          axi_active = 0;
          axi_request = 0;
          rdata = '0;
          resp = 2'bxx;
          return;
        end
      end
      rdata = axi_rdata;
      resp = axi_resp;
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] rdata, output logic [1:0] resp);
      axi_start(0, address, '0, '0);
      axi_finish(rdata, resp);
    endtask

    task axi_write_strobed(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                     output logic [1:0] resp);
      logic [31:0] ignored;
      axi_start(1, address, data, strobe);
      axi_finish(ignored, resp);
    endtask

    task write_register(logic [11:0] address, logic [31:0] data);
      logic [1:0] resp;
      axi_write_strobed(address, data, 4'hF, resp);
      if (resp !== expected_response(address, 0))
        fail($sformatf("AXI write of %h to %h answered %0d, expected %0d", data, address, resp,
                       expected_response(address, 0)));
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] value;
      logic [1:0] resp;
      axi_read(address, value, resp);
      if (resp !== expected_response(address, 0))
        fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, resp, expected_response(address, 0)));
      else if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    endtask

    function logic [31:0] configuration_value(int slice, logic [11:0] offset);
      case (offset)
        WAVE_LIMIT_OFFSET: return 32'(reference.rings[slice].wave_limit);
        LINE_LIMIT_OFFSET: return 32'(reference.rings[slice].line_limit);
        default: return 32'(reference.rings[slice].watermark);
      endcase
    endfunction

    // Every register of every slice against the reference, on a quiet ring.
    // watermark_bit: -1 leaves STATUS bit 0 unchecked, else its expected value per slice.
    task check_registers(int watermark_bit[SLICES], string what);
      logic [31:0] status_mask;
      expect_register(ID_ADDRESS, ID_VALUE, '1, {what, ": ID"});
      expect_register(CORE_STATUS_ADDRESS, 32'd0, '1, {what, ": CORE_STATUS"});
      for (int s = 0; s < SLICES; s++) begin
        expect_register(slice_address(s, WAVE_LIMIT_OFFSET), configuration_value(s, WAVE_LIMIT_OFFSET), 32'hF,
                        $sformatf("%s: slice %0d WAVE_LIMIT", what, s));
        expect_register(slice_address(s, LINE_LIMIT_OFFSET), configuration_value(s, LINE_LIMIT_OFFSET), 32'h7FF,
                        $sformatf("%s: slice %0d LINE_LIMIT", what, s));
        expect_register(slice_address(s, WATERMARK_OFFSET), configuration_value(s, WATERMARK_OFFSET), 32'h7FF,
                        $sformatf("%s: slice %0d WATERMARK", what, s));
        expect_register(slice_address(s, OCCUPANCY_OFFSET), reference.rings[s].occupancy(), 32'h000F_07FF,
                        $sformatf("%s: slice %0d OCCUPANCY", what, s));
        status_mask = (watermark_bit[s] < 0) ? 32'hE : 32'hF;
        expect_register(slice_address(s, STATUS_OFFSET),
                        {28'd0, reference.rings[s].status[3:1], watermark_bit[s] == 1}, status_mask,
                        $sformatf("%s: slice %0d STATUS", what, s));
        for (logic [11:0] offset = LINES_WRITTEN_OFFSET; offset <= EXPORT_ERRORS_OFFSET; offset += 12'h4)
          expect_register(slice_address(s, offset), reference.rings[s].counter(offset), '1,
                          $sformatf("%s: slice %0d counter at offset %h", what, s, offset));
      end
    endtask

    task check_registers_quiet(string what);
      int unchecked[SLICES];
      foreach (unchecked[s]) unchecked[s] = -1;
      cycles(40);
      check_registers(unchecked, what);
    endtask

    // ------------------------------------------------------------------
    // Traffic control

    task stream(bit on);
      foreach (engines[e]) begin
        engines[e].allocate_enabled = on;
        engines[e].waves_left = -1;
      end
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = on;
        rasters[r].rereads_enabled = on;
        rasters[r].retire_enabled = on;
        rasters[r].hold_last = on;
      end
    endtask

    function bit everything_idle();
      foreach (engines[e]) if (!engines[e].idle()) return 0;
      foreach (rasters[r]) if (!rasters[r].idle()) return 0;
      foreach (reference.rings[s]) if (reference.rings[s].waves_used != 0) return 0;
      return reference.outstanding_reads() == 0;
    endfunction

    // Stop new waves, finish what is in the ring and retire everything held
    task drain(string what);
      longint start;
      foreach (engines[e]) begin
        engines[e].allocate_enabled = 0;
        engines[e].beats_enabled = 1;
        engines[e].beat_gap_percent = 0;
      end
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = 1;
        rasters[r].rereads_enabled = 0;
        rasters[r].retire_enabled = 1;
        rasters[r].hold_last = 0;
        rasters[r].slice_choice = SLICE_UNIFORM;
        rasters[r].bank_filter = -1;
        foreach (rasters[r].retire_allow[s, e]) rasters[r].retire_allow[s][e] = 1;
      end
      start = now;
      while (!everything_idle()) begin
        cycle();
        if (now - start > 6000) begin
          fail($sformatf("%s: ring did not drain in 6000 cycles (waves used %0d %0d %0d %0d, reads outstanding %0d)",
                         what, reference.rings[0].waves_used, reference.rings[1].waves_used,
                         reference.rings[2].waves_used, reference.rings[3].waves_used, reference.outstanding_reads()));
          return;
        end
      end
    endtask

    task wait_until_finished_waves(int count, int limit, string what);
      longint start;
      start = now;
      while (finished_waves.size() < count) begin
        cycle();
        if (now - start > limit) begin
          fail($sformatf("%s: only %0d of %0d waves exported in %0d cycles", what, finished_waves.size(), count, limit));
          return;
        end
      end
    endtask

    function int held_in_entry(int slice, int entry);
      int n;
      n = 0;
      foreach (rasters[r]) foreach (rasters[r].pool[slice][i]) if (rasters[r].pool[slice][i].entry == entry) n++;
      return n;
    endfunction

    function void allow_retire(int slice, int entry, bit allow);
      foreach (rasters[r]) rasters[r].retire_allow[slice][entry] = allow;
    endfunction

    function void allow_retire_slice(int slice, bit allow);
      for (int e = 0; e < WAVES; e++) allow_retire(slice, e, allow);
    endfunction

    task wait_retired(int slice, int entry, int limit, string what);
      longint start;
      start = now;
      while (held_in_entry(slice, entry) != 0) begin
        cycle();
        if (now - start > limit) begin
          fail($sformatf("%s: primitives of slice %0d entry %0d still held after %0d cycles", what, slice, entry, limit));
          return;
        end
      end
    endtask

    function raster_read directed_read(int slice, int slot, int attr, bit expect_error);
      raster_read rd;
      rd = new();
      rd.slice = slice;
      rd.slot = slot;
      rd.attr = attr;
      rd.expect_error = expect_error;
      rd.untracked = 0;
      rd.owner = null;
      return rd;
    endfunction

    function raster_retirement directed_retirement(int slice, int slot0, int slot1, int slot2,
                                                             int expected_errors);
      raster_retirement rt;
      rt = new();
      rt.slice = slice;
      rt.slot[0] = slot0;
      rt.slot[1] = slot1;
      rt.slot[2] = slot2;
      rt.expected_errors = expected_errors;
      rt.untracked = 0;
      rt.owner = null;
      return rt;
    endfunction

    // Stop reads and let the responses in flight land, so counters can be compared
    task quiesce_reads();
      foreach (rasters[r]) rasters[r].reads_enabled = 0;
      foreach (rasters[r]) wait_all_reads(r, 500, "quiesce");
      cycles(40);
    endtask

    task wait_all_reads(int raster, int limit, string what);
      longint start;
      start = now;
      while (rasters[raster].outstanding != 0 || rasters[raster].read_valid) begin
        cycle();
        if (now - start > limit) begin
          fail($sformatf("%s: raster %0d reads still outstanding after %0d cycles", what, raster, limit));
          return;
        end
      end
    endtask

    // Directed reads only: the streaming reads of the same raster go on
    task wait_responses(int raster, int limit, string what);
      longint start;
      start = now;
      while (!rasters[raster].directed_reads_done()) begin
        cycle();
        if (now - start > limit) begin
          fail($sformatf("%s: raster %0d reads still outstanding after %0d cycles", what, raster, limit));
          return;
        end
      end
    endtask

    task wait_retirements(int raster, int limit, string what);
      longint start;
      start = now;
      while (rasters[raster].retire_valid || rasters[raster].directed_retires.size() != 0) begin
        cycle();
        if (now - start > limit) begin
          fail($sformatf("%s: raster %0d retirements not accepted after %0d cycles", what, raster, limit));
          return;
        end
      end
    endtask

    function real rate(longint events, longint span);
      return (span > 0) ? real'(events) / real'(span) : 0.0;
    endfunction

    // ------------------------------------------------------------------
    // Resets

    task power_on_reset();
      rst_low_from = 0;
      rst_low_until = 12;
      aresetn_low_from = 0;
      aresetn_low_until = 6;
      cycles(12);
      cycles(CORE_RESET_DELAY + 2);
    endtask

    // What the engines and raster units do when they see rst_n low
    function void core_reset_seen();
      foreach (engines[e]) engines[e].reset();
      foreach (rasters[r]) rasters[r].reset();
      reference.core_reset();
      finished_waves.delete();
    endfunction

    // ------------------------------------------------------------------
    // Runs

    task run_workload();
      int empty[SLICES];
      stream(1);
      handout_reads_required = 1;
      window_start = now + 1200;
      window_end = window_start + 3000;
      while (now < window_end) cycle();
      $display("FIGURE write_lines_per_cycle %0.4f", rate(window_beats, window_end - window_start));
      $display("FIGURE read_lines_per_cycle %0.4f", rate(window_responses, window_end - window_start));
      $display("FIGURE retire_primitives_per_cycle %0.4f", rate(window_retirements, window_end - window_start));
      $display("read requests presented per cycle %0.4f, accepted by slice %0d %0d %0d %0d",
               rate(window_read_presented, window_end - window_start), window_slice_reads[0], window_slice_reads[1],
               window_slice_reads[2], window_slice_reads[3]);
      $display("read ready low in %0.3f %0.3f %0.3f %0.3f of the cycles, loaded read latency mean %0.2f max %0d cycles",
               rate(window_ready_low[0], window_end - window_start), rate(window_ready_low[1], window_end - window_start),
               rate(window_ready_low[2], window_end - window_start), rate(window_ready_low[3], window_end - window_start),
               rate(window_latency_sum, window_responses), window_latency_max);
      if (rate(window_beats, window_end - window_start) < 4.0)
        fail($sformatf("write rate %0.4f lines per cycle, below four", rate(window_beats, window_end - window_start)));
      if (rate(window_responses, window_end - window_start) < 3.6)
        fail($sformatf("read rate %0.4f lines per cycle, below 3.6", rate(window_responses, window_end - window_start)));
      drain("workload");
      check_registers_quiet("workload");
    endtask

    task run_far_read();
      int latency[RASTERS][SLICES];
      int entry;
      int attr;
      int vertex;
      int base;
      int far;
      longint stream_seen;
      longint stream_start;
      int stream_worst;
      // One wave of eight lines per vertex in every slice
      handout_reads_required = 0;
      foreach (engines[e]) begin
        engines[e].allocate_enabled = 1;
        engines[e].waves_left = 1;
        engines[e].lines_min = 8;
        engines[e].lines_max = 8;
      end
      wait_until_finished_waves(SLICES, 2000, "far read");
      cycles(20);
      foreach (latency[r, s]) latency[r][s] = 0;
      for (int s = SLICES - 1; s >= 0; s--) begin
        entry = finished_waves[0].entry;
        foreach (finished_waves[i]) if (finished_waves[i].slice == s) begin
          entry = finished_waves[i].entry;
          base = finished_waves[i].base;
        end
        for (int r = 0; r < RASTERS; r++) begin
          // one read into each bank, each alone in the block
          for (int bank = 0; bank < BANKS; bank++) begin
            attr = random_below(8);
            vertex = (random_below(WAVE_SLOTS) & ~3) | ((bank - (base / WAVE_SLOTS) - attr) & 3);
            rasters[r].directed_reads.push_back(directed_read(s, entry * WAVE_SLOTS + vertex, attr, 0));
            wait_responses(r, 200, "far read");
            if (rasters[r].latency_last > latency[r][s]) latency[r][s] = rasters[r].latency_last;
            cycles(4);
          end
        end
      end
      far = latency[0][SLICES-1];
      $display("FIGURE far_read_latency_cycles %0d", far);
      for (int r = 0; r < RASTERS; r++)
        $display("unloaded read latency raster %0d: slice 0 %0d, slice 1 %0d, slice 2 %0d, slice 3 %0d cycles",
                 r, latency[r][0], latency[r][1], latency[r][2], latency[r][3]);
      if (far > FAR_READ_BOUND)
        fail($sformatf("raster 0 read of slice 3 took %0d cycles, bound %0d", far, FAR_READ_BOUND));
      if (far <= 0)
        fail("raster 0 read of slice 3 was not measured");
      foreach (latency[r, s])
        if (latency[r][s] > far)
          fail($sformatf("raster %0d read of slice %0d took %0d cycles, more than the farthest read's %0d",
                         r, s, latency[r][s], far));

      // Raster 0 alone streams reads into slice 3, one a cycle over the four banks. Nothing
      // else runs, so no read may wait behind the port's own earlier reads.
      foreach (finished_waves[i]) if (finished_waves[i].slice == SLICES - 1) begin
        entry = finished_waves[i].entry;
        base = finished_waves[i].base;
      end
      for (int k = 0; k < FAR_STREAM_READS; k++) begin
        attr = random_below(8);
        vertex = (random_below(WAVE_SLOTS) & ~3) | (((k % BANKS) - (base / WAVE_SLOTS) - attr) & 3);
        rasters[0].directed_reads.push_back(directed_read(SLICES - 1, entry * WAVE_SLOTS + vertex, attr, 0));
      end
      stream_seen = rasters[0].responses_seen;
      stream_start = now;
      stream_worst = 0;
      while (!rasters[0].directed_reads_done()) begin
        cycle();
        if (rasters[0].responses_seen != stream_seen) begin
          stream_seen = rasters[0].responses_seen;
          if (rasters[0].latency_last > stream_worst) stream_worst = rasters[0].latency_last;
        end
        if (now - stream_start > 20 * FAR_STREAM_READS) begin
          fail("far read stream: reads still outstanding");
          break;
        end
      end
      $display("raster 0 streaming into slice 3: %0d reads in %0d cycles, worst latency %0d cycles",
               FAR_STREAM_READS, now - stream_start, stream_worst);
      if (stream_worst > FAR_READ_BOUND)
        fail($sformatf("raster 0 streaming into slice 3: a read took %0d cycles, bound %0d", stream_worst, FAR_READ_BOUND));
      drain("far read");
      check_registers_quiet("far read");
    endtask

    task run_ring_full();
      int credits_before[SLICES];
      int watermark_bit[SLICES];
      longint start;

      write_register(slice_address(0, WATERMARK_OFFSET), 32'd512);
      handout_reads_required = 1;
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = 1;
        rasters[r].rereads_enabled = 1;
        rasters[r].retire_enabled = 1;
      end
      foreach (reference.rings[s]) allow_retire_slice(s, 0);

      // slice 0 fills its lines, slice 1 its wave entries
      engines[0].plan_waves(-1, 8);
      engines[1].plan_waves(-1, 1);
      // slices 2 and 3 get limits below their occupancy
      engines[2].plan_waves(WAVES - MAX_CREDITS, 2);
      // Three waves of 192 lines leave room for one credit only, and the line rule withholds
      // the second while entries are free at every ring size.
      engines[3].plan_waves(3, 6);

      start = now;
      while (!(reference.rings[0].waves_used == 4 && reference.rings[1].waves_used == WAVES
               && reference.rings[2].waves_used == WAVES - MAX_CREDITS && reference.rings[3].waves_used == 3
               && engines[2].credits.size() == 2 && engines[3].credits.size() == 1)) begin
        cycle();
        if (now - start > 3000) begin
          fail($sformatf("ring full: rings did not fill (waves %0d %0d %0d %0d, credits held %0d %0d)",
                         reference.rings[0].waves_used, reference.rings[1].waves_used, reference.rings[2].waves_used,
                         reference.rings[3].waves_used, engines[2].credits.size(), engines[3].credits.size()));
          return;
        end
      end

      // lower the limits below the occupancy; the credits already held stay good
      write_register(slice_address(2, WAVE_LIMIT_OFFSET), 32'd3);
      write_register(slice_address(3, LINE_LIMIT_OFFSET), 32'd512);
      engines[2].waves_left = 2;
      engines[3].waves_left = 1;
      cycles(300);
      if (reference.rings[2].waves_used != WAVES || reference.rings[3].waves_used != 4)
        fail($sformatf("ring full: credits held before a lower limit could not be used (waves %0d and %0d)",
                       reference.rings[2].waves_used, reference.rings[3].waves_used));

      // every ring is full: no credit may come
      foreach (engines[e]) credits_before[e] = engines[e].credits_seen;
      cycles(200);
      foreach (engines[e])
        if (engines[e].credits_seen != credits_before[e])
          fail($sformatf("ring full: slice %0d granted a credit on a full ring", e));
      watermark_bit = '{1, 0, 0, 0};
      quiesce_reads();
      check_registers(watermark_bit, "ring full");
      foreach (rasters[r]) rasters[r].reads_enabled = 1;

      // releases make room again, oldest first
      foreach (engines[e]) begin
        engines[e].waves_left = -1;
        credits_before[e] = engines[e].credits_seen;
      end
      allow_retire(0, 0, 1);
      wait_retired(0, 0, 2000, "ring full");
      allow_retire(1, 0, 1);
      allow_retire(1, 1, 1);
      wait_retired(1, 1, 2000, "ring full");
      for (int e = 0; e < WAVES - 2; e++) begin
        allow_retire(2, e, 1);
        wait_retired(2, e, 2000, "ring full");
        cycles(80);
      end
      for (int e = 0; e < 3; e++) begin
        allow_retire(3, e, 1);
        wait_retired(3, e, 2000, "ring full");
        cycles(80);
      end
      cycles(100);
      foreach (engines[e])
        if (engines[e].credits_seen == credits_before[e])
          fail($sformatf("ring full: slice %0d never granted a credit after releases", e));

      // steady traffic under the new limits
      foreach (reference.rings[s]) allow_retire_slice(s, 1);
      foreach (rasters[r]) rasters[r].hold_last = 1;
      cycles(400);

      // writes below the minimum limits are clamped, and credits still come
      write_register(slice_address(1, WAVE_LIMIT_OFFSET), 32'd0);
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd0);
      expect_register(slice_address(1, WAVE_LIMIT_OFFSET), WAVE_LIMIT_LOWEST, 32'hF, "clamped wave limit");
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), LINE_LIMIT_LOWEST, 32'h7FF, "clamped line limit");
      engines[1].lines_max = 8;
      foreach (rasters[r]) rasters[r].hold_last = 0;
      credits_before[1] = engines[1].waves_allocated;
      cycles(1200);
      if (engines[1].waves_allocated - credits_before[1] < 3)
        fail($sformatf("ring full: only %0d waves allocated at the minimum limits",
                       engines[1].waves_allocated - credits_before[1]));
      drain("ring full");
      check_registers_quiet("ring full");
    endtask

    function void engines_plan_counts(count_rule_t rule, int value, int waves);
      foreach (engines[e]) begin
        engines[e].count_rule = rule;
        engines[e].count_value = value;
        engines[e].plan_waves(waves, 1);
      end
    endfunction

    function void engines_default_counts();
      foreach (engines[e]) begin
        engines[e].allocate_enabled = 0;
        engines[e].count_rule = COUNTS_FROM_PRIMITIVES;
        engines[e].bad_attr_each_wave = 0;
      end
    endfunction

    task expect_occupancy(string what);
      for (int s = 0; s < SLICES; s++)
        expect_register(slice_address(s, OCCUPANCY_OFFSET), reference.rings[s].occupancy(), 32'h000F_07FF,
                        $sformatf("%s: slice %0d", what, s));
    endtask

    // Retire every slot of one entry per slice down to zero and then past it. Vertex `zero`
    // has count 0 and fills the other places; the rest have 1 + (vertex + round) mod 3. Each
    // count takes its own series, so a slot is named alone and repeated at every place, at
    // 0, 1 and 2. A slot's series goes through one port, which keeps its order, and the
    // slices take turns so that all four work at once.
    task retire_entries_past_zero(int entry[SLICES], int round);
      int zero;
      int slot;
      int filler;
      raster_model port;
      zero = round % WAVE_SLOTS;
      for (int v = 0; v < WAVE_SLOTS; v++) begin
        if (v == zero) continue;
        for (int s = 0; s < SLICES; s++) begin
          slot = entry[s] * WAVE_SLOTS + v;
          filler = entry[s] * WAVE_SLOTS + zero;
          port = rasters[random_below(RASTERS)];
          case ((v + round) % 3)
            0: begin
              port.directed_retires.push_back(directed_retirement(s, slot, slot, filler, -1));
              port.directed_retires.push_back(directed_retirement(s, filler, slot, filler, -1));
            end
            1: begin
              port.directed_retires.push_back(directed_retirement(s, slot, slot, slot, -1));
              port.directed_retires.push_back(directed_retirement(s, filler, filler, slot, -1));
            end
            default: begin
              port.directed_retires.push_back(directed_retirement(s, filler, slot, slot, -1));
              port.directed_retires.push_back(directed_retirement(s, slot, filler, slot, -1));
              port.directed_retires.push_back(directed_retirement(s, slot, filler, filler, -1));
            end
          endcase
        end
      end
    endtask

    // Every slice holds all its waves, and the later ones finish before the oldest, so all
    // of them are released in one step. A count-0 wave between rounds moves the oldest entry
    // on by one, so each round starts from another ring position. Interface, sections Raster
    // retirements and Transfers that meet.
    task release_rotation();
      int oldest[SLICES];
      int later[SLICES];
      int first;
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = 0;
        rasters[r].retire_enabled = 0;
      end
      for (int round = 0; round < WAVES; round++) begin
        first = finished_waves.size();
        engines_plan_counts(COUNTS_CYCLIC, round, WAVES);
        wait_until_finished_waves(first + SLICES * WAVES, 2000, "release rotation");
        cycles(LINE_RULE_CYCLES + 2);

        for (int s = 0; s < SLICES; s++) oldest[s] = reference.rings[s].order[0];
        for (int k = 1; k < WAVES; k++) begin
          for (int s = 0; s < SLICES; s++) later[s] = (oldest[s] + k) % WAVES;
          retire_entries_past_zero(later, round);
        end
        foreach (rasters[r]) wait_retirements(r, 1000, "release rotation");
        cycles(30);
        expect_occupancy($sformatf("release rotation round %0d, all but the oldest finished", round));

        retire_entries_past_zero(oldest, round);
        foreach (rasters[r]) wait_retirements(r, 400, "release rotation");
        cycles(30);
        expect_occupancy($sformatf("release rotation round %0d, oldest finished last", round));

        first = finished_waves.size();
        engines_plan_counts(COUNTS_FIXED, 0, 1);
        wait_until_finished_waves(first + SLICES, 400, "release rotation");
        cycles(20);
      end
      engines_default_counts();
      expect_occupancy("release rotation done");
    endtask

    // A core reset while every slot holds a count. Afterwards every beat of each wave carries
    // an attribute beyond its one line, so no count is loaded and a wave is finished, and
    // released, as soon as it is export-done. Interface, sections Core reset and Export beats.
    task counts_cleared_by_reset();
      longint first_after;
      engines_plan_counts(COUNTS_FIXED, 5, WAVES);
      wait_until_finished_waves(finished_waves.size() + SLICES * WAVES, 2000, "counts before a core reset");
      cycles(20);
      while (axi_active) cycle();
      rst_low_from = now;
      rst_low_until = now + 2;
      first_after = rst_low_until + CORE_RESET_DELAY;
      core_reset_seen();
      while (now < first_after + 2) cycle();

      foreach (engines[e]) engines[e].bad_attr_each_wave = WAVE_SLOTS;
      engines_plan_counts(COUNTS_FIXED, 7, WAVES);
      wait_until_finished_waves(SLICES * WAVES, 2000, "waves after a core reset");
      cycles(40);
      engines_default_counts();
      expect_occupancy("waves with no count loaded after a core reset");
      for (int s = 0; s < SLICES; s++)
        expect_register(slice_address(s, WAVES_RELEASED_OFFSET), reference.rings[s].waves_released, '1,
                        $sformatf("slice %0d waves with no count loaded after a core reset", s));
    endtask

    task run_out_of_order();
      int waves_seen[$];
      logic [31:0] value;
      logic [1:0] resp;
      int waves_now;
      int waves_before;
      int waves_after;
      longint start;

      handout_reads_required = 1;
      engines[1].allocate_enabled = 1;
      engines[1].waves_left = 5;
      engines[1].lines_min = 2;
      engines[1].lines_max = 2;
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = 1;
        rasters[r].rereads_enabled = 1;
        rasters[r].retire_enabled = 1;
      end
      allow_retire_slice(1, 0);
      wait_until_finished_waves(5, 2000, "out of order");
      cycles(40);

      // later waves finish first: nothing is released
      allow_retire(1, 1, 1);
      allow_retire(1, 3, 1);
      wait_retired(1, 1, 1000, "out of order");
      wait_retired(1, 3, 1000, "out of order");
      cycles(40);
      expect_register(slice_address(1, OCCUPANCY_OFFSET), {12'd0, 4'd5, 5'd0, 11'd320}, 32'h000F_07FF,
                      "waves 1 and 3 finished, none released");
      expect_register(slice_address(1, WAVES_RELEASED_OFFSET), 32'd0, '1, "waves 1 and 3 finished, none released");

      // the oldest finishes: it goes with wave 1; then wave 2 takes wave 3 with it
      for (int step = 0; step < 3; step++) begin
        allow_retire(1, (step == 0) ? 0 : (step == 1) ? 2 : 4, 1);
        waves_seen.delete();
        start = now;
        while (now - start < 300) begin
          axi_read(slice_address(1, OCCUPANCY_OFFSET), value, resp);
          if (resp !== RESP_OKAY) fail($sformatf("out of order: OCCUPANCY read answered %0d", resp));
          waves_now = int'(value[19:16]);
          if (waves_seen.size() == 0 || waves_seen[waves_seen.size() - 1] != waves_now) waves_seen.push_back(waves_now);
        end
        // only the count before and the count after may be seen, never one wave at a time
        waves_before = (step == 0) ? 5 : (step == 1) ? 3 : 1;
        waves_after = (step == 0) ? 3 : (step == 1) ? 1 : 0;
        if (waves_seen[waves_seen.size() - 1] != waves_after)
          fail($sformatf("out of order: step %0d ended with %0d waves used, expected %0d", step,
                         waves_seen[waves_seen.size() - 1], waves_after));
        foreach (waves_seen[i])
          if (waves_seen[i] != waves_before && waves_seen[i] != waves_after)
            fail($sformatf("out of order: step %0d showed %0d waves used between %0d and %0d", step, waves_seen[i],
                           waves_before, waves_after));
      end
      expect_register(slice_address(1, WAVES_RELEASED_OFFSET), 32'd5, '1, "all five released");

      // then ordinary traffic with random finishing order
      stream(1);
      cycles(800);
      drain("out of order");
      release_rotation();
      check_registers_quiet("out of order");
    endtask

    // Transfers presented in the first cycle after a core reset ends, on every port
    task present_first_transfers(longint first_cycle, string what);
      logic [1:0] resp;
      logic [31:0] value;
      while (now < first_cycle) cycle();
      foreach (engines[e]) begin
        engines[e].force_beat = 1;
        engines[e].force_vertex = random_below(WAVE_SLOTS);
        engines[e].force_attr = 0;
      end
      foreach (rasters[r]) begin
        rasters[r].directed_reads.push_back(directed_read(r, random_below(WAVE_SLOTS), 0, 1));
        rasters[r].directed_retires.push_back(directed_retirement(r, 1, 2, 3, 3));
      end
      axi_present(0, slice_address(1, LINES_WRITTEN_OFFSET), '0, '0);
      axi_finish(value, resp);
      if (axi_present_cycle != first_cycle || axi_accept_cycle != first_cycle + 1)
        fail($sformatf("%s: AXI read presented in cycle %0d was accepted in cycle %0d, expected %0d", what,
                       axi_present_cycle, axi_accept_cycle, first_cycle + 1));
      if (resp !== RESP_OKAY)
        fail($sformatf("%s: AXI read of a core register in the first cycle after the reset answered %0d", what, resp));
      else if (value !== 32'd0)
        fail($sformatf("%s: LINES_WRITTEN reads %0d right after a core reset, expected 0", what, value));
      foreach (engines[e])
        if (last_beat_cycle[e] != first_cycle)
          fail($sformatf("%s: engine %0d beat in the first cycle after the reset accepted in cycle %0d, expected %0d",
                         what, e, last_beat_cycle[e], first_cycle));
      foreach (rasters[r]) begin
        if (last_read_cycle[r] != first_cycle)
          fail($sformatf("%s: raster %0d read in the first cycle after the reset accepted in cycle %0d, expected %0d",
                         what, r, last_read_cycle[r], first_cycle));
        if (last_retire_cycle[r] != first_cycle)
          fail($sformatf("%s: raster %0d retirement in the first cycle after the reset accepted in cycle %0d, expected %0d",
                         what, r, last_retire_cycle[r], first_cycle));
      end
    endtask

    // rst_n low for a number of cycles in mid-traffic; the first cycle after the reset ends starts an aclk cycle
    // every_void_cycle: each port must take a void read and retirement in every cycle before the
    // deadline, which needs a quiet ring with the readies high. Raster r sends them to slice
    // (r + slice_offset) mod 4.
    task core_reset_in_traffic(int low_cycles, bit probe_registers, bit every_void_cycle, int slice_offset, string what);
      raster_read ghost;
      raster_retirement ghost_retirement;
      longint first_low;
      longint first_after;
      logic [31:0] value;
      logic [1:0] resp;

      while (((now + low_cycles + CORE_RESET_DELAY) % 2) != 0 || axi_active) cycle();
      first_low = now;
      first_after = first_low + low_cycles + CORE_RESET_DELAY;
      rst_low_from = first_low;
      rst_low_until = first_low + low_cycles;
      core_reset_seen();
      stream(0);

      // Transfers accepted before the reset takes effect are void: every port presents one
      // in each of those cycles, and no read may be answered, no retirement or beat applied
      foreach (rasters[r])
        for (int i = 0; i < CORE_RESET_DELAY; i++) begin
          ghost = directed_read((r + slice_offset) % SLICES, 0, 0, 0);
          ghost.untracked = 1;
          rasters[r].directed_reads.push_back(ghost);
          ghost_retirement = directed_retirement((r + slice_offset) % SLICES, 1, 2, 3, -1);
          ghost_retirement.untracked = 1;
          rasters[r].directed_retires.push_back(ghost_retirement);
        end
      ghost_deadline = first_low + CORE_RESET_DELAY - 1;
      while (now < ghost_deadline) begin
        foreach (engines[e]) begin
          engines[e].force_beat = 1;
          engines[e].force_vertex = random_below(WAVE_SLOTS);
          engines[e].force_attr = 0;
        end
        cycle();
        if (every_void_cycle)
          foreach (rasters[r])
            if (last_read_cycle[r] != now - 1 || last_retire_cycle[r] != now - 1)
              fail($sformatf("%s: raster %0d took no void read or retirement in cycle %0d (last read %0d, last retirement %0d)",
                             what, r, now - 1, last_read_cycle[r], last_retire_cycle[r]));
      end
      foreach (rasters[r]) begin
        for (int i = rasters[r].directed_reads.size() - 1; i >= 0; i--)
          if (rasters[r].directed_reads[i].untracked) rasters[r].directed_reads.delete(i);
        for (int i = rasters[r].directed_retires.size() - 1; i >= 0; i--)
          if (rasters[r].directed_retires[i].untracked) rasters[r].directed_retires.delete(i);
      end

      if (probe_registers) begin
        while (now < first_low + CORE_RESET_DELAY + 2) cycle();
        expect_register(CORE_STATUS_ADDRESS, 32'd1, '1, {what, ": CORE_STATUS during the reset"});
        axi_read(slice_address(1, LINES_WRITTEN_OFFSET), value, resp);
        if (resp !== RESP_SLVERR) fail($sformatf("%s: counter read during a core reset answered %0d, not SLVERR", what, resp));
        axi_write_strobed(slice_address(2, LINES_READ_OFFSET), 32'd0, 4'hF, resp);
        if (resp !== RESP_SLVERR) fail($sformatf("%s: counter write during a core reset answered %0d, not SLVERR", what, resp));
        axi_read(slice_address(3, STATUS_OFFSET), value, resp);
        if (resp !== RESP_SLVERR) fail($sformatf("%s: STATUS read during a core reset answered %0d, not SLVERR", what, resp));
        axi_read(slice_address(0, OCCUPANCY_OFFSET), value, resp);
        if (resp !== RESP_SLVERR) fail($sformatf("%s: OCCUPANCY read during a core reset answered %0d, not SLVERR", what, resp));
        expect_register(slice_address(0, WAVE_LIMIT_OFFSET), configuration_value(0, WAVE_LIMIT_OFFSET), 32'hF,
                        {what, ": WAVE_LIMIT during the reset"});
        write_register(slice_address(3, WATERMARK_OFFSET), 32'd900);
        if (now >= first_after - 4) fail($sformatf("%s: register probes overran the reset", what));
      end

      present_first_transfers(first_after, what);
      retire_errors_expected = 0;
      stream(1);
    endtask

    task run_core_reset();
      counts_cleared_by_reset();
      handout_reads_required = 2;
      write_register(slice_address(0, WAVE_LIMIT_OFFSET), 32'(WAVES - 2));
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd800);
      write_register(slice_address(2, WATERMARK_OFFSET), 32'd700);
      write_register(slice_address(3, WAVE_LIMIT_OFFSET), 32'(WAVES - 1));
      stream(1);
      cycles(700);
      core_reset_in_traffic(1, 0, 0, 0, "one-cycle core reset");
      cycles(600);
      core_reset_in_traffic(60, 1, 0, 0, "long core reset");
      cycles(600);
      drain("core reset");

      // The last void transfers reach the crossbar's input registers as a one-cycle reset
      // takes effect, and none may come out after it. Each round sends them to other slices,
      // so every pair of port and slice gets one.
      for (int offset = 0; offset < SLICES; offset++) begin
        core_reset_in_traffic(1, 0, 1, offset, $sformatf("one-cycle core reset on a quiet ring, void transfers to slice r + %0d", offset));
        cycles(100);
        drain("core reset");
      end
      check_registers_quiet("core reset");
    endtask

    // aresetn low for a number of aclk cycles in mid-traffic, with an access in flight
    task axi_reset_in_traffic(int low_aclk_cycles, bit write_after, string what);
      longint first_low;
      longint first_after;
      longint beats_during;
      longint responses_during;
      logic [31:0] value;
      logic [1:0] resp;

      // a read is presented, and the reset comes in the next aclk cycle, before its response
      axi_start(0, slice_address(2, LINES_WRITTEN_OFFSET), '0, '0);
      while (!axi_active) cycle();
      cycle();
      first_low = now;
      first_after = first_low + 2 * (low_aclk_cycles + AXI_RESET_DELAY);
      aresetn_low_from = aclk_now + 1;
      aresetn_low_until = aclk_now + 1 + low_aclk_cycles;
      foreach (reference.rings[s]) reference.rings[s].configuration_reset(now);
      beats_during = 0;
      foreach (engines[e]) beats_during -= engines[e].beats_accepted;
      responses_during = 0;
      foreach (rasters[r]) responses_during -= rasters[r].responses_seen;
      while (now < first_after) cycle();
      foreach (engines[e]) beats_during += engines[e].beats_accepted;
      foreach (rasters[r]) responses_during += rasters[r].responses_seen;
      foreach (reference.rings[s]) reference.rings[s].close_limit_window(now);

      // the first aclk cycle after the reset
      if (write_after)
        axi_present(1, slice_address(1, WAVE_LIMIT_OFFSET), 32'd5, 4'hF);
      else
        axi_present(0, slice_address(0, WAVE_LIMIT_OFFSET), '0, '0);
      axi_finish(value, resp);
      if (axi_present_cycle != first_after || axi_accept_cycle != first_after + 1)
        fail($sformatf("%s: AXI access presented in cycle %0d accepted in cycle %0d, expected %0d", what,
                       axi_present_cycle, axi_accept_cycle, first_after + 1));
      if (resp !== RESP_OKAY) fail($sformatf("%s: first access after the AXI reset answered %0d", what, resp));
      if (!write_after && value[3:0] !== 4'(WAVES))
        fail($sformatf("%s: WAVE_LIMIT after an AXI reset reads %0d, expected the default %0d", what, value[3:0], WAVES));

      // the rings kept running through the reset
      $display("%s: %0d beats and %0d responses while aresetn was low or the reset in effect", what, beats_during,
               responses_during);
      if (beats_during == 0 || responses_during == 0)
        fail($sformatf("%s: no export or no read traffic during the AXI reset", what));
    endtask

    task run_axi_reset();
      handout_reads_required = 1;
      write_register(slice_address(0, WAVE_LIMIT_OFFSET), 32'd3);
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd512);
      write_register(slice_address(2, WATERMARK_OFFSET), 32'd300);
      write_register(slice_address(3, WAVE_LIMIT_OFFSET), 32'd2);
      write_register(slice_address(3, LINE_LIMIT_OFFSET), 32'd600);
      stream(1);
      cycles(600);
      axi_reset_in_traffic(4, 0, "long AXI reset");
      for (int s = 0; s < SLICES; s++) begin
        expect_register(slice_address(s, WAVE_LIMIT_OFFSET), WAVES, 32'hF, "WAVE_LIMIT after an AXI reset");
        expect_register(slice_address(s, LINE_LIMIT_OFFSET), LINES, 32'h7FF, "LINE_LIMIT after an AXI reset");
        expect_register(slice_address(s, WATERMARK_OFFSET), LINES, 32'h7FF, "WATERMARK after an AXI reset");
      end
      cycles(500);
      axi_reset_in_traffic(1, 1, "one-cycle AXI reset");
      cycles(500);
      drain("AXI reset");
      check_registers_quiet("AXI reset");
    endtask

    // One export error on slice 3 in a chosen cycle: a beat with no wave waiting
    task export_error_at(longint when);
      while (now < when - 1) cycle();
      engines[3].force_beat = 1;
      engines[3].force_vertex = 1;
      engines[3].force_attr = 0;
      cycle();
    endtask

    // Sweeps an event (three retire errors on slice 3) across an AXI write that clears what it sets
    task clear_meets_event(bit counter, string what);
      int offsets[$];
      int results[$];
      longint present;
      longint event_cycle;
      longint response;
      logic [31:0] value;
      logic [1:0] resp;
      int idle_slot;
      // every offset, because the event and the clear meet in one core cycle at an offset that
      // depends on the pipelines in between
      idle_slot = (WAVES - 1) * WAVE_SLOTS + 8;
      for (int d = -30; d <= 12; d++) offsets.push_back(d);
      offsets.push_back(40);
      foreach (offsets[i]) begin
        if (!counter) begin
          rasters[0].directed_retires.push_back(directed_retirement(3, idle_slot, idle_slot + 1, idle_slot + 2, 3));
          cycles(20);
        end
        present = now + 30 + ((now + 30) % 2);
        event_cycle = present + offsets[i];
        if (event_cycle < present) begin
          while (now < event_cycle) cycle();
          rasters[0].directed_retires.push_back(directed_retirement(3, idle_slot, idle_slot + 1, idle_slot + 2, 3));
        end
        while (now < present) cycle();
        if (counter)
          axi_present(1, slice_address(3, RETIRE_ERRORS_OFFSET), 32'd0, 4'hF);
        else
          axi_present(1, slice_address(3, STATUS_OFFSET), 32'h2, 4'h1);
        if (event_cycle >= present) begin
          while (now < event_cycle) cycle();
          rasters[0].directed_retires.push_back(directed_retirement(3, idle_slot, idle_slot + 1, idle_slot + 2, 3));
        end
        axi_finish(value, resp);
        response = axi_done_cycle;
        wait_retirements(0, 100, what);
        if (last_retire_cycle[0] != event_cycle)
          fail($sformatf("%s: retirement meant for cycle %0d accepted in cycle %0d", what, event_cycle,
                         last_retire_cycle[0]));
        cycles(24);
        if (counter) begin
          axi_read(slice_address(3, RETIRE_ERRORS_OFFSET), value, resp);
          results.push_back(int'(value));
          if (value != 0 && value != 3)
            fail($sformatf("%s: offset %0d: counter reads %0d, expected 0 or 3", what, offsets[i], value));
        end else begin
          axi_read(slice_address(3, STATUS_OFFSET), value, resp);
          results.push_back(int'(value[1]));
        end
        if (i == 0 && results[i] != 0)
          fail($sformatf("%s: an event %0d cycles before the clear survived it", what, -offsets[i]));
        if (event_cycle >= response + 16 && results[i] == 0)
          fail($sformatf("%s: an event %0d cycles after the write response was lost", what, event_cycle - response));
        if (i > 0 && results[i] < results[i-1])
          fail($sformatf("%s: event at offset %0d lost although one at offset %0d was kept", what, offsets[i],
                         offsets[i-1]));
      end
      begin
        string line;
        line = "";
        foreach (results[i]) line = {line, $sformatf("%0d", results[i])};
        $display("%s, event offsets %0d to %0d cycles from the write: %s", what, offsets[0],
                 offsets[offsets.size() - 1], line);
      end
      // the reference takes the last trial, whose event came well after the clear
      if (counter)
        reference.rings[3].retire_errors = 3;
      else
        reference.rings[3].status[1] = 1'b1;
    endtask

    task run_registers();
      logic [31:0] value;
      logic [1:0] resp;
      int watermark_bit[SLICES];
      logic [11:0] unmapped[$];
      logic [11:0] offset;

      // reset values, by every alias of bits 1:0
      expect_register(ID_ADDRESS, ID_VALUE, '1, "ID");
      expect_register(12'h001, ID_VALUE, '1, "ID through address bit 0");
      expect_register(12'h003, ID_VALUE, '1, "ID through address bits 1:0");
      expect_register(CORE_STATUS_ADDRESS, 32'd0, '1, "CORE_STATUS");
      for (int s = 0; s < SLICES; s++) begin
        expect_register(slice_address(s, WAVE_LIMIT_OFFSET), WAVES, '1, "WAVE_LIMIT reset value");
        expect_register(slice_address(s, LINE_LIMIT_OFFSET), 32'd1024, '1, "LINE_LIMIT reset value");
        expect_register(slice_address(s, WATERMARK_OFFSET), 32'd1024, '1, "WATERMARK reset value");
        for (offset = OCCUPANCY_OFFSET; offset <= EXPORT_ERRORS_OFFSET; offset += 12'h4)
          expect_register(slice_address(s, offset) | 12'(s), 32'd0, '1, $sformatf("slice %0d offset %h reset value", s, offset));
      end

      // unmapped addresses
      unmapped = '{12'h008, 12'h00C, 12'h0FC, 12'h130, 12'h1FC, 12'h230, 12'h4F0, 12'h500, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], value, resp);
        if (resp !== RESP_DECERR || value !== 32'd0)
          fail($sformatf("read of unmapped %h answered %0d with %h, expected DECERR with zero", unmapped[i], resp, value));
        axi_write_strobed(unmapped[i], '1, 4'hF, resp);
        if (resp !== RESP_DECERR)
          fail($sformatf("write of unmapped %h answered %0d, expected DECERR", unmapped[i], resp));
      end

      // read-only registers ignore writes
      write_register(ID_ADDRESS, 32'h1234_5678);
      write_register(CORE_STATUS_ADDRESS, 32'hFFFF_FFFF);
      write_register(slice_address(2, OCCUPANCY_OFFSET), 32'hFFFF_FFFF);
      expect_register(ID_ADDRESS, ID_VALUE, '1, "ID after a write");
      expect_register(CORE_STATUS_ADDRESS, 32'd0, '1, "CORE_STATUS after a write");
      expect_register(slice_address(2, OCCUPANCY_OFFSET), 32'd0, '1, "OCCUPANCY after a write");

      // limits: clamps, field widths and byte strobes
      for (int limit = 0; limit < 16; limit++) begin
        write_register(slice_address(0, WAVE_LIMIT_OFFSET), 32'(limit));
        expect_register(slice_address(0, WAVE_LIMIT_OFFSET), clamp(limit, WAVE_LIMIT_LOWEST, WAVES), '1,
                        $sformatf("WAVE_LIMIT written %0d, clamped to %0d to %0d", limit, WAVE_LIMIT_LOWEST, WAVES));
      end
      write_register(slice_address(0, WAVE_LIMIT_OFFSET), 32'hFFFF_FFF3);
      expect_register(slice_address(0, WAVE_LIMIT_OFFSET), 32'd3, '1, "WAVE_LIMIT upper bits ignored");
      write_register(slice_address(0, WAVE_LIMIT_OFFSET), 32'h10);
      expect_register(slice_address(0, WAVE_LIMIT_OFFSET), WAVE_LIMIT_LOWEST, '1, "WAVE_LIMIT 0x10, field 0 clamped");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd700);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd700, '1, "LINE_LIMIT 700");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'(LINE_LIMIT_LOWEST));
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), LINE_LIMIT_LOWEST, '1, "LINE_LIMIT at its lower bound");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'(LINE_LIMIT_LOWEST - 1));
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), LINE_LIMIT_LOWEST, '1, "LINE_LIMIT one below its lower bound clamped");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd100);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), LINE_LIMIT_LOWEST, '1, "LINE_LIMIT 100 clamped");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'h800);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), LINE_LIMIT_LOWEST, '1, "LINE_LIMIT 0x800, field 0 clamped");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd2047);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), 32'd1024, '1, "LINE_LIMIT 2047 clamped");
      write_register(slice_address(1, LINE_LIMIT_OFFSET), 32'h0000_0300);
      axi_write_strobed(slice_address(1, LINE_LIMIT_OFFSET), 32'hFFFF_FF80, 4'b0001, resp);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), 32'h380, '1, "LINE_LIMIT low byte strobe");
      axi_write_strobed(slice_address(1, LINE_LIMIT_OFFSET), 32'h0000_02FF, 4'b0010, resp);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), 32'h280, '1, "LINE_LIMIT second byte strobe");
      axi_write_strobed(slice_address(1, LINE_LIMIT_OFFSET), 32'h0000_0000, 4'b0000, resp);
      expect_register(slice_address(1, LINE_LIMIT_OFFSET), 32'h280, '1, "LINE_LIMIT with no strobe");
      write_register(slice_address(2, WATERMARK_OFFSET), 32'd0);
      expect_register(slice_address(2, WATERMARK_OFFSET), 32'd0, '1, "WATERMARK 0");
      write_register(slice_address(2, WATERMARK_OFFSET), 32'd2000);
      expect_register(slice_address(2, WATERMARK_OFFSET), 32'd1024, '1, "WATERMARK 2000 clamped");
      write_register(slice_address(2, WATERMARK_OFFSET), 32'd64);
      expect_register(slice_address(2, WATERMARK_OFFSET), 32'd64, '1, "WATERMARK 64");
      for (int s = 0; s < SLICES; s++) begin
        write_register(slice_address(s, WAVE_LIMIT_OFFSET), WAVES);
        write_register(slice_address(s, LINE_LIMIT_OFFSET), 32'd1024);
      end

      // events in consecutive cycles, on both aclk phases: errors of every kind on slice 3
      for (int i = 0; i < 5; i++) begin
        engines[3].force_beat = 1;
        engines[3].force_vertex = i;
        engines[3].force_attr = 0;
        cycle();
      end
      export_error_at(now + 7);
      export_error_at(now + 8);
      foreach (rasters[r])
        for (int i = 0; i < 3; i++) begin
          rasters[r].directed_retires.push_back(directed_retirement(3, 160 + i, 170 + i, 171 + i, 3));
          rasters[r].directed_reads.push_back(directed_read(3, (WAVES - 1) * WAVE_SLOTS + i, i, 1));
        end
      foreach (rasters[r]) begin
        wait_retirements(r, 200, "consecutive events");
        wait_responses(r, 200, "consecutive events");
      end
      cycles(40);
      expect_register(slice_address(3, EXPORT_ERRORS_OFFSET), 32'd7, '1, "export errors in consecutive cycles");
      expect_register(slice_address(3, RETIRE_ERRORS_OFFSET), 32'd36, '1, "retire errors, three slots from four ports");
      expect_register(slice_address(3, PRIMITIVES_RETIRED_OFFSET), 32'd12, '1, "retirements from four ports");
      expect_register(slice_address(3, READ_ERRORS_OFFSET), 32'd12, '1, "read errors from four ports");
      expect_register(slice_address(3, LINES_READ_OFFSET), 32'd12, '1, "responses from slice 3");
      expect_register(slice_address(3, STATUS_OFFSET), 32'hE, '1, "STATUS after errors");

      // W1C honours its bits and its byte strobe; counters clear on any write
      axi_write_strobed(slice_address(3, STATUS_OFFSET), 32'h0000_000F, 4'b0000, resp);
      expect_register(slice_address(3, STATUS_OFFSET), 32'hE, '1, "STATUS after a write with no strobe");
      write_register(slice_address(3, STATUS_OFFSET), 32'h4);
      expect_register(slice_address(3, STATUS_OFFSET), 32'hA, '1, "STATUS after clearing bit 2");
      axi_write_strobed(slice_address(3, EXPORT_ERRORS_OFFSET), 32'h0000_0005, 4'b0000, resp);
      expect_register(slice_address(3, EXPORT_ERRORS_OFFSET), 32'd0, '1, "counter after a write with no strobe");
      write_register(slice_address(3, READ_ERRORS_OFFSET), 32'hFFFF_FFFF);
      expect_register(slice_address(3, READ_ERRORS_OFFSET), 32'd0, '1, "counter after a write of ones");
      expect_register(slice_address(3, RETIRE_ERRORS_OFFSET), 32'd36, '1, "other counters keep counting");

      // a clear and an event in the same cycle keep the event
      clear_meets_event(0, "STATUS clear meets a retire error");
      clear_meets_event(1, "counter clear meets retire errors");

      // watermark: sticky while the ring holds a wave that reaches it
      handout_reads_required = 0;
      engines[2].allocate_enabled = 1;
      engines[2].waves_left = 1;
      engines[2].lines_min = 2;
      engines[2].lines_max = 2;
      wait_until_finished_waves(1, 1000, "watermark");
      cycles(40);
      expect_register(slice_address(2, STATUS_OFFSET), 32'h1, 32'h1, "STATUS watermark bit at 64 lines");
      write_register(slice_address(2, STATUS_OFFSET), 32'h1);
      cycles(20);
      expect_register(slice_address(2, STATUS_OFFSET), 32'h1, 32'h1, "STATUS watermark bit cleared while still reached");
      foreach (rasters[r]) rasters[r].retire_enabled = 1;
      drain("registers");
      cycles(40);
      write_register(slice_address(2, STATUS_OFFSET), 32'h1);
      watermark_bit = '{0, 0, 0, 0};
      cycles(40);
      check_registers(watermark_bit, "registers");
      export_error_burst();
    endtask

    // An allocation without a credit and a beat with no wave waiting in each of 20
    // consecutive cycles on a full slice, forty export errors in all (Interface, section Export
    // beats).
    task export_error_burst();
      int errors_before;
      foreach (rasters[r]) rasters[r].retire_enabled = 0;
      engines[2].plan_waves(WAVES, 1);
      wait_until_finished_waves(finished_waves.size() + WAVES, 1000, "export error burst");
      cycles(20);
      errors_before = int'(reference.rings[2].export_errors);
      for (int i = 0; i < 20; i++) begin
        engines[2].force_alloc = 1;
        engines[2].force_beat = 1;
        engines[2].force_vertex = i;
        engines[2].force_attr = 0;
        cycle();
      end
      cycles(40);
      $display("export error burst: %0d errors made", int'(reference.rings[2].export_errors) - errors_before);
      expect_register(slice_address(2, EXPORT_ERRORS_OFFSET), reference.rings[2].export_errors, '1,
                      "export errors, two a cycle for 20 cycles");
      foreach (rasters[r]) rasters[r].retire_enabled = 1;
      drain("export error burst");
    endtask

    function int out_of_range_slot();
      return SLOTS + random_below(PORT_SLOTS - SLOTS);
    endfunction

    // Slot values at or above SLOTS: a read is answered with zero data, a retirement ignores
    // only those slots. Runs on an otherwise empty ring with streaming reads stopped.
    task out_of_range_slots();
      int slots[$];
      int checked[3];
      int first_wave;
      int reads;
      longint responses;
      export_wave retired;
      int wave_slot[3];
      int first[3];
      int second[3];
      int position;
      int k;

      if (SLOTS == PORT_SLOTS) begin
        $display("errors: out-of-range slots not run, every %0d-bit slot value is below SLOTS (%0d)", SLOT_BITS, SLOTS);
        return;
      end
      for (int slot = SLOTS; slot < PORT_SLOTS; slot += 5) slots.push_back(slot);
      if (slots[slots.size() - 1] != PORT_SLOTS - 1) slots.push_back(PORT_SLOTS - 1);

      // slice 0 fills every wave entry, so a slot that aliases an entry would return its line;
      // slice 1 gets one wave whose primitives are retired below, slice 3 stays empty
      handout_reads_required = 0;
      allow_retire_slice(0, 0);
      allow_retire_slice(1, 0);
      engines[0].plan_waves(WAVES, 1);
      engines[1].plan_waves(1, 2);
      first_wave = finished_waves.size();
      wait_until_finished_waves(first_wave + WAVES + 1, 3000, "out-of-range slots");
      cycles(LINE_RULE_CYCLES + 4);

      // reads: exactly one response each, zero data, one read error each
      checked = '{0, 1, 3};
      responses = 0;
      foreach (rasters[r]) responses -= rasters[r].responses_seen;
      reads = 0;
      foreach (slots[i]) begin
        rasters[i % RASTERS].directed_reads.push_back(directed_read(checked[i % 3], slots[i], random_below(8), 1));
        reads++;
      end
      foreach (rasters[r]) wait_responses(r, 400, "out-of-range reads");
      cycles(60);
      foreach (rasters[r]) responses += rasters[r].responses_seen;
      if (responses != reads)
        fail($sformatf("out-of-range reads: %0d responses to %0d reads, expected exactly one each", responses, reads));
      foreach (checked[i]) begin
        expect_register(slice_address(checked[i], READ_ERRORS_OFFSET), reference.rings[checked[i]].read_errors, '1,
                        $sformatf("slice %0d READ_ERRORS after out-of-range reads", checked[i]));
        expect_register(slice_address(checked[i], LINES_READ_OFFSET), reference.rings[checked[i]].lines_read, '1,
                        $sformatf("slice %0d LINES_READ after out-of-range reads", checked[i]));
      end

      // retirements: the wave of slice 1 is retired only through retirements that also carry
      // out-of-range slots, so it is released only if their other slots count
      retired = null;
      for (int i = first_wave; i < finished_waves.size(); i++)
        if (finished_waves[i].slice == 1) retired = finished_waves[i];
      foreach (rasters[r])
        for (int i = rasters[r].pool[1].size() - 1; i >= 0; i--)
          if (rasters[r].pool[1][i].entry == retired.entry) rasters[r].pool[1].delete(i);
      for (int i = 0; i < retired.primitives(); i++) begin
        for (int j = 0; j < 3; j++) wave_slot[j] = retired.entry * WAVE_SLOTS + retired.primitive_vertex[3 * i + j];
        position = i % 3;
        k = 0;
        for (int j = 0; j < 3; j++) begin
          first[j] = (j == position) ? out_of_range_slot() : wave_slot[k];
          if (j != position) k++;
          second[j] = (j == position) ? wave_slot[2] : out_of_range_slot();
        end
        rasters[i % RASTERS].directed_retires.push_back(directed_retirement(1, first[0], first[1], first[2], 1));
        rasters[(i + 1) % RASTERS].directed_retires.push_back(directed_retirement(1, second[0], second[1], second[2], 2));
      end
      rasters[2].directed_retires.push_back(directed_retirement(0, out_of_range_slot(), out_of_range_slot(), PORT_SLOTS - 1, 3));
      rasters[3].directed_retires.push_back(directed_retirement(3, SLOTS, out_of_range_slot(), 5, 3));
      foreach (rasters[r]) wait_retirements(r, 400, "out-of-range retirements");
      cycles(40);
      $display("errors: %0d reads of slots %0d to %0d answered %0d times; slice 1 entry %0d retired by %0d retirements with out-of-range slots",
               reads, SLOTS, PORT_SLOTS - 1, responses, retired.entry, 2 * retired.primitives());
      if (reference.rings[1].waves_used != 0)
        fail($sformatf("out-of-range retirements: the reference keeps %0d waves in slice 1", reference.rings[1].waves_used));
      expect_register(slice_address(1, OCCUPANCY_OFFSET), reference.rings[1].occupancy(), 32'h000F_07FF,
                      "slice 1 released through retirements that carry out-of-range slots");
      foreach (checked[i])
        for (logic [11:0] offset = PRIMITIVES_RETIRED_OFFSET; offset <= RETIRE_ERRORS_OFFSET; offset += 12'h4)
          expect_register(slice_address(checked[i], offset), reference.rings[checked[i]].counter(offset), '1,
                          $sformatf("slice %0d counter at offset %h after out-of-range retirements", checked[i], offset));

      allow_retire_slice(0, 1);
      allow_retire_slice(1, 1);
      handout_reads_required = 1;
    endtask

    task run_errors();
      retire_errors_expected = 1;
      handout_reads_required = 1;
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = 1;
        rasters[r].rereads_enabled = 1;
        rasters[r].retire_enabled = 0;
      end

      // slice 0: two waves of one line per vertex
      engines[0].plan_waves(2, 1);
      // slice 2: the two credits held are used, then the smallest wave limit leaves none
      write_register(slice_address(2, WAVE_LIMIT_OFFSET), 32'(WAVE_LIMIT_LOWEST));
      engines[2].plan_waves(2, 2);
      // slice 3: a wave of two lines per vertex with two beats whose attribute is out of range
      engines[3].plan_waves(1, 2);
      engines[3].bad_attr_next_wave = 2;
      wait_until_finished_waves(5, 2000, "errors");
      cycles(20);

      // slot 3 run down to zero, then the retirement (3, 4, 40) of design review R7:
      // slot 3 saturates and counts an error, slots 4 and 40 still count down
      for (int i = 0; i < 21; i++)
        rasters[1].directed_retires.push_back(directed_retirement(0, 3, 3, 3, -1));
      rasters[1].directed_retires.push_back(directed_retirement(0, 3, 4, 40, -1));
      rasters[2].directed_retires.push_back(directed_retirement(0, 6, 6, 6, -1));
      rasters[2].directed_retires.push_back(directed_retirement(0, 6, 6, 6, -1));
      wait_retirements(1, 200, "errors");
      wait_retirements(2, 200, "errors");
      if (reference.rings[0].waves[0].count[3] != 0 || reference.rings[0].retire_errors == 0)
        fail("errors: the directed retirements did not run slot 3 down to an underflow");

      // an allocation without a credit, then a beat with no wave waiting
      engines[2].force_alloc = 1;
      cycles(3);
      engines[2].force_beat = 1;
      engines[2].force_vertex = 9;
      engines[2].force_attr = 1;
      cycles(30);
      expect_register(slice_address(2, OCCUPANCY_OFFSET), {12'd0, 4'd2, 5'd0, 11'd128}, 32'h000F_07FF,
                      "allocation without a credit is ignored");
      expect_register(slice_address(2, LINES_WRITTEN_OFFSET), 32'd128, '1, "beat with no wave waiting is dropped");

      // reads of an entry never allocated and of attributes beyond the wave's lines
      rasters[2].directed_reads.push_back(directed_read(1, (WAVES - 1) * WAVE_SLOTS + 5, 0, 1));
      rasters[2].directed_reads.push_back(directed_read(3, 0 * WAVE_SLOTS + 7, 5, 1));
      rasters[3].directed_reads.push_back(directed_read(0, 0 * WAVE_SLOTS + 9, 1, 1));
      rasters[3].directed_reads.push_back(directed_read(0, 1 * WAVE_SLOTS + 12, 6, 1));
      wait_responses(2, 200, "errors");
      wait_responses(3, 200, "errors");

      // retirements of an entry never allocated and of a wave still exporting
      rasters[0].directed_retires.push_back(directed_retirement(1, (WAVES - 1) * WAVE_SLOTS, (WAVES - 1) * WAVE_SLOTS + 1,
                                                                (WAVES - 1) * WAVE_SLOTS + 2, 3));
      wait_retirements(0, 100, "errors");
      engines[1].plan_waves(1, 8);
      while (reference.rings[1].waves_used == 0 || reference.rings[1].waves[0].beats < 40) cycle();
      rasters[0].directed_retires.push_back(directed_retirement(1, 1, 2, 3, 3));
      wait_retirements(0, 100, "errors");

      // everything retires normally, so every wave must still be released
      foreach (rasters[r]) rasters[r].retire_enabled = 1;
      wait_until_finished_waves(6, 2000, "errors");
      cycles(200);
      foreach (reference.rings[s])
        if (reference.rings[s].waves_used != 0) begin
          fail($sformatf("errors: slice %0d keeps %0d waves after every primitive retired (oldest entry %0d, %0d held)",
                         s, reference.rings[s].waves_used, reference.rings[s].order[0],
                         held_in_entry(s, reference.rings[s].order[0])));
      foreach (rasters[r]) foreach (rasters[r].pool[s][i]) begin
        raster_primitive p;
        p = rasters[r].pool[s][i];
        $display("held: raster %0d slice %0d entry %0d reads %0d/%0d out %0d retiring %0d ready %0d rv %0d tv %0d dir %0d",
                 r, s, p.entry, p.reads_issued, p.reads_required, p.outstanding, p.retiring, p.ready_cycle,
                 rasters[r].read_valid, rasters[r].retire_valid, rasters[r].directed_retires.size());
      end
        end
      quiesce_reads();
      expect_register(slice_address(0, OCCUPANCY_OFFSET), 32'd0, 32'h000F_07FF, "slice 0 empties after bad retirements");

      // the entry of a released wave, read again: the line at its last base
      rasters[3].directed_reads.push_back(directed_read(0, 0 * WAVE_SLOTS + 9, 0, 1));
      wait_responses(3, 200, "errors");

      out_of_range_slots();

      // and ordinary traffic afterwards
      write_register(slice_address(2, WAVE_LIMIT_OFFSET), WAVES);
      stream(1);
      cycles(800);
      drain("errors");
      check_registers_quiet("errors");
    endtask

    // A read of any line of a finished wave
    function raster_read wave_read(export_wave w);
      return directed_read(w.slice, w.entry * WAVE_SLOTS + random_below(WAVE_SLOTS), random_below(w.lines_per_vertex), 0);
    endfunction

    // Reads of one slice that a raster unit has presented, queued or not yet had answered
    function int reads_outstanding(int raster, int slice);
      int n;
      n = 0;
      foreach (rasters[raster].tag_read[t])
        if (rasters[raster].tag_busy[t] && rasters[raster].tag_read[t] != null && rasters[raster].tag_read[t].slice == slice) n++;
      foreach (rasters[raster].directed_reads[i]) if (rasters[raster].directed_reads[i].slice == slice) n++;
      if (rasters[raster].read_valid && rasters[raster].current_read != null && rasters[raster].current_read.slice == slice) n++;
      return n;
    endfunction

    // One port at a time reads slices 0 to 2 as fast as it can, and now and then reads slice 3,
    // which nothing else reads. A port sends its responses from sixteen entries, those already
    // waiting first in round-robin order (Specification, section Units, response_router). The
    // line of the lone read is stored, chosen a cycle ahead and sent after at most fifteen
    // others, so it may take up to seventeen cycles longer than on a quiet port, never more.
    // It reaches its entry as early as on a quiet port, because its slice and queue are idle
    // and slice 2 is kept to six reads outstanding, which leaves an entry free in the pool that
    // slices 2 and 3 share. A wave exported bank-first into slice 0 while the port reads that
    // bank backs the port's reads up, so that its entries stay busy.
    task lone_read_on_busy_port();
      export_wave held[SLICES];
      raster_read lone;
      raster_read lone_reads[$];
      raster_read flood;
      int quiet_latency;
      int latency;
      int worst;
      int slice;
      longint start;

      handout_reads_required = 0;
      foreach (rasters[r]) begin
        rasters[r].reads_enabled = 0;
        rasters[r].retire_enabled = 1;
      end
      foreach (reference.rings[s]) allow_retire_slice(s, 0);
      foreach (engines[e]) engines[e].plan_waves(1, 1);
      wait_until_finished_waves(finished_waves.size() + SLICES, 2000, "busy port");
      for (int i = finished_waves.size() - SLICES; i < finished_waves.size(); i++)
        held[finished_waves[i].slice] = finished_waves[i];
      foreach (reference.rings[s]) begin
        allow_retire_slice(s, 1);
        allow_retire(s, held[s].entry, 0);
      end
      cycles(LINE_RULE_CYCLES + 2);

      for (int p = 0; p < RASTERS; p++) begin
        lone = wave_read(held[3]);
        rasters[p].directed_reads.push_back(lone);
        wait_responses(p, 200, "busy port");
        quiet_latency = int'(lone.response_cycle - lone.accept_cycle);

        engines[0].plan_waves(1, 4);
        engines[0].order = ORDER_BANK_FIRST;
        engines[0].target_bank = 1;
        lone_reads.delete();
        start = now;
        while (now - start < 600) begin
          while (rasters[p].directed_reads.size() < 2) begin
            slice = random_below(3);
            if (slice == 2 && reads_outstanding(p, 2) >= 6) slice = random_below(2);
            flood = wave_read(held[slice]);
            if (slice == 0) flood.slot = (flood.slot & ~3) | ((1 - held[0].base / WAVE_SLOTS - flood.attr) & 3);
            rasters[p].directed_reads.push_back(flood);
          end
          if ((now - start) % 37 == 0) begin
            lone = wave_read(held[3]);
            lone_reads.push_back(lone);
            rasters[p].directed_reads.push_back(lone);
          end
          cycle();
        end
        wait_responses(p, 1000, "busy port");
        engines[0].order = ORDER_MIXED;

        worst = 0;
        foreach (lone_reads[i]) begin
          latency = int'(lone_reads[i].response_cycle - lone_reads[i].accept_cycle);
          if (latency > worst) worst = latency;
          if (lone_reads[i].response_cycle < 0 || latency > quiet_latency + RESPONSE_ENTRIES + 1)
            fail($sformatf("busy port: raster %0d read of slice 3 in cycle %0d took %0d cycles, %0d on a quiet port, bound %0d",
                           p, lone_reads[i].accept_cycle, latency, quiet_latency, quiet_latency + RESPONSE_ENTRIES + 1));
        end
        $display("busy port %0d: %0d lone reads of slice 3 answered in %0d cycles at most, %0d on a quiet port",
                 p, lone_reads.size(), worst, quiet_latency);
      end
      foreach (reference.rings[s]) allow_retire_slice(s, 1);
    endtask

    // Every raster unit reads one bank, of one slice or of any, and holds its primitives
    function void read_one_bank(slice_choice_t choice, int slice, int bank);
      foreach (rasters[r]) begin
        rasters[r].slice_choice = choice;
        rasters[r].fixed_slice = slice;
        rasters[r].bank_filter = bank;
        rasters[r].reads_enabled = 1;
        rasters[r].rereads_enabled = 1;
        rasters[r].retire_enabled = 0;
      end
    endfunction

    task run_one_slice();
      longint start;
      longint responses;
      handout_reads_required = 1;
      stream(1);
      cycles(600);

      // all four raster units read slice 2
      foreach (rasters[r]) begin
        rasters[r].slice_choice = SLICE_FIXED;
        rasters[r].fixed_slice = 2;
      end
      responses = 0;
      foreach (rasters[r]) responses -= rasters[r].responses_seen;
      cycles(800);
      foreach (rasters[r]) responses += rasters[r].responses_seen;
      $display("all four raster units on slice 2: %0.4f lines per cycle", rate(responses, 800));
      drain("one slice");

      // all four read one bank of slice 0 while engine 0 writes it every cycle, bank 0 first
      engines[0].allocate_enabled = 1;
      engines[0].waves_left = -1;
      engines[0].lines_min = 8;
      engines[0].lines_max = 8;
      engines[0].order = ORDER_BANK_FIRST;
      engines[0].target_bank = 0;
      read_one_bank(SLICE_FIXED, 0, 0);
      start = now;
      while (reference.rings[0].waves_used < 4 || reference.rings[0].waiting_entry() >= 0) begin
        cycle();
        if (now - start > 2000) begin
          fail("one slice: slice 0 did not fill with four waves");
          break;
        end
      end
      $display("one bank of slice 0 under continuous export: %0d responses in %0d cycles",
               rasters[0].responses_seen + rasters[1].responses_seen + rasters[2].responses_seen
               + rasters[3].responses_seen, now - start);
      foreach (rasters[r]) rasters[r].bank_filter = -1;
      drain("one bank");

      // then bank 0 of every slice at once, so each slice's read queue fills behind its writes
      // and must hold the crossbar back on its own credits, and every read is still answered
      foreach (engines[e]) begin
        engines[e].plan_waves(4, 4);
        engines[e].order = ORDER_BANK_FIRST;
        engines[e].target_bank = 0;
      end
      read_one_bank(SLICE_UNIFORM, 0, 0);
      wait_until_finished_waves(finished_waves.size() + 4 * SLICES, 2000, "one bank of every slice");
      foreach (engines[e]) engines[e].order = ORDER_MIXED;
      foreach (rasters[r]) rasters[r].bank_filter = -1;
      drain("one bank of every slice");

      lone_read_on_busy_port();
      drain("busy port");
      check_registers_quiet("one slice");
    endtask

    // Self-tests: each checker of the bench must fire on a bad input
    task checker_self_tests();
      atr_reference model;
      raster_model raster;
      raster_primitive p;
      int entry;
      bit done;
      string problem;

      model = new();
      void'(model.rings[0].credit(0, 1));
      entry = model.rings[0].allocate(1, 2);
      for (int v = 0; v < WAVE_SLOTS; v++)
        void'(model.rings[0].beat(v, 0, (v == 0) ? 1 : 0, 128'(v), 3 + v, entry, done));
      note(model.read(0, 5, 0, 0, 0, 0, 100));
      void'(model.rings[0].retire(0, 300, 300, 110));
      problem = model.response(0, 5, 128'd0, 120);
      if (problem == "") fail("self-test: a read answered after its wave was released was not flagged");
      else $display("self-test flagged as expected: %s", problem);

      model = new();
      void'(model.rings[0].credit(0, 1));
      void'(model.rings[0].credit(1, 2));
      problem = model.rings[0].credit(2, 3);
      if (problem == "") fail("self-test: a third credit was not flagged");
      model = new();
      problem = model.rings[0].credit(3, 1);
      if (problem == "") fail("self-test: a credit naming the wrong entry was not flagged");
      model = new();
      void'(model.rings[0].credit(0, 1));
      entry = model.rings[0].allocate(1, 2);
      for (int v = 0; v < WAVE_SLOTS; v++)
        void'(model.rings[0].beat(v, 0, 1, 128'(v + 1), 3 + v, entry, done));
      note(model.read(1, 2, 0, 4, 0, 0, 100));
      problem = model.response(1, 2, 128'd99, 110);
      if (problem == "") fail("self-test: a wrong line was not flagged");

      model = new();
      note(model.read(2, 7, 1, SLOTS, 0, 1, 100));
      problem = model.response(2, 7, 128'd1, 110);
      if (problem == "") fail("self-test: an out-of-range read answered with data was not flagged");
      problem = model.response(2, 7, 128'd0, 111);
      if (problem == "") fail("self-test: a second response to one read was not flagged");

      raster = new(0);
      p = new();
      p.slice = 3;
      p.entry = 0;
      p.outstanding = 1;
      problem = raster.check_retire_rule(p);
      if (problem == "") fail("self-test: a retirement with a read outstanding was not flagged");
      else $display("self-test flagged as expected: %s", problem);
    endtask

    task run_retire_overtake();
      longint start;
      checker_self_tests();

      // slice 3 congested by three raster units and bank-first export, raster 0 holds the oldest wave
      handout_reads_required = 3;
      handout_raster = 0;
      engines[3].allocate_enabled = 1;
      engines[3].waves_left = -1;
      engines[3].lines_min = 4;
      engines[3].lines_max = 4;
      engines[3].order = ORDER_BANK_FIRST;
      engines[3].target_bank = 2;
      wait_until_finished_waves(1, 1000, "retire overtake");
      handout_raster = -1;
      foreach (rasters[r]) begin
        rasters[r].slice_choice = SLICE_FIXED;
        rasters[r].fixed_slice = 3;
        rasters[r].reads_enabled = 1;
        rasters[r].rereads_enabled = (r != 0);
        rasters[r].retire_enabled = 1;
        rasters[r].hold_last = (r != 0);
        rasters[r].bank_filter = (r != 0) ? 2 : -1;
      end
      start = now;
      while (now - start < 1500) cycle();
      $display("retire overtake: raster 0 retired %0d primitives, %0d waves released on slice 3",
               rasters[0].retirements_accepted, reference.rings[3].waves_released);
      if (reference.rings[3].waves_released < 3)
        fail("retire overtake: the oldest waves of slice 3 were not released under congestion");

      // the same with every unit streaming at random
      foreach (rasters[r]) begin
        rasters[r].slice_choice = SLICE_UNIFORM;
        rasters[r].bank_filter = -1;
      end
      stream(1);
      cycles(600);
      drain("retire overtake");
      check_registers_quiet("retire overtake");
    endtask

    function int backlog(int slice);
      int n;
      n = 0;
      foreach (rasters[r]) n += rasters[r].pool[slice].size();
      return n;
    endfunction

    task run_saturated_retire();
      int minimum;
      handout_reads_required = 0;
      foreach (engines[e]) begin
        engines[e].allocate_enabled = 1;
        engines[e].waves_left = 6;
        engines[e].lines_min = 1;
        engines[e].lines_max = 1;
        engines[e].mix = PRIMITIVES_HEAVY;
        engines[e].unused_max = 0;
        engines[e].primitives_min = 128;
        engines[e].primitives_max = 128;
      end
      foreach (rasters[r]) rasters[r].retire_enabled = 1;
      // measure while every slice has a backlog of primitives
      while (window_start == NEVER || now < window_end) begin
        cycle();
        minimum = backlog(0);
        for (int s = 1; s < SLICES; s++) if (backlog(s) < minimum) minimum = backlog(s);
        if (window_start == NEVER && minimum >= 200) begin
          window_start = now + 1;
          window_end = window_start + 400;
        end
        if (window_start != NEVER && now < window_end && minimum < 16)
          fail("saturated retire: a slice ran out of primitives inside the window");
        if (now > 5000) break;
      end
      if (window_start == NEVER)
        fail("saturated retire: the backlog never reached 200 primitives in every slice");
      else
        $display("FIGURE saturated_retire_primitives_per_cycle %0.4f", rate(window_retirements, window_end - window_start));
      drain("saturated retire");
      check_registers_quiet("saturated retire");
    endtask

    // A short core reset on a quiet ring; returns in the first cycle after it
    task core_reset_pulse(int low_cycles);
      while (axi_active) cycle();
      rst_low_from = now;
      rst_low_until = now + low_cycles;
      core_reset_seen();
      while (now < rst_low_until + CORE_RESET_DELAY) cycle();
    endtask

    // One limit write of slice `slice` whose response is sampled `offset` edges after the
    // last edge at which the core reset holds the readies low. rst_n is first sampled low at
    // edge t and is low at LIMIT_RESET_EDGES edges, so the readies are low at edges t + 7 to
    // t + LIMIT_RESET_EDGES + 6. `latency` is the write's cycles from presentation to response.
    task limit_write_meets_reset(int slice, bit lines, int offset, int latency, output longint first_low,
                                 output longint response);
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [1:0] resp;
      int settle_lines;
      int fill_lines;
      int fill_waves;
      int achieved;
      longint present;
      longint start;
      bit reset_started;
      bit presented;
      string what;

      address = slice_address(slice, lines ? LINE_LIMIT_OFFSET : WAVE_LIMIT_OFFSET);
      value = lines ? LINE_LIMIT_LOWEST : WAVE_LIMIT_LOWEST;
      what = $sformatf("limit at reset: slice %0d %s, response %0d edges from the last with the readies low",
                       slice, lines ? "LINE_LIMIT" : "WAVE_LIMIT", offset);

      // Waves are held unexported, so the ring fills up to the limit. Waves of four lines
      // meet the line limit of 512 before the wave limit, and the fill long after the write
      // uses waves of the largest size.
      settle_lines = lines ? 4 : 1;
      fill_lines = lines ? 8 : 1;
      fill_waves = lines ? LINE_LIMIT_LOWEST / (WAVE_SLOTS * fill_lines) : WAVE_LIMIT_LOWEST;
      engines[slice].count_rule = COUNTS_FIXED;
      engines[slice].count_value = 0;
      engines[slice].waves_ahead = WAVES;
      engines[slice].beats_enabled = 0;
      engines[slice].allocate_enabled = 0;
      engines[slice].waves_left = -1;
      engines[slice].lines_min = settle_lines;
      engines[slice].lines_max = settle_lines;

      // Place the reset around the write: the response edge is present + latency + 1 and the
      // last edge with the readies low is first_low + LIMIT_RESET_EDGES + 7
      present = now + 16 + ((now + 16) % 2);
      first_low = present + latency - LIMIT_RESET_EDGES - 6 - offset;
      reset_started = 0;
      presented = 0;
      while (!reset_started || !presented) begin
        if (now == first_low) begin
          rst_low_from = first_low;
          rst_low_until = first_low + LIMIT_RESET_EDGES;
          core_reset_seen();
          engines[slice].allocate_enabled = 1;
          reset_started = 1;
        end
        if (now == present) begin
          axi_present(1, address, value, 4'hF);
          presented = 1;
        end
        if (!reset_started || !presented) cycle();
      end
      axi_finish(rdata, resp);
      response = axi_done_cycle;
      achieved = int'(response + 1 - (first_low + LIMIT_RESET_EDGES + 7));
      if (resp !== RESP_OKAY)
        fail($sformatf("%s: the write answered %0d, expected OKAY", what, resp));
      if (axi_present_cycle != present || achieved != offset)
        fail($sformatf("%s: the write presented in cycle %0d was answered %0d edges from the reset's last, not %0d",
                       what, axi_present_cycle, achieved, offset));

      // The reference checks every credit against the new limit from eight cycles after the response
      while (now < response + LIMIT_SETTLE_CYCLES + 80) cycle();
      expect_register(address, value, '1, {what, ": the limit read back"});

      // Empty the ring and fill it again long after the write
      engines[slice].allocate_enabled = 0;
      engines[slice].beats_enabled = 1;
      start = now;
      while (reference.rings[slice].waves_used != 0 || engines[slice].waves.size() != 0) begin
        cycle();
        if (now - start > 2000) begin
          fail($sformatf("%s: the ring did not empty in 2000 cycles (%0d waves used)", what,
                         reference.rings[slice].waves_used));
          return;
        end
      end
      engines[slice].lines_min = fill_lines;
      engines[slice].lines_max = fill_lines;
      engines[slice].beats_enabled = 0;
      engines[slice].allocate_enabled = 1;
      cycles(150);
      if (reference.rings[slice].waves_used != fill_waves || engines[slice].credits.size() != 0)
        fail($sformatf("%s: filled again %0d cycles after the write, the ring holds %0d waves with %0d credits out, expected %0d and none",
                       what, now - response, reference.rings[slice].waves_used, engines[slice].credits.size(), fill_waves));
      expect_register(slice_address(slice, OCCUPANCY_OFFSET),
                      {12'd0, 4'(fill_waves), 5'd0, 11'(fill_waves * WAVE_SLOTS * fill_lines)}, 32'h000F_07FF,
                      {what, ": OCCUPANCY filled again"});

      engines[slice].allocate_enabled = 0;
      write_register(address, lines ? LINES : WAVES);
    endtask

    task run_limit_at_reset();
      logic [31:0] rdata;
      logic [1:0] resp;
      int latency;
      int failures_before;
      longint first_low;
      longint response;
      bit lines;
      string line;

      cycle_limit = 100000;
      handout_reads_required = 0;

      // write latency on an idle port
      while ((now % 2) != 0 || axi_active) cycle();
      axi_present(1, slice_address(0, WATERMARK_OFFSET), LINES, 4'hF);
      axi_finish(rdata, resp);
      latency = int'(axi_done_cycle - axi_present_cycle);
      $display("limit at reset: a write is answered %0d cycles after it is presented", latency);

      for (int kind = 0; kind < 2; kind++) begin
        lines = (kind == 1);
        for (int s = 0; s < SLICES; s++) begin
          line = "";
          for (int offset = LIMIT_SWEEP_FIRST; offset <= LIMIT_SWEEP_LAST; offset++) begin
            failures_before = failures;
            limit_write_meets_reset(s, lines, offset, latency, first_low, response);
            line = {line, (failures == failures_before) ? "." : "X"};
            if (failures != failures_before)
              $display("limit at reset: slice %0d %s failed with rst_n low in cycles %0d to %0d and the response sampled in cycle %0d",
                       s, lines ? "LINE_LIMIT" : "WAVE_LIMIT", first_low, first_low + LIMIT_RESET_EDGES - 1, response);
          end
          $display("limit at reset: slice %0d %s, responses %0d to %0d edges from the last with the readies low: %s",
                   s, lines ? "LINE_LIMIT" : "WAVE_LIMIT", LIMIT_SWEEP_FIRST, LIMIT_SWEEP_LAST, line);
        end
      end

      foreach (engines[e]) engines[e].waves_ahead = 2;
      drain("limit at reset");
      check_registers_quiet("limit at reset");
    endtask

    // Wave A of slice 0 ends with a primitive on its vertices 30 and 31 and vertex 0 of the
    // next wave B, so A can finish only once B is allocated and exported
    task spanning_primitive(logic [11:0] offset, logic [31:0] value, string what);
      logic [11:0] address;
      logic [31:0] restore;
      export_wave a;
      export_wave b;
      int first;
      int credits_before;
      longint start;

      address = slice_address(0, offset);
      restore = (offset == WAVE_LIMIT_OFFSET) ? WAVES : LINES;
      write_register(address, value);
      expect_register(address, (offset == WAVE_LIMIT_OFFSET) ? WAVE_LIMIT_LOWEST : LINE_LIMIT_LOWEST, '1,
                      {what, ": the limit read back"});
      core_reset_pulse(2);
      credits_before = engines[0].credits_seen;

      // wave A: eight primitives on vertices 0 to 9, and vertices 30 and 31 of the spanning one
      foreach (engines[0].count_given[v]) engines[0].count_given[v] = 0;
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 3; k++) engines[0].count_given[i + k]++;
      engines[0].count_given[30] = 1;
      engines[0].count_given[31] = 1;
      engines[0].count_rule = COUNTS_GIVEN;
      first = finished_waves.size();
      engines[0].plan_waves(1, 2);
      wait_until_finished_waves(first + 1, 400, {what, ": wave A"});
      if (finished_waves.size() < first + 1) return;
      a = finished_waves[first];
      if (a.entry != 0) fail($sformatf("%s: wave A took entry %0d after a core reset, expected 0", what, a.entry));

      cycles(LINE_RULE_CYCLES + 2);
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 3; k++)
          rasters[(i + k) % RASTERS].directed_reads.push_back(directed_read(0, i + k, random_below(2), 0));
      foreach (rasters[r]) wait_responses(r, 300, {what, ": reads of wave A"});
      for (int i = 0; i < 8; i++)
        rasters[i % RASTERS].directed_retires.push_back(directed_retirement(0, i, i + 1, i + 2, 0));
      foreach (rasters[r]) wait_retirements(r, 300, {what, ": primitives inside wave A"});
      cycles(40);
      if (reference.rings[0].waves_used != 1)
        fail($sformatf("%s: the reference holds %0d waves while A waits, expected 1", what, reference.rings[0].waves_used));
      expect_register(slice_address(0, OCCUPANCY_OFFSET), {12'd0, 4'd1, 5'd0, 11'd64}, 32'h000F_07FF,
                      {what, ": wave A waits for the spanning primitive"});

      // wave B: vertex 0 only, slot 32
      foreach (engines[0].count_given[v]) engines[0].count_given[v] = 0;
      engines[0].count_given[0] = 1;
      engines[0].plan_waves(1, 2);
      start = now;
      while (finished_waves.size() < first + 2) begin
        cycle();
        if (now - start > 400) begin
          fail($sformatf("%s: wave B not allocated and exported in 400 cycles, so the primitive on slots 30, 31 and 32 can never retire (OCCUPANCY %h, %0d credits since the core reset)",
                         what, reference.rings[0].occupancy(), engines[0].credits_seen - credits_before));
          // a core reset frees the slice for what follows
          engines[0].allocate_enabled = 0;
          core_reset_pulse(2);
          write_register(address, restore);
          engines[0].count_rule = COUNTS_FROM_PRIMITIVES;
          return;
        end
      end
      b = finished_waves[first + 1];
      if (b.entry != 1) fail($sformatf("%s: wave B took entry %0d, expected 1", what, b.entry));

      cycles(LINE_RULE_CYCLES + 2);
      rasters[0].directed_reads.push_back(directed_read(0, 30, random_below(2), 0));
      rasters[1].directed_reads.push_back(directed_read(0, 31, random_below(2), 0));
      rasters[2].directed_reads.push_back(directed_read(0, WAVE_SLOTS, random_below(2), 0));
      foreach (rasters[r]) wait_responses(r, 300, {what, ": reads of the spanning primitive"});
      rasters[3].directed_retires.push_back(directed_retirement(0, 30, 31, WAVE_SLOTS, 0));
      wait_retirements(3, 300, {what, ": the spanning primitive"});
      cycles(40);

      // both waves released, no error
      if (reference.rings[0].waves_used != 0 || reference.rings[0].waves_released != 2)
        fail($sformatf("%s: the reference holds %0d waves and released %0d, expected 0 and 2", what,
                       reference.rings[0].waves_used, reference.rings[0].waves_released));
      expect_register(slice_address(0, OCCUPANCY_OFFSET), 32'd0, 32'h000F_07FF, {what, ": OCCUPANCY drained"});
      expect_register(slice_address(0, WAVES_RELEASED_OFFSET), 32'd2, '1, {what, ": WAVES_RELEASED"});
      expect_register(slice_address(0, RETIRE_ERRORS_OFFSET), 32'd0, '1, {what, ": RETIRE_ERRORS"});
      expect_register(slice_address(0, READ_ERRORS_OFFSET), 32'd0, '1, {what, ": READ_ERRORS"});
      expect_register(slice_address(0, EXPORT_ERRORS_OFFSET), 32'd0, '1, {what, ": EXPORT_ERRORS"});
      expect_register(slice_address(0, STATUS_OFFSET), 32'd0, 32'hE, {what, ": STATUS error bits"});

      write_register(address, restore);
      engines[0].count_rule = COUNTS_FROM_PRIMITIVES;
    endtask

    task run_spanning_primitive();
      handout_reads_required = 0;
      spanning_primitive(WAVE_LIMIT_OFFSET, 32'd1, "spanning primitive at WAVE_LIMIT written 1");
      spanning_primitive(LINE_LIMIT_OFFSET, 32'd288, "spanning primitive at LINE_LIMIT written 288");
      stream(1);
      cycles(400);
      drain("spanning primitive");
      check_registers_quiet("spanning primitive");
    endtask

    // ------------------------------------------------------------------

    task main();
      power_on_reset();
      case (test)
        "workload": run_workload();
        "far_read": run_far_read();
        "ring_full": run_ring_full();
        "out_of_order": run_out_of_order();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "registers": run_registers();
        "errors": run_errors();
        "one_slice": run_one_slice();
        "retire_overtake": run_retire_overtake();
        "saturated_retire": run_saturated_retire();
        "limit_at_reset": run_limit_at_reset();
        "spanning_primitive": run_spanning_primitive();
        default: fail($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask
  endclass

endpackage
