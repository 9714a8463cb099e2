module solver_divider #(
    parameter QUOTIENT_BITS = 16,
    parameter STAGES = 6
) (
    input  wire [STAGES-2:0]          stage_clk,
    input  wire [QUOTIENT_BITS+23:0]  numerator,
    input  wire                       overflow,
    input  wire [24*STAGES-1:0]       divisor,
    output wire [QUOTIENT_BITS-1:0]   quotient
);

    localparam WIDTH = QUOTIENT_BITS + 24;

    wire [WIDTH-1:0] work_in [0:STAGES-1];
    wire [WIDTH-1:0] work_out [0:STAGES-1];
    wire saturated_in [0:STAGES-1];

    assign work_in[0] = numerator;

    // saturation check
    assign saturated_in[0] = overflow | (numerator[WIDTH-1:QUOTIENT_BITS] >= divisor[23:0]);

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : step_stage
            localparam FIRST = (QUOTIENT_BITS * stage + STAGES - 1) / STAGES;
            localparam LAST = (QUOTIENT_BITS * (stage + 1) + STAGES - 1) / STAGES;

            wire [23:0] stage_divisor = divisor[24*stage+23:24*stage];
            reg [WIDTH-1:0] work;
            reg [24:0] trial;
            integer step;

            // restoring steps
            always @* begin
                work = work_in[stage];
                trial = 25'b0;
                for (step = FIRST; step < LAST; step = step + 1) begin
                    trial = work[WIDTH-1:QUOTIENT_BITS-1] - {1'b0, stage_divisor};
                    if (trial[24])
                        work = {work[WIDTH-2:0], 1'b0};
                    else
                        work = {trial[23:0], work[QUOTIENT_BITS-2:0], 1'b1};
                end
            end

            assign work_out[stage] = work;

            if (stage < STAGES - 1) begin : hold
                reg [WIDTH-1:0] work_held;
                reg saturated_held;

                always @(posedge stage_clk[stage]) begin
                    work_held <= work;
                    saturated_held <= saturated_in[stage];
                end

                assign work_in[stage + 1] = work_held;
                assign saturated_in[stage + 1] = saturated_held;
            end
        end
    endgenerate

    assign quotient = saturated_in[STAGES-1] ? {QUOTIENT_BITS{1'b1}} : work_out[STAGES-1][QUOTIENT_BITS-1:0];

endmodule
