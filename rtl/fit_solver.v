module fit_solver #(
    parameter TAG_W = 97
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     in_valid,
    input  wire [18:0]              s0,
    input  wire signed [34:0]       s1,
    input  wire [48:0]              s2,
    input  wire signed [34:0]       t0,
    input  wire signed [49:0]       t1,
    input  wire [48:0]              u,
    input  wire                     radii_ok,
    input  wire [TAG_W-1:0]         in_tag,
    input  wire [31:0]              det_floor,
    output reg                      out_valid,
    output reg                      degenerate,
    output reg  [8:0]               pt,
    output reg                      charge,
    output reg  [15:0]              intercept,
    output reg  [15:0]              chi_square,
    output reg  [TAG_W-1:0]         out_tag
);

    reg [11:1] valid_stage;

    always @(posedge clk) begin
        if (!rst_n)
            valid_stage <= 11'b0;
        else
            valid_stage <= {valid_stage[10:1], in_valid};
    end

    // stage clocks
    // Stage k is clocked only in the cycle in which a refit enters it. Every later use of a
    // stage register is qualified by that refit's valid bit, so the values it keeps are never read.
    wire [11:1] stage_load = {valid_stage[10:1], in_valid};
    wire [11:1] stage_clk;

    genvar stage;
    generate
        for (stage = 1; stage <= 11; stage = stage + 1) begin : g_stage_gate
            clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (stage_load[stage]),
                .test_enable(scan_en),
                .gated_clk  (stage_clk[stage])
            );
        end
    endgenerate

    // tag
    generate
        for (stage = 1; stage <= 11; stage = stage + 1) begin : g_tag
            reg [TAG_W-1:0] tag;

            if (stage == 1) begin : g_first
                always @(posedge stage_clk[stage]) begin
                    tag <= in_tag;
                end
            end else begin : g_next
                always @(posedge stage_clk[stage]) begin
                    tag <= g_tag[stage - 1].tag;
                end
            end
        end
    endgenerate

    // input registers
    reg [18:0] stage1_s0;
    reg signed [34:0] stage1_s1;
    reg [48:0] stage1_s2;
    reg signed [34:0] stage1_t0;
    reg signed [49:0] stage1_t1;
    reg [48:0] stage1_u;
    reg stage1_radii_ok;

    always @(posedge stage_clk[1]) begin
        stage1_s0 <= s0;
        stage1_s1 <= s1;
        stage1_s2 <= s2;
        stage1_t0 <= t0;
        stage1_t1 <= t1;
        stage1_u <= u;
        stage1_radii_ok <= radii_ok;
    end

    // first products
    wire signed [19:0] s0_signed = {1'b0, stage1_s0};
    wire signed [49:0] s2_signed = {1'b0, stage1_s2};

    wire [67:0] product_s0_s2 = stage1_s0 * stage1_s2;
    wire [68:0] product_s1_s1 = stage1_s1 * stage1_s1;
    wire signed [83:0] product_s2_t0 = s2_signed * stage1_t0;
    wire signed [84:0] product_s1_t1 = stage1_s1 * stage1_t1;
    wire signed [68:0] product_s0_t1 = s0_signed * stage1_t1;
    wire signed [69:0] product_s1_t0 = stage1_s1 * stage1_t0;

    reg [67:0] stage2_s0_s2;
    reg [68:2] stage2_s1_s1_high;
    reg stage2_s1_s1_low;
    reg [83:0] stage2_s2_t0;
    reg [84:0] stage2_s1_t1;
    reg [68:0] stage2_s0_t1;
    reg [69:0] stage2_s1_t0;
    reg [48:0] stage2_u;
    reg [34:0] stage2_t0;
    reg [49:0] stage2_t1;
    reg stage2_radii_ok;

    always @(posedge stage_clk[2]) begin
        stage2_s0_s2 <= product_s0_s2;
        stage2_s1_s1_high <= product_s1_s1[68:2];
        stage2_s1_s1_low <= product_s1_s1[0];
        stage2_s2_t0 <= product_s2_t0;
        stage2_s1_t1 <= product_s1_t1;
        stage2_s0_t1 <= product_s0_t1;
        stage2_s1_t0 <= product_s1_t0;
        stage2_u <= stage1_u;
        stage2_t0 <= stage1_t0;
        stage2_t1 <= stage1_t1;
        stage2_radii_ok <= stage1_radii_ok;
    end

    // det, intercept and slope numerators
    // Bit 1 of the square gets no register, because a square is never 2 mod 4.
    wire [68:0] det_next = {1'b0, stage2_s0_s2} - {stage2_s1_s1_high, 1'b0, stage2_s1_s1_low};
    wire [84:0] na_next = {stage2_s2_t0[83], stage2_s2_t0} - stage2_s1_t1;
    wire [69:0] nb_next = {stage2_s0_t1[68], stage2_s0_t1} - stage2_s1_t0;

    reg [68:0] stage3_det;
    reg signed [84:0] stage3_na;
    reg signed [69:0] stage3_nb;
    reg [48:0] stage3_u;
    reg [34:0] stage3_t0;
    reg [49:0] stage3_t1;
    reg stage3_radii_ok;

    always @(posedge stage_clk[3]) begin
        stage3_det <= det_next;
        stage3_na <= na_next;
        stage3_nb <= nb_next;
        stage3_u <= stage2_u;
        stage3_t0 <= stage2_t0;
        stage3_t1 <= stage2_t1;
        stage3_radii_ok <= stage2_radii_ok;
    end

    // second products
    wire signed [17:0] t0_low = {1'b0, stage3_t0[16:0]};
    wire signed [17:0] t0_high = stage3_t0[34:17];
    wire signed [25:0] t1_low = {1'b0, stage3_t1[24:0]};
    wire signed [24:0] t1_high = stage3_t1[49:25];

    wire [82:0] product_u_det_low = stage3_u * stage3_det[33:0];
    wire [82:0] product_u_det_high = stage3_u * stage3_det[67:34];
    wire signed [101:0] product_na_t0_low = stage3_na * t0_low;
    wire signed [101:0] product_na_t0_high = stage3_na * t0_high;
    wire signed [94:0] product_nb_t1_low = stage3_nb * t1_low;
    wire signed [93:0] product_nb_t1_high = stage3_nb * t1_high;

    // det_floor is compared here without a register of its own. A write while
    // a refit is in flight then takes effect for it either before or after.
    wire degenerate_next = ~stage3_radii_ok | stage3_det[68] | (stage3_det[67:0] < {36'b0, det_floor});

    // normalize det
    wire [6:0] det_shift_next;
    wire [32:0] det_top_next;

    solver_normalizer #(
        .WIDTH   (68),
        .TOP_BITS(33)
    ) u_det_normalizer (
        .value(stage3_det[67:0]),
        .count(det_shift_next),
        .top  (det_top_next)
    );

    // magnitudes
    wire [83:0] na_magnitude_next = stage3_na[84] ? -stage3_na[83:0] : stage3_na[83:0];
    wire [68:0] nb_magnitude_next = stage3_nb[69] ? -stage3_nb[68:0] : stage3_nb[68:0];

    reg [82:0] stage4_u_det_low;
    reg [82:0] stage4_u_det_high;
    reg [101:0] stage4_na_t0_low;
    reg [101:0] stage4_na_t0_high;
    reg [94:0] stage4_nb_t1_low;
    reg [93:0] stage4_nb_t1_high;
    reg [6:0] stage4_det_shift;
    reg [32:0] stage4_det_top;
    reg [83:0] stage4_na_magnitude;
    reg [68:0] stage4_nb_magnitude;

    always @(posedge stage_clk[4]) begin
        stage4_u_det_low <= product_u_det_low;
        stage4_u_det_high <= product_u_det_high;
        stage4_na_t0_low <= product_na_t0_low;
        stage4_na_t0_high <= product_na_t0_high;
        stage4_nb_t1_low <= product_nb_t1_low;
        stage4_nb_t1_high <= product_nb_t1_high;
        stage4_det_shift <= det_shift_next;
        stage4_det_top <= det_top_next;
        stage4_na_magnitude <= na_magnitude_next;
        stage4_nb_magnitude <= nb_magnitude_next;
    end

    // result flags
    generate
        for (stage = 4; stage <= 11; stage = stage + 1) begin : g_flag
            reg degenerate_held;
            reg nb_negative_held;

            if (stage == 4) begin : g_first
                always @(posedge stage_clk[stage]) begin
                    degenerate_held <= degenerate_next;
                    nb_negative_held <= stage3_nb[69];
                end
            end else begin : g_next
                always @(posedge stage_clk[stage]) begin
                    degenerate_held <= g_flag[stage - 1].degenerate_held;
                    nb_negative_held <= g_flag[stage - 1].nb_negative_held;
                end
            end
        end

        for (stage = 4; stage <= 10; stage = stage + 1) begin : g_na_flag
            reg negative;

            if (stage == 4) begin : g_first
                always @(posedge stage_clk[stage]) begin
                    negative <= stage3_na[84];
                end
            end else begin : g_next
                always @(posedge stage_clk[stage]) begin
                    negative <= g_na_flag[stage - 1].negative;
                end
            end
        end
    endgenerate

    // chi-square numerator
    wire [120:0] u_det_low = {38'b0, stage4_u_det_low};
    wire [120:0] u_det_high = {4'b0, stage4_u_det_high, 34'b0};
    wire [120:0] na_t0_low = {{19{stage4_na_t0_low[101]}}, stage4_na_t0_low};
    wire [120:0] na_t0_high = {{2{stage4_na_t0_high[101]}}, stage4_na_t0_high, 17'b0};
    wire [120:0] nb_t1_low = {{26{stage4_nb_t1_low[94]}}, stage4_nb_t1_low};
    wire [120:0] nb_t1_high = {{2{stage4_nb_t1_high[93]}}, stage4_nb_t1_high, 25'b0};

    wire [120:0] nc_next = u_det_low + u_det_high - na_t0_low - na_t0_high - nb_t1_low - nb_t1_high;

    // intercept window
    wire [38:0] intercept_window_next;
    wire intercept_overflow_next;

    solver_window #(
        .INPUT_BITS (84),
        .WINDOW_BITS(39)
    ) u_intercept_window (
        .magnitude(stage4_na_magnitude),
        .shift    (stage4_det_shift),
        .window   (intercept_window_next),
        .overflow (intercept_overflow_next)
    );

    // normalize slope numerator
    wire [6:0] nb_shift_next;
    wire [23:0] nb_divisor_next;

    solver_normalizer #(
        .WIDTH   (69),
        .TOP_BITS(24)
    ) u_nb_normalizer (
        .value(stage4_nb_magnitude),
        .count(nb_shift_next),
        .top  (nb_divisor_next)
    );

    reg [120:0] stage5_nc;
    reg [6:0] stage5_det_shift;
    reg [32:0] stage5_det_top;
    reg [38:0] stage5_intercept_window;
    reg stage5_intercept_overflow;
    reg [6:0] stage5_nb_shift;
    reg [23:0] stage5_nb_divisor;

    always @(posedge stage_clk[5]) begin
        stage5_nc <= nc_next;
        stage5_det_shift <= stage4_det_shift;
        stage5_det_top <= stage4_det_top;
        stage5_intercept_window <= intercept_window_next;
        stage5_intercept_overflow <= intercept_overflow_next;
        stage5_nb_shift <= nb_shift_next;
        stage5_nb_divisor <= nb_divisor_next;
    end

    // divisors, one per stage, shared by the dividers
    wire [24*6-1:0] det_divisor_stages;
    wire [24*3-1:0] nb_divisor_stages;

    generate
        for (stage = 6; stage <= 11; stage = stage + 1) begin : g_det_divisor
            reg [23:0] divisor;

            if (stage == 6) begin : g_first
                always @(posedge stage_clk[stage]) begin
                    divisor <= stage5_det_top[32:9];
                end
            end else begin : g_next
                always @(posedge stage_clk[stage]) begin
                    divisor <= g_det_divisor[stage - 1].divisor;
                end
            end

            assign det_divisor_stages[24*(stage-6) +: 24] = divisor;
        end

        for (stage = 6; stage <= 8; stage = stage + 1) begin : g_nb_divisor
            reg [23:0] divisor;

            if (stage == 6) begin : g_first
                always @(posedge stage_clk[stage]) begin
                    divisor <= stage5_nb_divisor;
                end
            end else begin : g_next
                always @(posedge stage_clk[stage]) begin
                    divisor <= g_nb_divisor[stage - 1].divisor;
                end
            end

            assign nb_divisor_stages[24*(stage-6) +: 24] = divisor;
        end
    endgenerate

    // intercept quotient
    wire [14:0] intercept_quotient;

    solver_divider #(
        .QUOTIENT_BITS(15),
        .STAGES       (5)
    ) u_intercept_divider (
        .stage_clk(stage_clk[9:6]),
        .numerator(stage5_intercept_window),
        .overflow (stage5_intercept_overflow),
        .divisor  ({det_divisor_stages[24*4-1:0], stage5_det_top[32:9]}),
        .quotient (intercept_quotient)
    );

    // chi-square window
    // A negative Nc, which only inconsistent sums can give, is taken as zero to
    // keep the quotient defined.
    wire [119:0] nc_magnitude = stage5_nc[119:0] & {120{~stage5_nc[120]}};
    wire [39:0] chi_window_next;
    wire chi_overflow_next;

    solver_window #(
        .INPUT_BITS (120),
        .WINDOW_BITS(40)
    ) u_chi_window (
        .magnitude(nc_magnitude),
        .shift    (stage5_det_shift),
        .window   (chi_window_next),
        .overflow (chi_overflow_next)
    );

    // pt window
    // The numerator 4096 det is cut from the normalized det. A negative shift
    // means a quotient of 512 or more.
    wire [7:0] pt_shift = {1'b0, stage5_det_shift} - {1'b0, stage5_nb_shift} - 8'd2;
    wire [32:0] pt_window_next = stage5_det_top >> pt_shift[6:0];

    reg [39:0] stage6_chi_window;
    reg stage6_chi_overflow;
    reg [32:0] stage6_pt_window;
    reg stage6_pt_overflow;

    always @(posedge stage_clk[6]) begin
        stage6_chi_window <= chi_window_next;
        stage6_chi_overflow <= chi_overflow_next;
        stage6_pt_window <= pt_window_next;
        stage6_pt_overflow <= pt_shift[7];
    end

    // chi-square quotient
    wire [15:0] chi_quotient;

    solver_divider #(
        .QUOTIENT_BITS(16),
        .STAGES       (6)
    ) u_chi_divider (
        .stage_clk(stage_clk[11:7]),
        .numerator(stage6_chi_window),
        .overflow (stage6_chi_overflow),
        .divisor  (det_divisor_stages),
        .quotient (chi_quotient)
    );

    // pt quotient
    // A zero Nb leaves a zero divisor, which saturates the quotient at 511 as
    // the result for Nb = 0 requires.
    wire [8:0] pt_quotient;

    solver_divider #(
        .QUOTIENT_BITS(9),
        .STAGES       (3)
    ) u_pt_divider (
        .stage_clk(stage_clk[8:7]),
        .numerator(stage6_pt_window),
        .overflow (stage6_pt_overflow),
        .divisor  (nb_divisor_stages),
        .quotient (pt_quotient)
    );

    reg [8:0] stage9_pt;
    reg [8:0] stage10_pt;
    reg [8:0] stage11_pt;
    reg [14:0] stage10_intercept;
    reg [15:0] stage11_intercept;

    // sign of the intercept
    wire [15:0] intercept_next = g_na_flag[10].negative ? -{1'b0, stage10_intercept} : {1'b0, stage10_intercept};

    always @(posedge stage_clk[9]) begin
        stage9_pt <= pt_quotient;
    end

    always @(posedge stage_clk[10]) begin
        stage10_pt <= stage9_pt;
        stage10_intercept <= intercept_quotient;
    end

    always @(posedge stage_clk[11]) begin
        stage11_pt <= stage10_pt;
        stage11_intercept <= intercept_next;
    end

    // results
    // The outputs run on the free clock so that they return to zero in the cycle
    // after a result, when the gated clock may already have stopped.
    wire result_ok = valid_stage[11] & ~g_flag[11].degenerate_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            degenerate <= 1'b0;
            pt <= 9'b0;
            charge <= 1'b0;
            intercept <= 16'b0;
            chi_square <= 16'b0;
            out_tag <= {TAG_W{1'b0}};
        end else begin
            out_valid <= valid_stage[11];
            degenerate <= valid_stage[11] & g_flag[11].degenerate_held;
            pt <= result_ok ? stage11_pt : 9'd0;
            charge <= result_ok & g_flag[11].nb_negative_held;
            intercept <= result_ok ? stage11_intercept : 16'b0;
            chi_square <= result_ok ? chi_quotient : 16'b0;
            out_tag <= valid_stage[11] ? g_tag[11].tag : {TAG_W{1'b0}};
        end
    end

endmodule
