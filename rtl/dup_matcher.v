module dup_matcher #(
    parameter LANES = 3,
    parameter TAG_W = 97
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   stub_valid_a,
    input  wire [15:0]            stub_id_a,
    input  wire [2:0]             stub_candidate_a,
    input  wire                   complete_valid_a,
    input  wire [2:0]             complete_candidate_a,
    input  wire                   trailer_valid_a,
    input  wire                   trailer_drop_a,
    input  wire [11:0]            trailer_bx_a,
    input  wire                   format_error_a,
    input  wire                   numbered_next_a,
    input  wire [2:0]             number_next_a,
    input  wire [511:0]           partner_ids_a,
    input  wire [31:0]            partner_id_valid_a,
    input  wire [7:0]             partner_complete_a,
    input  wire [311:0]           crossing_headers_a,
    input  wire [23:0]            crossing_counts_a,
    input  wire [7:0]             crossing_complete_a,
    input  wire [1:0]             crossing_frame_a,
    output wire                   frame_wait_a,
    output wire                   pair_waiting_next_a,
    input  wire                   stub_valid_b,
    input  wire [15:0]            stub_id_b,
    input  wire [2:0]             stub_candidate_b,
    input  wire                   complete_valid_b,
    input  wire [2:0]             complete_candidate_b,
    input  wire                   trailer_valid_b,
    input  wire                   trailer_drop_b,
    input  wire [11:0]            trailer_bx_b,
    input  wire                   format_error_b,
    input  wire                   numbered_next_b,
    input  wire [2:0]             number_next_b,
    input  wire [511:0]           partner_ids_b,
    input  wire [31:0]            partner_id_valid_b,
    input  wire [7:0]             partner_complete_b,
    input  wire [311:0]           crossing_headers_b,
    input  wire [23:0]            crossing_counts_b,
    input  wire [7:0]             crossing_complete_b,
    input  wire [1:0]             crossing_frame_b,
    output wire                   frame_wait_b,
    output wire                   pair_waiting_next_b,
    output wire                   capture,
    output reg                    read_enable,
    output wire [5:0]             read_address_a,
    output wire [5:0]             read_address_b,
    output reg  [LANES-1:0]       lane_start,
    output wire [3*LANES-1:0]     lane_count_a,
    output wire [3*LANES-1:0]     lane_count_b,
    output wire [3*LANES-1:0]     lane_pt_bin,
    output wire [TAG_W*LANES-1:0] lane_tag,
    output reg                    xing_start,
    output reg                    xing_bank,
    output wire                   insert_a_valid,
    output wire [63:0]            insert_a_word,
    output wire [4:0]             insert_a_order,
    output wire                   insert_a_bank,
    output wire                   insert_b_valid,
    output wire [63:0]            insert_b_word,
    output wire [4:0]             insert_b_order,
    output wire                   insert_b_bank,
    output reg                    event_crossing,
    output reg  [1:0]             event_unpaired,
    output reg                    event_dropped,
    output reg  [1:0]             event_format,
    output reg  [3:0]             event_overflow
);

    localparam integer REFIT = 2 * LANES;
    localparam integer LAST_PHASE = 12 + LANES;
    localparam integer FIRST_END = 2 + LANES;
    localparam integer SECOND_END = 13 + LANES;
    localparam integer SECOND_BASE = 13 - LANES;

    reg              has_waiting_a;
    reg              has_waiting_b;
    reg  [11:0]      waiting_bx_a;
    reg  [11:0]      waiting_bx_b;
    reg              pair_open;
    reg              pair_waiting_a;
    reg              pair_waiting_b;
    reg  [63:0]      share;
    reg              pending_a;
    reg  [2:0]       pending_candidate_a;
    reg              pending_b;
    reg  [2:0]       pending_candidate_b;
    reg  [7:0]       row;
    reg  [7:0]       column;
    reg  [7:0]       merged_a;
    reg  [7:0]       merged_b;
    reg  [23:0]      number_a;
    reg  [23:0]      partner_a;
    reg  [23:0]      list_a;
    reg  [23:0]      list_b;
    reg  [3:0]       merge_count;
    reg  [4:0]       spacing;
    reg              bank;
    reg              active;
    reg  [4:0]       phase;
    reg  [7:0]       held_merged_a;
    reg  [7:0]       held_merged_b;
    reg  [23:0]      held_number_a;
    reg  [23:0]      held_partner_a;
    reg  [23:0]      held_list_a;
    reg  [23:0]      held_list_b;
    reg  [3:0]       held_count;
    reg  [5:0]       held_bx;
    reg              held_bank;
    reg              insert_on;
    reg  [2:0]       insert_index;
    reg  [LANES-1:0] read_lane;
    reg  [2:0]       read_number;
    reg  [2:0]       start_number;
    reg  [2:0]       start_member_a;
    reg  [2:0]       start_member_b;

    wire [7:0]       match_a;
    wire [7:0]       match_b;
    wire             open_partner_a;
    wire             open_partner_b;
    wire             compare_a;
    wire             compare_b;
    wire             same_stub;
    wire [7:0]       stub_select_a;
    wire [7:0]       stub_select_b;
    wire [63:0]      share_next;
    wire [7:0]       row_next;
    wire [7:0]       column_next;
    wire [7:0]       eligible_b;
    wire [7:0]       pick_b;
    wire [2:0]       pick_b_index;
    wire             found_a;
    wire [7:0]       taken_a;
    wire [7:0]       eligible_a;
    wire [7:0]       pick_a;
    wire [2:0]       pick_a_index;
    wire             taken_b;
    wire             found_b;
    wire [2:0]       first_number;
    wire [2:0]       second_number;
    wire [3:0]       count_next;
    reg  [7:0]       merged_a_next;
    reg  [7:0]       merged_b_next;
    reg  [23:0]      number_a_next;
    reg  [23:0]      partner_a_next;
    reg  [23:0]      list_a_next;
    reg  [23:0]      list_b_next;
    integer          slot;
    wire             both;
    wire             single_a;
    wire             single_b;
    wire             equal_bx;
    wire             release_a;
    wire             release_b;
    wire             crossing;
    wire             too_close;
    wire             pair_clear;
    wire             pair_valid;
    wire             waiting_next_a;
    wire             waiting_next_b;
    wire [2:0]       waiting_number_a;
    wire [2:0]       waiting_number_b;
    wire             open_match;
    wire             own_match_a;
    wire             own_match_b;
    wire [3:0]       capture_count;
    wire [1:0]       discarded;
    wire [4:0]       next_phase;
    wire             running;
    wire             first_round;
    wire             second_round;
    wire [2:0]       read_number_next;
    wire [3:0]       read_count;
    wire [LANES-1:0] read_lane_next;
    wire [2:0]       member_a;
    wire [2:0]       member_b;
    wire [38:0]      insert_header_a;
    wire [38:0]      insert_header_b;
    wire             insert_merged;
    wire [2:0]       insert_number;
    wire [2:0]       insert_partner;
    wire [38:0]      insert_partner_header;
    wire             fallback;
    wire             fallback_b;
    wire [38:0]      header_a;
    wire [38:0]      header_b;
    wire             higher_b;
    wire [TAG_W-1:0] tag;

    // stub comparison against the partner frame
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_match
            assign match_a[index] = |{
                partner_id_valid_a[4*index+3] & (partner_ids_a[64*index+48 +: 16] == stub_id_b),
                partner_id_valid_a[4*index+2] & (partner_ids_a[64*index+32 +: 16] == stub_id_b),
                partner_id_valid_a[4*index+1] & (partner_ids_a[64*index+16 +: 16] == stub_id_b),
                partner_id_valid_a[4*index]   & (partner_ids_a[64*index    +: 16] == stub_id_b)};
            assign match_b[index] = |{
                partner_id_valid_b[4*index+3] & (partner_ids_b[64*index+48 +: 16] == stub_id_a),
                partner_id_valid_b[4*index+2] & (partner_ids_b[64*index+32 +: 16] == stub_id_a),
                partner_id_valid_b[4*index+1] & (partner_ids_b[64*index+16 +: 16] == stub_id_a),
                partner_id_valid_b[4*index]   & (partner_ids_b[64*index    +: 16] == stub_id_a)};
        end
    endgenerate

    // an open frame's stubs are compared while it has a partner
    assign open_partner_a = pair_open | pair_waiting_b;
    assign open_partner_b = pair_open | pair_waiting_a;
    assign compare_a = stub_valid_a & open_partner_a;
    assign compare_b = stub_valid_b & open_partner_b;
    assign same_stub = compare_a & compare_b & (stub_id_a == stub_id_b);

    // share matrix, bit 8 i + j for candidate i of A and j of B
    assign stub_select_a = compare_a ? 8'd1 << stub_candidate_a : 8'd0;
    assign stub_select_b = compare_b ? 8'd1 << stub_candidate_b : 8'd0;

    generate
        for (index = 0; index < 64; index = index + 1) begin : g_share
            assign share_next[index] = share[index]
                | (stub_select_a[index / 8] & match_b[index % 8])
                | (stub_select_b[index % 8] & match_a[index / 8])
                | (same_stub & stub_select_a[index / 8] & stub_select_b[index % 8]);
        end
    endgenerate

    // share row and column of the candidates completing now, for pairing next cycle
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_column
            wire [7:0] share_row = share_next[8*index +: 8];
            assign column_next[index] = share_row[complete_candidate_b];
        end
    endgenerate

    assign row_next = share_next[8*complete_candidate_a +: 8];

    // A completion takes its turn only if its frame has a partner. When that
    // pair ends at the same edge, the row and column are cleared instead.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_a <= 1'b0;
            pending_b <= 1'b0;
        end else begin
            pending_a <= complete_valid_a & open_partner_a;
            pending_b <= complete_valid_b & open_partner_b;
        end
    end

    always @(posedge clk) begin
        pending_candidate_a <= complete_candidate_a;
        pending_candidate_b <= complete_candidate_b;
        row <= pair_clear ? 8'd0 : row_next;
        column <= pair_clear ? 8'd0 : column_next;
    end

    // pairing, A first
    assign eligible_b = row & partner_complete_b & ~merged_b & {8{pending_a}};
    assign pick_b = eligible_b & ~pick_below(eligible_b);
    assign found_a = |eligible_b;
    assign pick_b_index = encode(pick_b[7:1]);

    // When both turns are live and A's candidate shares with B's, A is sure
    // to merge, so B can drop it without waiting for A's choice.
    assign taken_a = pending_a ? 8'd1 << pending_candidate_a : 8'd0;
    assign eligible_a = column & partner_complete_a & ~merged_a & ~taken_a & {8{pending_b}};
    assign pick_a = eligible_a & ~pick_below(eligible_a);
    assign pick_a_index = encode(pick_a[7:1]);
    assign taken_b = |(pick_b & (8'd1 << pending_candidate_b));
    assign found_b = |eligible_a & ~taken_b;

    assign first_number = merge_count[2:0];
    assign second_number = merge_count[2:0] + {2'b00, found_a};
    assign count_next = merge_count + {3'd0, found_a} + {3'd0, found_b};

    always @(*) begin
        merged_a_next = merged_a | (found_a ? taken_a : 8'd0) | (found_b ? pick_a : 8'd0);
        merged_b_next = merged_b | pick_b | (found_b ? 8'd1 << pending_candidate_b : 8'd0);
        number_a_next = number_a;
        partner_a_next = partner_a;
        list_a_next = list_a;
        list_b_next = list_b;

        // Each field is written at a constant index. A variable part-select
        // on the left is written out by synthesis as a select with a negative
        // base, which the simulator reads wrongly.
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (found_a && pending_candidate_a == slot) begin
                number_a_next[3*slot +: 3] = first_number;
                partner_a_next[3*slot +: 3] = pick_b_index;
            end
            if (found_a && first_number == slot) begin
                list_a_next[3*slot +: 3] = pending_candidate_a;
                list_b_next[3*slot +: 3] = pick_b_index;
            end
            if (found_b && pick_a_index == slot) begin
                number_a_next[3*slot +: 3] = second_number;
                partner_a_next[3*slot +: 3] = pending_candidate_b;
            end
            if (found_b && second_number == slot) begin
                list_a_next[3*slot +: 3] = pick_a_index;
                list_b_next[3*slot +: 3] = pending_candidate_b;
            end
        end
    end

    // frame pairing by bx
    assign both = trailer_valid_a & trailer_valid_b;
    assign single_a = trailer_valid_a & ~trailer_valid_b;
    assign single_b = trailer_valid_b & ~trailer_valid_a;
    assign equal_bx = trailer_bx_a == trailer_bx_b;
    assign release_a = single_b & has_waiting_a & (waiting_bx_a == trailer_bx_b);
    assign release_b = single_a & has_waiting_b & (waiting_bx_b == trailer_bx_a);
    assign crossing = (both & equal_bx) | release_a | release_b;
    assign too_close = spacing < 5'd22;
    assign capture = crossing & ~too_close;

    assign frame_wait_a = single_a & ~release_b;
    assign frame_wait_b = single_b & ~release_a;

    // The merge state belongs to the partners and is cleared when either of
    // them is discarded or leaves in a crossing. Open partners survive a
    // single trailer, and a waiting partner is gone at any kept trailer.
    assign pair_clear = (pair_open & (both | trailer_drop_a | trailer_drop_b))
                      | ((pair_waiting_a | pair_waiting_b) & (trailer_valid_a | trailer_valid_b))
                      | (pair_waiting_a & trailer_drop_b)
                      | (pair_waiting_b & trailer_drop_a);

    // A single trailer pairs its frame with a waiting frame of the same bx,
    // which is its partner whenever the frame has a number, so the merge
    // state is that crossing's or empty. Two trailers at one edge keep their
    // merges only if the two open frames were partners.
    assign pair_valid = ~both | pair_open;
    assign capture_count = pair_valid ? count_next : 4'd0;

    assign discarded = both ? {1'b0, has_waiting_a} + {1'b0, has_waiting_b} + (equal_bx ? 2'd0 : 2'd2)
                     : single_a ? {1'b0, (has_waiting_b & ~release_b) | (has_waiting_a & ~has_waiting_b)}
                     : single_b ? {1'b0, (has_waiting_a & ~release_a) | (has_waiting_b & ~has_waiting_a)}
                     : 2'd0;

    always @(posedge clk) begin
        if (frame_wait_a)
            waiting_bx_a <= trailer_bx_a;
        if (frame_wait_b)
            waiting_bx_b <= trailer_bx_b;
    end

    // partners by frame number, registered for the next edge
    // A kept trailer either leaves its stream without a waiting frame or makes
    // its own frame wait, so its number is the waiting number whenever one is read.
    assign waiting_next_a = (trailer_valid_a | trailer_valid_b) ? frame_wait_a : has_waiting_a;
    assign waiting_next_b = (trailer_valid_a | trailer_valid_b) ? frame_wait_b : has_waiting_b;
    assign waiting_number_a = trailer_valid_a ? trailer_bx_a[2:0] : waiting_bx_a[2:0];
    assign waiting_number_b = trailer_valid_b ? trailer_bx_b[2:0] : waiting_bx_b[2:0];
    assign open_match = numbered_next_a & numbered_next_b & (number_next_a == number_next_b);
    assign own_match_a = waiting_next_a & (waiting_number_a == number_next_a);
    assign own_match_b = waiting_next_b & (waiting_number_b == number_next_b);
    assign pair_waiting_next_a = waiting_next_a & numbered_next_b & (waiting_number_a == number_next_b);
    assign pair_waiting_next_b = waiting_next_b & numbered_next_a & (waiting_number_b == number_next_a);

    always @(posedge clk) begin
        if (!rst_n) begin
            has_waiting_a <= 1'b0;
            has_waiting_b <= 1'b0;
            pair_open <= 1'b0;
            pair_waiting_a <= 1'b0;
            pair_waiting_b <= 1'b0;
        end else begin
            has_waiting_a <= waiting_next_a;
            has_waiting_b <= waiting_next_b;
            pair_open <= open_match & ~own_match_a & ~own_match_b;
            pair_waiting_a <= pair_waiting_next_a;
            pair_waiting_b <= pair_waiting_next_b;
        end
    end

    // merge state of the partner pair
    always @(posedge clk) begin
        if (!rst_n) begin
            share <= 64'd0;
            merged_a <= 8'd0;
            merged_b <= 8'd0;
            merge_count <= 4'd0;
        end else if (pair_clear) begin
            share <= 64'd0;
            merged_a <= 8'd0;
            merged_b <= 8'd0;
            merge_count <= 4'd0;
        end else begin
            share <= share_next;
            merged_a <= merged_a_next;
            merged_b <= merged_b_next;
            merge_count <= count_next;
        end
    end

    // the merge lists change only with a merge
    wire merge_clk;

    clock_gate u_merge_gate (
        .clk        (clk),
        .enable     (found_a | found_b),
        .test_enable(scan_en),
        .gated_clk  (merge_clk)
    );

    always @(posedge merge_clk) begin
        number_a <= number_a_next;
        partner_a <= partner_a_next;
        list_a <= list_a_next;
        list_b <= list_b_next;
    end

    // crossing spacing and parity
    always @(posedge clk) begin
        if (!rst_n) begin
            spacing <= 5'd22;
            bank <= 1'b0;
        end else if (capture) begin
            spacing <= 5'd1;
            bank <= ~bank;
        end else if (too_close) begin
            spacing <= spacing + 5'd1;
        end
    end

    // crossing record
    always @(posedge clk) begin
        if (!rst_n) begin
            held_merged_a <= 8'd0;
            held_merged_b <= 8'd0;
            held_count <= 4'd0;
        end else if (capture) begin
            held_merged_a <= pair_valid ? merged_a_next : 8'd0;
            held_merged_b <= pair_valid ? merged_b_next : 8'd0;
            held_count <= capture_count;
        end
    end

    wire record_clk;

    clock_gate u_record_gate (
        .clk        (clk),
        .enable     (capture),
        .test_enable(scan_en),
        .gated_clk  (record_clk)
    );

    always @(posedge record_clk) begin
        held_number_a <= number_a_next;
        held_partner_a <= partner_a_next;
        held_list_a <= list_a_next;
        held_list_b <= list_b_next;
        held_bx <= trailer_valid_a ? trailer_bx_a[5:0] : trailer_bx_b[5:0];
        held_bank <= bank;
    end

    // schedule, counted in cycles from the crossing's reference
    assign next_phase = capture ? 5'd2 : phase + 5'd1;
    assign running = capture | active;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase <= 5'd0;
        end else begin
            if (capture)
                active <= 1'b1;
            else if (phase == LAST_PHASE[4:0])
                active <= 1'b0;
            if (running)
                phase <= next_phase;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            xing_start <= 1'b0;
            xing_bank <= 1'b0;
        end else begin
            xing_start <= capture;
            xing_bank <= capture & bank;
        end
    end

    // Insert words and lane descriptors are formed from the held record in
    // the cycle they are presented, which keeps them off the pairing path of
    // cycle 1. The ranker and the lanes register them on arrival.

    // insertion of candidate i in cycle 2 + i
    always @(posedge clk) begin
        if (!rst_n)
            insert_on <= 1'b0;
        else
            insert_on <= running & (next_phase <= 5'd9);
    end

    always @(posedge clk) begin
        insert_index <= next_phase[2:0] - 3'd2;
    end

    assign insert_header_a = crossing_headers_a[39*insert_index +: 39];
    assign insert_header_b = crossing_headers_b[39*insert_index +: 39];
    assign insert_merged = held_merged_a[insert_index];
    assign insert_number = held_number_a[3*insert_index +: 3];
    assign insert_partner = held_partner_a[3*insert_index +: 3];
    assign insert_partner_header = crossing_headers_b[39*insert_partner +: 39];

    assign fallback = insert_merged & ({1'b0, insert_number} >= REFIT[3:0]);
    assign fallback_b = fallback & (insert_partner_header[38:35] > insert_header_a[38:35]);

    assign insert_a_valid = insert_on & (fallback | (crossing_complete_a[insert_index] & ~insert_merged));
    assign insert_a_word = {held_bx, 16'd0, fallback_b, 1'b0, fallback, fallback_b ? insert_partner_header : insert_header_a};
    assign insert_a_order = fallback ? {2'b00, insert_number} : {2'b01, insert_index};
    assign insert_a_bank = held_bank;
    assign insert_b_valid = insert_on & crossing_complete_b[insert_index] & ~held_merged_b[insert_index];
    assign insert_b_word = {held_bx, 16'd0, 1'b1, 1'b0, 1'b0, insert_header_b};
    assign insert_b_order = {2'b10, insert_index};
    assign insert_b_bank = held_bank;

    // stub buffer reads, lane L in cycles 2 + L and 13 + L
    assign first_round = (next_phase >= 5'd2) & (next_phase < FIRST_END[4:0]);
    assign second_round = (next_phase >= 5'd13) & (next_phase < SECOND_END[4:0]);
    assign read_number_next = first_round ? next_phase[2:0] - 3'd2 : next_phase[2:0] - SECOND_BASE[2:0];
    assign read_count = capture ? capture_count : held_count;

    generate
        for (index = 0; index < LANES; index = index + 1) begin : g_read_lane
            localparam [4:0] FIRST = 2 + index;
            localparam [4:0] SECOND = 13 + index;
            assign read_lane_next[index] = (next_phase == FIRST) | (next_phase == SECOND);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else
            read_enable <= running & (first_round | second_round) & (read_count > {1'b0, read_number_next});
    end

    always @(posedge clk) begin
        read_number <= read_number_next;
        read_lane <= read_lane_next;
    end

    assign member_a = held_list_a[3*read_number +: 3];
    assign member_b = held_list_b[3*read_number +: 3];
    assign read_address_a = {1'b0, crossing_frame_a, member_a};
    assign read_address_b = {1'b0, crossing_frame_b, member_b};

    // lane descriptor, valid with the slot data
    always @(posedge clk) begin
        if (!rst_n)
            lane_start <= {LANES{1'b0}};
        else
            lane_start <= read_enable ? read_lane : {LANES{1'b0}};
    end

    always @(posedge clk) begin
        start_number <= read_number;
        start_member_a <= member_a;
        start_member_b <= member_b;
    end

    assign header_a = crossing_headers_a[39*start_member_a +: 39];
    assign header_b = crossing_headers_b[39*start_member_b +: 39];
    assign higher_b = header_b[38:35] > header_a[38:35];
    assign tag = {held_bank, start_number, higher_b ? header_b[38:35] : header_a[38:35], header_a[34:19], header_a[18:10],
                  held_bx, 16'd0, higher_b, 1'b0, 1'b1, higher_b ? header_b : header_a};

    assign lane_count_a = {LANES{crossing_counts_a[3*start_member_a +: 3]}};
    assign lane_count_b = {LANES{crossing_counts_b[3*start_member_b +: 3]}};
    assign lane_pt_bin = {LANES{header_a[8:6]}};
    assign lane_tag = {LANES{tag}};

    // counter events
    always @(posedge clk) begin
        if (!rst_n) begin
            event_crossing <= 1'b0;
            event_unpaired <= 2'd0;
            event_dropped <= 1'b0;
            event_format <= 2'd0;
            event_overflow <= 4'd0;
        end else begin
            event_crossing <= capture;
            event_unpaired <= discarded;
            event_dropped <= crossing & too_close;
            event_format <= {1'b0, format_error_a} + {1'b0, format_error_b};
            event_overflow <= (capture & (capture_count > REFIT[3:0])) ? capture_count - REFIT[3:0] : 4'd0;
        end
    end

    function [7:0] pick_below;
        input [7:0] bits;
        integer position;
        begin
            pick_below[0] = 1'b0;
            for (position = 1; position < 8; position = position + 1)
                pick_below[position] = pick_below[position - 1] | bits[position - 1];
        end
    endfunction

    function [2:0] encode;
        input [7:1] one_hot;
        begin
            encode[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7];
            encode[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
            encode[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];
        end
    endfunction

endmodule
