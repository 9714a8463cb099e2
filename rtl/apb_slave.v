module apb_slave (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        core_in_reset,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output reg         request,
    output reg  [15:0] request_address,
    output reg         request_write,
    output reg  [31:0] request_write_data,
    input  wire        acknowledge,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] DONE = 2'd2;

    reg  [1:0]  state;
    reg         ready;
    reg         error;
    reg  [31:0] read_data;
    wire        acknowledge_sync;
    wire        completing;

    sync_cell u_sync_acknowledge (
        .clk     (pclk),
        .rst_n   (rst_n),
        .data_in (acknowledge),
        .data_out(acknowledge_sync)
    );

    // access control
    always @(posedge pclk) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (apb_psel & core_in_reset) begin
                        ready <= 1'b1;
                        error <= 1'b1;
                        state <= DONE;
                    end else if (apb_psel & ~acknowledge_sync) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_in_reset) begin
                        request <= 1'b0;
                        ready <= 1'b1;
                        error <= 1'b1;
                        state <= DONE;
                    end else if (acknowledge_sync) begin
                        request <= 1'b0;
                        ready <= 1'b1;
                        error <= response_error;
                        read_data <= response_data;
                        state <= DONE;
                    end
                end
                default: begin
                    ready <= 1'b0;
                    error <= 1'b0;
                    read_data <= 32'd0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // request fields, held for the whole handshake
    // nothing is captured while the completer is in reset, so a transfer
    // presented then can't change a write that the core has yet to copy
    always @(posedge pclk) begin
        if (rst_n & (state == IDLE) & apb_psel & ~core_in_reset & ~acknowledge_sync) begin
            request_address <= apb_paddr;
            request_write <= apb_pwrite;
            request_write_data <= apb_pwdata;
        end
    end

    // Completion, read data and error are shown only in the completing cycle of
    // an access phase, and are 0 from the first edge of the synchronized reset.
    // The reset asserts two edges after its pin, so the requester may already
    // have dropped apb_penable while the completer still holds an answer; each
    // output is therefore gated by apb_penable as well as by the reset.
    assign completing = ready & apb_penable & rst_n;
    assign apb_pready = completing;
    assign apb_pslverr = error & completing;
    assign apb_prdata = read_data & {32{completing}};

endmodule
