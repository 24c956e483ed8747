// ============================================================================
// xstate_tb.v  Four-state outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

    localparam CORE_HALF = 0.4715;
    localparam APB_HALF  = 2.5;
    localparam RESET_NS  = 41.3;
    localparam WATCH_NS  = 2000.0;

    reg clk_core   = 1'b0;
    reg clk_apb    = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_apb_n  = 1'b0;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(APB_HALF)  clk_apb  = ~clk_apb;

    wire         cmd_ready;
    wire         res_ready;
    wire         req_valid;
    wire [47:0]  req_data;
    wire         pix_valid;
    wire [63:0]  pix_data;
    wire         ref_out_valid;
    wire [7:0]   ref_out_tag;
    wire [255:0] ref_out_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         apb_irq;
    wire [15:0]  scan_out;

    // Idle inputs at defined values, functional mode
    tawny_mc dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .cmd_valid     (1'b0),
        .cmd_ready     (cmd_ready),
        .cmd_data      (64'b0),
        .res_valid     (1'b0),
        .res_ready     (res_ready),
        .res_data      (64'b0),
        .req_valid     (req_valid),
        .req_ready     (1'b1),
        .req_data      (req_data),
        .pix_valid     (pix_valid),
        .pix_ready     (1'b1),
        .pix_data      (pix_data),
        .ref_in_valid  (1'b0),
        .ref_in_tag    (8'b0),
        .ref_in_data   (256'b0),
        .ref_out_valid (ref_out_valid),
        .ref_out_tag   (ref_out_tag),
        .ref_out_data  (ref_out_data),
        .clk_apb       (clk_apb),
        .rst_apb_n     (rst_apb_n),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'b0),
        .apb_pwdata    (32'b0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'b0),
        .scan_out      (scan_out),
        .inst_id       (2'b0)
    );

    // Outputs as {name, value}: controls first, then each data word with
    // the index of the control that qualifies it
    localparam CONTROLS = 9;
    localparam DATA     = 5;
    reg [8*16-1:0] control_name [0:CONTROLS-1];
    reg [8*16-1:0] data_name    [0:DATA-1];
    integer        data_valid   [0:DATA-1];
    integer        control_bad  [0:CONTROLS-1];
    integer        data_bad     [0:DATA-1];
    real           control_first[0:CONTROLS-1];
    real           data_first   [0:DATA-1];
    reg [CONTROLS-1:0] control_known;
    reg [DATA-1:0]     data_known;
    reg [CONTROLS-1:0] control_high;

    integer samples = 0;
    integer index;
    integer failed;
    reg     watching = 1'b0;

    initial begin
        control_name[0] = "cmd_ready";
        control_name[1] = "res_ready";
        control_name[2] = "req_valid";
        control_name[3] = "pix_valid";
        control_name[4] = "apb_pready";
        control_name[5] = "apb_pslverr";
        control_name[6] = "apb_irq";
        control_name[7] = "ref_out_valid";
        control_name[8] = "scan_out";
        data_name[0] = "req_data";      data_valid[0] = 2;
        data_name[1] = "pix_data";      data_valid[1] = 3;
        data_name[2] = "ref_out_tag";   data_valid[2] = 7;
        data_name[3] = "ref_out_data";  data_valid[3] = 7;
        data_name[4] = "apb_prdata";    data_valid[4] = 4;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            control_bad[index] = 0;
        end
        for (index = 0; index < DATA; index = index + 1) begin
            data_bad[index] = 0;
        end
    end

    // Sampled on both clocks' falling edges
    always @(negedge clk_core or negedge clk_apb) begin
        if (watching) begin
            control_known[0] = ^cmd_ready     !== 1'bx;
            control_known[1] = ^res_ready     !== 1'bx;
            control_known[2] = ^req_valid     !== 1'bx;
            control_known[3] = ^pix_valid     !== 1'bx;
            control_known[4] = ^apb_pready    !== 1'bx;
            control_known[5] = ^apb_pslverr   !== 1'bx;
            control_known[6] = ^apb_irq       !== 1'bx;
            control_known[7] = ^ref_out_valid !== 1'bx;
            control_known[8] = ^scan_out      !== 1'bx;
            control_high = {1'b0, ref_out_valid, 2'b0, apb_pready, pix_valid, req_valid, 2'b0};
            data_known[0] = ^req_data     !== 1'bx;
            data_known[1] = ^pix_data     !== 1'bx;
            data_known[2] = ^ref_out_tag  !== 1'bx;
            data_known[3] = ^ref_out_data !== 1'bx;
            data_known[4] = ^apb_prdata   !== 1'bx;
            samples = samples + 1;
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (!control_known[index]) begin
                    if (control_bad[index] == 0) control_first[index] = $realtime;
                    control_bad[index] = control_bad[index] + 1;
                end
            end
            // A data word may be unknown while its valid is low
            for (index = 0; index < DATA; index = index + 1) begin
                if (!data_known[index] && control_high[data_valid[index]] !== 1'b0) begin
                    if (data_bad[index] == 0) data_first[index] = $realtime;
                    data_bad[index] = data_bad[index] + 1;
                end
            end
        end
    end

    // Reset, release, watch
    initial begin
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        watching = 1'b1;
        #(WATCH_NS);
        watching = 1'b0;

        failed = 0;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            if (control_bad[index] == 0)
                $display("PASS  %-14s known in all %0d samples", control_name[index], samples);
            else
                $display("FAIL  %-14s unknown in %0d of %0d samples, first at %0.3f ns",
                         control_name[index], control_bad[index], samples, control_first[index]);
            if (control_bad[index] != 0) failed = failed + 1;
        end
        for (index = 0; index < DATA; index = index + 1) begin
            if (data_bad[index] == 0)
                $display("PASS  %-14s known whenever %0s is high", data_name[index], control_name[data_valid[index]]);
            else
                $display("FAIL  %-14s unknown with %0s high in %0d samples, first at %0.3f ns",
                         data_name[index], control_name[data_valid[index]], data_bad[index], data_first[index]);
            if (data_bad[index] != 0) failed = failed + 1;
        end
        if (failed == 0)
            $display("xstate_sim: PASS, %0.1f ns after both resets", WATCH_NS);
        else
            $display("xstate_sim: FAIL, %0d of %0d outputs", failed, CONTROLS + DATA);
        $finish;
    end

endmodule
