module sram_256x32 (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [31:0]  write_data,
    output wire [31:0]  read_data
);

    wire ram_clk;

    // the macro is clocked only for an access, and its read data hold in between
    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(test_enable),
        .gated_clk  (ram_clk)
    );

    fakeram7_256x32 u_macro (
        .clk    (ram_clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
