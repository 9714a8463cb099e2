module power_activity #(
  parameter LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  // A gate latches enable and test_enable while its clock is low, so their values just
  // before a rising edge of clk_core decide whether that edge reaches the gated clock.
  `define GATE_OPEN(gate) (gate.enable | gate.test_enable)

  overlap_refit_checks #(.LANES(LANES)) checks ();

  wire clk = checks.bench.dut.clk_core;
  wire run = checks.bench.dut.rst_n === 1'b1;

  // finders
  for (genvar side = 0; side < 2; side++) begin : g_finder
    localparam string UNIT = side == 0 ? "u_finder_a" : "u_finder_b";

    logic         in_valid;
    logic         header_accept;
    logic         stub_store;
    logic         completes;
    logic         open_bank;
    logic         clear_0;
    logic         clear_1;
    logic         capture;
    logic [1:0]   position;
    logic [71:0]  word;
    logic [255:0] slot;
    logic [847:0] bank_0;
    logic [847:0] bank_1;
    logic [79:0]  valid;
    logic [335:0] crossing;
    logic [5:0]   write_address;
    logic [2:0]   number;
    logic [3:0]   slot_open;
    logic         table_open_0;
    logic         table_open_1;
    logic         record_open;

    if (side == 0) begin : g_a
      assign in_valid = checks.bench.dut.u_finder_a.in_valid;
      assign header_accept = checks.bench.dut.u_finder_a.header_accept;
      assign stub_store = checks.bench.dut.u_finder_a.stub_store;
      assign completes = checks.bench.dut.u_finder_a.completes;
      assign open_bank = checks.bench.dut.u_finder_a.open_bank;
      assign clear_0 = checks.bench.dut.u_finder_a.clear_0;
      assign clear_1 = checks.bench.dut.u_finder_a.clear_1;
      assign capture = checks.bench.dut.u_finder_a.capture;
      assign position = checks.bench.dut.u_finder_a.position[1:0];
      assign word = {checks.bench.dut.u_finder_a.word, checks.bench.dut.u_finder_a.number_match,
                     checks.bench.dut.u_finder_a.trailer_match};
      assign slot = checks.bench.dut.u_finder_a.slot;
      assign bank_0 = {checks.bench.dut.u_finder_a.ids_0, checks.bench.dut.u_finder_a.headers_0,
                       checks.bench.dut.u_finder_a.counts_0};
      assign bank_1 = {checks.bench.dut.u_finder_a.ids_1, checks.bench.dut.u_finder_a.headers_1,
                       checks.bench.dut.u_finder_a.counts_1};
      assign valid = {checks.bench.dut.u_finder_a.id_valid_0, checks.bench.dut.u_finder_a.id_valid_1,
                      checks.bench.dut.u_finder_a.complete_0, checks.bench.dut.u_finder_a.complete_1};
      assign crossing = {checks.bench.dut.u_finder_a.crossing_headers, checks.bench.dut.u_finder_a.crossing_counts};
      assign write_address = checks.bench.dut.u_finder_a.write_address;
      assign number = checks.bench.dut.u_finder_a.number;
      assign table_open_0 = `GATE_OPEN(checks.bench.dut.u_finder_a.u_table_gate_0);
      assign table_open_1 = `GATE_OPEN(checks.bench.dut.u_finder_a.u_table_gate_1);
      assign record_open = `GATE_OPEN(checks.bench.dut.u_finder_a.u_record_gate);

      for (genvar index = 0; index < 4; index++) begin : g_slot
        assign slot_open[index] = `GATE_OPEN(checks.bench.dut.u_finder_a.g_slot[index].u_clock_gate);
      end
    end else begin : g_b
      assign in_valid = checks.bench.dut.u_finder_b.in_valid;
      assign header_accept = checks.bench.dut.u_finder_b.header_accept;
      assign stub_store = checks.bench.dut.u_finder_b.stub_store;
      assign completes = checks.bench.dut.u_finder_b.completes;
      assign open_bank = checks.bench.dut.u_finder_b.open_bank;
      assign clear_0 = checks.bench.dut.u_finder_b.clear_0;
      assign clear_1 = checks.bench.dut.u_finder_b.clear_1;
      assign capture = checks.bench.dut.u_finder_b.capture;
      assign position = checks.bench.dut.u_finder_b.position[1:0];
      assign word = {checks.bench.dut.u_finder_b.word, checks.bench.dut.u_finder_b.number_match,
                     checks.bench.dut.u_finder_b.trailer_match};
      assign slot = checks.bench.dut.u_finder_b.slot;
      assign bank_0 = {checks.bench.dut.u_finder_b.ids_0, checks.bench.dut.u_finder_b.headers_0,
                       checks.bench.dut.u_finder_b.counts_0};
      assign bank_1 = {checks.bench.dut.u_finder_b.ids_1, checks.bench.dut.u_finder_b.headers_1,
                       checks.bench.dut.u_finder_b.counts_1};
      assign valid = {checks.bench.dut.u_finder_b.id_valid_0, checks.bench.dut.u_finder_b.id_valid_1,
                      checks.bench.dut.u_finder_b.complete_0, checks.bench.dut.u_finder_b.complete_1};
      assign crossing = {checks.bench.dut.u_finder_b.crossing_headers, checks.bench.dut.u_finder_b.crossing_counts};
      assign write_address = checks.bench.dut.u_finder_b.write_address;
      assign number = checks.bench.dut.u_finder_b.number;
      assign table_open_0 = `GATE_OPEN(checks.bench.dut.u_finder_b.u_table_gate_0);
      assign table_open_1 = `GATE_OPEN(checks.bench.dut.u_finder_b.u_table_gate_1);
      assign record_open = `GATE_OPEN(checks.bench.dut.u_finder_b.u_record_gate);

      for (genvar index = 0; index < 4; index++) begin : g_slot
        assign slot_open[index] = `GATE_OPEN(checks.bench.dut.u_finder_b.g_slot[index].u_clock_gate);
      end
    end

    activity_group #(.NAME({UNIT, ".word"}), .WIDTH(72)) u_word (
      .clk, .run, .clocked(1'b1), .loaded(in_valid), .value(word));

    for (genvar index = 0; index < 4; index++) begin : g_slot
      activity_group #(.NAME({UNIT, ".slot[", string'(8'("0" + index)), "]"}), .WIDTH(64)) u_slot (
        .clk, .run, .clocked(slot_open[index]), .loaded(header_accept | (stub_store & position == index)),
        .value(slot[64*index +: 64]));
    end

    activity_group #(.NAME({UNIT, ".bank_0"}), .WIDTH(848)) u_bank_0 (
      .clk, .run, .clocked(table_open_0), .loaded((header_accept | stub_store | completes) & ~open_bank),
      .value(bank_0));

    activity_group #(.NAME({UNIT, ".bank_1"}), .WIDTH(848)) u_bank_1 (
      .clk, .run, .clocked(table_open_1), .loaded((header_accept | stub_store | completes) & open_bank),
      .value(bank_1));

    activity_group #(.NAME({UNIT, ".valid"}), .WIDTH(80)) u_valid (
      .clk, .run, .clocked(1'b1), .loaded(clear_0 | clear_1 | stub_store | completes), .value(valid));

    activity_group #(.NAME({UNIT, ".crossing"}), .WIDTH(336)) u_crossing (
      .clk, .run, .clocked(record_open), .loaded(capture), .value(crossing));

    activity_group #(.NAME({UNIT, ".write_address"}), .WIDTH(6)) u_write_address (
      .clk, .run, .clocked(1'b1), .loaded(completes), .value(write_address));

    // the number is assigned every cycle, but number_next holds it unless a header is accepted
    activity_group #(.NAME({UNIT, ".number"}), .WIDTH(3)) u_number (
      .clk, .run, .clocked(1'b1), .loaded(header_accept), .value(number));
  end

  // matcher
  // number_a_next and its neighbours, and share_next, hold their registers unless
  // a pairing is found, a stub is compared or the pair is cleared
  wire matcher_found = checks.bench.dut.u_matcher.found_a | checks.bench.dut.u_matcher.found_b;
  wire matcher_capture = checks.bench.dut.u_matcher.capture;

  activity_group #(.NAME("u_matcher.merge"), .WIDTH(96)) u_matcher_merge (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_matcher.u_merge_gate)), .loaded(matcher_found),
    .value({checks.bench.dut.u_matcher.number_a, checks.bench.dut.u_matcher.partner_a,
            checks.bench.dut.u_matcher.list_a, checks.bench.dut.u_matcher.list_b}));

  activity_group #(.NAME("u_matcher.share"), .WIDTH(84)) u_matcher_share (
    .clk, .run, .clocked(1'b1),
    .loaded(checks.bench.dut.u_matcher.pair_clear | checks.bench.dut.u_matcher.compare_a
            | checks.bench.dut.u_matcher.compare_b | matcher_found),
    .value({checks.bench.dut.u_matcher.share, checks.bench.dut.u_matcher.merged_a,
            checks.bench.dut.u_matcher.merged_b, checks.bench.dut.u_matcher.merge_count}));

  activity_group #(.NAME("u_matcher.pairing"), .WIDTH(24)) u_matcher_pairing (
    .clk, .run, .clocked(1'b1), .loaded(1'b1),
    .value({checks.bench.dut.u_matcher.row, checks.bench.dut.u_matcher.column,
            checks.bench.dut.u_matcher.pending_a, checks.bench.dut.u_matcher.pending_b,
            checks.bench.dut.u_matcher.pending_candidate_a, checks.bench.dut.u_matcher.pending_candidate_b}));

  // held_merged_a, held_merged_b and held_count stay on the free clock, so the group is
  // clocked in every cycle although most of it sits behind the record gate
  activity_group #(.NAME("u_matcher.held"), .WIDTH(123)) u_matcher_held (
    .clk, .run, .clocked(1'b1), .loaded(matcher_capture),
    .value({checks.bench.dut.u_matcher.held_number_a, checks.bench.dut.u_matcher.held_partner_a,
            checks.bench.dut.u_matcher.held_list_a, checks.bench.dut.u_matcher.held_list_b,
            checks.bench.dut.u_matcher.held_bx, checks.bench.dut.u_matcher.held_bank,
            checks.bench.dut.u_matcher.held_merged_a, checks.bench.dut.u_matcher.held_merged_b,
            checks.bench.dut.u_matcher.held_count}));

  activity_group #(.NAME("u_matcher.waiting_bx"), .WIDTH(24)) u_matcher_waiting_bx (
    .clk, .run, .clocked(1'b1),
    .loaded(checks.bench.dut.u_matcher.frame_wait_a | checks.bench.dut.u_matcher.frame_wait_b),
    .value({checks.bench.dut.u_matcher.waiting_bx_a, checks.bench.dut.u_matcher.waiting_bx_b}));

  // read and schedule state, most of it assigned every cycle
  activity_group #(.NAME("u_matcher.schedule"), .WIDTH(32 + 2 * LANES)) u_matcher_schedule (
    .clk, .run, .clocked(1'b1), .loaded(1'b1),
    .value({checks.bench.dut.u_matcher.spacing, checks.bench.dut.u_matcher.bank,
            checks.bench.dut.u_matcher.active, checks.bench.dut.u_matcher.phase,
            checks.bench.dut.u_matcher.xing_start, checks.bench.dut.u_matcher.xing_bank,
            checks.bench.dut.u_matcher.insert_on, checks.bench.dut.u_matcher.insert_index,
            checks.bench.dut.u_matcher.read_enable, checks.bench.dut.u_matcher.read_number,
            checks.bench.dut.u_matcher.read_lane, checks.bench.dut.u_matcher.lane_start,
            checks.bench.dut.u_matcher.start_number, checks.bench.dut.u_matcher.start_member_a,
            checks.bench.dut.u_matcher.start_member_b}));

  // stub buffers
  activity_group #(.NAME("u_stub_a.queue_0"), .WIDTH(262)) u_stub_a_queue_0 (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_stub_a.u_head_gate)),
    .loaded(checks.bench.dut.u_stub_a.push_first
            | (checks.bench.dut.u_stub_a.drain & checks.bench.dut.u_stub_a.queue_valid_1)),
    .value({checks.bench.dut.u_stub_a.queue_address_0, checks.bench.dut.u_stub_a.queue_data_0}));

  activity_group #(.NAME("u_stub_b.queue_0"), .WIDTH(262)) u_stub_b_queue_0 (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_stub_b.u_head_gate)),
    .loaded(checks.bench.dut.u_stub_b.push_first
            | (checks.bench.dut.u_stub_b.drain & checks.bench.dut.u_stub_b.queue_valid_1)),
    .value({checks.bench.dut.u_stub_b.queue_address_0, checks.bench.dut.u_stub_b.queue_data_0}));

  if (LANES > 2) begin : g_second
    activity_group #(.NAME("u_stub_a.queue_1"), .WIDTH(262)) u_stub_a_queue_1 (
      .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_stub_a.g_second.u_second_gate)),
      .loaded(checks.bench.dut.u_stub_a.push & ~checks.bench.dut.u_stub_a.push_first),
      .value({checks.bench.dut.u_stub_a.g_second.address, checks.bench.dut.u_stub_a.g_second.data}));

    activity_group #(.NAME("u_stub_b.queue_1"), .WIDTH(262)) u_stub_b_queue_1 (
      .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_stub_b.g_second.u_second_gate)),
      .loaded(checks.bench.dut.u_stub_b.push & ~checks.bench.dut.u_stub_b.push_first),
      .value({checks.bench.dut.u_stub_b.g_second.address, checks.bench.dut.u_stub_b.g_second.data}));
  end

  // stub buffer RAMs
  sram_activity #(.NAME("u_stub_a.u_ram")) u_stub_a_ram (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_stub_a.u_ram.u_clock_gate)),
    .enable(checks.bench.dut.u_stub_a.u_ram.enable),
    .write(checks.bench.dut.u_stub_a.u_ram.write));

  sram_activity #(.NAME("u_stub_b.u_ram")) u_stub_b_ram (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_stub_b.u_ram.u_clock_gate)),
    .enable(checks.bench.dut.u_stub_b.u_ram.enable),
    .write(checks.bench.dut.u_stub_b.u_ram.write));

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam string UNIT = {"g_lane[", string'(8'("0" + lane)), "].u_lane"};

    wire         gate = `GATE_OPEN(checks.bench.dut.g_lane[lane].u_lane.u_clock_gate);
    wire         capture_open = `GATE_OPEN(checks.bench.dut.g_lane[lane].u_lane.u_capture_gate);
    wire [4:0]   pipe_active = checks.bench.dut.g_lane[lane].u_lane.pipe_active;
    wire [4:0]   pipe_first = checks.bench.dut.g_lane[lane].u_lane.pipe_first;
    wire [4:0]   pipe_last = checks.bench.dut.g_lane[lane].u_lane.pipe_last;

    activity_group #(.NAME({UNIT, ".hits"}), .WIDTH(466)) u_hits (
      .clk, .run, .clocked(capture_open), .loaded(checks.bench.dut.g_lane[lane].u_lane.start),
      .value({checks.bench.dut.g_lane[lane].u_lane.stub_phi, checks.bench.dut.g_lane[lane].u_lane.stub_chamber,
              checks.bench.dut.g_lane[lane].u_lane.stub_station, checks.bench.dut.g_lane[lane].u_lane.stub_quality,
              checks.bench.dut.g_lane[lane].u_lane.stub_id, checks.bench.dut.g_lane[lane].u_lane.count_a_held,
              checks.bench.dut.g_lane[lane].u_lane.count_b_held, checks.bench.dut.g_lane[lane].u_lane.pt_bin_held,
              checks.bench.dut.g_lane[lane].u_lane.tag_held}));

    // the hit's phi and used bit, registered beside the table address, count with stage 1
    activity_group #(.NAME({UNIT, ".stage1"}), .WIDTH(65)) u_stage1 (
      .clk, .run, .clocked(gate), .loaded(gate),
      .value({checks.bench.dut.g_lane[lane].u_lane.relative_phi, checks.bench.dut.g_lane[lane].u_lane.relative_used,
              checks.bench.dut.g_lane[lane].u_lane.stage1_w, checks.bench.dut.g_lane[lane].u_lane.stage1_r,
              checks.bench.dut.g_lane[lane].u_lane.stage1_phi}));

    activity_group #(.NAME({UNIT, ".stage2"}), .WIDTH(112)) u_stage2 (
      .clk, .run, .clocked(gate), .loaded(gate),
      .value({checks.bench.dut.g_lane[lane].u_lane.stage2_w, checks.bench.dut.g_lane[lane].u_lane.stage2_wr,
              checks.bench.dut.g_lane[lane].u_lane.stage2_wphi, checks.bench.dut.g_lane[lane].u_lane.stage2_r,
              checks.bench.dut.g_lane[lane].u_lane.stage2_phi}));

    activity_group #(.NAME({UNIT, ".stage3"}), .WIDTH(267)) u_stage3 (
      .clk, .run, .clocked(gate), .loaded(gate),
      .value({checks.bench.dut.g_lane[lane].u_lane.stage3_w, checks.bench.dut.g_lane[lane].u_lane.stage3_wr,
              checks.bench.dut.g_lane[lane].u_lane.stage3_wphi, checks.bench.dut.g_lane[lane].u_lane.stage3_wrr_low,
              checks.bench.dut.g_lane[lane].u_lane.stage3_wrr_high, checks.bench.dut.g_lane[lane].u_lane.stage3_wrphi_low,
              checks.bench.dut.g_lane[lane].u_lane.stage3_wrphi_high,
              checks.bench.dut.g_lane[lane].u_lane.stage3_wphiphi_low,
              checks.bench.dut.g_lane[lane].u_lane.stage3_wphiphi_high}));

    activity_group #(.NAME({UNIT, ".product"}), .WIDTH(219)) u_product (
      .clk, .run, .clocked(gate), .loaded(gate),
      .value({checks.bench.dut.g_lane[lane].u_lane.product_w, checks.bench.dut.g_lane[lane].u_lane.product_wr,
              checks.bench.dut.g_lane[lane].u_lane.product_wphi, checks.bench.dut.g_lane[lane].u_lane.product_wrr,
              checks.bench.dut.g_lane[lane].u_lane.product_wrphi, checks.bench.dut.g_lane[lane].u_lane.product_wphiphi}));

    activity_group #(.NAME({UNIT, ".sums"}), .WIDTH(237)) u_sums (
      .clk, .run, .clocked(gate), .loaded(gate & pipe_active[4]),
      .value({checks.bench.dut.g_lane[lane].u_lane.sum_s0, checks.bench.dut.g_lane[lane].u_lane.sum_s1,
              checks.bench.dut.g_lane[lane].u_lane.sum_s2, checks.bench.dut.g_lane[lane].u_lane.sum_t0,
              checks.bench.dut.g_lane[lane].u_lane.sum_t1, checks.bench.dut.g_lane[lane].u_lane.sum_u}));

    activity_group #(.NAME({UNIT, ".radius"}), .WIDTH(19)) u_radius (
      .clk, .run, .clocked(gate), .loaded(gate & (pipe_active[1] | pipe_last[2])),
      .value({checks.bench.dut.g_lane[lane].u_lane.have_radius, checks.bench.dut.g_lane[lane].u_lane.two_radii,
              checks.bench.dut.g_lane[lane].u_lane.radii_result, checks.bench.dut.g_lane[lane].u_lane.first_radius}));

    activity_group #(.NAME({UNIT, ".tag_result"}), .WIDTH(97)) u_tag_result (
      .clk, .run, .clocked(gate), .loaded(gate & pipe_last[1]),
      .value(checks.bench.dut.g_lane[lane].u_lane.tag_result));

    // table loads and reads over APB are accesses too
    sram_activity #(.NAME({UNIT, ".u_geometry"})) u_geometry (
      .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.g_lane[lane].u_lane.u_geometry.u_clock_gate)),
      .enable(checks.bench.dut.g_lane[lane].u_lane.u_geometry.enable),
      .write(checks.bench.dut.g_lane[lane].u_lane.u_geometry.write));

    sram_activity #(.NAME({UNIT, ".u_weight"})) u_weight (
      .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.g_lane[lane].u_lane.u_weight.u_clock_gate)),
      .enable(checks.bench.dut.g_lane[lane].u_lane.u_weight.enable),
      .write(checks.bench.dut.g_lane[lane].u_lane.u_weight.write));
  end

  // solver stage gates and the chains spread over them
  logic [11:1]       stage_open;
  logic [11:1][96:0] tag;
  logic [11:4]       degenerate_held;
  logic [11:4]       nb_negative_held;
  logic [10:4]       na_negative;

  for (genvar stage = 1; stage <= 11; stage++) begin : g_stage
    assign stage_open[stage] = `GATE_OPEN(checks.bench.dut.u_solver.g_stage_gate[stage].u_clock_gate);
    assign tag[stage] = checks.bench.dut.u_solver.g_tag[stage].tag;

    if (stage >= 4) begin : g_flag
      assign degenerate_held[stage] = checks.bench.dut.u_solver.g_flag[stage].degenerate_held;
      assign nb_negative_held[stage] = checks.bench.dut.u_solver.g_flag[stage].nb_negative_held;
    end

    if (stage >= 4 && stage <= 10) begin : g_na_flag
      assign na_negative[stage] = checks.bench.dut.u_solver.g_na_flag[stage].negative;
    end
  end

  // Groups that span several stages count a cycle as clocked when any of their gates is
  // open. Every solver register loads whenever its stage is clocked.
  wire solver_stage4_open = |stage_open[11:4];
  wire solver_dividers_open = |stage_open[11:6];
  wire solver_stage9_11_open = |stage_open[11:9];
  wire solver_tag_open = |stage_open;

  activity_group #(.NAME("u_solver.stage1"), .WIDTH(238)) u_solver_stage1 (
    .clk, .run, .clocked(stage_open[1]), .loaded(stage_open[1]),
    .value({checks.bench.dut.u_solver.stage1_s0, checks.bench.dut.u_solver.stage1_s1,
            checks.bench.dut.u_solver.stage1_s2, checks.bench.dut.u_solver.stage1_t0,
            checks.bench.dut.u_solver.stage1_t1, checks.bench.dut.u_solver.stage1_u,
            checks.bench.dut.u_solver.stage1_radii_ok}));

  activity_group #(.NAME("u_solver.stage2"), .WIDTH(579)) u_solver_stage2 (
    .clk, .run, .clocked(stage_open[2]), .loaded(stage_open[2]),
    .value({checks.bench.dut.u_solver.stage2_s0_s2, checks.bench.dut.u_solver.stage2_s1_s1_high,
            checks.bench.dut.u_solver.stage2_s1_s1_low, checks.bench.dut.u_solver.stage2_s2_t0,
            checks.bench.dut.u_solver.stage2_s1_t1, checks.bench.dut.u_solver.stage2_s0_t1,
            checks.bench.dut.u_solver.stage2_s1_t0, checks.bench.dut.u_solver.stage2_u,
            checks.bench.dut.u_solver.stage2_t0, checks.bench.dut.u_solver.stage2_t1,
            checks.bench.dut.u_solver.stage2_radii_ok}));

  activity_group #(.NAME("u_solver.stage3"), .WIDTH(359)) u_solver_stage3 (
    .clk, .run, .clocked(stage_open[3]), .loaded(stage_open[3]),
    .value({checks.bench.dut.u_solver.stage3_det, checks.bench.dut.u_solver.stage3_na,
            checks.bench.dut.u_solver.stage3_nb, checks.bench.dut.u_solver.stage3_u,
            checks.bench.dut.u_solver.stage3_t0, checks.bench.dut.u_solver.stage3_t1,
            checks.bench.dut.u_solver.stage3_radii_ok}));

  // the degenerate and sign chains start in stage 4 and count with it
  activity_group #(.NAME("u_solver.stage4"), .WIDTH(775)) u_solver_stage4 (
    .clk, .run, .clocked(solver_stage4_open), .loaded(solver_stage4_open),
    .value({checks.bench.dut.u_solver.stage4_u_det_low, checks.bench.dut.u_solver.stage4_u_det_high,
            checks.bench.dut.u_solver.stage4_na_t0_low, checks.bench.dut.u_solver.stage4_na_t0_high,
            checks.bench.dut.u_solver.stage4_nb_t1_low, checks.bench.dut.u_solver.stage4_nb_t1_high,
            checks.bench.dut.u_solver.stage4_det_shift, checks.bench.dut.u_solver.stage4_det_top,
            checks.bench.dut.u_solver.stage4_na_magnitude, checks.bench.dut.u_solver.stage4_nb_magnitude,
            degenerate_held, na_negative, nb_negative_held}));

  activity_group #(.NAME("u_solver.stage5"), .WIDTH(232)) u_solver_stage5 (
    .clk, .run, .clocked(stage_open[5]), .loaded(stage_open[5]),
    .value({checks.bench.dut.u_solver.stage5_nc, checks.bench.dut.u_solver.stage5_det_shift,
            checks.bench.dut.u_solver.stage5_det_top, checks.bench.dut.u_solver.stage5_intercept_window,
            checks.bench.dut.u_solver.stage5_intercept_overflow, checks.bench.dut.u_solver.stage5_nb_shift,
            checks.bench.dut.u_solver.stage5_nb_divisor}));

  activity_group #(.NAME("u_solver.dividers"), .WIDTH(649)) u_solver_dividers (
    .clk, .run, .clocked(solver_dividers_open), .loaded(solver_dividers_open),
    .value({checks.bench.dut.u_solver.det_divisor_stages, checks.bench.dut.u_solver.nb_divisor_stages,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[0].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[0].hold.saturated_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[1].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[1].hold.saturated_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[2].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[2].hold.saturated_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[3].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[3].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[0].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[0].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[1].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[1].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[2].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[2].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[3].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[3].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[4].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[4].hold.saturated_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[0].hold.work_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[0].hold.saturated_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[1].hold.work_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[1].hold.saturated_held}));

  activity_group #(.NAME("u_solver.stage6"), .WIDTH(75)) u_solver_stage6 (
    .clk, .run, .clocked(stage_open[6]), .loaded(stage_open[6]),
    .value({checks.bench.dut.u_solver.stage6_chi_window, checks.bench.dut.u_solver.stage6_chi_overflow,
            checks.bench.dut.u_solver.stage6_pt_window, checks.bench.dut.u_solver.stage6_pt_overflow}));

  activity_group #(.NAME("u_solver.stage9_11"), .WIDTH(58)) u_solver_stage9_11 (
    .clk, .run, .clocked(solver_stage9_11_open), .loaded(solver_stage9_11_open),
    .value({checks.bench.dut.u_solver.stage9_pt, checks.bench.dut.u_solver.stage10_pt,
            checks.bench.dut.u_solver.stage11_pt, checks.bench.dut.u_solver.stage10_intercept,
            checks.bench.dut.u_solver.stage11_intercept}));

  activity_group #(.NAME("u_solver.tag_stage"), .WIDTH(11 * 97)) u_solver_tag_stage (
    .clk, .run, .clocked(solver_tag_open), .loaded(solver_tag_open), .value(tag));

  // registers behind each stage gate
  activity_group #(.NAME("u_solver.stage_gate[1]"), .WIDTH(335)) u_solver_stage_gate_1 (
    .clk, .run, .clocked(stage_open[1]), .loaded(stage_open[1]),
    .value({checks.bench.dut.u_solver.stage1_s0, checks.bench.dut.u_solver.stage1_s1,
            checks.bench.dut.u_solver.stage1_s2, checks.bench.dut.u_solver.stage1_t0,
            checks.bench.dut.u_solver.stage1_t1, checks.bench.dut.u_solver.stage1_u,
            checks.bench.dut.u_solver.stage1_radii_ok, tag[1]}));

  activity_group #(.NAME("u_solver.stage_gate[2]"), .WIDTH(676)) u_solver_stage_gate_2 (
    .clk, .run, .clocked(stage_open[2]), .loaded(stage_open[2]),
    .value({checks.bench.dut.u_solver.stage2_s0_s2, checks.bench.dut.u_solver.stage2_s1_s1_high,
            checks.bench.dut.u_solver.stage2_s1_s1_low, checks.bench.dut.u_solver.stage2_s2_t0,
            checks.bench.dut.u_solver.stage2_s1_t1, checks.bench.dut.u_solver.stage2_s0_t1,
            checks.bench.dut.u_solver.stage2_s1_t0, checks.bench.dut.u_solver.stage2_u,
            checks.bench.dut.u_solver.stage2_t0, checks.bench.dut.u_solver.stage2_t1,
            checks.bench.dut.u_solver.stage2_radii_ok, tag[2]}));

  activity_group #(.NAME("u_solver.stage_gate[3]"), .WIDTH(456)) u_solver_stage_gate_3 (
    .clk, .run, .clocked(stage_open[3]), .loaded(stage_open[3]),
    .value({checks.bench.dut.u_solver.stage3_det, checks.bench.dut.u_solver.stage3_na,
            checks.bench.dut.u_solver.stage3_nb, checks.bench.dut.u_solver.stage3_u,
            checks.bench.dut.u_solver.stage3_t0, checks.bench.dut.u_solver.stage3_t1,
            checks.bench.dut.u_solver.stage3_radii_ok, tag[3]}));

  activity_group #(.NAME("u_solver.stage_gate[4]"), .WIDTH(852)) u_solver_stage_gate_4 (
    .clk, .run, .clocked(stage_open[4]), .loaded(stage_open[4]),
    .value({checks.bench.dut.u_solver.stage4_u_det_low, checks.bench.dut.u_solver.stage4_u_det_high,
            checks.bench.dut.u_solver.stage4_na_t0_low, checks.bench.dut.u_solver.stage4_na_t0_high,
            checks.bench.dut.u_solver.stage4_nb_t1_low, checks.bench.dut.u_solver.stage4_nb_t1_high,
            checks.bench.dut.u_solver.stage4_det_shift, checks.bench.dut.u_solver.stage4_det_top,
            checks.bench.dut.u_solver.stage4_na_magnitude, checks.bench.dut.u_solver.stage4_nb_magnitude,
            degenerate_held[4], na_negative[4], nb_negative_held[4], tag[4]}));

  activity_group #(.NAME("u_solver.stage_gate[5]"), .WIDTH(332)) u_solver_stage_gate_5 (
    .clk, .run, .clocked(stage_open[5]), .loaded(stage_open[5]),
    .value({checks.bench.dut.u_solver.stage5_nc, checks.bench.dut.u_solver.stage5_det_shift,
            checks.bench.dut.u_solver.stage5_det_top, checks.bench.dut.u_solver.stage5_intercept_window,
            checks.bench.dut.u_solver.stage5_intercept_overflow, checks.bench.dut.u_solver.stage5_nb_shift,
            checks.bench.dut.u_solver.stage5_nb_divisor,
            degenerate_held[5], na_negative[5], nb_negative_held[5], tag[5]}));

  activity_group #(.NAME("u_solver.stage_gate[6]"), .WIDTH(263)) u_solver_stage_gate_6 (
    .clk, .run, .clocked(stage_open[6]), .loaded(stage_open[6]),
    .value({checks.bench.dut.u_solver.stage6_chi_window, checks.bench.dut.u_solver.stage6_chi_overflow,
            checks.bench.dut.u_solver.stage6_pt_window, checks.bench.dut.u_solver.stage6_pt_overflow,
            checks.bench.dut.u_solver.g_det_divisor[6].divisor, checks.bench.dut.u_solver.g_nb_divisor[6].divisor,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[0].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[0].hold.saturated_held,
            degenerate_held[6], na_negative[6], nb_negative_held[6], tag[6]}));

  activity_group #(.NAME("u_solver.stage_gate[7]"), .WIDTH(263)) u_solver_stage_gate_7 (
    .clk, .run, .clocked(stage_open[7]), .loaded(stage_open[7]),
    .value({checks.bench.dut.u_solver.g_det_divisor[7].divisor, checks.bench.dut.u_solver.g_nb_divisor[7].divisor,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[1].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[1].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[0].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[0].hold.saturated_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[0].hold.work_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[0].hold.saturated_held,
            degenerate_held[7], na_negative[7], nb_negative_held[7], tag[7]}));

  activity_group #(.NAME("u_solver.stage_gate[8]"), .WIDTH(263)) u_solver_stage_gate_8 (
    .clk, .run, .clocked(stage_open[8]), .loaded(stage_open[8]),
    .value({checks.bench.dut.u_solver.g_det_divisor[8].divisor, checks.bench.dut.u_solver.g_nb_divisor[8].divisor,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[2].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[2].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[1].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[1].hold.saturated_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[1].hold.work_held,
            checks.bench.dut.u_solver.u_pt_divider.step_stage[1].hold.saturated_held,
            degenerate_held[8], na_negative[8], nb_negative_held[8], tag[8]}));

  activity_group #(.NAME("u_solver.stage_gate[9]"), .WIDTH(214)) u_solver_stage_gate_9 (
    .clk, .run, .clocked(stage_open[9]), .loaded(stage_open[9]),
    .value({checks.bench.dut.u_solver.g_det_divisor[9].divisor,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[3].hold.work_held,
            checks.bench.dut.u_solver.u_intercept_divider.step_stage[3].hold.saturated_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[2].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[2].hold.saturated_held,
            checks.bench.dut.u_solver.stage9_pt,
            degenerate_held[9], na_negative[9], nb_negative_held[9], tag[9]}));

  activity_group #(.NAME("u_solver.stage_gate[10]"), .WIDTH(189)) u_solver_stage_gate_10 (
    .clk, .run, .clocked(stage_open[10]), .loaded(stage_open[10]),
    .value({checks.bench.dut.u_solver.g_det_divisor[10].divisor,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[3].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[3].hold.saturated_held,
            checks.bench.dut.u_solver.stage10_pt, checks.bench.dut.u_solver.stage10_intercept,
            degenerate_held[10], na_negative[10], nb_negative_held[10], tag[10]}));

  activity_group #(.NAME("u_solver.stage_gate[11]"), .WIDTH(189)) u_solver_stage_gate_11 (
    .clk, .run, .clocked(stage_open[11]), .loaded(stage_open[11]),
    .value({checks.bench.dut.u_solver.g_det_divisor[11].divisor,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[4].hold.work_held,
            checks.bench.dut.u_solver.u_chi_divider.step_stage[4].hold.saturated_held,
            checks.bench.dut.u_solver.stage11_pt, checks.bench.dut.u_solver.stage11_intercept,
            degenerate_held[11], nb_negative_held[11], tag[11]}));

  activity_group #(.NAME("u_solver.outputs"), .WIDTH(141)) u_solver_outputs (
    .clk, .run, .clocked(1'b1), .loaded(1'b1),
    .value({checks.bench.dut.u_solver.out_valid, checks.bench.dut.u_solver.degenerate,
            checks.bench.dut.u_solver.pt, checks.bench.dut.u_solver.charge,
            checks.bench.dut.u_solver.intercept, checks.bench.dut.u_solver.chi_square,
            checks.bench.dut.u_solver.out_tag}));

  // ranker
  activity_group #(.NAME("u_ranker.input"), .WIDTH(210)) u_ranker_input (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_ranker.u_entry_gate)), .loaded(1'b1),
    .value({checks.bench.dut.u_ranker.stage_entry, checks.bench.dut.u_ranker.stage_bank}));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    wire gate = `GATE_OPEN(checks.bench.dut.u_ranker.g_bank[bank].u_bank.u_clock_gate);

    activity_group #(.NAME({"u_ranker.g_bank[", string'(8'("0" + bank)), "].u_bank.held_entry"}), .WIDTH(276))
      u_held_entry (
      .clk, .run, .clocked(gate), .loaded(gate), .value(checks.bench.dut.u_ranker.g_bank[bank].u_bank.held_entry));
  end

  activity_group #(.NAME("u_ranker.out_word"), .WIDTH(256)) u_ranker_out_word (
    .clk, .run, .clocked(`GATE_OPEN(checks.bench.dut.u_ranker.u_output_gate)), .loaded(1'b1), .value(checks.bench.dut.u_ranker.out_word));

  // registers, counters and the request synchronizer
  activity_group #(.NAME("u_regs"), .WIDTH(273 + LANES)) u_regs (
    .clk, .run, .clocked(1'b1), .loaded(1'b1),
    .value({checks.bench.dut.u_regs.state, checks.bench.dut.u_regs.copy_address,
            checks.bench.dut.u_regs.copy_write, checks.bench.dut.u_regs.copy_write_data,
            checks.bench.dut.u_regs.drain_count, checks.bench.dut.u_regs.acknowledge,
            checks.bench.dut.u_regs.table_request, checks.bench.dut.u_regs.response_data,
            checks.bench.dut.u_regs.response_error, checks.bench.dut.u_regs.table_write,
            checks.bench.dut.u_regs.table_select, checks.bench.dut.u_regs.table_address,
            checks.bench.dut.u_regs.table_write_data, checks.bench.dut.u_regs.det_floor,
            checks.bench.dut.u_regs.event_stage, checks.bench.dut.u_regs.u_crossing.count,
            checks.bench.dut.u_regs.u_unpaired.count, checks.bench.dut.u_regs.u_dropped.count,
            checks.bench.dut.u_regs.u_format.count, checks.bench.dut.u_regs.u_overflow.count,
            checks.bench.dut.u_regs.u_degenerate.count, checks.bench.dut.u_regs.u_sync_request.stage1,
            checks.bench.dut.u_regs.u_sync_request.stage2}));

  `undef GATE_OPEN

endmodule

module activity_group #(
  parameter string NAME = "",
  parameter WIDTH = 1
) (
  input logic             clk,
  input logic             run,
  input logic             clocked,
  input logic             loaded,
  input logic [WIDTH-1:0] value
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycles = 0;
  longint clocked_cycles = 0;
  longint loaded_cycles = 0;
  longint changed_cycles = 0;
  logic [WIDTH-1:0] previous;
  bit previous_counted = 0;

  // Every value is read before the edge, so a change seen now was made by the
  // edge before and counts if that edge did.
  always @(posedge clk) begin
    if (previous_counted && value !== previous) changed_cycles++;
    previous <= value;
    previous_counted <= run;
    if (run) begin
      cycles++;
      if (clocked === 1'b1) clocked_cycles++;
      if (clocked === 1'b1 && loaded === 1'b1) loaded_cycles++;
    end
  end

  final $display("GROUP %s %0d %0d %0d %0d %0d", NAME, WIDTH, clocked_cycles, loaded_cycles, changed_cycles, cycles);

endmodule

module sram_activity #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic run,
  input logic clocked,
  input logic enable,
  input logic write
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycles = 0;
  longint clocked_cycles = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    if (run) begin
      cycles++;
      if (clocked === 1'b1) begin
        clocked_cycles++;
        if (enable === 1'b1 && write === 1'b1) writes++;
        else if (enable === 1'b1) reads++;
      end
    end
  end

  final $display("SRAM %s %0d %0d %0d %0d", NAME, clocked_cycles, reads, writes, cycles);

endmodule
