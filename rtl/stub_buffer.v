module stub_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_enable,
    input  wire [5:0]   write_address,
    input  wire [255:0] write_data,
    input  wire         read_enable,
    input  wire [5:0]   read_address,
    output wire [255:0] read_data
);

    reg  [1:0]   queue_valid;
    reg  [5:0]   queue_address_0;
    reg  [5:0]   queue_address_1;
    reg  [255:0] queue_data_0;
    reg  [255:0] queue_data_1;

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
    assign drain = ~read_enable & queue_valid[0];
    assign direct = ~read_enable & ~queue_valid[0] & write_enable;
    assign ram_write = drain | direct;
    assign ram_address = read_enable ? read_address : drain ? queue_address_0 : write_address;
    assign ram_write_data = drain ? queue_data_0 : write_data;

    sram_64x256 u_ram (
        .clk       (clk),
        .enable    (read_enable | ram_write),
        .write     (ram_write),
        .address   (ram_address),
        .write_data(ram_write_data),
        .read_data (read_data)
    );

    // write queue
    assign push = write_enable & ~direct;
    assign push_first = push & (drain ? ~queue_valid[1] : ~queue_valid[0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= 2'b00;
        end else begin
            queue_valid[0] <= (queue_valid[0] & ~drain) | queue_valid[1] | push;
            queue_valid[1] <= drain ? push & queue_valid[1] : queue_valid[1] | (push & queue_valid[0]);
        end
    end

    always @(posedge clk) begin
        if (push_first) begin
            queue_address_0 <= write_address;
            queue_data_0 <= write_data;
        end else if (drain & queue_valid[1]) begin
            queue_address_0 <= queue_address_1;
            queue_data_0 <= queue_data_1;
        end

        if (push & ~push_first) begin
            queue_address_1 <= write_address;
            queue_data_1 <= write_data;
        end
    end

endmodule
