// lane count of the build: two for the block, three for its derivative, whose
// design file defines OVERLAP_REFIT_LANES
`ifndef OVERLAP_REFIT_LANES
`define OVERLAP_REFIT_LANES 2
`endif

module overlap_refit #(
    parameter LANES = `OVERLAP_REFIT_LANES
) (
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         fa_valid,
    input  wire [71:0]  fa_data,
    input  wire         fb_valid,
    input  wire [71:0]  fb_data,
    output wire         mu_valid,
    output wire         mu_last,
    output wire [63:0]  mu_data,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [15:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam TAG_W = 97;

    // lane count
    // Four lanes put the last round-2 read in cycle 16, and the 12-stage solver
    // then misses the output at cycle 44, so only two and three are built.
    generate
        if (LANES < 2 || LANES > 3) begin : g_lanes_unsupported
            $fatal(1, "overlap_refit: LANES = %0d is not supported; the 44-cycle schedule holds for 2 and 3 lanes", LANES);
        end
    endgenerate

    wire clk = clk_core;
    wire rst_n;
    wire apb_rst_n;
    wire core_ready_pclk;

    // resets
    reset_sync u_reset_core (
        .clk      (clk_core),
        .rst_in_n (core_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(rst_n)
    );

    reset_sync u_reset_apb (
        .clk      (pclk),
        .rst_in_n (presetn),
        .scan_mode(scan_mode),
        .rst_out_n(apb_rst_n)
    );

    // the apb side sees the core reset through its own synchronizer
    reset_sync u_reset_core_pclk (
        .clk      (pclk),
        .rst_in_n (core_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(core_ready_pclk)
    );

    // front end
    wire [255:0]            slot_a;
    wire [255:0]            slot_b;
    wire [LANES-1:0]        lane_start;
    wire [3*LANES-1:0]      lane_count_a;
    wire [3*LANES-1:0]      lane_count_b;
    wire [3*LANES-1:0]      lane_pt_bin;
    wire [TAG_W*LANES-1:0]  lane_tag;
    wire                    xing_start;
    wire                    xing_bank;
    wire                    insert_a_valid;
    wire [63:0]             insert_a_word;
    wire [4:0]              insert_a_order;
    wire                    insert_a_bank;
    wire                    insert_b_valid;
    wire [63:0]             insert_b_word;
    wire [4:0]              insert_b_order;
    wire                    insert_b_bank;
    wire                    event_crossing;
    wire [1:0]              event_unpaired;
    wire                    event_dropped;
    wire [1:0]              event_format;
    wire [3:0]              event_overflow;

    wire         stub_valid_a;
    wire [15:0]  stub_id_a;
    wire [2:0]   stub_candidate_a;
    wire         complete_valid_a;
    wire [2:0]   complete_candidate_a;
    wire         trailer_valid_a;
    wire         trailer_drop_a;
    wire [11:0]  trailer_bx_a;
    wire         format_error_a;
    wire         numbered_next_a;
    wire [2:0]   number_next_a;
    wire         frame_wait_a;
    wire         pair_waiting_next_a;
    wire [511:0] partner_ids_a;
    wire [31:0]  partner_id_valid_a;
    wire [7:0]   partner_complete_a;
    wire [311:0] crossing_headers_a;
    wire [23:0]  crossing_counts_a;
    wire [7:0]   crossing_complete_a;
    wire [1:0]   crossing_frame_a;
    wire         write_enable_a;
    wire [5:0]   write_address_a;
    wire [255:0] write_data_a;
    wire         stub_valid_b;
    wire [15:0]  stub_id_b;
    wire [2:0]   stub_candidate_b;
    wire         complete_valid_b;
    wire [2:0]   complete_candidate_b;
    wire         trailer_valid_b;
    wire         trailer_drop_b;
    wire [11:0]  trailer_bx_b;
    wire         format_error_b;
    wire         numbered_next_b;
    wire [2:0]   number_next_b;
    wire         frame_wait_b;
    wire         pair_waiting_next_b;
    wire [511:0] partner_ids_b;
    wire [31:0]  partner_id_valid_b;
    wire [7:0]   partner_complete_b;
    wire [311:0] crossing_headers_b;
    wire [23:0]  crossing_counts_b;
    wire [7:0]   crossing_complete_b;
    wire [1:0]   crossing_frame_b;
    wire         write_enable_b;
    wire [5:0]   write_address_b;
    wire [255:0] write_data_b;
    wire         capture;
    wire         read_enable;
    wire [5:0]   read_address_a;
    wire [5:0]   read_address_b;

    finder_input u_finder_a (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (fa_valid),
        .in_data           (fa_data),
        .stub_valid        (stub_valid_a),
        .stub_id           (stub_id_a),
        .stub_candidate    (stub_candidate_a),
        .complete_valid    (complete_valid_a),
        .complete_candidate(complete_candidate_a),
        .trailer_valid     (trailer_valid_a),
        .trailer_drop      (trailer_drop_a),
        .trailer_bx        (trailer_bx_a),
        .format_error      (format_error_a),
        .numbered_next     (numbered_next_a),
        .number_next       (number_next_a),
        .frame_wait        (frame_wait_a),
        .pair_waiting_next (pair_waiting_next_a),
        .capture           (capture),
        .partner_ids       (partner_ids_a),
        .partner_id_valid  (partner_id_valid_a),
        .partner_complete  (partner_complete_a),
        .crossing_headers  (crossing_headers_a),
        .crossing_counts   (crossing_counts_a),
        .crossing_complete (crossing_complete_a),
        .crossing_frame    (crossing_frame_a),
        .write_enable      (write_enable_a),
        .write_address     (write_address_a),
        .write_data        (write_data_a)
    );

    finder_input u_finder_b (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (fb_valid),
        .in_data           (fb_data),
        .stub_valid        (stub_valid_b),
        .stub_id           (stub_id_b),
        .stub_candidate    (stub_candidate_b),
        .complete_valid    (complete_valid_b),
        .complete_candidate(complete_candidate_b),
        .trailer_valid     (trailer_valid_b),
        .trailer_drop      (trailer_drop_b),
        .trailer_bx        (trailer_bx_b),
        .format_error      (format_error_b),
        .numbered_next     (numbered_next_b),
        .number_next       (number_next_b),
        .frame_wait        (frame_wait_b),
        .pair_waiting_next (pair_waiting_next_b),
        .capture           (capture),
        .partner_ids       (partner_ids_b),
        .partner_id_valid  (partner_id_valid_b),
        .partner_complete  (partner_complete_b),
        .crossing_headers  (crossing_headers_b),
        .crossing_counts   (crossing_counts_b),
        .crossing_complete (crossing_complete_b),
        .crossing_frame    (crossing_frame_b),
        .write_enable      (write_enable_b),
        .write_address     (write_address_b),
        .write_data        (write_data_b)
    );

    stub_buffer #(
        .LANES(LANES)
    ) u_stub_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (write_enable_a),
        .write_address(write_address_a),
        .write_data   (write_data_a),
        .read_enable  (read_enable),
        .read_address (read_address_a),
        .read_data    (slot_a)
    );

    stub_buffer #(
        .LANES(LANES)
    ) u_stub_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (write_enable_b),
        .write_address(write_address_b),
        .write_data   (write_data_b),
        .read_enable  (read_enable),
        .read_address (read_address_b),
        .read_data    (slot_b)
    );

    dup_matcher #(
        .LANES(LANES),
        .TAG_W(TAG_W)
    ) u_matcher (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .stub_valid_a        (stub_valid_a),
        .stub_id_a           (stub_id_a),
        .stub_candidate_a    (stub_candidate_a),
        .complete_valid_a    (complete_valid_a),
        .complete_candidate_a(complete_candidate_a),
        .trailer_valid_a     (trailer_valid_a),
        .trailer_drop_a      (trailer_drop_a),
        .trailer_bx_a        (trailer_bx_a),
        .format_error_a      (format_error_a),
        .numbered_next_a     (numbered_next_a),
        .number_next_a       (number_next_a),
        .partner_ids_a       (partner_ids_a),
        .partner_id_valid_a  (partner_id_valid_a),
        .partner_complete_a  (partner_complete_a),
        .crossing_headers_a  (crossing_headers_a),
        .crossing_counts_a   (crossing_counts_a),
        .crossing_complete_a (crossing_complete_a),
        .crossing_frame_a    (crossing_frame_a),
        .frame_wait_a        (frame_wait_a),
        .pair_waiting_next_a (pair_waiting_next_a),
        .stub_valid_b        (stub_valid_b),
        .stub_id_b           (stub_id_b),
        .stub_candidate_b    (stub_candidate_b),
        .complete_valid_b    (complete_valid_b),
        .complete_candidate_b(complete_candidate_b),
        .trailer_valid_b     (trailer_valid_b),
        .trailer_drop_b      (trailer_drop_b),
        .trailer_bx_b        (trailer_bx_b),
        .format_error_b      (format_error_b),
        .numbered_next_b     (numbered_next_b),
        .number_next_b       (number_next_b),
        .partner_ids_b       (partner_ids_b),
        .partner_id_valid_b  (partner_id_valid_b),
        .partner_complete_b  (partner_complete_b),
        .crossing_headers_b  (crossing_headers_b),
        .crossing_counts_b   (crossing_counts_b),
        .crossing_complete_b (crossing_complete_b),
        .crossing_frame_b    (crossing_frame_b),
        .frame_wait_b        (frame_wait_b),
        .pair_waiting_next_b (pair_waiting_next_b),
        .capture             (capture),
        .read_enable         (read_enable),
        .read_address_a      (read_address_a),
        .read_address_b      (read_address_b),
        .lane_start          (lane_start),
        .lane_count_a        (lane_count_a),
        .lane_count_b        (lane_count_b),
        .lane_pt_bin         (lane_pt_bin),
        .lane_tag            (lane_tag),
        .xing_start          (xing_start),
        .xing_bank           (xing_bank),
        .insert_a_valid      (insert_a_valid),
        .insert_a_word       (insert_a_word),
        .insert_a_order      (insert_a_order),
        .insert_a_bank       (insert_a_bank),
        .insert_b_valid      (insert_b_valid),
        .insert_b_word       (insert_b_word),
        .insert_b_order      (insert_b_order),
        .insert_b_bank       (insert_b_bank),
        .event_crossing      (event_crossing),
        .event_unpaired      (event_unpaired),
        .event_dropped       (event_dropped),
        .event_format        (event_format),
        .event_overflow      (event_overflow)
    );

    // refit lanes
    wire                    table_write;
    wire                    table_select;
    wire [7:0]              table_address;
    wire [31:0]             table_write_data;
    wire [LANES-1:0]        table_request;
    wire [LANES-1:0]        table_ack;
    wire [32*LANES-1:0]     table_read_data;
    wire [LANES-1:0]        sums_valid;
    wire [19*LANES-1:0]     lane_s0;
    wire [35*LANES-1:0]     lane_s1;
    wire [49*LANES-1:0]     lane_s2;
    wire [35*LANES-1:0]     lane_t0;
    wire [50*LANES-1:0]     lane_t1;
    wire [49*LANES-1:0]     lane_u;
    wire [LANES-1:0]        lane_radii_ok;
    wire [TAG_W*LANES-1:0]  lane_tag_out;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            refit_lane #(
                .TAG_W(TAG_W)
            ) u_lane (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .start           (lane_start[lane]),
                .slot_a          (slot_a),
                .slot_b          (slot_b),
                .count_a         (lane_count_a[3*lane +: 3]),
                .count_b         (lane_count_b[3*lane +: 3]),
                .pt_bin          (lane_pt_bin[3*lane +: 3]),
                .tag_in          (lane_tag[TAG_W*lane +: TAG_W]),
                .sums_valid      (sums_valid[lane]),
                .s0              (lane_s0[19*lane +: 19]),
                .s1              (lane_s1[35*lane +: 35]),
                .s2              (lane_s2[49*lane +: 49]),
                .t0              (lane_t0[35*lane +: 35]),
                .t1              (lane_t1[50*lane +: 50]),
                .u               (lane_u[49*lane +: 49]),
                .radii_ok        (lane_radii_ok[lane]),
                .tag_out         (lane_tag_out[TAG_W*lane +: TAG_W]),
                .table_request   (table_request[lane]),
                .table_write     (table_write),
                .table_select    (table_select),
                .table_address   (table_address),
                .table_write_data(table_write_data),
                .table_ack       (table_ack[lane]),
                .table_read_data (table_read_data[32*lane +: 32])
            );
        end
    endgenerate

    // lanes deliver in different cycles and drive 0 when idle, so an or joins them
    reg                     solver_valid;
    reg  [18:0]             solver_s0;
    reg  [34:0]             solver_s1;
    reg  [48:0]             solver_s2;
    reg  [34:0]             solver_t0;
    reg  [49:0]             solver_t1;
    reg  [48:0]             solver_u;
    reg                     solver_radii_ok;
    reg  [TAG_W-1:0]        solver_tag;
    integer index;

    always @(*) begin
        solver_valid = 1'b0;
        solver_s0 = 19'd0;
        solver_s1 = 35'd0;
        solver_s2 = 49'd0;
        solver_t0 = 35'd0;
        solver_t1 = 50'd0;
        solver_u = 49'd0;
        solver_radii_ok = 1'b0;
        solver_tag = {TAG_W{1'b0}};
        for (index = 0; index < LANES; index = index + 1) begin
            solver_valid = solver_valid | sums_valid[index];
            solver_s0 = solver_s0 | lane_s0[19*index +: 19];
            solver_s1 = solver_s1 | lane_s1[35*index +: 35];
            solver_s2 = solver_s2 | lane_s2[49*index +: 49];
            solver_t0 = solver_t0 | lane_t0[35*index +: 35];
            solver_t1 = solver_t1 | lane_t1[50*index +: 50];
            solver_u = solver_u | lane_u[49*index +: 49];
            solver_radii_ok = solver_radii_ok | lane_radii_ok[index];
            solver_tag = solver_tag | lane_tag_out[TAG_W*index +: TAG_W];
        end
    end

    // solver
    wire [31:0]             det_floor;
    wire                    refit_valid;
    wire                    refit_degenerate;
    wire [8:0]              refit_pt;
    wire                    refit_charge;
    wire [15:0]             refit_intercept;
    wire [15:0]             refit_chi_square;
    wire [TAG_W-1:0]        refit_tag;

    fit_solver #(
        .TAG_W(TAG_W)
    ) u_solver (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (solver_valid),
        .s0        (solver_s0),
        .s1        (solver_s1),
        .s2        (solver_s2),
        .t0        (solver_t0),
        .t1        (solver_t1),
        .u         (solver_u),
        .radii_ok  (solver_radii_ok),
        .in_tag    (solver_tag),
        .det_floor (det_floor),
        .out_valid (refit_valid),
        .degenerate(refit_degenerate),
        .pt        (refit_pt),
        .charge    (refit_charge),
        .intercept (refit_intercept),
        .chi_square(refit_chi_square),
        .out_tag   (refit_tag)
    );

    // ranking and output
    wire event_degenerate;

    rank_network #(
        .TAG_W(TAG_W)
    ) u_ranker (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .xing_start      (xing_start),
        .xing_bank       (xing_bank),
        .insert_a_valid  (insert_a_valid),
        .insert_a_word   (insert_a_word),
        .insert_a_order  (insert_a_order),
        .insert_a_bank   (insert_a_bank),
        .insert_b_valid  (insert_b_valid),
        .insert_b_word   (insert_b_word),
        .insert_b_order  (insert_b_order),
        .insert_b_bank   (insert_b_bank),
        .refit_valid     (refit_valid),
        .refit_degenerate(refit_degenerate),
        .refit_pt        (refit_pt),
        .refit_charge    (refit_charge),
        .refit_intercept (refit_intercept),
        .refit_chi_square(refit_chi_square),
        .refit_tag       (refit_tag),
        .mu_valid        (mu_valid),
        .mu_last         (mu_last),
        .mu_data         (mu_data),
        .degenerate_event(event_degenerate)
    );

    // apb and registers
    wire                    request;
    wire [15:0]             request_address;
    wire                    request_write;
    wire [31:0]             request_write_data;
    wire                    acknowledge;
    wire [31:0]             response_data;
    wire                    response_error;

    apb_slave u_apb (
        .pclk              (pclk),
        .rst_n             (apb_rst_n),
        .core_in_reset     (~core_ready_pclk),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_write_data(request_write_data),
        .acknowledge       (acknowledge),
        .response_data     (response_data),
        .response_error    (response_error)
    );

    core_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_write_data(request_write_data),
        .acknowledge       (acknowledge),
        .response_data     (response_data),
        .response_error    (response_error),
        .event_crossing    (event_crossing),
        .event_unpaired    (event_unpaired),
        .event_dropped     (event_dropped),
        .event_format      (event_format),
        .event_overflow    (event_overflow),
        .event_degenerate  (event_degenerate),
        .det_floor         (det_floor),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_select      (table_select),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_ack         (table_ack),
        .table_read_data   (table_read_data)
    );

    // chains are stitched in the layout flow
    assign scan_out = 16'd0;

endmodule
