module rank_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire [2:0]   insert_valid,
    input  wire [206:0] insert_entry,
    output wire [255:0] next_word
);

    localparam ENTRY_W = 69;

    reg  [3:0]           held_valid;
    reg  [4*ENTRY_W-1:0] held_entry;
    wire [3:0]           live_valid;
    wire [7*ENTRY_W-1:0] candidate_entry;
    wire [11:0]          held_wins;
    wire [2:0]           insert_wins;
    wire [27:0]          select;
    wire [3:0]           next_valid;
    reg  [4*ENTRY_W-1:0] next_entry;
    wire                 update;
    wire                 gated_clk;

    function integer ones;
        input [2:0] bits;
        ones = {31'd0, bits[0]} + {31'd0, bits[1]} + {31'd0, bits[2]};
    endfunction

    // a new crossing sees an empty bank
    assign live_valid = held_valid & {4{~clear}};

    assign candidate_entry = {insert_entry, held_entry};

    // keys: pt, quality, then the lower order number
    wire [17:0] key [0:6];
    genvar entry;
    generate
        for (entry = 0; entry < 7; entry = entry + 1) begin : g_key
            localparam BASE = ENTRY_W * entry;
            assign key[entry] = {candidate_entry[BASE +: 9], candidate_entry[BASE+35 +: 4], ~candidate_entry[BASE+64 +: 5]};
        end
    endgenerate

    // all comparisons in parallel
    // A tie (possible only with a repeated order number) goes to the held entry and then to
    // the lower port, so that every entry still gets a place of its own.
    genvar held;
    genvar port;
    genvar slot;
    generate
        for (held = 0; held < 4; held = held + 1) begin : g_held
            for (port = 0; port < 3; port = port + 1) begin : g_port
                assign held_wins[3*held+port] = key[held] >= key[4+port];
            end
        end
    endgenerate

    assign insert_wins[0] = key[4] >= key[5];
    assign insert_wins[1] = key[4] >= key[6];
    assign insert_wins[2] = key[5] >= key[6];

    // places of held entries
    generate
        for (held = 0; held < 4; held = held + 1) begin : g_held_place
            wire [2:0] passing;
            assign passing = insert_valid & ~held_wins[3*held +: 3];
            for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                if (slot < held) begin : g_above
                    assign select[7*slot+held] = 1'b0;
                end else begin : g_below
                    assign select[7*slot+held] = live_valid[held] & (ones(passing) == slot - held);
                end
            end
        end
    endgenerate

    // places of new entries
    // Held entries are kept sorted and packed, so those ahead of a new entry form a
    // thermometer code, and its place among them is where the code ends.
    generate
        for (port = 0; port < 3; port = port + 1) begin : g_insert_place
            wire [4:0] ahead;
            wire [3:0] after_held;
            wire [1:0] beaten_by_insert;
            wire [2:0] after_insert;
            assign ahead = {live_valid & {held_wins[9+port], held_wins[6+port], held_wins[3+port], held_wins[port]}, 1'b1};
            assign after_held = ahead[3:0] & ~ahead[4:1];
            if (port == 0) begin : g_a
                assign beaten_by_insert = insert_valid[2:1] & ~insert_wins[1:0];
            end else if (port == 1) begin : g_b
                assign beaten_by_insert = {insert_valid[2] & ~insert_wins[2], insert_valid[0] & insert_wins[0]};
            end else begin : g_r
                assign beaten_by_insert = insert_valid[1:0] & insert_wins[2:1];
            end
            assign after_insert[0] = ~|beaten_by_insert;
            assign after_insert[1] = ^beaten_by_insert;
            assign after_insert[2] = &beaten_by_insert;
            assign select[4+port] = insert_valid[port] & after_held[0] & after_insert[0];
            assign select[11+port] = insert_valid[port] & ((after_held[1] & after_insert[0]) | (after_held[0] & after_insert[1]));
            assign select[18+port] = insert_valid[port] & ((after_held[2] & after_insert[0]) | (after_held[1] & after_insert[1]) | (after_held[0] & after_insert[2]));
            assign select[25+port] = insert_valid[port] & ((after_held[3] & after_insert[0]) | (after_held[2] & after_insert[1]) | (after_held[1] & after_insert[2]));
        end
    endgenerate

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot_valid
            assign next_valid[slot] = |select[7*slot +: 7];
        end
    endgenerate

    // slot contents, zero when empty
    integer target;
    integer source;
    always @(*) begin
        next_entry = {4*ENTRY_W{1'b0}};
        for (target = 0; target < 4; target = target + 1) begin
            for (source = 0; source < 7; source = source + 1) begin
                if (select[7*target+source])
                    next_entry[ENTRY_W*target +: ENTRY_W] = next_entry[ENTRY_W*target +: ENTRY_W] | candidate_entry[ENTRY_W*source +: ENTRY_W];
            end
        end
    end

    assign next_word = {next_entry[3*ENTRY_W +: 64], next_entry[2*ENTRY_W +: 64], next_entry[ENTRY_W +: 64], next_entry[0 +: 64]};

    // bank clock, on only for a change
    assign update = clear | (|insert_valid);

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (update | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n)
            held_valid <= 4'd0;
        else
            held_valid <= next_valid;
    end

    always @(posedge gated_clk) begin
        held_entry <= next_entry;
    end

endmodule
