module stub_buffer #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_enable,
    input  wire [5:0]   write_address,
    input  wire [255:0] write_data,
    input  wire         read_enable,
    input  wire [5:0]   read_address,
    output wire [255:0] read_data
);

    // A read burst holds the port for LANES cycles and a candidate completes
    // at most every second cycle, so a write waits behind at most one other
    // when LANES is 2, and behind two when it is 3.
    localparam integer DEPTH = (LANES > 2) ? 2 : 1;

    reg          queue_valid_0;
    wire         queue_valid_1;
    reg  [5:0]   queue_address_0;
    wire [5:0]   queue_address_1;
    reg  [255:0] queue_data_0;
    wire [255:0] queue_data_1;

    wire         drain;
    wire         direct;
    wire         ram_write;
    wire [5:0]   ram_address;
    wire [255:0] ram_write_data;
    wire         push;
    wire         push_first;

    // Reads win and a write waits in the queue. A read never finds its slot
    // queued, because a crossing's slots are written by its cycle 1 and the
    // queue has drained since the reads of the previous crossing.
    assign drain = ~read_enable & queue_valid_0;
    assign direct = ~read_enable & ~queue_valid_0 & write_enable;
    assign ram_write = drain | direct;
    assign ram_address = read_enable ? read_address : drain ? queue_address_0 : write_address;
    assign ram_write_data = drain ? queue_data_0 : write_data;

    sram_64x256 u_ram (
        .clk        (clk),
        .test_enable(scan_en),
        .enable     (read_enable | ram_write),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (read_data)
    );

    // write queue, head entry
    assign push = write_enable & ~direct;
    assign push_first = push & (drain ? ~queue_valid_1 : ~queue_valid_0);

    always @(posedge clk) begin
        if (!rst_n)
            queue_valid_0 <= 1'b0;
        else
            queue_valid_0 <= (queue_valid_0 & ~drain) | queue_valid_1 | push;
    end

    wire head_clk;

    clock_gate u_head_gate (
        .clk        (clk),
        .enable     (push_first | (drain & queue_valid_1)),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    always @(posedge head_clk) begin
        queue_address_0 <= push_first ? write_address : queue_address_1;
        queue_data_0 <= push_first ? write_data : queue_data_1;
    end

    // second entry, for three lanes
    generate
        if (DEPTH == 2) begin : g_second
            reg          valid;
            reg  [5:0]   address;
            reg  [255:0] data;

            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= drain ? push & valid : valid | (push & queue_valid_0);
            end

            wire second_clk;

            clock_gate u_second_gate (
                .clk        (clk),
                .enable     (push & ~push_first),
                .test_enable(scan_en),
                .gated_clk  (second_clk)
            );

            always @(posedge second_clk) begin
                address <= write_address;
                data <= write_data;
            end

            assign queue_valid_1 = valid;
            assign queue_address_1 = address;
            assign queue_data_1 = data;
        end else begin : g_single
            assign queue_valid_1 = 1'b0;
            assign queue_address_1 = 6'd0;
            assign queue_data_1 = 256'd0;
        end
    endgenerate

endmodule
