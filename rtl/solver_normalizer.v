module solver_normalizer #(
    parameter WIDTH = 68,
    parameter TOP_BITS = 24,
    parameter COUNT_BITS = 7
) (
    input  wire [WIDTH-1:0]      value,
    output reg  [COUNT_BITS-1:0] count,
    output wire [TOP_BITS-1:0]   top
);

    integer position;
    integer zeros;

    // leading zeros
    always @* begin
        count = {COUNT_BITS{1'b0}};
        for (position = 0; position < WIDTH; position = position + 1) begin
            zeros = WIDTH - 1 - position;
            if (value[position])
                count = zeros[COUNT_BITS-1:0];
        end
    end

    // bits from the leading one down
    wire [WIDTH-1:0] normalized = value << count;

    assign top = normalized[WIDTH-1:WIDTH-TOP_BITS];

endmodule
