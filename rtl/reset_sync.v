module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;
    wire functional_mode;

    // The pin is sampled like any asynchronous input, so the reset is asserted
    // and released at a clock edge and static timing covers it to every flop.
    // The stages have no reset of their own and need the clock to run.
    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // test mode bypass, so that scan controls the reset from its pin. The mux is
    // built from kit cells kept through synthesis, because a mux that synthesis
    // folds into the reset logic leaves a path from the raw pin in functional mode.
    INVx1_ASAP7_75t_L u_bypass_select (
        .A(scan_mode),
        .Y(functional_mode)
    );

    AO22x1_ASAP7_75t_L u_bypass (
        .A1(scan_mode),
        .A2(rst_in_n),
        .B1(functional_mode),
        .B2(stage2),
        .Y (rst_out_n)
    );

endmodule
