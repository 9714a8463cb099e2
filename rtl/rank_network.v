module rank_network #(
    parameter TAG_W = 97
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             xing_start,
    input  wire             xing_bank,
    input  wire             insert_a_valid,
    input  wire [63:0]      insert_a_word,
    input  wire [4:0]       insert_a_order,
    input  wire             insert_a_bank,
    input  wire             insert_b_valid,
    input  wire [63:0]      insert_b_word,
    input  wire [4:0]       insert_b_order,
    input  wire             insert_b_bank,
    input  wire             refit_valid,
    input  wire             refit_degenerate,
    input  wire [8:0]       refit_pt,
    input  wire             refit_charge,
    input  wire [15:0]      refit_intercept,
    input  wire [15:0]      refit_chi_square,
    input  wire [TAG_W-1:0] refit_tag,
    output wire             mu_valid,
    output wire             mu_last,
    output wire [63:0]      mu_data,
    output reg              degenerate_event
);

    reg          start_valid;
    reg          start_bank;
    reg  [2:0]   stage_valid;
    reg  [2:0]   stage_bank;
    reg  [206:0] stage_entry;
    wire [15:0]  refit_phi;
    wire [63:0]  refit_word;
    wire [4:0]   refit_order;
    wire [511:0] bank_word;
    wire [1:0]   transfer;
    reg  [255:0] out_word;
    reg  [3:0]   out_valid;
    reg  [3:0]   out_last;

    // refit word
    assign refit_phi = refit_tag[88:73] + refit_intercept;
    assign refit_order = {2'b00, refit_tag[95:93]};
    assign refit_word = refit_degenerate ? refit_tag[63:0] : {refit_tag[63:58], refit_chi_square, 3'b011, refit_tag[92:89], refit_phi, refit_tag[72:64], refit_charge, refit_pt};

    // input stage
    always @(posedge clk) begin
        if (!rst_n) begin
            start_valid <= 1'b0;
            stage_valid <= 3'd0;
            degenerate_event <= 1'b0;
        end else begin
            start_valid <= xing_start;
            stage_valid <= {refit_valid, insert_b_valid, insert_a_valid};
            degenerate_event <= refit_valid & refit_degenerate;
        end
    end

    always @(posedge clk) begin
        start_bank <= xing_bank;
    end

    // entries are taken only in a cycle that brings one, and read only with their valid bits
    wire entry_clk;

    clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (insert_a_valid | insert_b_valid | refit_valid),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always @(posedge entry_clk) begin
        stage_bank <= {refit_tag[TAG_W-1], insert_b_bank, insert_a_bank};
        stage_entry <= {refit_order, refit_word, insert_b_order, insert_b_word, insert_a_order, insert_a_word};
    end

    // one sorted four per crossing parity
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            localparam PARITY = (bank == 1);
            wire       bank_start;
            wire [2:0] bank_insert;
            reg  [5:0] timer;

            assign bank_start = start_valid & (start_bank == PARITY);
            assign bank_insert = stage_valid & ~(stage_bank ^ {3{PARITY}});

            rank_bank u_bank (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .clear       (bank_start),
                .insert_valid(bank_insert),
                .insert_entry(stage_entry),
                .next_word   (bank_word[256*bank +: 256])
            );

            // The timer is loaded in cycle 3 of the crossing (xing_start arrives in cycle 2 and
            // passes the input stage), so it reads 1 in cycle 43 and the output register then
            // takes the bank together with a refit result presented in cycle 42.
            always @(posedge clk) begin
                if (!rst_n)
                    timer <= 6'd0;
                else if (bank_start)
                    timer <= 6'd40;
                else if (timer != 6'd0)
                    timer <= timer - 6'd1;
            end

            assign transfer[bank] = (timer == 6'd1);
        end
    endgenerate

    // output shift register
    // Once its last word has left, the register holds only zeros, so it is clocked only for a
    // transfer, a shift or a reset.
    wire output_clk;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (~rst_n | (|transfer) | out_valid[0]),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always @(posedge output_clk) begin
        if (!rst_n) begin
            out_word <= 256'd0;
            out_valid <= 4'd0;
            out_last <= 4'd0;
        end else if (transfer[0]) begin
            out_word <= bank_word[255:0];
            out_valid <= 4'b1111;
            out_last <= 4'b1000;
        end else if (transfer[1]) begin
            out_word <= bank_word[511:256];
            out_valid <= 4'b1111;
            out_last <= 4'b1000;
        end else begin
            out_word <= {64'd0, out_word[255:64]};
            out_valid <= {1'b0, out_valid[3:1]};
            out_last <= {1'b0, out_last[3:1]};
        end
    end

    assign mu_valid = out_valid[0];
    assign mu_last = out_last[0];
    assign mu_data = out_word[63:0];

endmodule
