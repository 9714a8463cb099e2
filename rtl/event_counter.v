module event_counter #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             clear,
    input  wire [WIDTH-1:0] amount,
    output reg  [15:0]      count
);

    wire [16:0] sum;

    assign sum = {1'b0, count} + {{17-WIDTH{1'b0}}, amount};

    // an event in the cycle of a clear is dropped
    always @(posedge clk) begin
        if (!rst_n || clear)
            count <= 16'd0;
        else if (sum[16])
            count <= 16'hffff;
        else
            count <= sum[15:0];
    end

endmodule
