module solver_window #(
    parameter INPUT_BITS = 84,
    parameter WINDOW_BITS = 39,
    parameter DROP = 44
) (
    input  wire [INPUT_BITS-1:0]  magnitude,
    input  wire [6:0]             shift,
    output wire [WINDOW_BITS-1:0] window,
    output wire                   overflow
);

    localparam SPAN = WINDOW_BITS + DROP;

    wire [SPAN-1:0] shifted = magnitude[SPAN-1:0] << shift;
    wire [7:0] limit = SPAN - {1'b0, shift};
    wire [INPUT_BITS-1:0] reach = {INPUT_BITS{1'b1}} << limit;

    assign window = shifted[SPAN-1:DROP];

    // bits that would land above the window
    assign overflow = |(magnitude & reach);

endmodule
