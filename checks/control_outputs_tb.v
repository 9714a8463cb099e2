`timescale 1ps/1ps
module control_outputs_tb;
    reg         clk_core = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         pclk = 1'b0;
    reg         presetn = 1'b0;
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [15:0] apb_paddr = 16'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    reg         fa_valid = 1'b0;
    reg  [71:0] fa_data = 72'd0;
    reg         fb_valid = 1'b0;
    reg  [71:0] fb_data = 72'd0;
    wire        mu_valid;
    wire        mu_last;
    wire [63:0] mu_data;

    overlap_refit dut (
        .clk_core(clk_core), .core_rst_n(core_rst_n), .pclk(pclk), .presetn(presetn),
        .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
        .fa_valid(fa_valid), .fa_data(fa_data), .fb_valid(fb_valid), .fb_data(fb_data),
        .mu_valid(mu_valid), .mu_last(mu_last), .mu_data(mu_data)
    );

    always #567 clk_core = ~clk_core;
    always #5000 pclk = ~pclk;

    reg     watching = 1'b0;
    integer core_samples = 0;
    integer apb_samples = 0;
    integer unknown = 0;
    integer waited;
    reg     ready_seen = 1'b0;

    task note_unknown(input [8*12-1:0] name, input value);
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                unknown = unknown + 1;
                if (unknown <= 8)
                    $display("UNKNOWN %0s at %0t ps", name, $time);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (watching) begin
            core_samples = core_samples + 1;
            note_unknown("mu_valid", mu_valid);
            note_unknown("mu_last", mu_last);
        end
    end

    always @(negedge pclk) begin
        if (watching) begin
            apb_samples = apb_samples + 1;
            note_unknown("apb_pready", apb_pready);
            note_unknown("apb_pslverr", apb_pslverr);
        end
    end

    // both resets together, long enough for every synchronizer, then one
    // APB read while the finder inputs stay idle
    initial begin
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        watching = 1'b1;
        repeat (20) @(posedge pclk);
        @(negedge pclk);
        apb_psel = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1 && waited < 64) begin
            @(negedge pclk);
            waited = waited + 1;
        end
        ready_seen = apb_pready === 1'b1;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (20) @(negedge pclk);
        $display("CONTROL DONE core %0d apb %0d unknown %0d ready %0d", core_samples, apb_samples, unknown, ready_seen);
        $finish;
    end
endmodule
