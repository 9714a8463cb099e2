module finder_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [71:0]  in_data,
    output wire         stub_valid,
    output wire [15:0]  stub_id,
    output wire [2:0]   stub_candidate,
    output wire         complete_valid,
    output wire [2:0]   complete_candidate,
    output wire         trailer_valid,
    output wire         trailer_drop,
    output wire [11:0]  trailer_bx,
    output wire         format_error,
    output wire         numbered_next,
    output wire [2:0]   number_next,
    input  wire         frame_wait,
    input  wire         pair_waiting_next,
    input  wire         capture,
    output wire [511:0] partner_ids,
    output wire [31:0]  partner_id_valid,
    output wire [7:0]   partner_complete,
    output reg  [311:0] crossing_headers,
    output reg  [23:0]  crossing_counts,
    output reg  [7:0]   crossing_complete,
    output reg  [1:0]   crossing_frame,
    output reg          write_enable,
    output reg  [5:0]   write_address,
    output wire [255:0] write_data
);

    reg          word_valid;
    reg  [69:0]  word;
    reg          number_match;
    reg          trailer_match;
    reg          locked;
    reg          open;
    reg          skip;
    reg          numbered;
    reg  [2:0]   number;
    reg  [3:0]   header_count;
    reg  [2:0]   candidate;
    reg  [2:0]   position;
    reg          open_bank;
    reg          compare_bank;
    reg          pairing_bank;
    reg  [1:0]   bank_frame_0;
    reg  [1:0]   bank_frame_1;
    reg  [511:0] ids_0;
    reg  [511:0] ids_1;
    reg  [31:0]  id_valid_0;
    reg  [31:0]  id_valid_1;
    reg  [311:0] headers_0;
    reg  [311:0] headers_1;
    reg  [23:0]  counts_0;
    reg  [23:0]  counts_1;
    reg  [7:0]   complete_0;
    reg  [7:0]   complete_1;

    wire [255:0] slot;
    wire         taken;
    wire [1:0]   word_type;
    wire         word_last;
    wire [2:0]   word_number;
    wire [63:0]  payload;
    wire         is_reserved;
    wire         is_header;
    wire         is_stub;
    wire         is_trailer;
    wire         header_last;
    wire         header_beyond;
    wire         header_accept;
    wire         header_foreign;
    wire         stub_orphan;
    wire         stub_foreign;
    wire         stub_take;
    wire         stub_store;
    wire         stub_extra;
    wire         completes;
    wire         trailer_keep;
    wire [2:0]   stored;
    wire [4:0]   stub_slot;
    wire [1:0]   open_frame;
    wire [1:0]   waiting_frame;
    wire         clear_0;
    wire         clear_1;
    wire         crossing_bank;
    wire         partner_bank_next;

    // input register
    always @(posedge clk) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= in_valid;
    end

    // The number checks of a word are registered with it, against the frame
    // number as it stands once the word before has been decoded.
    always @(posedge clk) begin
        if (in_valid) begin
            word <= in_data[69:0];
            number_match <= ~numbered_next | (in_data[69:67] == number_next);
            trailer_match <= in_data[69:67] == in_data[2:0];
        end
    end

    // frame decoder
    assign word_type = word[65:64];
    assign word_last = word[66];
    assign word_number = word[69:67];
    assign payload = word[63:0];

    // each stream is ignored up to and including its first trailer after reset
    assign taken = word_valid & locked;

    assign is_reserved = taken & (word_type == 2'd0);
    assign is_header = taken & (word_type == 2'd1);
    assign is_stub = taken & (word_type == 2'd2);
    assign is_trailer = taken & (word_type == 2'd3);

    assign header_last = is_header & word_last;
    assign header_beyond = is_header & ~word_last & header_count[3];
    assign header_accept = is_header & ~word_last & ~header_count[3] & number_match;
    assign header_foreign = is_header & ~word_last & ~header_count[3] & ~number_match;
    assign stub_orphan = is_stub & ~skip & ~open;
    assign stub_take = is_stub & ~skip & open & number_match;
    assign stub_foreign = is_stub & ~skip & open & ~number_match;
    assign stub_store = stub_take & ~position[2];
    assign stub_extra = stub_take & position[2];
    assign completes = stub_take & word_last;
    assign stored = stub_store ? position + 3'd1 : 3'd4;
    assign trailer_keep = is_trailer & number_match & trailer_match;

    assign format_error = is_reserved | header_last | header_beyond | header_foreign | (header_accept & open) | stub_orphan | stub_foreign
                        | stub_extra | (is_trailer & (open | ~number_match | ~trailer_match));

    assign stub_valid = stub_store;
    assign stub_id = payload[47:32];
    assign stub_candidate = candidate;
    assign complete_valid = completes;
    assign complete_candidate = candidate;
    assign trailer_valid = trailer_keep;
    assign trailer_drop = is_trailer & ~trailer_keep;
    assign trailer_bx = payload[11:0];

    always @(posedge clk) begin
        if (!rst_n)
            locked <= 1'b0;
        else if (word_valid & (word_type == 2'd3))
            locked <= 1'b1;
    end

    // candidate assembler
    always @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            skip <= 1'b0;
            header_count <= 4'd0;
            candidate <= 3'd0;
            position <= 3'd0;
        end else begin
            if (header_accept) begin
                open <= 1'b1;
                candidate <= header_count[2:0];
                header_count <= header_count + 4'd1;
                position <= 3'd0;
            end else if (header_last | header_beyond | completes | is_trailer) begin
                open <= 1'b0;
            end

            if (stub_store)
                position <= position + 3'd1;

            if (header_beyond)
                skip <= 1'b1;
            else if (header_accept | is_trailer)
                skip <= 1'b0;

            if (is_trailer)
                header_count <= 4'd0;
        end
    end

    // number of the open frame, set by its first accepted header
    assign numbered_next = ~is_trailer & (numbered | header_accept);
    assign number_next = header_accept ? word_number : number;

    always @(posedge clk) begin
        if (!rst_n)
            numbered <= 1'b0;
        else
            numbered <= numbered_next;
    end

    always @(posedge clk) begin
        number <= number_next;
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_slot
            wire       slot_clk;
            reg [63:0] stub;

            clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (header_accept | (stub_store & (position[1:0] == index))),
                .test_enable(scan_en),
                .gated_clk  (slot_clk)
            );

            always @(posedge slot_clk) begin
                stub <= header_accept ? 64'd0 : payload;
            end

            assign slot[64*index +: 64] = stub;
        end
    endgenerate

    // slot write in the cycle after completion
    always @(posedge clk) begin
        if (!rst_n)
            write_enable <= 1'b0;
        else
            write_enable <= completes;
    end

    always @(posedge clk) begin
        if (completes)
            write_address <= {1'b0, open_frame, candidate};
    end

    assign write_data = slot;

    // frame areas of the stub buffer
    assign open_frame = open_bank ? bank_frame_1 : bank_frame_0;
    assign waiting_frame = open_bank ? bank_frame_0 : bank_frame_1;
    assign crossing_bank = trailer_keep ? open_bank : ~open_bank;

    // Three frame areas are in use at most: the open frame, the waiting one
    // and the one whose slots the lanes read, so 0 to 2 cover every case.
    always @(posedge clk) begin
        if (!rst_n) begin
            open_bank <= 1'b0;
            bank_frame_0 <= 2'd0;
            bank_frame_1 <= 2'd2;
            crossing_frame <= 2'd1;
        end else begin
            if (is_trailer & frame_wait) begin
                open_bank <= ~open_bank;
                if (open_bank)
                    bank_frame_0 <= 2'd3 - open_frame - crossing_frame;
                else
                    bank_frame_1 <= 2'd3 - open_frame - crossing_frame;
            end else if (trailer_keep & capture) begin
                if (open_bank)
                    bank_frame_1 <= crossing_frame;
                else
                    bank_frame_0 <= crossing_frame;
            end

            if (capture)
                crossing_frame <= trailer_keep ? open_frame : waiting_frame;
        end
    end

    // candidate table
    // A trailer that discards its frame clears the open half, as frame_wait is low.
    assign clear_0 = is_trailer & (open_bank ^ ~frame_wait);
    assign clear_1 = is_trailer & (open_bank ^ frame_wait);
    assign stub_slot = {candidate, position[1:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            id_valid_0 <= 32'd0;
            id_valid_1 <= 32'd0;
            complete_0 <= 8'd0;
            complete_1 <= 8'd0;
        end else begin
            if (clear_0) begin
                id_valid_0 <= 32'd0;
                complete_0 <= 8'd0;
            end
            if (clear_1) begin
                id_valid_1 <= 32'd0;
                complete_1 <= 8'd0;
            end
            if (stub_store & ~open_bank)
                id_valid_0[stub_slot] <= 1'b1;
            if (stub_store & open_bank)
                id_valid_1[stub_slot] <= 1'b1;
            if (completes & ~open_bank)
                complete_0[candidate] <= 1'b1;
            if (completes & open_bank)
                complete_1[candidate] <= 1'b1;
        end
    end

    // Each half of the table is clocked only when its own frame is open and takes a word. The
    // gate alone keeps a word of the open frame out of the other half.
    wire table_load = header_accept | stub_store | completes;
    wire table_clk_0;
    wire table_clk_1;

    clock_gate u_table_gate_0 (
        .clk        (clk),
        .enable     (table_load & ~open_bank),
        .test_enable(scan_en),
        .gated_clk  (table_clk_0)
    );

    clock_gate u_table_gate_1 (
        .clk        (clk),
        .enable     (table_load & open_bank),
        .test_enable(scan_en),
        .gated_clk  (table_clk_1)
    );

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_id
            always @(posedge table_clk_0) begin
                if (stub_store & (stub_slot == index))
                    ids_0[16*index +: 16] <= payload[47:32];
            end

            always @(posedge table_clk_1) begin
                if (stub_store & (stub_slot == index))
                    ids_1[16*index +: 16] <= payload[47:32];
            end
        end

        for (index = 0; index < 8; index = index + 1) begin : g_candidate
            always @(posedge table_clk_0) begin
                if (header_accept & (header_count[2:0] == index))
                    headers_0[39*index +: 39] <= payload[38:0];
                if (completes & (candidate == index))
                    counts_0[3*index +: 3] <= stored;
            end

            always @(posedge table_clk_1) begin
                if (header_accept & (header_count[2:0] == index))
                    headers_1[39*index +: 39] <= payload[38:0];
                if (completes & (candidate == index))
                    counts_1[3*index +: 3] <= stored;
            end
        end
    endgenerate

    // frame of this stream in the partner pair
    // The half is registered from next-state values in two copies, one for the
    // 544 selects of the stub compare and one for the pairing, which must not
    // wait for the buffer tree of the first.
    assign partner_bank_next = pair_waiting_next ^ open_bank ^ (is_trailer & frame_wait);

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_bank <= 1'b0;
            pairing_bank <= 1'b0;
        end else begin
            compare_bank <= partner_bank_next;
            pairing_bank <= partner_bank_next;
        end
    end

    assign partner_ids = compare_bank ? ids_1 : ids_0;
    assign partner_id_valid = compare_bank ? id_valid_1 : id_valid_0;
    assign partner_complete = pairing_bank ? complete_1 : complete_0;

    // frame of the crossing, held while its schedule runs
    always @(posedge clk) begin
        if (!rst_n)
            crossing_complete <= 8'd0;
        else if (capture)
            crossing_complete <= crossing_bank ? complete_1 : complete_0;
    end

    wire record_clk;

    clock_gate u_record_gate (
        .clk        (clk),
        .enable     (capture),
        .test_enable(scan_en),
        .gated_clk  (record_clk)
    );

    always @(posedge record_clk) begin
        crossing_headers <= crossing_bank ? headers_1 : headers_0;
        crossing_counts <= crossing_bank ? counts_1 : counts_0;
    end

endmodule
