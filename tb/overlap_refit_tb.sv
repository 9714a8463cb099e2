module overlap_refit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import refit_model_pkg::*;
  import finder_traffic_pkg::*;

  localparam logic [15:0] ID_ADDRESS        = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS    = 16'h0004;
  localparam logic [15:0] DET_FLOOR_ADDRESS = 16'h0008;
  localparam logic [15:0] COUNTER_ADDRESS   = 16'h0010;
  localparam logic [31:0] ID_VALUE          = 32'h4F52_0001;
  localparam real         PCLK_PERIOD       = 10.0;
  localparam real         PCLK_FIRST_RISE   = 8.3;
  localparam real         EDGE_MARGIN       = 0.3;
  localparam int          CORE_RESET_CYCLES = 27;
  localparam real         APB_RESET_NS      = 40.0;

  logic        clk_core = 0;
  logic        core_rst_n = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [15:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;
  logic        fa_valid = 0;
  logic [71:0] fa_data = 0;
  logic        fb_valid = 0;
  logic [71:0] fb_data = 0;
  wire         mu_valid;
  wire         mu_last;
  wire  [63:0] mu_data;

  overlap_refit dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fa_valid   (fa_valid),
    .fa_data    (fa_data),
    .fb_valid   (fb_valid),
    .fb_data    (fb_data),
    .mu_valid   (mu_valid),
    .mu_last    (mu_last),
    .mu_data    (mu_data)
  );

  // clocks
  real core_period = 1.134;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.134;
    forever begin
      #(core_period / 2) clk_core = 1;
      #(core_period / 2) clk_core = 0;
    end
  end

  initial begin
    #(PCLK_FIRST_RISE - PCLK_PERIOD / 2);
    forever begin
      #(PCLK_PERIOD / 2) pclk = 1;
      #(PCLK_PERIOD / 2) pclk = 0;
    end
  end

  function automatic bit near_pclk_edge(real at);
    real phase = at - PCLK_FIRST_RISE;
    phase -= PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
    return phase < EDGE_MARGIN || phase > PCLK_PERIOD - EDGE_MARGIN;
  endfunction

  // verdict
  refit_model    model;
  finder_traffic traffic;
  string         test_name = "workload";
  int            errors = 0;
  int            lanes = 3;
  bit            finished = 0;

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors + traffic.problems >= 20) finish_run();
  endfunction

  // Processes still run in the time step of $finish, so the verdict is printed once.
  function automatic void finish_run();
    int total = errors + traffic.problems;
    if (finished) return;
    finished = 1;
    if (model.table_misses != 0)
      $display("ERROR: %0d refits read table entries that the bench never loaded", model.table_misses);
    if (total == 0 && model.table_misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", total, test_name);
    $finish;
  endfunction

  initial begin
    #400_000;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // finder streams and core reset
  // The pin changes at a falling edge of clk_core. One that would come within EDGE_MARGIN of a pclk edge moves
  // to the next slot, so that edge A and edge R are known in both domains.
  real core_fall_time = -1000;

  always @(negedge clk_core) begin
    logic [72:0] next_a;
    logic [72:0] next_b;
    bit          reset_change;
    bit          reset_level;
    traffic.next_slot(next_a, next_b, reset_change, reset_level);
    if (reset_change && near_pclk_edge($realtime)) begin
      traffic.defer_core_reset(reset_level);
    end else if (reset_change) begin
      core_rst_n = reset_level;
      if (!reset_level) core_fall_time = $realtime;
    end
    {fa_valid, fa_data} = next_a;
    {fb_valid, fb_data} = next_b;
  end

  // pclk edges A and R of both reset pins
  int pclk_edge = 0;
  bit core_pin_high = 1;
  bit apb_pin_high = 1;
  int core_fall_edge = -100;
  int core_rise_edge = -100;
  int apb_fall_edge = -100;
  int apb_rise_edge = -100;

  always @(posedge pclk) begin
    pclk_edge++;
    if (core_rst_n !== 1'b1 && core_pin_high) begin
      core_fall_edge = pclk_edge;
      core_rise_edge = 1 << 30;
    end
    if (core_rst_n === 1'b1 && !core_pin_high) core_rise_edge = pclk_edge;
    if (presetn !== 1'b1 && apb_pin_high) begin
      apb_fall_edge = pclk_edge;
      apb_rise_edge = 1 << 30;
    end
    if (presetn === 1'b1 && !apb_pin_high) apb_rise_edge = pclk_edge;
    core_pin_high = core_rst_n === 1'b1;
    apb_pin_high = presetn === 1'b1;
  end

  // the APB outputs are 0 at edges A + 2 to R + 2 of the APB reset
  function automatic bit apb_quiet(int edge_number);
    return edge_number >= apb_fall_edge + 2 && edge_number <= apb_rise_edge + 2;
  endfunction

  // every access cycle ending at edges A + 3 to R + 2 of the core reset completes with PSLVERR
  function automatic bit core_refusing(int edge_number);
    return edge_number >= core_fall_edge + 3 && edge_number <= core_rise_edge + 2;
  endfunction

  // core checker
  int             core_reset_edges = 0;
  bit             core_judging = 0;
  bit             output_open = 0;
  crossing_record output_crossing;
  int             output_refit_words;
  int             output_highest_refit_pt;
  logic [63:0]    seen_words [$];
  int             measure_from = 1 << 30;
  int             measure_to = -1;
  int             latency_min = 1 << 30;
  int             latency_max = -1;
  int             measured_crossings = 0;
  int             measured_refits = 0;
  bit             core_pin_sampled = 0;
  int             core_fall_sample = -100;
  int             words_after_fall = 0;

  always @(negedge clk_core) begin
    #(core_period / 4);
    core_sample();
  end

  function automatic string describe(logic valid, logic last, logic [63:0] data);
    return $sformatf("valid %b last %b data %016h (pt %0d q %0d merged %b refit %b source %b chi %0d phi %04h)",
                     valid, last, data, data[8:0], data[38:35], data[39], data[40], data[41], data[57:42], data[34:19]);
  endfunction

  function automatic void core_sample();
    int          this_edge = model.edge_count;
    logic [65:0] expected;
    logic [65:0] seen;

    model.step(core_rst_n === 1'b1, fa_valid === 1'b1, fa_data, fb_valid === 1'b1, fb_data);
    expected = {model.expect_valid, model.expect_last, model.expect_data};
    seen = {mu_valid, mu_last, mu_data};
    // A start from an unknown state is judged once the reset has passed its synchronizer and every register.
    if (core_reset_edges >= 4) core_judging = 1;
    if (core_rst_n !== 1'b1) core_reset_edges++;
    if (!model.expect_valid) output_open = 0;
    if (traffic.problems != 0 && errors + traffic.problems >= 20) finish_run();

    // output words still due at edges A + 1 and A + 2 of a core reset
    if (core_rst_n !== 1'b1 && core_pin_sampled) begin
      core_fall_sample = this_edge;
      words_after_fall = 0;
    end
    core_pin_sampled = core_rst_n === 1'b1;
    if (model.expect_valid && (this_edge == core_fall_sample + 1 || this_edge == core_fall_sample + 2)) words_after_fall++;
    if (!core_judging) return;

    if (seen !== expected)
      fail($sformatf("output mismatch at edge %0d: expected %s, seen %s", this_edge,
                     describe(expected[65], expected[64], expected[63:0]), describe(seen[65], seen[64], seen[63:0])));
    if (model.expect_word != null && model.expect_word.refit && mu_valid === 1'b1 && mu_data[40] === 1'b1)
      check_bounds(model.expect_word, mu_data, this_edge);
    if (scan_out !== 16'd0) fail($sformatf("scan_out is %h in functional operation at edge %0d", scan_out, this_edge));

    // words and figures
    if (mu_valid === 1'b1) begin
      seen_words.push_back(mu_data);
      if (!output_open) begin
        output_open = 1;
        output_refit_words = 0;
        output_highest_refit_pt = 0;
        output_crossing = null;
        if (model.scheduled.size() != 0) output_crossing = model.scheduled.pop_front();
        if (output_crossing != null && output_crossing.reference >= measure_from && output_crossing.reference <= measure_to) begin
          int latency = this_edge - output_crossing.reference;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
      if (mu_data[40] === 1'b1) begin
        output_refit_words++;
        if (mu_data[8:0] > output_highest_refit_pt) output_highest_refit_pt = mu_data[8:0];
      end
      if (mu_last === 1'b1) begin
        output_open = 0;
        if (output_crossing != null && output_crossing.reference >= measure_from && output_crossing.reference <= measure_to)
          tally_refits();
      end
    end
  endfunction

  // Only four words leave per crossing, so refits beyond four are shown by ranking: when all four words are refits
  // whose pt is below every header pt of the crossing, no unmerged candidate and no unrefit merge can exist, and
  // every candidate of A was refit.
  function automatic void tally_refits();
    int refits = output_refit_words;
    if (output_refit_words == 4 && output_highest_refit_pt < output_crossing.lowest_header_pt
        && output_crossing.candidates_a == output_crossing.candidates_b)
      refits = output_crossing.candidates_a;
    measured_crossings++;
    measured_refits += refits;
  endfunction

  function automatic void check_bounds(word_record expected, logic [63:0] data, int this_edge);
    fit_record          fit = expected.fit;
    wide_t              slope = fit.slope_numerator < 0 ? -fit.slope_numerator : fit.slope_numerator;
    logic signed [15:0] intercept = data[34:19] - expected.a_phi;
    wide_t              seen_intercept = intercept;
    wide_t              seen_pt = {151'd0, data[8:0]};
    wide_t              seen_chi = {144'd0, data[57:42]};
    bit                 pt_ok;

    pt_ok = fit.slope_numerator == 0 ? data[8:0] == 9'd511 : refit_model::within_bound(seen_pt, fit.det * 4096, slope, 511);
    if (!pt_ok)
      fail($sformatf("refit pt %0d at edge %0d is outside the bound of 4096 det / |Nb| = %0d / %0d",
                     data[8:0], this_edge, fit.det * 4096, slope));
    if (!refit_model::within_bound(seen_chi, fit.chi_numerator, fit.det, 65535))
      fail($sformatf("refit chi-square %0d at edge %0d is outside the bound of Nc / det = %0d / %0d",
                     data[57:42], this_edge, fit.chi_numerator, fit.det));
    if (!refit_model::within_bound(seen_intercept, fit.intercept_numerator, fit.det, 32767))
      fail($sformatf("refit intercept %0d at edge %0d is outside the bound of Na / det = %0d / %0d",
                     intercept, this_edge, fit.intercept_numerator, fit.det));
    if (data[9] !== (fit.slope_numerator < 0))
      fail($sformatf("refit charge %b at edge %0d does not follow the sign of Nb = %0d", data[9], this_edge, fit.slope_numerator));
  endfunction

  // APB monitor
  int presetn_samples = 0;
  bit apb_judging = 0;

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 4);
    apb_sample();
  end

  // Each sample shows the values that the next rising edge of pclk takes.
  function automatic void apb_sample();
    int edge_number = pclk_edge + 1;
    bit access = apb_psel === 1'b1 && apb_penable === 1'b1;
    if (presetn_samples >= 3) apb_judging = 1;
    if (presetn !== 1'b1) presetn_samples++;
    if (!apb_judging) return;
    if (apb_pready !== 1'b0 && apb_pready !== 1'b1) fail("apb_pready is unknown");
    if (apb_pready === 1'b1 && !access) fail("apb_pready is 1 outside the access phase");
    if (apb_pready !== 1'b1 && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_prdata %h or apb_pslverr %b not 0 outside the last cycle of an access", apb_prdata, apb_pslverr));
    if (access && apb_pready === 1'b1 && apb_pslverr === 1'b1 && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %h with PSLVERR in the completion at pclk edge %0d", apb_prdata, edge_number));

    // reset outcomes, edge by edge
    if (apb_quiet(edge_number)) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
        fail($sformatf("APB outputs %b %b %h at pclk edge A + %0d of the APB reset", apb_pready, apb_pslverr, apb_prdata,
                       edge_number - apb_fall_edge));
    end else if (access && core_refusing(edge_number) && !(apb_pready === 1'b1 && apb_pslverr === 1'b1)) begin
      fail($sformatf("an access cycle at pclk edge A + %0d of the core reset (R at A + %0d) has PREADY %b PSLVERR %b",
                     edge_number - core_fall_edge, core_rise_edge - core_fall_edge, apb_pready, apb_pslverr));
    end
  endfunction

  // One process serves every APB transfer, which keeps the call sites that a compiling simulator inlines small. A request
  // is {start in the access phase, address, write, data}.
  logic [49:0] apb_requests [$];
  logic [31:0] apb_result_data [int];
  bit          apb_result_error [int];
  bit          apb_result_dropped [int];
  int          apb_result_start [int];
  int          apb_result_end [int];
  int          apb_posted = 0;
  int          apb_completed = 0;
  int          apb_phase = 0;
  bit          apb_abandon = 0;
  event        apb_completing;

  initial begin
    forever begin
      @(negedge pclk);
      #0.1;
      while (apb_requests.size() != 0) begin
        automatic logic [49:0] request = apb_requests.pop_front();
        automatic int          ticket = apb_completed;
        automatic int          cycles = 0;
        automatic bit          late = 0;
        apb_psel = 1;
        {apb_paddr, apb_pwrite, apb_pwdata} = request[48:0];
        if (!apb_pwrite) apb_pwdata = traffic.random64();
        apb_result_dropped[ticket] = 0;
        if (!request[49]) begin
          apb_penable = 0;
          apb_phase = 1;
          @(negedge pclk);
          #0.1;
        end
        apb_penable = 1;
        apb_phase = 2;
        apb_result_start[ticket] = pclk_edge + 1;
        forever begin
          #(PCLK_PERIOD / 4 - 0.1);
          cycles++;
          // A transfer held through the APB reset is served after it, so the bound counts from there.
          if (pclk_edge + 1 <= apb_rise_edge + 2) cycles = 0;
          if (apb_pready === 1'b1) break;
          if (apb_abandon && presetn !== 1'b1) begin
            apb_result_dropped[ticket] = 1;
            break;
          end
          if (cycles >= 16 && !late) begin
            late = 1;
            fail($sformatf("no apb_pready within 16 pclk cycles of the access phase (address %h)", apb_paddr));
          end
          if (cycles > 200) begin
            fail("APB transfer hung");
            finish_run();
          end
          @(negedge pclk);
          #0.1;
        end
        apb_result_end[ticket] = pclk_edge + 1;
        apb_result_data[ticket] = apb_prdata;
        apb_result_error[ticket] = apb_pslverr === 1'b1;
        if (apb_pready === 1'b1) ->apb_completing;
        if (apb_pready === 1'b1 && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr is unknown in the last cycle");
        @(negedge pclk);
        #0.1;
        apb_completed++;
        if (apb_requests.size() == 0) begin
          apb_psel = 0;
          apb_penable = 0;
          apb_pwrite = 0;
          apb_phase = 0;
        end
      end
    end
  end

  function automatic int apb_post(logic [15:0] address, bit write, logic [31:0] data, bit no_setup = 0);
    apb_requests.push_back({no_setup, address, write, data});
    apb_posted++;
    return apb_posted - 1;
  endfunction

  // a transfer whose setup phase is sampled at the given pclk edge, with the driver idle
  task automatic apb_post_at(int setup_edge, logic [15:0] address, bit write, logic [31:0] data, output int ticket);
    if (apb_completed != apb_posted) fail("bench: a timed transfer was posted behind another");
    if (pclk_edge > setup_edge - 1) fail($sformatf("bench: pclk edge %0d is already past", setup_edge - 1));
    wait (pclk_edge == setup_edge - 1);
    ticket = apb_post(address, write, data);
  endtask

  task automatic apb_transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int ticket = apb_post(address, write, data);
    wait (apb_completed > ticket);
    read_data = apb_result_data[ticket];
    error = apb_result_error[ticket];
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] read_data;
    bit          error;
    apb_transfer(address, 1, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: PSLVERR %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    apb_transfer(address, 0, 0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %h: PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data, 0);
    if (data !== value) fail($sformatf("read of %h gave %h, expected %h", address, data, value));
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // APB reset of the given length from now, which must lie between two edges of pclk
  task automatic reset_apb(real length = APB_RESET_NS);
    if (near_pclk_edge($realtime)) fail("bench: presetn falls at a pclk edge");
    presetn = 0;
    #(length);
    if (near_pclk_edge($realtime)) fail("bench: presetn rises at a pclk edge");
    presetn = 1;
  endtask

  // core reset from the next falling edge of clk_core
  task automatic reset_core(int length = CORE_RESET_CYCLES);
    traffic.plan_core_reset(traffic.drive_count, length);
  endtask

  task automatic wait_idle(int extra);
    while (!traffic.idle()) @(negedge clk_core);
    repeat (extra) @(negedge clk_core);
    @(negedge pclk);
  endtask

  // registers and tables
  task automatic write_det_floor(logic [31:0] value);
    apb_write(DET_FLOOR_ADDRESS, value, 0);
    model.det_floor = value;
  endtask

  // Reads once and then clears by a write, so that the check holds whether or not a read also clears.
  task automatic check_counters(string where);
    logic [31:0] value;
    $display("%s: crossings %0d, unpaired %0d, dropped %0d, format %0d, overflow %0d, degenerate %0d", where,
             model.counters[CROSSINGS], model.counters[UNPAIRED], model.counters[DROPPED], model.counters[FORMAT],
             model.counters[OVERFLOW], model.counters[DEGENERATE]);
    for (int i = 0; i < 6; i++) begin
      apb_read(COUNTER_ADDRESS + 16'(4 * i), value, 0);
      if (value !== model.counters[i])
        fail($sformatf("%s: counter at %h reads %0d, model %0d", where, COUNTER_ADDRESS + 16'(4 * i), value, model.counters[i]));
      apb_write(COUNTER_ADDRESS + 16'(4 * i), traffic.random64(), 0);
      model.clear_counter(i);
    end
  endtask

  task automatic table_write(int table_index, int lane, int entry, logic [31:0] value);
    apb_write(finder_traffic::table_address(table_index, lane, entry), value, 0);
    traffic.table_written(table_index, lane, entry, value);
  endtask

  task automatic table_write_all(int table_index, int entry, logic [31:0] value);
    for (int lane = 0; lane < lanes; lane++) table_write(table_index, lane, entry, value);
  endtask

  task automatic table_check(int table_index, int lane, int entry);
    logic [31:0] data;
    apb_read(finder_traffic::table_address(table_index, lane, entry), data, 0);
    traffic.table_read(table_index, lane, entry, data);
  endtask

  // The specification leaves open whether this write takes effect, so both values are accepted afterwards.
  task automatic undecided_write(int table_index, int lane, int entry, logic [31:0] value, output bit error);
    logic [31:0] data;
    apb_transfer(finder_traffic::table_address(table_index, lane, entry), 1, value, data, error);
    traffic.table_undecided(table_index, lane, entry, value);
  endtask

  task automatic load_tables(int chambers, int radius_low, int radius_high, int alignment_span, int weight_low,
                             int weight_high, int pt_bins [$], int zero_percent);
    int          tables [$];
    int          entries [$];
    logic [31:0] values [$];
    traffic.table_profile(chambers, radius_low, radius_high, alignment_span, weight_low, weight_high, pt_bins,
                          zero_percent, tables, entries, values);
    foreach (tables[i]) table_write_all(tables[i], entries[i], values[i]);
  endtask

  // sustained workload
  task automatic run_workload();
    int crossings = 120;
    int pt_bins [$] = '{7};
    int base;
    int transfers = 0;

    load_tables(32, -600, 600, 200, 256, 4095, pt_bins, 0);
    base = traffic.first_free_both() + 30;
    for (int k = 0; k < crossings; k++) begin
      int bx = traffic.next_bx();
      traffic.workload_frames(2 * lanes);
      traffic.send_at(bx, bx, base + 22 * k, base + 22 * k + 3, LATE_LAYOUT);
      if (k == 2) measure_from = traffic.last_reference;
    end
    measure_to = traffic.last_reference;

    // table rewrites under full load
    while (traffic.drive_count < traffic.last_reference) begin
      int lane = traffic.pick(0, lanes - 1);
      int entry = traffic.pick(0, 31);
      if (traffic.pick(0, 1)) table_write(GEOMETRY, lane, entry, traffic.shadow_value[GEOMETRY][lane][entry]);
      else table_check(WEIGHT, lane, finder_traffic::weight_entry(traffic.pick(0, 3), 7 * 64, traffic.pick(0, 7)));
      transfers++;
    end

    wait_idle(10);
    traffic.expect_counts("workload", crossings, 0, 0, 0, 0, 0);
    check_counters("workload");
    $display("workload: %0d crossings, %0d APB transfers during the traffic", crossings, transfers);
    if (measured_crossings == 0) fail("workload: no crossing was measured");
    $display("FIGURE refits_per_lane_per_crossing %0.3f", real'(measured_refits) / measured_crossings / lanes);
    $display("FIGURE output_latency_min_cycles %0d", latency_min);
    $display("FIGURE output_latency_max_cycles %0d", latency_max);
    // Slot s is driven at the falling edge that ends period s + 1.
    $display("FIGURE sustained_from_ns %0.1f", (base + 1) * core_period);
    $display("FIGURE sustained_to_ns %0.1f", (measure_to + 48) * core_period);
  endtask

  // random traffic, extreme on even seeds
  task automatic run_random(int seed);
    bit extreme = seed % 2 == 0;
    int pt_bins [$] = '{1, 4, 7};
    int crossings = 110;

    if (extreme) load_tables(32, -32768, 32760, 32767, 0, 65535, pt_bins, 15);
    else load_tables(32, -3000, 3000, 2000, 1, 9000, pt_bins, 10);
    if (extreme) write_det_floor(traffic.pick(0, 1 << 20));

    for (int k = 0; k < crossings; k++) begin
      traffic.random_frames(extreme, 32, pt_bins);
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-21, 21), traffic.pick(0, 2) == 0 ? traffic.pick(0, 25) : 0,
                            RANDOM_LAYOUT);
      if (k % 25 == 24) begin
        wait_idle(0);
        check_counters($sformatf("random after crossing %0d", k));
      end
    end
  endtask

  // largest legal skew, both ways
  task automatic run_skew();
    int pt_bins [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int candidates = 2 * lanes;
    int two = 21 - 2 * candidates < candidates ? 21 - 2 * candidates : candidates;
    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);

    for (int direction = 0; direction < 2; direction++) begin
      int base = traffic.first_free_both() + 50;
      for (int k = 0; k < 12; k++) begin
        int bx = traffic.next_bx();
        traffic.merged_frames(candidates, k % 2 == 1 ? two : 0, 30);
        if (direction == 0) traffic.send_at(bx, bx, base + 22 * k, base + 22 * k + 21, RANDOM_LAYOUT);
        else traffic.send_at(bx, bx, base + 22 * k + 21, base + 22 * k, RANDOM_LAYOUT);
      end
      wait_idle(0);
      traffic.expect_counts("skew", 12, 0, 0, 0, 0, -1);
      check_counters(direction == 0 ? "skew, A ahead" : "skew, B ahead");
    end
  endtask

  // last candidates over stale slots
  task automatic run_last();
    int pt_bins [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int base;
    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
    base = traffic.first_free_both() + 40;
    for (int k = 0; k < 24; k++) begin
      int bx = traffic.next_bx();
      traffic.last_frames(k);
      traffic.send_at(bx, bx, base + 24 * k, base + 24 * k, LATE_LAYOUT);
    end
    wait_idle(0);
    traffic.expect_counts("last candidates", 24, 0, 0, 0, 0, -1);
    check_counters("last candidates");
  endtask

  // one crossing and its words
  task automatic send_and_capture(output logic [63:0] words [4]);
    seen_words.delete();
    traffic.send_crossing(traffic.next_bx(), traffic.pick(-3, 3), 0, RANDOM_LAYOUT);
    wait_idle(0);
    for (int i = 0; i < 4; i++) words[i] = i < seen_words.size() ? seen_words[i] : 64'hDEAD_DEAD_DEAD_DEAD;
    if (seen_words.size() != 4) fail($sformatf("a crossing sent %0d words", seen_words.size()));
  endtask

  // degenerate fits and limits
  task automatic run_degenerate();
    int          radii [15] = '{-3500, -2500, -1500, -500, 500, 1500, 2500, 3500, 777, 777, 777, 30000, 30010, 10, 20};
    logic [63:0] words [4];
    int          a_phi;
    wide_t       weights [8];
    wide_t       radius_values [8];
    wide_t       phi_values [8];
    fit_record   fit;

    // eight-hit case, model only
    for (int h = 0; h < 8; h++) begin
      weights[h] = 4096;
      radius_values[h] = -3500 + 1000 * h;
      phi_values[h] = 4 * (-3500 + 1000 * h) + ((h == 0 || h == 3 || h == 4 || h == 7) ? 1 : -1);
    end
    fit = refit_model::fit_hits(8, weights, radius_values, phi_values, 1);
    if (fit.degenerate || fit.chi_square != 16'd32768 || fit.intercept != 0 || fit.pt != 9'd511
        || fit.chi_numerator != fit.det * 32768)
      fail($sformatf("model: eight-hit cancellation case gives chi-square %0d, intercept %0d, pt %0d",
                     fit.chi_square, fit.intercept, fit.pt));

    for (int chamber = 0; chamber < 15; chamber++)
      table_write_all(GEOMETRY, chamber, {16'(traffic.pick(-900, 900)), 16'(radii[chamber])});
    for (int quality = 0; quality < 8; quality++) begin
      table_write_all(WEIGHT, finder_traffic::weight_entry(0, 64, quality), {16'(traffic.pick(0, 65535)), 16'd4096});
      table_write_all(WEIGHT, finder_traffic::weight_entry(1, 64, quality), {16'(traffic.pick(0, 65535)), 16'd0});
      table_write_all(WEIGHT, finder_traffic::weight_entry(2, 64, quality), {16'(traffic.pick(0, 65535)), 16'd3});
      table_write_all(WEIGHT, finder_traffic::weight_entry(3, 64, quality), {16'(traffic.pick(0, 65535)), 16'd65535});
    end

    // three degenerate merges
    for (int which = 0; which < 3; which++) begin
      a_phi = traffic.degenerate_frames(which);
      send_and_capture(words);
      if (words[0][40:39] !== 2'b01 || words[0][41] !== (which == 0) || words[0][8:0] !== (which == 0 ? 90 : 100 + which))
        fail($sformatf("degenerate case %0d: word %h is not the unrefit merge with the better header", which, words[0]));
    end
    wait_idle(0);
    traffic.expect_counts("degenerate fits", 3, 0, 0, 0, 0, 3);
    check_counters("degenerate fits");

    // det 900 around DET_FLOOR
    for (int step = 0; step < 3; step++) begin
      write_det_floor(901 - step);
      a_phi = traffic.degenerate_frames(3);
      send_and_capture(words);
      if ((words[0][40:39] === 2'b11) !== (step != 0))
        fail($sformatf("det 900 with DET_FLOOR %0d: word %h", 901 - step, words[0]));
    end
    wait_idle(0);
    traffic.expect_counts("det floor", 3, 0, 0, 0, 0, 1);
    check_counters("det floor");

    // DET_FLOOR 0 with equal radii
    write_det_floor(0);
    a_phi = traffic.degenerate_frames(4);
    send_and_capture(words);
    if (words[0][40:39] !== 2'b01) fail($sformatf("equal radii with DET_FLOOR 0: word %h was refit", words[0]));
    write_det_floor(1);
    wait_idle(0);
    traffic.expect_counts("det floor 0", 1, 0, 0, 0, 0, 1);
    check_counters("det floor 0");

    // chi-square cancellation
    a_phi = traffic.degenerate_frames(5);
    send_and_capture(words);
    if (words[0] !== {traffic.bx_serial[5:0], 16'd32768, 1'b0, 1'b1, 1'b1, 4'd11, 16'(a_phi), 9'd123, 1'b0, 9'd511})
      fail($sformatf("cancellation case: word %h, expected chi-square 32768, pt 511, phi %04h", words[0], a_phi));

    // flat and falling tracks
    a_phi = traffic.degenerate_frames(6);
    send_and_capture(words);
    if (words[0][40] !== 1'b1 || words[0][8:0] !== 9'd511 || words[0][9] !== 1'b0)
      fail($sformatf("flat track: word %h, expected pt 511 and charge 0", words[0]));
    a_phi = traffic.degenerate_frames(7);
    send_and_capture(words);
    if (words[0][40] !== 1'b1 || words[0][9] !== 1'b1 || words[0][8:0] !== 9'd170)
      fail($sformatf("falling track: word %h, expected pt 170 and charge 1", words[0]));

    // quotients at their limits
    a_phi = traffic.degenerate_frames(8);
    send_and_capture(words);
    if (words[0][40] !== 1'b1 || 16'(words[0][34:19] - 16'(a_phi)) !== 16'h8001)
      fail($sformatf("intercept limit: word %h, expected a = -32767", words[0]));
    a_phi = traffic.degenerate_frames(9);
    send_and_capture(words);
    if (words[0][40] !== 1'b1 || words[0][57:42] !== 16'hFFFF)
      fail($sformatf("chi-square limit: word %h, expected 65535", words[0]));
    a_phi = traffic.degenerate_frames(10);
    send_and_capture(words);
    if (words[0][40] !== 1'b1 || words[0][8:0] !== 9'd511 || words[0][9] !== 1'b0)
      fail($sformatf("small slope: word %h, expected pt 511", words[0]));
    wait_idle(0);
    traffic.expect_counts("quotient limits", 6, 0, 0, 0, 0, 0);
    check_counters("quotient limits");
  endtask

  // eight merges in one crossing
  task automatic run_overflow();
    int pt_bins [$] = '{1, 7};
    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
    for (int k = 0; k < 4; k++) begin
      traffic.overflow_frames(k);
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-15, 15), 0, RANDOM_LAYOUT);
    end
    wait_idle(0);
    traffic.expect_counts("overflow", 4, 0, 0, 0, 4 * (8 - 2 * lanes), -1);
    check_counters("overflow");

    // four merges among eight candidates, formed before the trailers
    // The A trailer comes first, so that the frame of A changes frame area with every crossing and each group of
    // candidates meets both areas.
    for (int k = 0; k < 4; k++) begin
      int group = k == 1 || k == 2 ? 1 : 0;
      int shared [4];
      int ids [$];
      int bx = traffic.next_bx();
      int reference;
      for (int m = 0; m < 4; m++) shared[m] = traffic.next_stub_id();
      for (int i = 0; i < 8; i++) begin
        if (i / 4 == group) begin
          ids = '{shared[i % 4], traffic.next_stub_id()};
          traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(0, 14), ids);
        end else begin
          ids = '{traffic.next_stub_id()};
          traffic.id_candidate(0, traffic.pick(0, 20), 0, ids);
        end
      end
      for (int m = 0; m < 4; m++) begin
        ids = '{shared[m], traffic.next_stub_id()};
        traffic.id_candidate(1, 511, 15, ids);
      end
      reference = finder_traffic::max2(traffic.first_free_both() + 30, traffic.last_reference + 22);
      traffic.place_frame(0, reference - 3, bx, EARLY_LAYOUT);
      traffic.place_frame(1, reference, bx, EARLY_LAYOUT);
      traffic.last_reference = reference;
      traffic.reference_history.push_back(reference);
    end
    wait_idle(0);
    traffic.expect_counts("later members", 4, 0, 0, 0, 0, 0);
    check_counters("later members");

    // every stub position, matched from the other stream
    // The early stream ends its frame first, so that its frame waits and changes frame area with every crossing.
    for (int k = 0; k < 16; k++) begin
      int early = k < 8 ? 1 : 0;
      int offset = (k / 2) % 4;
      int shared [8];
      int ids [$];
      int bx = traffic.next_bx();
      int trailer = finder_traffic::max2(traffic.first_free_both() + 42, traffic.last_reference + 22);
      for (int c = 0; c < 8; c++) begin
        ids.delete();
        for (int position = 0; position < 4; position++) begin
          ids.push_back(traffic.next_stub_id());
          if (position == (c + offset) % 4) shared[c] = ids[position];
        end
        traffic.id_candidate(early, traffic.pick(64, 127), traffic.pick(0, 15), ids);
      end
      for (int c = 0; c < 8; c++) begin
        ids = '{shared[c]};
        traffic.id_candidate(1 - early, traffic.pick(64, 127), traffic.pick(0, 15), ids);
      end
      traffic.place_frame(early, trailer, bx, EARLY_LAYOUT);
      traffic.place_frame(1 - early, trailer + 17, bx, LATE_LAYOUT);
      traffic.last_reference = trailer + 17;
      traffic.reference_history.push_back(trailer + 17);
    end
    wait_idle(0);
    traffic.expect_counts("stub positions", 16, 0, 0, 0, 16 * (8 - 2 * lanes), -1);
    check_counters("stub positions");

    // two words above the best held one
    run_passing_pairs();
  endtask

  // The best of A_0 and B_0 is held when A_i and B_i, inserted together in cycle 2 + i, both rank above it, and
  // it ends as the third word. Each pattern runs in two consecutive crossings, one on each ranker bank.
  task automatic run_passing_pairs();
    // pt and quality of A_0, B_0, A_i and B_i, and the passing pair i
    int levels [3][8] = '{'{300, 4, 200, 9, 450, 0, 400, 0}, '{250, 7, 300, 2, 450, 1, 480, 3},
                          '{300, 5, 300, 6, 300, 6, 300, 7}};
    int passing [3] = '{1, 4, 7};
    int expected_pt [8];
    int expected_quality [8];
    int expected_source [8];

    wait_idle(0);
    seen_words.delete();
    for (int crossing = 0; crossing < 8; crossing++) begin
      int pattern = crossing / 2;
      int ids [$];
      if (pattern < 3) begin
        // pattern 2 passes B_0 by order number with A_7 and by quality with B_7
        int count = pattern == 0 ? 2 : 8;
        int pair = passing[pattern];
        int pt [2][8];
        int quality [2][8];
        int best;
        for (int stream = 0; stream < 2; stream++) begin
          for (int i = 0; i < count; i++) begin
            pt[stream][i] = traffic.pick(0, 100);
            quality[stream][i] = traffic.pick(0, 15);
          end
          pt[stream][0] = levels[pattern][2 * stream];
          quality[stream][0] = levels[pattern][2 * stream + 1];
          pt[stream][pair] = levels[pattern][4 + 2 * stream];
          quality[stream][pair] = levels[pattern][5 + 2 * stream];
        end
        for (int stream = 0; stream < 2; stream++) begin
          for (int i = 0; i < count; i++) begin
            ids = '{traffic.next_stub_id()};
            traffic.id_candidate(stream, pt[stream][i], quality[stream][i], ids);
          end
        end
        best = pt[1][0] > pt[0][0] || (pt[1][0] == pt[0][0] && quality[1][0] > quality[0][0]) ? 1 : 0;
        expected_pt[crossing] = pt[best][0];
        expected_quality[crossing] = quality[best][0];
        expected_source[crossing] = best;
      end else begin
        // A_0 alone, merge k of A_k+1 and B_k, then A_7 in a merge beyond the refits and B_7 together
        int shared [7];
        for (int k = 0; k < 7; k++) shared[k] = traffic.next_stub_id();
        ids = '{traffic.next_stub_id()};
        traffic.id_candidate(0, 511, 5, ids);
        for (int i = 1; i < 7; i++) begin
          ids = '{shared[i - 1], traffic.next_stub_id()};
          traffic.id_candidate(0, traffic.pick(64, 127), i < 5 ? 0 : i - 3, ids);
        end
        ids = '{shared[6]};
        traffic.id_candidate(0, 511, 9, ids);
        for (int k = 0; k < 7; k++) begin
          ids = '{shared[k], traffic.next_stub_id()};
          traffic.id_candidate(1, traffic.pick(0, 511), 0, ids);
        end
        ids = '{traffic.next_stub_id()};
        traffic.id_candidate(1, 511, 7, ids);
        expected_pt[crossing] = 511;
        expected_quality[crossing] = 5;
        expected_source[crossing] = 0;
      end
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-3, 3), 0, RANDOM_LAYOUT);
    end
    wait_idle(0);

    if (seen_words.size() != 32) begin
      fail($sformatf("passing pairs: %0d words sent, expected 32", seen_words.size()));
    end else begin
      for (int crossing = 0; crossing < 8; crossing++) begin
        logic [63:0] word = seen_words[4 * crossing + 2];
        if (word[8:0] !== 9'(expected_pt[crossing]) || word[38:35] !== 4'(expected_quality[crossing])
            || word[41:39] !== {1'(expected_source[crossing]), 2'b00})
          fail($sformatf("passing pairs: word 2 of crossing %0d is %h, expected the held %s_0 of pt %0d quality %0d",
                         crossing, word, expected_source[crossing] ? "B" : "A", expected_pt[crossing],
                         expected_quality[crossing]));
      end
    end
    traffic.expect_counts("passing pairs", 8, 0, 0, 0, 2 * (7 - 2 * lanes), -1);
    check_counters("passing pairs");
  endtask

  // slots of a crossing against seven bare trailers and the frame after them
  task automatic run_bare_trailers();
    int count = 2 * lanes;
    int shared [8];
    int ids [$];
    int bx = traffic.next_bx();
    int reference;

    // Merge k joins B candidate k to A candidate (k + lanes) mod count, so the second round reads A candidates 0 up.
    for (int i = 0; i < count; i++) shared[i] = traffic.next_stub_id();
    for (int i = 0; i < count; i++) begin
      ids = '{shared[i], traffic.next_stub_id()};
      traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(1, 15), ids);
    end
    for (int k = 0; k < count; k++) begin
      ids = '{traffic.next_stub_id(), shared[(k + lanes) % count]};
      traffic.id_candidate(1, traffic.pick(0, 511), traffic.pick(0, 15), ids);
    end
    reference = finder_traffic::max2(traffic.first_free_both() + 6 * count + 2, traffic.last_reference + 22);
    traffic.place_frame(0, reference, bx, EARLY_LAYOUT);
    traffic.place_frame(1, reference, bx, LATE_LAYOUT);

    // bare trailers, each waiting until the next one discards it
    for (int i = 1; i <= 7; i++) traffic.place_frame(0, reference + i, traffic.next_bx(), EARLY_LAYOUT);

    // eighth frame of A since the crossing, its one-stub candidates complete before the second round
    bx = traffic.next_bx();
    for (int i = 0; i < 4; i++) shared[i] = traffic.next_stub_id();
    for (int i = 0; i < 4; i++) begin
      ids = '{shared[i]};
      traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(0, 15), ids);
    end
    traffic.place_frame(0, reference + 16, bx, EARLY_LAYOUT);
    for (int k = 0; k < 4; k++) begin
      ids = '{shared[(k + 1) % 4], traffic.next_stub_id()};
      traffic.id_candidate(1, traffic.pick(0, 511), traffic.pick(0, 15), ids);
    end
    traffic.place_frame(1, reference + 30, bx, LATE_LAYOUT);
    traffic.last_reference = reference + 30;
    traffic.reference_history.push_back(reference + 30);

    seen_words.delete();
    wait_idle(0);
    for (int i = 0; i < 4; i++)
      if (seen_words.size() != 8 || seen_words[i][40:39] !== 2'b11)
        fail($sformatf("bare trailers: word %0d of the crossing before them is not a refit merge", i));
    traffic.expect_counts("bare trailers", 2, 7, 0, 0, 0, -1);
    check_counters("bare trailers");
  endtask

  // merges with a frame that is later discarded
  task automatic run_dissolved_merges();
    // Each variant runs twice, so that the frame of B meets both frame areas in variant 0. Variant 1 loses its
    // first frame of A to the trailer's number in round 1 and to the trailer's bx in round 3.
    for (int round = 0; round < 4; round++) begin
      int variant = round % 2;
      int first [4];
      int second [4];
      int ids [$];
      int bx = traffic.next_bx();
      int bx_old = variant == 0 ? (bx + 4088) % 4096 : bx;
      int start = finder_traffic::max2(traffic.first_free_both() + 2, traffic.last_reference + 2);
      int trailer = start + 12;
      int reference;

      for (int i = 0; i < 4; i++) begin
        first[i] = traffic.next_stub_id();
        second[i] = traffic.next_stub_id();
      end
      for (int i = 0; i < 4; i++) begin
        ids = '{first[i], traffic.next_stub_id()};
        traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(1, 15), ids);
      end
      traffic.place_words(0, start, bx_old);

      if (variant == 0) begin
        // A waits with a frame eight crossings old, of the same number as the open B frame. B's trailer discards
        // it, and the next A frame merges with B afresh.
        traffic.place_frame(0, trailer, bx_old, EARLY_LAYOUT);
        for (int k = 0; k < 4; k++) begin
          ids = '{first[k], second[(k + 3) % 4], traffic.next_stub_id()};
          traffic.id_candidate(1, traffic.pick(0, 511), traffic.pick(0, 15), ids);
        end
        traffic.place_frame(1, trailer + 10, bx, LATE_LAYOUT);
        for (int i = 0; i < 4; i++) begin
          ids = '{second[i], traffic.next_stub_id()};
          traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(1, 15), ids);
        end
        traffic.place_words(0, trailer + 11, bx);
        reference = trailer + 23;
        traffic.place_frame(0, reference, bx, EARLY_LAYOUT);
      end else begin
        // the first A frame is dropped by its trailer and sent again, and later candidates of B merge with it
        for (int k = 0; k < 4; k++) begin
          ids = '{first[k], traffic.next_stub_id()};
          traffic.id_candidate(1, traffic.pick(0, 7), 0, ids);
        end
        traffic.place_words(1, start + 1, bx);
        traffic.place_frame(0, trailer, bx, EARLY_LAYOUT, round == 1 ? 3 : 0, round == 1 ? 0 : 5);
        for (int i = 0; i < 4; i++) begin
          ids = '{second[i], traffic.next_stub_id()};
          traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(1, 15), ids);
        end
        traffic.place_words(0, trailer + 1, bx);
        traffic.place_frame(0, trailer + 22, bx, EARLY_LAYOUT);
        for (int k = 0; k < 4; k++) begin
          ids = '{second[(k + 1) % 4], traffic.next_stub_id()};
          traffic.id_candidate(1, traffic.pick(0, 511), traffic.pick(0, 15), ids);
        end
        traffic.place_words(1, trailer + 23, bx);
        reference = trailer + 35;
        traffic.place_frame(1, reference, bx, EARLY_LAYOUT);
      end
      traffic.last_reference = reference;
      traffic.reference_history.push_back(reference);

      // With merge numbers from 0 again, the four merges of the crossing are all refit.
      seen_words.delete();
      wait_idle(0);
      for (int i = 0; i < 4; i++)
        if (seen_words.size() != 4 || seen_words[i][40:39] !== 2'b11)
          fail($sformatf("dissolved merges, round %0d: word %0d is not a refit merge", round, i));
      traffic.expect_counts($sformatf("dissolved merges, round %0d", round), 1, variant == 0 ? 1 : 0, 0, variant, 0, 0);
      check_counters($sformatf("dissolved merges, round %0d", round));
    end
  endtask

  // trailers of both streams at one edge while a frame waits
  task automatic run_double_trailers();
    // Variant 0: the new frames are partners by number and merge. Variant 1: the waiting frame has the number of
    // both new frames, so the open frames were never partners. Variant 2: the new frames differ in bx.
    for (int variant = 0; variant < 3; variant++) begin
      int waiting = variant == 1 ? 1 : 0;
      int first [4];
      int second [4];
      int ids [$];
      int bx = traffic.next_bx();
      int bx_waiting = variant == 1 ? bx : traffic.next_bx();
      int bx_b = variant == 2 ? traffic.next_bx() : bx;
      int start = finder_traffic::max2(traffic.first_free_both() + 2, traffic.last_reference + 2);
      int reference = start + 34;

      for (int i = 0; i < 4; i++) begin
        first[i] = traffic.next_stub_id();
        second[i] = traffic.next_stub_id();
      end
      for (int i = 0; i < 4; i++) begin
        ids = '{first[i], traffic.next_stub_id()};
        traffic.id_candidate(waiting, traffic.pick(64, 127), traffic.pick(0, 15), ids);
      end
      traffic.place_words(waiting, start, bx_waiting);
      traffic.place_frame(waiting, start + 12, bx_waiting, EARLY_LAYOUT);

      for (int i = 0; i < 4; i++) begin
        ids = '{second[i], traffic.next_stub_id()};
        traffic.id_candidate(waiting, traffic.pick(64, 127), traffic.pick(0, 15), ids);
      end
      for (int k = 0; k < 4; k++) begin
        ids = '{first[k], second[(k + 1) % 4], traffic.next_stub_id()};
        traffic.id_candidate(1 - waiting, traffic.pick(64, 127), traffic.pick(0, 15), ids);
      end
      traffic.place_words(0, start + 13, bx);
      traffic.place_words(1, start + 13, bx_b);
      traffic.place_frame(0, reference, bx, EARLY_LAYOUT);
      traffic.place_frame(1, reference, bx_b, EARLY_LAYOUT);
      traffic.last_reference = reference;
      traffic.reference_history.push_back(reference);

      seen_words.delete();
      wait_idle(0);
      if (seen_words.size() != (variant == 2 ? 0 : 4))
        fail($sformatf("double trailers, variant %0d: %0d words sent", variant, seen_words.size()));
      foreach (seen_words[i])
        if (seen_words[i][40:39] !== (variant == 0 ? 2'b11 : 2'b00))
          fail($sformatf("double trailers, variant %0d: word %0d is %h", variant, i, seen_words[i]));
      traffic.expect_counts($sformatf("double trailers, variant %0d", variant), variant == 2 ? 0 : 1,
                            variant == 2 ? 3 : 1, 0, 0, 0, 0);
      check_counters($sformatf("double trailers, variant %0d", variant));
    end
  endtask

  // a crossing with the merges that the scenario expects, all refit when no candidate is left over
  task automatic check_crossing(string where, int merges, bit all_merged, int crossings, int unpaired, int format_errors);
    seen_words.delete();
    wait_idle(0);
    if (model.last_merges != merges)
      fail($sformatf("%s: the model formed %0d merges, the scenario %0d", where, model.last_merges, merges));
    if (all_merged && seen_words.size() != 4) fail($sformatf("%s: %0d words sent", where, seen_words.size()));
    if (all_merged)
      foreach (seen_words[i])
        if (seen_words[i][40:39] !== 2'b11) fail($sformatf("%s: word %0d is %h, not a refit merge", where, i, seen_words[i]));
    traffic.expect_counts(where, crossings, unpaired, 0, format_errors, 0, -1);
    check_counters(where);
  endtask

  function automatic logic [71:0] stray_header();
    return traffic.header_word(traffic.pick(64, 127), traffic.pick(0, 1), traffic.pick(0, 511), traffic.pick(0, 65535),
                               traffic.pick(0, 15));
  endfunction

  function automatic logic [71:0] stray_stub(int id, logic last);
    return traffic.stub_word(traffic.pick(0, 65535), traffic.pick(0, 23), traffic.pick(0, 3), traffic.pick(0, 7), id, last);
  endfunction

  // frame numbers
  task automatic run_frame_numbers();
    int x [5];
    int y [8];
    int shared [4];
    int old_id;
    int ids [$];
    int base;

    // Misnumbered headers and stubs are ignored, one FORMAT each. Headers with the last bit set and stubs
    // without a candidate are errors of their own, whatever their number.
    for (int i = 0; i < 5; i++) x[i] = traffic.next_stub_id();
    for (int i = 0; i < 8; i++) y[i] = traffic.next_stub_id();
    // header inside a candidate, which stays open
    traffic.random_header(0);
    traffic.random_stub(0, x[0], 1'b0);
    traffic.add_misnumbered(0, stray_header(), 3);
    traffic.random_stub(0, y[0], 1'b1);
    // stub inside a candidate
    traffic.random_header(0);
    traffic.random_stub(0, x[1], 1'b0);
    traffic.add_misnumbered(0, stray_stub(y[5], 1'b0), 5);
    traffic.random_stub(0, y[1], 1'b1);
    // last stub, which leaves the candidate open
    traffic.random_header(0);
    traffic.random_stub(0, x[2], 1'b0);
    traffic.add_misnumbered(0, stray_stub(y[6], 1'b1), 1);
    traffic.random_stub(0, y[2], 1'b1);
    // header between candidates, its stub without a candidate
    traffic.add_misnumbered(0, stray_header(), 2);
    traffic.random_stub(0, y[7], 1'b1);
    // header with the last bit set, which discards the open candidate
    traffic.random_header(0);
    traffic.random_stub(0, x[3], 1'b0);
    traffic.add_misnumbered(0, stray_header() | (72'd1 << 66), 4);
    traffic.random_stub(0, y[3], 1'b1);
    traffic.random_header(0);
    traffic.random_stub(0, y[4], 1'b1);
    // B opens with a misnumbered stub and has a one-stub candidate for each ID of y
    traffic.add_misnumbered(1, stray_stub(y[1], 1'b1), 6);
    foreach (y[i]) begin
      traffic.random_header(1);
      traffic.random_stub(1, y[i], 1'b1);
    end
    traffic.send_crossing(traffic.next_bx(), traffic.pick(-6, 6), 0, RANDOM_LAYOUT);
    check_crossing("misnumbered headers and stubs", 4, 0, 1, 0, 8);

    // A misnumbered fifth stub does not complete its candidate, and a fifth stub of the right number does,
    // with the first four.
    for (int i = 0; i < 5; i++) x[i] = traffic.next_stub_id();
    traffic.random_header(0);
    for (int i = 0; i < 4; i++) traffic.random_stub(0, x[i], 1'b0);
    traffic.add_misnumbered(0, stray_stub(traffic.next_stub_id(), 1'b1), 7);
    traffic.random_stub(0, traffic.next_stub_id(), 1'b1);
    traffic.random_header(0);
    traffic.random_stub(0, x[4], 1'b1);
    traffic.random_header(1);
    traffic.random_stub(1, x[2], 1'b1);
    traffic.random_header(1);
    traffic.random_stub(1, x[4], 1'b1);
    traffic.send_crossing(traffic.next_bx(), traffic.pick(-6, 6), 0, RANDOM_LAYOUT);
    check_crossing("misnumbered fifth stub", 2, 0, 1, 0, 2);

    // A misnumbered first header sets the frame's number, so the rest of the frame is ignored and its trailer
    // discards it.
    traffic.plain_frames(2);
    traffic.frame_words[0][0] = traffic.misnumbered(traffic.frame_words[0][0], 2);
    traffic.send_crossing(traffic.next_bx(), -4, 0, RANDOM_LAYOUT);
    traffic.plain_frames(2);
    traffic.send_crossing(traffic.next_bx(), 3, 0, RANDOM_LAYOUT);
    check_crossing("misnumbered first header", 2, 0, 1, 1, 6);

    // A trailer whose number or bx disagrees discards its frame, which never pairs: not with a trailer of the
    // same bx at the same edge (variants 0, 1, 4, 5), nor with a waiting frame of that bx (variants 2, 3).
    // Variant 5 is a frame of its trailer alone.
    for (int variant = 0; variant < 6; variant++) begin
      int stream = variant % 2;
      int bx = traffic.next_bx();
      int delay = variant == 2 || variant == 3 ? 6 : 0;
      traffic.plain_frames(2);
      if (variant == 5) traffic.frame_words[stream].delete();
      base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
      traffic.place_frame(stream, base + delay, bx, RANDOM_LAYOUT, variant < 4 ? 1 + variant : 0, variant < 4 ? 0 : 3);
      traffic.place_frame(1 - stream, base, bx, RANDOM_LAYOUT);
      traffic.last_reference = base + delay;
      traffic.plain_frames(2);
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-5, 5), 0, RANDOM_LAYOUT);
      check_crossing($sformatf("discarding trailer, variant %0d", variant), 2, 0, 1, 1, 1);
    end

    // A lost trailer joins the next frame to its own. That frame's words and trailer are errors, the trailer
    // discards both, and the stream is in step from the frame after.
    begin
      int bx = traffic.next_bx();
      int count;
      traffic.plain_frames(3);
      base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
      traffic.place_frame(0, base, bx, RANDOM_LAYOUT, 0, 0, 1);
      traffic.place_frame(1, base + 4, bx, RANDOM_LAYOUT);
      bx = traffic.next_bx();
      traffic.plain_frames(3);
      count = traffic.frame_words[0].size();
      traffic.place_frame(1, base + 26, bx, RANDOM_LAYOUT);
      traffic.place_frame(0, base + 30, bx, RANDOM_LAYOUT);
      bx = traffic.next_bx();
      traffic.plain_frames(4);
      traffic.last_reference = base + 30;
      traffic.send_at(bx, bx, base + 52, base + 48, RANDOM_LAYOUT);
      check_crossing("lost trailer", 4, 1, 1, 2, count + 1);
    end

    // B drops frame 101, and every stub of crossing 102 arrives while A's frame 101 waits. The frames of 102 are
    // partners by number all the same, whichever trailer of 102 comes first.
    for (int variant = 0; variant < 2; variant++) begin
      base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
      traffic.plain_frames(2);
      traffic.frame_words[1].delete();
      traffic.place_frame(0, base, 101, RANDOM_LAYOUT);
      for (int i = 0; i < 4; i++) shared[i] = traffic.next_stub_id();
      for (int i = 0; i < 4; i++) begin
        ids = '{shared[i], traffic.next_stub_id()};
        traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(0, 15), ids);
        ids = '{traffic.next_stub_id(), shared[(i + 1) % 4]};
        traffic.id_candidate(1, traffic.pick(0, 511), traffic.pick(0, 15), ids);
      end
      traffic.place_words(0, base + 1, 102);
      traffic.place_words(1, variant == 0 ? base - 3 : base + 1, 102);
      traffic.place_frame(0, variant == 0 ? base + 22 : base + 30, 102, EARLY_LAYOUT);
      traffic.place_frame(1, variant == 0 ? base + 30 : base + 20, 102, EARLY_LAYOUT);
      traffic.last_reference = base + 30;
      traffic.reference_history.push_back(base + 30);
      traffic.bx_serial = 102;
      check_crossing($sformatf("frame 101 lost on B, %s trailer of 102 first", variant == 0 ? "A" : "B"), 4, 1, 1, 1, 0);
    end

    // Eight crossings lost: A's frame eight crossings back waits with the number of both open frames, and is
    // the partner of B's until the first trailer of the new crossing discards it. The other stream sends two
    // candidates before that edge and two after it, and only the later two merge.
    for (int variant = 0; variant < 2; variant++) begin
      int bx = traffic.next_bx();
      int early = variant;
      int switch_slot;
      base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
      old_id = traffic.next_stub_id();
      ids = '{old_id, traffic.next_stub_id()};
      traffic.id_candidate(0, traffic.pick(64, 127), traffic.pick(0, 15), ids);
      traffic.place_frame(0, base, bx, EARLY_LAYOUT);
      bx = (bx + 8) % 4096;
      traffic.bx_serial = bx;
      for (int i = 0; i < 4; i++) shared[i] = traffic.next_stub_id();

      // B's first candidate also shares a stub with the waiting frame.
      switch_slot = base + 13 + variant;
      for (int stream = 0; stream < 2; stream++) begin
        for (int i = 0; i < 4; i++) begin
          if (stream == 0) ids = '{shared[i], traffic.next_stub_id()};
          else ids = i == 0 ? '{old_id, shared[0]} : '{shared[i]};
          traffic.id_candidate(stream, traffic.pick(64, 127), traffic.pick(0, 15), ids);
          if (stream != early && i == 1)
            traffic.place_words(stream, switch_slot - traffic.frame_words[stream].size(), bx);
        end
        if (stream == early) traffic.place_words(stream, base + 1, bx);
        else traffic.place_words(stream, switch_slot + 1, bx);
      end
      traffic.place_frame(early, switch_slot, bx, EARLY_LAYOUT);
      traffic.place_frame(1 - early, switch_slot + 7, bx, EARLY_LAYOUT);
      traffic.last_reference = switch_slot + 7;
      traffic.reference_history.push_back(switch_slot + 7);
      check_crossing($sformatf("eight crossings lost, %s trailer first", early == 0 ? "A" : "B"), 2, 0, 1, 1, 0);
    end
  endtask

  // contract and format errors
  task automatic run_errors();
    int pt_bins [$] = '{1};
    int format_counts [5] = '{2, 4, 5, 2, 0};
    int base;
    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);

    // format error sections
    for (int section = 0; section < 5; section++) begin
      int merges = section == 3 ? 7 : section == 4 ? 8 : 0;
      traffic.error_frames(section);
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-8, 8), 0, RANDOM_LAYOUT);
      wait_idle(0);
      traffic.expect_counts($sformatf("format section %0d", section), 1, 0, 0, format_counts[section],
                            merges > 2 * lanes ? merges - 2 * lanes : 0, -1);
      check_counters($sformatf("format section %0d", section));
    end

    // two errors, one edge
    base = traffic.first_free_both() + 5;
    traffic.put_slot(0, base, {1'b1, traffic.reserved_word()});
    traffic.put_slot(1, base, {1'b1, traffic.reserved_word()});
    traffic.plain_frames(1);
    traffic.send_crossing(traffic.next_bx(), 0, 0, RANDOM_LAYOUT);
    wait_idle(0);
    traffic.expect_counts("two errors at one edge", 1, 0, 0, 2, 0, 0);
    check_counters("two errors at one edge");

    // frames missing on one stream
    for (int k = 0; k < 6; k++) begin
      int bx = traffic.next_bx();
      traffic.plain_frames(2);
      if (k == 1 || k == 3) begin
        int stream = k == 1 ? 0 : 1;
        traffic.frame_words[1 - stream].delete();
        traffic.place_frame(stream, finder_traffic::max2(traffic.first_free(stream), traffic.last_reference + 8), bx,
                            RANDOM_LAYOUT);
        traffic.last_reference = traffic.last_trailer[stream];
      end else begin
        traffic.send_crossing(bx, traffic.pick(-10, 10), 0, RANDOM_LAYOUT);
      end
    end
    wait_idle(0);
    traffic.expect_counts("missing frames", 4, 2, 0, 0, 0, -1);
    check_counters("missing frames");

    // bx mismatches
    traffic.plain_frames(2);
    base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
    traffic.send_at(1002, 1003, base, base, RANDOM_LAYOUT);
    traffic.plain_frames(2);
    base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
    traffic.send_at(1000, 1001, base, base + 5, RANDOM_LAYOUT);
    traffic.plain_frames(2);
    traffic.send_crossing(traffic.next_bx(), 3, 0, RANDOM_LAYOUT);
    wait_idle(0);
    traffic.expect_counts("bx mismatch", 1, 4, 0, 0, 0, -1);
    check_counters("bx mismatch");

    // crossings 21 and 22 apart
    for (int gap = 21; gap <= 22; gap++) begin
      int bx = traffic.next_bx();
      traffic.plain_frames(2);
      base = finder_traffic::max2(traffic.first_free_both() + 12, traffic.last_reference + 22);
      traffic.send_at(bx, bx, base, base + 21, EARLY_LAYOUT);
      bx = traffic.next_bx();
      traffic.plain_frames(1);
      traffic.send_at(bx, bx, base + 21 + gap, base + 21 + gap, LATE_LAYOUT);
    end
    // trailers of one stream 12 apart
    for (int k = 0; k < 2; k++) begin
      int bx = traffic.next_bx();
      traffic.plain_frames(1);
      base = k == 0 ? finder_traffic::max2(traffic.first_free_both() + 8, traffic.last_reference + 22) : base + 12;
      traffic.send_at(bx, bx, base, base + 2, LATE_LAYOUT);
    end
    wait_idle(0);
    traffic.expect_counts("spacing", 4, 0, 2, 0, 0, -1);
    check_counters("spacing");

    // pairing outside the contract
    run_bare_trailers();
    run_dissolved_merges();
    run_double_trailers();
    run_frame_numbers();

    // FORMAT stops at 0xFFFF
    base = traffic.first_free_both() + 4;
    for (int i = 0; i < 32800; i++) begin
      traffic.put_slot(0, base + i, {1'b1, traffic.reserved_word()});
      traffic.put_slot(1, base + i, {1'b1, traffic.reserved_word()});
    end
    traffic.plain_frames(2);
    traffic.send_crossing(traffic.next_bx(), 0, 0, RANDOM_LAYOUT);
    wait_idle(0);
    traffic.expect_counts("saturation", 1, 0, 0, 65535, 0, -1);
    check_counters("saturation");
    apb_expect(COUNTER_ADDRESS + 16'(4 * FORMAT), 0);
  endtask

  // register map and transfers
  // APB reset in an access phase
  // The requester, reset by presetn like the completer, drops apb_psel and apb_penable from pclk edge A, while the
  // completer works normally up to edge A + 1 and may hold its answer from edge A to A + 1. Read data and error
  // must stay 0 in that cycle, since apb_pready is 0. The pin's fall is swept over the access cycles, in three
  // rounds at different phases of clk_core, so that some trial has the answer arrive at edge A whatever the
  // crossing's latency. A trial that completes first checks the completion instead.
  task automatic apb_reset_in_access(string what, logic [15:0] address, bit refused, logic [31:0] value);
    int ended = 0;
    int completed = 0;
    for (int round = 0; round < 3; round++) begin
      for (int fall = 0; fall < 8; fall++) begin
        int setup_edge;
        bit done;
        logic [31:0] data;
        bit error;
        done = 0;
        if (apb_completed != apb_posted) fail("bench: a transfer is posted during the APB reset trials");
        pclk_cycles(round);
        // setup phase, sampled at edge m
        @(posedge pclk);
        #2.0;
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = address;
        apb_pwdata = traffic.random64();
        setup_edge = pclk_edge + 1;
        // access phase from edge m + 1; presetn falls in the cycle after edge m + 1 + fall
        @(posedge pclk);
        #2.0;
        apb_penable = 1;
        for (int cycle = 0; cycle <= fall && !done; cycle++) begin
          if (cycle == fall) presetn = 0;
          #(PCLK_PERIOD * 0.75 - 2.0);
          done = apb_pready === 1'b1;
          data = apb_prdata;
          error = apb_pslverr === 1'b1;
          @(posedge pclk);
          #2.0;
        end
        if (presetn === 1'b1) begin
          // completed before the fall: the requester ends the transfer
          apb_psel = 0;
          apb_penable = 0;
          if (error !== refused || data !== (refused ? 32'd0 : value))
            fail($sformatf("%s: read of %h completed with %h and PSLVERR %b", what, address, data, error));
          completed++;
          pclk_cycles(4);
          continue;
        end
        // now 2 ns after edge A, with presetn low since the cycle before
        if (apb_fall_edge != setup_edge + 1 + fall)
          fail($sformatf("bench: %s: presetn fell before pclk edge %0d, not m + %0d", what, apb_fall_edge, fall + 1));
        if (done) begin
          // the answer came in the cycle before edge A, so the access completed at A
          if (error !== refused || data !== (refused ? 32'd0 : value))
            fail($sformatf("%s: read of %h completed at edge A with %h and PSLVERR %b", what, address, data, error));
          completed++;
        end else begin
          ended++;
        end
        apb_psel = 0;
        apb_penable = 0;
        for (int after = 1; after <= 2; after++) begin
          #(PCLK_PERIOD * 0.75 - 2.0);
          if (apb_pready !== 1'b0 || apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)
            fail($sformatf("%s: apb_pready %b, apb_prdata %h, apb_pslverr %b at pclk edge A + %0d, after the requester dropped the access at edge A (m + %0d)",
                           what, apb_pready, apb_prdata, apb_pslverr, after, fall + 1));
          @(posedge pclk);
          #2.0;
        end
        #(APB_RESET_NS - 3 * PCLK_PERIOD);
        presetn = 1;
        wait (pclk_edge >= apb_rise_edge + 3);
        pclk_cycles(10);
      end
    end
    $display("%s: %0d trials ended by the APB reset, %0d completed", what, ended, completed);
    if (ended == 0 || completed == 0) fail($sformatf("bench: %s: the trials did not span the answer's arrival", what));
  endtask

  // the requester drops a read of DET_FLOOR whose answer the completer holds
  task automatic run_apb_reset_read();
    write_det_floor(32'h1357_9BDF);
    apb_reset_in_access("APB reset, read held", DET_FLOOR_ADDRESS, 0, 32'h1357_9BDF);
    apb_expect(DET_FLOOR_ADDRESS, 32'h1357_9BDF);
    write_det_floor(1);
  endtask

  // the same with a refused read of an unmapped address, whose error the completer holds
  task automatic run_apb_reset_error();
    logic [31:0] data;
    apb_reset_in_access("APB reset, error held", 16'h000C, 1, 32'd0);
    apb_read(16'h000C, data, 1);
  endtask

  task automatic run_apb();
    int          pt_bins [$] = '{1};
    logic [31:0] value;
    logic [15:0] unmapped [$] = '{16'h000C, 16'h0028, 16'h002C, 16'h0040, 16'h0100, 16'h1000, 16'h3FFC, 16'h6000, 16'h7FFC,
                                  16'h8000, 16'hC000, 16'hFFFC};
    logic [15:0] misaligned [$] = '{16'h0001, 16'h0009, 16'h000A, 16'h0013, 16'h4002, 16'h4401, 16'h5003, 16'h53FE};
    logic [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000, 32'h8000_0001};
    int          entries [$] = '{0, 1, 128, 254, 255};
    int          tickets [$];

    // reset values
    apb_expect(ID_ADDRESS, ID_VALUE);
    apb_expect(CONFIG_ADDRESS, 32'(lanes));
    apb_expect(DET_FLOOR_ADDRESS, 32'd1);
    for (int i = 0; i < 6; i++) apb_expect(COUNTER_ADDRESS + 16'(4 * i), 0);

    // DET_FLOOR holds all 32 bits
    foreach (patterns[i]) begin
      write_det_floor(patterns[i]);
      apb_expect(DET_FLOOR_ADDRESS, patterns[i]);
    end
    write_det_floor(1);

    // every lane keeps its own copy
    for (int lane = 0; lane < lanes; lane++) begin
      foreach (entries[i]) begin
        table_write(GEOMETRY, lane, entries[i], traffic.random64());
        table_write(WEIGHT, lane, entries[i], traffic.random64());
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      foreach (entries[i]) begin
        table_check(GEOMETRY, lane, entries[i]);
        table_check(WEIGHT, lane, entries[i]);
      end
    end

    // unmapped, misaligned, lanes beyond LANES, writes of read-only registers
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1);
      apb_write(unmapped[i], traffic.random64(), 1);
    end
    foreach (misaligned[i]) begin
      apb_read(misaligned[i], value, 1);
      apb_write(misaligned[i], traffic.random64(), 1);
    end
    for (int lane = lanes; lane < 4; lane++) begin
      apb_read(finder_traffic::table_address(GEOMETRY, lane, 0), value, 1);
      apb_write(finder_traffic::table_address(GEOMETRY, lane, 5), traffic.random64(), 1);
      apb_read(finder_traffic::table_address(WEIGHT, lane, 255), value, 1);
      apb_write(finder_traffic::table_address(WEIGHT, lane, 7), traffic.random64(), 1);
    end
    apb_write(ID_ADDRESS, 32'h1234_5678, 1);
    apb_write(CONFIG_ADDRESS, 32'h7, 1);

    // none of them had an effect
    apb_expect(ID_ADDRESS, ID_VALUE);
    apb_expect(CONFIG_ADDRESS, 32'(lanes));
    apb_expect(DET_FLOOR_ADDRESS, 32'd1);
    for (int lane = 0; lane < lanes; lane++) begin
      foreach (entries[i]) begin
        table_check(GEOMETRY, lane, entries[i]);
        table_check(WEIGHT, lane, entries[i]);
      end
    end

    // counters after traffic, then cleared
    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
    for (int k = 0; k < 6; k++) begin
      traffic.plain_frames(traffic.pick(1, 8));
      if (k == 2) traffic.add_word(0, traffic.reserved_word());
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-21, 21), 0, RANDOM_LAYOUT);
    end
    wait_idle(0);
    check_counters("apb counters");
    for (int i = 0; i < 6; i++) apb_expect(COUNTER_ADDRESS + 16'(4 * i), 0);

    // Entries in use only get the value they hold, so the refits stay determined.
    for (int k = 0; k < 40; k++) begin
      traffic.plain_frames(traffic.pick(1, 6));
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-21, 21), traffic.pick(0, 5), RANDOM_LAYOUT);
    end
    while (traffic.drive_count < traffic.last_reference) begin
      int lane = traffic.pick(0, lanes - 1);
      int entry = traffic.pick(0, 23);
      case (traffic.pick(0, 4))
        0: table_write(GEOMETRY, lane, entry, traffic.shadow_value[GEOMETRY][lane][entry]);
        1: table_write(GEOMETRY, lane, traffic.pick(100, 255), traffic.random64());
        2: table_write(WEIGHT, lane, finder_traffic::weight_entry(traffic.pick(0, 3), traffic.pick(0, 511) & ~9'h40,
                                                                traffic.pick(0, 7)), traffic.random64());
        3: table_check(GEOMETRY, lane, entry);
        default: table_check(WEIGHT, lane, finder_traffic::weight_entry(traffic.pick(0, 3), 64, traffic.pick(0, 7)));
      endcase
    end
    wait_idle(0);
    check_counters("table traffic");
    for (int lane = 0; lane < lanes; lane++)
      for (int entry = 100; entry < 256; entry += 17) table_check(GEOMETRY, lane, entry);

    // back-to-back transfers
    tickets.push_back(apb_post(DET_FLOOR_ADDRESS, 1, 32'h0000_0777));
    tickets.push_back(apb_post(DET_FLOOR_ADDRESS, 0, 0));
    tickets.push_back(apb_post(finder_traffic::table_address(WEIGHT, lanes - 1, 200), 1, 32'h1357_9BDF));
    tickets.push_back(apb_post(finder_traffic::table_address(WEIGHT, lanes - 1, 200), 0, 0));
    tickets.push_back(apb_post(16'h0030, 0, 0));
    tickets.push_back(apb_post(ID_ADDRESS, 0, 0));
    wait (apb_completed > tickets[5]);
    if (apb_result_error[tickets[0]] || apb_result_error[tickets[1]] || apb_result_data[tickets[1]] !== 32'h777)
      fail("back-to-back write and read of DET_FLOOR");
    if (apb_result_error[tickets[2]] || apb_result_error[tickets[3]] || apb_result_data[tickets[3]] !== 32'h1357_9BDF)
      fail("back-to-back write and read of a weight entry");
    if (!apb_result_error[tickets[4]] || apb_result_data[tickets[5]] !== ID_VALUE || apb_result_error[tickets[5]])
      fail("back-to-back error and read");
    model.det_floor = 32'h777;
    traffic.table_written(WEIGHT, lanes - 1, 200, 32'h1357_9BDF);
    write_det_floor(1);

    // APB resets in an access phase
    run_apb_reset_read();
    run_apb_reset_error();
  endtask

  // traffic for the reset runs
  task automatic queue_traffic(int crossings);
    for (int k = 0; k < crossings; k++) begin
      traffic.plain_frames(traffic.pick(1, 5));
      traffic.send_crossing(traffic.next_bx(), traffic.pick(-21, 21), traffic.pick(0, 12), RANDOM_LAYOUT);
    end
  endtask

  // time of a pclk edge, counted as pclk_edge counts them
  function automatic real pclk_edge_time(int edge_number);
    return PCLK_FIRST_RISE + PCLK_PERIOD * (edge_number - 1);
  endfunction

  // first slot from two on whose falling edge of clk_core lies the given time after a pclk edge
  function automatic int slot_after_pclk_edge(real delay);
    int  best = traffic.drive_count + 2;
    real best_miss = PCLK_PERIOD;
    for (int slot = traffic.drive_count + 2; slot < traffic.drive_count + 40; slot++) begin
      real phase = (slot + 1) * core_period - PCLK_FIRST_RISE;
      real miss;
      phase -= PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
      miss = phase > delay ? phase - delay : delay - phase;
      if (miss < best_miss) begin
        best = slot;
        best_miss = miss;
      end
    end
    return best;
  endfunction

  // first pclk edge from the given one on that comes the given time after a falling edge of clk_core
  function automatic int pclk_edge_at_core_phase(int from, real delay);
    for (int edge_number = from; edge_number < from + 40; edge_number++) begin
      real phase = pclk_edge_time(edge_number);
      phase -= delay + core_period * $floor((phase - delay) / core_period);
      if (phase < core_period / 16 || phase > core_period * 15 / 16) return edge_number;
    end
    fail($sformatf("bench: no pclk edge comes %0.3f ns after a falling edge of clk_core", delay));
    return from;
  endfunction

  // the pclk edges A and R of a core reset whose pin falls after pclk edge since
  task automatic await_core_release(int since);
    wait (core_fall_edge > since);
    wait (core_rise_edge != (1 << 30));
  endtask

  task automatic await_apb_release(int since);
    wait (apb_fall_edge > since);
    wait (apb_rise_edge != (1 << 30));
  endtask

  function automatic void expect_result(int ticket, string where, bit error, logic [31:0] data);
    if (apb_result_error[ticket] !== error || (!error && apb_result_data[ticket] !== data))
      fail($sformatf("%s: PSLVERR %b data %h, expected PSLVERR %b data %h", where, apb_result_error[ticket],
                     apb_result_data[ticket], error, data));
  endfunction

  // every table entry of every lane, loaded and then read back
  task automatic load_every_entry();
    for (int lane = 0; lane < lanes; lane++)
      for (int table_index = 0; table_index < 2; table_index++)
        for (int entry = 0; entry < 256; entry++)
          if (!traffic.shadow_known[table_index][lane][entry] || traffic.shadow_either[table_index][lane][entry])
            table_write(table_index, lane, entry, traffic.random64());
  endtask

  task automatic check_every_entry();
    for (int lane = 0; lane < lanes; lane++)
      for (int table_index = 0; table_index < 2; table_index++)
        for (int entry = 0; entry < 256; entry++) table_check(table_index, lane, entry);
  endtask

  // resets in mid-traffic, of the minimum lengths
  task automatic run_resets();
    int          pt_bins [$] = '{1};
    int          trailer_offsets [4] = '{4, 2, 1, 0};
    int          ticket;
    int          since;

    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
    for (int entry = 200; entry < 250; entry++) table_write_all(GEOMETRY, entry, traffic.random64());
    write_det_floor(32'h55);

    // Core reset with the later trailer of a crossing at edge A + 4, A + 2, A + 1 or A. A crossing formed at
    // A or A + 1 has no lasting effect.
    foreach (trailer_offsets[k]) begin
      queue_traffic(10);
      begin
        int trailer = traffic.reference_history[traffic.reference_history.size() - 6];
        traffic.plan_core_reset(trailer - trailer_offsets[k], CORE_RESET_CYCLES);
      end
      wait_idle(0);
      apb_expect(DET_FLOOR_ADDRESS, 32'd1);
      check_counters($sformatf("core reset, a crossing's later trailer at edge A + %0d", trailer_offsets[k]));
      write_det_floor(32'h55);
    end

    // The pin is first sampled low just before a crossing's words or at its first or second word. The words
    // due at A + 1 and A + 2 are still sent, the rest are 0. A slot near a pclk edge would be deferred and
    // miss a word, so the next choice is taken.
    for (int word = 0; word < 2; word++) begin
      int choices [3];
      int reference;
      if (word == 0) choices = '{44, 43, 45};
      else choices = '{45, 44, 43};
      queue_traffic(6);
      reference = traffic.reference_history[traffic.reference_history.size() - 4];
      foreach (choices[k]) begin
        if (!near_pclk_edge((reference + choices[k] + 1) * core_period)) begin
          traffic.plan_core_reset(reference + choices[k], CORE_RESET_CYCLES);
          break;
        end
      end
      wait_idle(0);
      if (words_after_fall != 2)
        fail($sformatf("bench: the core reset at edge %0d met %0d words at edges A + 1 and A + 2 of the crossing at %0d",
                       core_fall_sample, words_after_fall, reference));
      check_counters($sformatf("core reset at word %0d of a crossing", word));
    end

    // APB reset in each phase of a transfer: idle, setup, access and the completing cycle. A transfer held
    // through the reset is served after it, from edge R + 2.
    write_det_floor(32'h66);
    queue_traffic(40);
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] value = 32'h6600 + phase;
      since = pclk_edge;
      case (phase)
        0: begin
          @(posedge pclk);
          #3.0;
          reset_apb();
        end
        1, 2: begin
          ticket = apb_post(DET_FLOOR_ADDRESS, 1, value);
          wait (apb_phase == phase);
          #(phase == 1 ? 2.0 : 13.0);
          reset_apb();
          wait (apb_completed > ticket);
          expect_result(ticket, $sformatf("a write held through an APB reset in phase %0d", phase), 0, 0);
          if (apb_result_end[ticket] > apb_fall_edge + 1 && apb_result_end[ticket] <= apb_rise_edge + 2)
            fail($sformatf("a write held through an APB reset ended at pclk edge A + %0d",
                           apb_result_end[ticket] - apb_fall_edge));
          model.det_floor = value;
        end
        default: begin
          ticket = apb_post(DET_FLOOR_ADDRESS, 0, 0);
          @(apb_completing);
          #0.5;
          reset_apb();
          expect_result(ticket, "a read completing as the APB reset falls", 0, model.det_floor);
          if (apb_result_end[ticket] != apb_fall_edge)
            fail($sformatf("bench: the read ended at pclk edge A + %0d, not at A", apb_result_end[ticket] - apb_fall_edge));
        end
      endcase
      await_apb_release(since);
      if (phase == 0 || phase == 3) begin
        apb_post_at(apb_rise_edge + 2, DET_FLOOR_ADDRESS, 0, 0, ticket);
        wait (apb_completed > ticket);
        expect_result(ticket, "a read whose setup is sampled at edge R + 2 of an APB reset", 0, model.det_floor);
      end
    end

    // APB reset, transfer given up and the entry read at once, the read presented during the reset
    begin
      int read;
      apb_abandon = 1;
      ticket = apb_post(finder_traffic::table_address(GEOMETRY, lanes - 1, 201), 1, 32'hCAFE_0002);
      wait (apb_phase == 2);
      #3.0;
      fork
        reset_apb();
      join_none
      wait (apb_completed > ticket);
      apb_abandon = 0;
      if (!apb_result_dropped[ticket]) fail("bench: the transfer to give up ended before the APB reset");
      traffic.table_undecided(GEOMETRY, lanes - 1, 201, 32'hCAFE_0002);
      read = apb_post(finder_traffic::table_address(GEOMETRY, lanes - 1, 201), 0, 0, 1);
      wait (apb_completed > read);
      if (apb_result_error[read]) fail("a read held through the APB reset got PSLVERR");
      traffic.table_read(GEOMETRY, lanes - 1, 201, apb_result_data[read]);
    end
    wait_idle(0);
    apb_expect(DET_FLOOR_ADDRESS, model.det_floor);
    check_counters("APB reset alone");

    // Core reset in each phase of a transfer, and an access at the first edges after it. Accesses are refused
    // from pclk edge A + 3 to R + 2, the monitor checks each cycle, and registers and counters are reset.
    queue_traffic(40);
    for (int phase = 0; phase < 4; phase++) begin
      int          entry = 240 + phase;
      logic [31:0] value = {16'hBEEF, 16'(phase)};
      logic [31:0] old_value = traffic.shadow_value[GEOMETRY][0][entry];
      logic [15:0] address = finder_traffic::table_address(GEOMETRY, 0, entry);
      write_det_floor(32'h77);
      since = pclk_edge;
      case (phase)
        0: begin
          @(posedge pclk);
          #4.0;
          reset_core();
        end
        // The request is raised at the setup edge, after the core has taken its reset, so it is never
        // performed.
        1: begin
          ticket = apb_post(address, 1, value);
          wait (apb_phase == 1);
          reset_core();
          wait (apb_completed > ticket);
          expect_result(ticket, "a write whose setup met the core reset", 1, 0);
          if (apb_result_end[ticket] != core_fall_edge + 3)
            fail($sformatf("a write whose setup met the core reset ended at pclk edge A + %0d",
                           apb_result_end[ticket] - core_fall_edge));
        end
        // a write that may wait for its lane
        2: begin
          ticket = apb_post(address, 1, value);
          wait (apb_phase == 2);
          #7.0;
          reset_core();
          wait (apb_completed > ticket);
          if (apb_result_error[ticket]) traffic.table_undecided(GEOMETRY, 0, entry, value);
          else traffic.table_written(GEOMETRY, 0, entry, value);
        end
        default: begin
          ticket = apb_post(address, 0, 0);
          @(apb_completing);
          reset_core();
          wait (apb_completed > ticket);
          expect_result(ticket, "a read completing as the core reset falls", 0, old_value);
        end
      endcase
      await_core_release(since);
      if (phase == 0 || phase == 3) begin
        apb_post_at(core_rise_edge + 1, DET_FLOOR_ADDRESS, 0, 0, ticket);
        wait (apb_completed > ticket);
        expect_result(ticket, "a read whose setup is sampled at edge R + 1 of a core reset", 1, 0);
        if (apb_result_end[ticket] != apb_result_start[ticket])
          fail("a read refused after a core reset did not end in its first access cycle");
      end else begin
        apb_post_at(core_rise_edge + 2, DET_FLOOR_ADDRESS, 0, 0, ticket);
        wait (apb_completed > ticket);
        expect_result(ticket, "a read whose setup is sampled at edge R + 2 of a core reset", 0, 32'd1);
      end
      table_check(GEOMETRY, 0, entry);
      if (phase == 1 && traffic.shadow_value[GEOMETRY][0][entry] !== old_value) fail("a refused write changed its entry");
    end
    wait_idle(0);
    apb_expect(DET_FLOOR_ADDRESS, 32'd1);
    check_counters("core reset in each phase");

    // accesses during a longer core reset
    begin
      logic [31:0] old_value = traffic.shadow_value[GEOMETRY][0][220];
      int          write;
      int          read;
      since = pclk_edge;
      traffic.plan_core_reset(traffic.drive_count + 2, 120);
      wait (core_fall_edge > since);
      pclk_cycles(4);
      write = apb_post(finder_traffic::table_address(GEOMETRY, 0, 220), 1, 32'hD00D_0001);
      read = apb_post(ID_ADDRESS, 0, 0);
      wait (apb_completed > read);
      expect_result(write, "a write during the core reset", 1, 0);
      expect_result(read, "a read during the core reset", 1, 0);
      if (apb_result_end[write] != apb_result_start[write] || apb_result_end[read] != apb_result_start[read])
        fail("an access during the core reset did not end in its first access cycle");
      await_core_release(since);
      wait (pclk_edge == core_rise_edge + 1);
      table_check(GEOMETRY, 0, 220);
      if (traffic.shadow_value[GEOMETRY][0][220] !== old_value) fail("a refused write changed its entry");
    end
    wait_idle(0);
    check_counters("accesses during a core reset");

    // Core reset in the last cycles of a read. A read that completes has its data, also when the core took its
    // reset after answering and before the pclk side completed the read. Each pass starts its reads at one phase
    // of clk_core against pclk, a quarter period from the pass before, so the pin falls in quarter steps from
    // the setup phase to the end of the read, and some acknowledge reaches the pclk side at edge A + 2.
    begin
      real start_time;
      int  length;
      int  answered = 0;
      for (int quarter = 0; quarter < 4; quarter++) begin
        real delay = (quarter + 0.5) * core_period / 4;
        apb_post_at(pclk_edge_at_core_phase(pclk_edge + 2, delay), ID_ADDRESS, 0, 0, ticket);
        wait (apb_phase == 1);
        start_time = $realtime;
        wait (apb_completed > ticket);
        length = int'((pclk_edge_time(apb_result_end[ticket]) - start_time) / core_period);
        for (int offset = 0; offset <= length + 1; offset++) begin
          apb_post_at(pclk_edge_at_core_phase(pclk_edge + 2, delay), ID_ADDRESS, 0, 0, ticket);
          wait (apb_phase == 1);
          traffic.plan_core_reset(traffic.drive_count + offset, CORE_RESET_CYCLES);
          wait (apb_completed > ticket);
          if (apb_result_error[ticket] ? apb_result_data[ticket] !== 32'd0 : apb_result_data[ticket] !== ID_VALUE)
            fail($sformatf("a read met by a core reset %0d cycles after its setup, quarter %0d: PSLVERR %b, data %h",
                           offset, quarter, apb_result_error[ticket], apb_result_data[ticket]));
          if (!apb_result_error[ticket] && pclk_edge_time(apb_result_end[ticket] - 1) > core_fall_time + 3 * core_period)
            answered++;
          while (traffic.core_reset_plan.size() != 0) @(negedge clk_core);
          pclk_cycles(4);
        end
      end
      $display("core reset in a read: %0d reads completed after the core had taken its reset", answered);
      if (answered == 0) fail("bench: no read completed after the core had taken its reset");
    end
    check_counters("core reset in a read");

    // A request raised at pclk edge A + 1, before the pclk side knows of the core reset, is refused at A + 3
    // and never performed, whatever the phase of the pin against pclk.
    for (int step = 0; step < 10; step++) begin
      int          entry = 244 + step % 5;
      logic [31:0] value = 32'hACE0_0000 + step;
      logic [31:0] old_value = traffic.shadow_value[GEOMETRY][0][entry];
      bit          to_table = step % 2 == 1;
      write_det_floor(32'h88);
      since = pclk_edge;
      traffic.plan_core_reset(slot_after_pclk_edge(0.5 + step), CORE_RESET_CYCLES);
      wait (core_fall_edge > since);
      ticket = apb_post(to_table ? finder_traffic::table_address(GEOMETRY, 0, entry) : DET_FLOOR_ADDRESS, 1, value);
      wait (apb_completed > ticket);
      expect_result(ticket, $sformatf("a write raised at pclk edge A + 1, step %0d", step), 1, 0);
      if (apb_result_end[ticket] != core_fall_edge + 3)
        fail($sformatf("a write raised at pclk edge A + 1 ended at A + %0d", apb_result_end[ticket] - core_fall_edge));
      await_core_release(since);
      pclk_cycles(3);
      if (to_table) begin
        table_check(GEOMETRY, 0, entry);
        if (traffic.shadow_value[GEOMETRY][0][entry] !== old_value) fail("a write refused at a core reset was performed");
      end else begin
        apb_expect(DET_FLOOR_ADDRESS, 32'd1);
      end
    end

    // both resets together, with a write held through them
    write_det_floor(32'h99);
    queue_traffic(12);
    repeat (100) @(negedge clk_core);
    begin
      int read;
      since = pclk_edge;
      ticket = apb_post(finder_traffic::table_address(GEOMETRY, 0, 230), 1, 32'hF00D_0001);
      wait (apb_phase == 2);
      #3.0;
      reset_core();
      reset_apb();
      read = apb_post(DET_FLOOR_ADDRESS, 0, 0);
      wait (apb_completed > read);
      if (apb_result_error[ticket]) traffic.table_undecided(GEOMETRY, 0, 230, 32'hF00D_0001);
      else traffic.table_written(GEOMETRY, 0, 230, 32'hF00D_0001);
      expect_result(read, "DET_FLOOR right after both resets", 0, 32'd1);
      table_check(GEOMETRY, 0, 230);
      for (int lane = 0; lane < lanes; lane++) table_check(GEOMETRY, lane, 3);
    end
    wait_idle(0);
    check_counters("both resets");

    // A table write waits for its lane while refits read the same table, presetn falls, the requester gives the
    // write up and presents another one during the reset. The waiting entry may hold its old or new value and
    // never the other transfer's, which is served after the reset.
    begin
      real delays [12] = '{1.5, 3.0, 6.5, 8.0, 11.0, 13.0, 16.5, 18.0, 21.0, 23.0, 26.5, 28.0};
      int  workload_bins [$] = '{7};
      int  base;
      load_tables(32, -600, 600, 200, 256, 4095, workload_bins, 0);
      load_every_entry();
      base = finder_traffic::max2(traffic.first_free_both() + 30, traffic.last_reference + 22);
      for (int k = 0; k < 40; k++) begin
        int bx = traffic.next_bx();
        traffic.workload_frames(2 * lanes);
        traffic.send_at(bx, bx, base + 22 * k, base + 22 * k + 3, LATE_LAYOUT);
      end
      while (traffic.drive_count < base) @(negedge clk_core);
      foreach (delays[trial]) begin
        int          table_index = trial % 2;
        int          lane = (trial / 2) % lanes;
        int          entry = 100 + trial;
        int          other = 160 + trial;
        logic [31:0] value = traffic.random64();
        logic [31:0] other_value = traffic.random64();
        int          second;
        since = pclk_edge;
        apb_abandon = 1;
        ticket = apb_post(finder_traffic::table_address(table_index, lane, entry), 1, value);
        wait (apb_phase == 2);
        #(delays[trial]);
        fork
          reset_apb();
        join_none
        wait (apb_completed > ticket);
        apb_abandon = 0;
        if (apb_result_dropped[ticket]) traffic.table_undecided(table_index, lane, entry, value);
        else traffic.table_written(table_index, lane, entry, value);
        second = apb_post(finder_traffic::table_address(table_index, lane, other), 1, other_value, 1);
        wait (apb_completed > second);
        if (apb_result_start[second] > apb_fall_edge + 4) fail("bench: the second transfer came after the APB reset");
        expect_result(second, "a write presented during the APB reset", 0, 0);
        traffic.table_written(table_index, lane, other, other_value);
      end
      wait_idle(0);
      check_every_entry();
      check_counters("APB reset with a write waiting for its lane");
    end
  endtask

  // release between two trailers
  task automatic run_between();
    int pt_bins [$] = '{1};
    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
    for (int variant = 0; variant < 6; variant++) begin
      int skew = variant < 3 ? -10 : 10;
      int first_trailer;
      int release_slot;
      queue_traffic(3);
      traffic.plain_frames(3);
      traffic.send_crossing(traffic.next_bx(), skew, 4, RANDOM_LAYOUT);
      first_trailer = traffic.last_reference - 10;
      // The earlier trailer lands at the second, third or fourth edge after the release.
      release_slot = first_trailer - 1 - variant % 3;
      traffic.plan_core_reset(release_slot - CORE_RESET_CYCLES, CORE_RESET_CYCLES);
      queue_traffic(4);
      wait_idle(0);
      check_counters($sformatf("release between trailers, variant %0d", variant));
    end
  endtask

  // empty crossing on the bank of a full one
  task automatic run_empty();
    int pt_bins [$] = '{1};
    int groups = 5;
    int pts [4];
    int reference;

    load_tables(24, -2000, 2000, 500, 100, 3000, pt_bins, 0);
    reference = traffic.first_free_both() + 30;
    seen_words.delete();

    // Crossing n is full, n + 1 ordinary and n + 2 has its two trailers alone, 22 cycles apart. Groups alternate in
    // parity, so that crossing n meets each ranker bank.
    for (int group = 0; group < groups; group++) begin
      // The early stream's frame of n + 1 completes a candidate every second cycle against the stub reads of n, in
      // both phases and from each stream. Swapping the streams takes one longer gap.
      int early = group < 3 ? 0 : 1;
      int phase = group % 2;
      if (group == 3) reference += 3;
      for (int step = 0; step < 3; step++) begin
        int bx = traffic.next_bx();
        int ids [$];
        if (step == 0 && group == 0) begin
          pts[0] = traffic.pick(300, 511);
          for (int i = 1; i < 4; i++) pts[i] = pts[i - 1] - traffic.pick(1, 50);
          for (int i = 0; i < 4; i++) begin
            ids = '{traffic.next_stub_id(), traffic.next_stub_id()};
            traffic.id_candidate(i == 0 || i == 3 ? 0 : 1, pts[i], traffic.pick(0, 15), ids);
          end
        end else if (step == 0) begin
          traffic.plain_frames(2 * lanes);
        end else if (step == 1) begin
          traffic.dense_frames(2);
          traffic.place_words(early, traffic.first_free(early) + 1 - phase, bx);
          traffic.place_words(1 - early, traffic.first_free(1 - early), bx);
        end
        if (early == 0) traffic.send_at(bx, bx, reference - 3, reference, EARLY_LAYOUT);
        else traffic.send_at(bx, bx, reference, reference - 3, EARLY_LAYOUT);
        if (group == 0 && step == 0) measure_from = reference;
        reference += 22;
      end
    end
    measure_to = traffic.last_reference;
    wait_idle(0);

    // words of the full and the empty crossings
    if (seen_words.size() != 12 * groups) begin
      fail($sformatf("empty crossings: %0d words sent, expected %0d", seen_words.size(), 12 * groups));
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (seen_words[i][8:0] !== 9'(pts[i]) || seen_words[i][39] !== 1'b0)
          fail($sformatf("empty crossings: word %0d of the first full crossing is %h, expected unmerged pt %0d", i,
                         seen_words[i], pts[i]));
        for (int group = 0; group < groups; group++) begin
          if (group > 0 && seen_words[12 * group + i][39] !== 1'b1)
            fail($sformatf("empty crossings: word %0d of full crossing %0d is %h, expected a merge", i, group,
                           seen_words[12 * group + i]));
          if (seen_words[12 * group + 8 + i] !== 64'd0)
            fail($sformatf("empty crossings: word %0d of empty crossing %0d is %h", i, group, seen_words[12 * group + 8 + i]));
        end
      end
    end
    if (latency_min != 44 || latency_max != 44)
      fail($sformatf("empty crossings: first words %0d to %0d cycles after the reference", latency_min, latency_max));
    $display("empty crossings: %0d words, first words %0d to %0d cycles after the reference", seen_words.size(),
             latency_min, latency_max);
    traffic.expect_counts("empty crossings", 3 * groups, 0, 0, 0, 0, -1);
    check_counters("empty crossings");
  endtask

  // startup
  initial begin
    automatic int seed = 1;
    logic [31:0]  data;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(3);
    traffic = new(model, seed);

    // both resets from power-up, of the minimum lengths in the reset run
    if (test_name == "resets") begin
      traffic.core_reset_plan[CORE_RESET_CYCLES - 1] = 1;
      #(APB_RESET_NS);
    end else begin
      traffic.core_reset_plan[40] = 1;
      repeat (6) @(negedge pclk);
    end
    presetn = 1;
    pclk_cycles(4);

    apb_expect(ID_ADDRESS, ID_VALUE);
    apb_read(CONFIG_ADDRESS, data, 0);
    lanes = data[2:0];
    if (data[31:3] !== 0 || lanes < 2 || lanes > 4) begin
      fail($sformatf("CONFIG reads %h", data));
      finish_run();
    end
    model.lanes = lanes;
    traffic.lanes = lanes;

    // Each stream is ignored up to its first trailer after the reset.
    traffic.place_frame(0, traffic.first_free(0) + 1, 0, EARLY_LAYOUT);
    traffic.place_frame(1, traffic.first_free(1) + 1, 0, EARLY_LAYOUT);
    $display("run %s, seed %0d, %0d lanes, clk_core period %0.3f ns", test_name, seed, lanes, core_period);

    case (test_name)
      "workload": run_workload();
      "random": run_random(seed);
      "skew": run_skew();
      "last": run_last();
      "degenerate": run_degenerate();
      "overflow": run_overflow();
      "errors": run_errors();
      "apb": run_apb();
      "resets": run_resets();
      "between": run_between();
      "empty": run_empty();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_idle(20);
    check_counters("end of run");
    finish_run();
  end

endmodule
