module refit_lane #(
    parameter TAG_W = 97
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             start,
    input  wire [255:0]     slot_a,
    input  wire [255:0]     slot_b,
    input  wire [2:0]       count_a,
    input  wire [2:0]       count_b,
    input  wire [2:0]       pt_bin,
    input  wire [TAG_W-1:0] tag_in,

    output wire             sums_valid,
    output wire [18:0]      s0,
    output wire [34:0]      s1,
    output wire [48:0]      s2,
    output wire [34:0]      t0,
    output wire [49:0]      t1,
    output wire [48:0]      u,
    output wire             radii_ok,
    output wire [TAG_W-1:0] tag_out,

    input  wire             table_request,
    input  wire             table_write,
    input  wire             table_select,
    input  wire [7:0]       table_address,
    input  wire [31:0]      table_write_data,
    output wire             table_ack,
    output wire [31:0]      table_read_data
);

    wire gated_clk;

    // control state
    reg       read_active;
    reg [2:0] read_hit;
    reg [4:0] pipe_active;
    reg [4:0] pipe_first;
    reg [4:0] pipe_last;
    reg       result_valid;
    reg       table_done;
    reg       done_select;

    // clock gate
    wire lane_busy = start | read_active | (|pipe_active) | result_valid;

    // The gate is held open during reset, because every flop behind it resets synchronously.
    wire clock_enable = ~rst_n | lane_busy | table_request | table_done;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // capture on start
    wire [511:0] stubs = {slot_b, slot_a};

    reg [127:0]     stub_phi;
    reg [63:0]      stub_chamber;
    reg [15:0]      stub_station;
    reg [23:0]      stub_quality;
    reg [127:0]     stub_id;
    reg [2:0]       count_a_held;
    reg [2:0]       count_b_held;
    reg [2:0]       pt_bin_held;
    reg [TAG_W-1:0] tag_held;

    integer index;

    wire capture_clk;

    clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always @(posedge capture_clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            stub_phi[16*index +: 16] <= stubs[64*index +: 16];
            stub_chamber[8*index +: 8] <= stubs[64*index+16 +: 8];
            stub_station[2*index +: 2] <= stubs[64*index+24 +: 2];
            stub_quality[3*index +: 3] <= stubs[64*index+26 +: 3];
            stub_id[16*index +: 16] <= stubs[64*index+32 +: 16];
        end
        count_a_held <= count_a;
        count_b_held <= count_b;
        pt_bin_held <= pt_bin;
        tag_held <= tag_in;
    end

    wire [15:0] reference_phi = tag_held[88:73];

    // used hits
    wire [3:0]  present_a;
    wire [3:0]  present_b;
    wire [15:0] shared;
    wire [7:0]  used;

    genvar first;
    genvar second;

    generate
        for (first = 0; first < 4; first = first + 1) begin : g_present
            assign present_a[first] = count_a_held > first;
            assign present_b[first] = count_b_held > first;
        end

        for (second = 0; second < 4; second = second + 1) begin : g_shared_b
            for (first = 0; first < 4; first = first + 1) begin : g_shared_a
                assign shared[4*second+first] = present_a[first] & (stub_id[16*(second+4) +: 16] == stub_id[16*first +: 16]);
            end
        end
    endgenerate

    assign used[3:0] = present_a;
    assign used[4] = present_b[0] & ~|shared[3:0];
    assign used[5] = present_b[1] & ~|shared[7:4];
    assign used[6] = present_b[2] & ~|shared[11:8];
    assign used[7] = present_b[3] & ~|shared[15:12];

    // hit sequencer
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_hit <= 3'd0;
        end else if (start) begin
            read_active <= 1'b1;
            read_hit <= 3'd0;
        end else if (read_active) begin
            read_active <= read_hit != 3'd7;
            read_hit <= read_hit + 3'd1;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            pipe_active <= 5'd0;
            pipe_first <= 5'd0;
            pipe_last <= 5'd0;
            result_valid <= 1'b0;
        end else begin
            pipe_active <= {pipe_active[3:0], read_active};
            pipe_first <= {pipe_first[3:0], read_active & (read_hit == 3'd0)};
            pipe_last <= {pipe_last[3:0], read_active & (read_hit == 3'd7)};
            result_valid <= pipe_last[4];
        end
    end

    // table access
    // A request is held off only while hits are addressed. The last hit's data is taken in the
    // cycle after its read, before a granted access can change the read port.
    wire table_grant = table_request & ~read_active & ~table_done;

    wire [7:0] hit_geometry_address = stub_chamber[8*read_hit +: 8];
    wire [7:0] hit_weight_address = {stub_station[2*read_hit +: 2], pt_bin_held, stub_quality[3*read_hit +: 3]};

    wire        geometry_enable = read_active | (table_grant & ~table_select);
    wire        weight_enable = read_active | (table_grant & table_select);
    wire        geometry_write = table_grant & table_write & ~table_select;
    wire        weight_write = table_grant & table_write & table_select;
    wire [7:0]  geometry_address = table_grant ? table_address : hit_geometry_address;
    wire [7:0]  weight_address = table_grant ? table_address : hit_weight_address;
    wire [31:0] geometry_data;
    wire [31:0] weight_data;

    sram_256x32 u_geometry (
        .clk        (clk),
        .test_enable(scan_en),
        .enable     (geometry_enable),
        .write      (geometry_write),
        .address    (geometry_address),
        .write_data (table_write_data),
        .read_data  (geometry_data)
    );

    sram_256x32 u_weight (
        .clk        (clk),
        .test_enable(scan_en),
        .enable     (weight_enable),
        .write      (weight_write),
        .address    (weight_address),
        .write_data (table_write_data),
        .read_data  (weight_data)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            table_done <= 1'b0;
            done_select <= 1'b0;
        end else begin
            table_done <= table_grant;
            done_select <= table_select;
        end
    end

    assign table_ack = table_done;
    assign table_read_data = {32{table_done}} & (done_select ? weight_data : geometry_data);

    // The table data of a hit arrives one cycle after its address, so the hit's own phi and
    // used bit are registered next to the address and meet the data in the following cycle.
    reg [15:0] relative_phi;
    reg        relative_used;

    always @(posedge gated_clk) begin
        relative_phi <= stub_phi[16*read_hit +: 16] - reference_phi;
        relative_used <= used[read_hit];
    end

    // stage 1 hit values
    reg        [15:0] stage1_w;
    reg signed [15:0] stage1_r;
    reg signed [15:0] stage1_phi;

    always @(posedge gated_clk) begin
        stage1_w <= relative_used ? weight_data[15:0] : 16'd0;
        stage1_r <= geometry_data[15:0];
        stage1_phi <= relative_phi + geometry_data[31:16];
    end

    // stage 2 w r and w phi
    wire signed [16:0] w_signed = {1'b0, stage1_w};
    wire signed [31:0] wr_full = w_signed * stage1_r;
    wire signed [31:0] wphi_full = w_signed * stage1_phi;

    reg        [15:0] stage2_w;
    reg        [31:0] stage2_wr;
    reg        [31:0] stage2_wphi;
    reg signed [15:0] stage2_r;
    reg signed [15:0] stage2_phi;

    always @(posedge gated_clk) begin
        stage2_w <= stage1_w;
        stage2_wr <= wr_full;
        stage2_wphi <= wphi_full;
        stage2_r <= stage1_r;
        stage2_phi <= stage1_phi;
    end

    // stage 3 products by halves
    wire signed [16:0] wr_low = {1'b0, stage2_wr[15:0]};
    wire signed [15:0] wr_high = stage2_wr[31:16];
    wire signed [16:0] wphi_low = {1'b0, stage2_wphi[15:0]};
    wire signed [15:0] wphi_high = stage2_wphi[31:16];

    // A high half is kept only up to the width of its joined product. The join is still exact,
    // because every product fits its register.
    wire signed [31:0] wrr_low = wr_low * stage2_r;
    wire signed [29:0] wrr_high = wr_high * stage2_r;
    wire signed [31:0] wrphi_low = wr_low * stage2_phi;
    wire signed [30:0] wrphi_high = wr_high * stage2_phi;
    wire signed [31:0] wphiphi_low = wphi_low * stage2_phi;
    wire signed [29:0] wphiphi_high = wphi_high * stage2_phi;

    reg [15:0] stage3_w;
    reg [31:0] stage3_wr;
    reg [31:0] stage3_wphi;
    reg [31:0] stage3_wrr_low;
    reg [29:0] stage3_wrr_high;
    reg [31:0] stage3_wrphi_low;
    reg [30:0] stage3_wrphi_high;
    reg [31:0] stage3_wphiphi_low;
    reg [29:0] stage3_wphiphi_high;

    always @(posedge gated_clk) begin
        stage3_w <= stage2_w;
        stage3_wr <= stage2_wr;
        stage3_wphi <= stage2_wphi;
        stage3_wrr_low <= wrr_low;
        stage3_wrr_high <= wrr_high;
        stage3_wrphi_low <= wrphi_low;
        stage3_wrphi_high <= wrphi_high;
        stage3_wphiphi_low <= wphiphi_low;
        stage3_wphiphi_high <= wphiphi_high;
    end

    // stage 4 join the halves
    reg [15:0] product_w;
    reg [31:0] product_wr;
    reg [31:0] product_wphi;
    reg [45:0] product_wrr;
    reg [46:0] product_wrphi;
    reg [45:0] product_wphiphi;

    always @(posedge gated_clk) begin
        product_w <= stage3_w;
        product_wr <= stage3_wr;
        product_wphi <= stage3_wphi;
        product_wrr <= {stage3_wrr_high, 16'd0} + {{14{stage3_wrr_low[31]}}, stage3_wrr_low};
        product_wrphi <= {stage3_wrphi_high, 16'd0} + {{15{stage3_wrphi_low[31]}}, stage3_wrphi_low};
        product_wphiphi <= {stage3_wphiphi_high, 16'd0} + {{14{stage3_wphiphi_low[31]}}, stage3_wphiphi_low};
    end

    // accumulate
    reg [18:0] sum_s0;
    reg [34:0] sum_s1;
    reg [48:0] sum_s2;
    reg [34:0] sum_t0;
    reg [49:0] sum_t1;
    reg [48:0] sum_u;

    wire restart = pipe_first[4];

    always @(posedge gated_clk) begin
        if (pipe_active[4]) begin
            sum_s0 <= (restart ? 19'd0 : sum_s0) + {3'd0, product_w};
            sum_s1 <= (restart ? 35'd0 : sum_s1) + {{3{product_wr[31]}}, product_wr};
            sum_s2 <= (restart ? 49'd0 : sum_s2) + {3'd0, product_wrr};
            sum_t0 <= (restart ? 35'd0 : sum_t0) + {{3{product_wphi[31]}}, product_wphi};
            sum_t1 <= (restart ? 50'd0 : sum_t1) + {{3{product_wrphi[46]}}, product_wrphi};
            sum_u <= (restart ? 49'd0 : sum_u) + {3'd0, product_wphiphi};
        end
    end

    // radius spread
    reg        have_radius;
    reg        two_radii;
    reg        radii_result;
    reg [15:0] first_radius;

    wire weighted = |stage1_w;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            have_radius <= 1'b0;
            two_radii <= 1'b0;
            radii_result <= 1'b0;
        end else begin
            if (pipe_active[1]) begin
                if (pipe_first[1])
                    two_radii <= 1'b0;
                else if (weighted & have_radius & (stage1_r != first_radius))
                    two_radii <= 1'b1;

                if (pipe_first[1] | ~have_radius)
                    have_radius <= weighted;
            end

            if (pipe_last[2])
                radii_result <= two_radii;
        end
    end

    always @(posedge gated_clk) begin
        if (pipe_active[1] & (pipe_first[1] | ~have_radius))
            first_radius <= stage1_r;
    end

    // tag of the result
    reg [TAG_W-1:0] tag_result;

    always @(posedge gated_clk) begin
        if (pipe_last[1])
            tag_result <= tag_held;
    end

    // outputs
    assign sums_valid = result_valid;
    assign s0 = {19{result_valid}} & sum_s0;
    assign s1 = {35{result_valid}} & sum_s1;
    assign s2 = {49{result_valid}} & sum_s2;
    assign t0 = {35{result_valid}} & sum_t0;
    assign t1 = {50{result_valid}} & sum_t1;
    assign u = {49{result_valid}} & sum_u;
    assign radii_ok = result_valid & radii_result;
    assign tag_out = {TAG_W{result_valid}} & tag_result;

endmodule
