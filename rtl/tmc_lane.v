// ============================================================================
// tmc_lane.v  One output column of the interpolation filters
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Row taps and their control
    input  wire        row_valid,
    input  wire        row_pred,
    input  wire [1:0]  row_mode,
    input  wire        row_rc,
    input  wire        row_field_alt,
    input  wire [1:0]  row_fx,
    input  wire [1:0]  row_fy,
    input  wire [63:0] row_taps,

    // GMC samples and fractions
    input  wire        gmc_capture_top,
    input  wire        gmc_capture_bottom,
    input  wire [3:0]  gmc_fx,
    input  wire [3:0]  gmc_fy,
    input  wire [2:0]  gmc_log2s,
    input  wire        gmc_emit,

    output reg  [7:0]  sample
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg        in_valid;
    reg        in_pred;
    reg        in_qpel;
    reg        in_rc;
    reg        in_field_alt;
    reg [1:0]  in_fx;
    reg [1:0]  in_fy;
    reg [63:0] in_taps;
    reg        in_top;
    reg        in_bottom;
    reg        in_emit;
    reg [2:0]  in_log2s;
    reg [3:0]  in_gmc_fx;
    reg [3:0]  in_gmc_fy;

    wire in_load = row_valid | gmc_capture_top | gmc_capture_bottom;
    wire in_clk;

    tmc_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (in_load),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_top <= 1'b0;
            in_bottom <= 1'b0;
            in_emit <= 1'b0;
        end else begin
            in_valid <= row_valid & (row_mode != `TMC_MODE_GMC);
            in_top <= gmc_capture_top;
            in_bottom <= gmc_capture_bottom;
            in_emit <= gmc_emit;
        end
    end

    // MPEG-2 half-pel rounds up whatever the job carries in rc
    always @(posedge in_clk) begin
        in_taps <= row_taps;
        in_pred <= row_pred;
        in_qpel <= (row_mode == `TMC_MODE_QPEL);
        in_rc <= row_rc & (row_mode != `TMC_MODE_M2HALF);
        in_field_alt <= row_field_alt;
        in_fx <= row_fx;
        in_fy <= row_fy;
        in_log2s <= gmc_log2s;
        in_gmc_fx <= gmc_fx;
        in_gmc_fy <= gmc_fy;
    end

    wire [7:0] tap0 = in_taps[7:0];
    wire [7:0] tap1 = in_taps[15:8];
    wire [7:0] tap2 = in_taps[23:16];
    wire [7:0] tap3 = in_taps[31:24];
    wire [7:0] tap4 = in_taps[39:32];
    wire [7:0] tap5 = in_taps[47:40];
    wire [7:0] tap6 = in_taps[55:48];
    wire [7:0] tap7 = in_taps[63:56];

    // ------------------------------------------------------------------------
    // Horizontal stage 1: pair sums and scaled partials
    // ------------------------------------------------------------------------
    reg         h1_valid;
    reg         h1_pred;
    reg         h1_qpel;
    reg         h1_rc;
    reg         h1_field_alt;
    reg [1:0]   h1_fx;
    reg [1:0]   h1_fy;
    reg [14:0]  h1_near;
    reg [11:0]  h1_far;
    reg [7:0]   h1_left;
    reg [7:0]   h1_right;

    // Tap pairs, 20 and -6 on the inner two and 3 and -1 on the outer two
    wire [8:0]  hor_pair0 = {1'b0, tap3} + {1'b0, tap4};
    wire [8:0]  hor_pair1 = {1'b0, tap2} + {1'b0, tap5};
    wire [8:0]  hor_pair2 = {1'b0, tap1} + {1'b0, tap6};
    wire [8:0]  hor_pair3 = {1'b0, tap0} + {1'b0, tap7};
    wire [14:0] hor_near = {2'b00, hor_pair0, 4'b0000} + {4'b0000, hor_pair0, 2'b00}
                           - {4'b0000, hor_pair1, 2'b00} - {5'b00000, hor_pair1, 1'b0};
    wire [11:0] hor_far = {2'b00, hor_pair2, 1'b0} + {3'b000, hor_pair2} - {3'b000, hor_pair3};

    wire h1_clk;

    tmc_clock_gate u_h1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (h1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
        end else begin
            h1_valid <= in_valid;
        end
    end

    always @(posedge h1_clk) begin
        h1_pred <= in_pred;
        h1_qpel <= in_qpel;
        h1_rc <= in_rc;
        h1_field_alt <= in_field_alt;
        h1_fx <= in_fx;
        h1_fy <= in_fy;
        h1_near <= hor_near;
        h1_far <= hor_far;
        h1_left <= tap3;
        h1_right <= tap4;
    end

    // ------------------------------------------------------------------------
    // Horizontal stage 2: filter sum, rounding and clipping
    // ------------------------------------------------------------------------
    reg         h2_valid;
    reg         h2_pred;
    reg         h2_qpel;
    reg         h2_rc;
    reg         h2_field_alt;
    reg [1:0]   h2_fx;
    reg [1:0]   h2_fy;
    reg [9:0]   h2_scaled;
    reg [7:0]   h2_left;
    reg [7:0]   h2_right;

    wire [14:0] hor_sum = h1_near + {{3{h1_far[11]}}, h1_far} + 15'd16 - {14'd0, h1_rc};
    wire [4:0]  unused_hor_fraction = hor_sum[4:0];

    wire h2_clk;

    tmc_clock_gate u_h2_gate (
        .clk         (clk),
        .enable      (h1_valid),
        .test_enable (scan_en),
        .gated_clk   (h2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            h2_valid <= 1'b0;
        end else begin
            h2_valid <= h1_valid;
        end
    end

    always @(posedge h2_clk) begin
        h2_pred <= h1_pred;
        h2_qpel <= h1_qpel;
        h2_rc <= h1_rc;
        h2_field_alt <= h1_field_alt;
        h2_fx <= h1_fx;
        h2_fy <= h1_fy;
        h2_scaled <= hor_sum[14:5];
        h2_left <= h1_left;
        h2_right <= h1_right;
    end

    // ------------------------------------------------------------------------
    // Horizontal stage 3: quarter-sample average into the delay lines
    // ------------------------------------------------------------------------
    // One adder gives the bilinear pair sum and the quarter-sample average
    wire [7:0] hor_half = h2_scaled[9] ? 8'd0 : (h2_scaled[8] ? 8'd255 : h2_scaled[7:0]);
    wire [7:0] hor_first = (h2_qpel & h2_fx[1]) ? h2_right : h2_left;
    wire [7:0] hor_second = h2_qpel ? hor_half : (h2_fx[0] ? h2_right : h2_left);
    wire [8:0] hor_average = {1'b0, hor_first} + {1'b0, hor_second} + {8'd0, h2_qpel & ~h2_rc};
    reg  [8:0] hor_result;

    always @(*) begin
        if (!h2_qpel) begin
            hor_result = hor_average;
        end else begin
            case (h2_fx)
                2'd0:    hor_result = {1'b0, h2_left};
                2'd2:    hor_result = {1'b0, hor_half};
                default: hor_result = {1'b0, hor_average[8:1]};
            endcase
        end
    end

    // Delay lines, one for each prediction, newest entry first
    reg [8:0] line0 [0:7];
    reg [8:0] line1 [0:7];

    reg       dl_valid;
    reg       dl_pred;
    reg       dl_qpel;
    reg       dl_rc;
    reg       dl_field_alt;
    reg [1:0] dl_fy;

    wire line0_clk;
    wire line1_clk;

    tmc_clock_gate u_line0_gate (
        .clk         (clk),
        .enable      (h2_valid & ~h2_pred),
        .test_enable (scan_en),
        .gated_clk   (line0_clk)
    );

    tmc_clock_gate u_line1_gate (
        .clk         (clk),
        .enable      (h2_valid & h2_pred),
        .test_enable (scan_en),
        .gated_clk   (line1_clk)
    );

    integer n;

    always @(posedge line0_clk) begin
        line0[0] <= hor_result;
        for (n = 1; n < 8; n = n + 1) begin
            line0[n] <= line0[n-1];
        end
    end

    always @(posedge line1_clk) begin
        line1[0] <= hor_result;
        for (n = 1; n < 8; n = n + 1) begin
            line1[n] <= line1[n-1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dl_valid <= 1'b0;
        end else begin
            dl_valid <= h2_valid;
        end
    end

    wire dl_clk;

    tmc_clock_gate u_dl_gate (
        .clk         (clk),
        .enable      (h2_valid),
        .test_enable (scan_en),
        .gated_clk   (dl_clk)
    );

    always @(posedge dl_clk) begin
        dl_pred <= h2_pred;
        dl_qpel <= h2_qpel;
        dl_rc <= h2_rc;
        dl_field_alt <= h2_field_alt;
        dl_fy <= h2_fy;
    end

    // ------------------------------------------------------------------------
    // Vertical stage 1: taps of the row's own prediction
    // ------------------------------------------------------------------------
    wire [8:0] d0 = dl_pred ? line1[0] : line0[0];
    wire [8:0] d1 = dl_pred ? line1[1] : line0[1];
    wire [8:0] d2 = dl_pred ? line1[2] : line0[2];
    wire [7:0] d3 = dl_pred ? line1[3][7:0] : line0[3][7:0];
    wire [7:0] d4 = dl_pred ? line1[4][7:0] : line0[4][7:0];
    wire [7:0] d5 = dl_pred ? line1[5][7:0] : line0[5][7:0];
    wire [7:0] d6 = dl_pred ? line1[6][7:0] : line0[6][7:0];
    wire [7:0] d7 = dl_pred ? line1[7][7:0] : line0[7][7:0];

    wire [8:0]  ver_pair0 = {1'b0, d3} + {1'b0, d4};
    wire [8:0]  ver_pair1 = {1'b0, d2[7:0]} + {1'b0, d5};
    wire [8:0]  ver_pair2 = {1'b0, d1[7:0]} + {1'b0, d6};
    wire [8:0]  ver_pair3 = {1'b0, d0[7:0]} + {1'b0, d7};
    wire [14:0] ver_near = {2'b00, ver_pair0, 4'b0000} + {4'b0000, ver_pair0, 2'b00}
                           - {4'b0000, ver_pair1, 2'b00} - {5'b00000, ver_pair1, 1'b0};
    wire [11:0] ver_far = {2'b00, ver_pair2, 1'b0} + {3'b000, ver_pair2} - {3'b000, ver_pair3};

    // Half-pel rows: d1 or d2 is row y, d0 row y + 1 of the same field
    wire [8:0]  ver_upper = dl_field_alt ? d2 : d1;
    wire [9:0]  ver_bilinear = {1'b0, ver_upper} + (dl_fy[0] ? {1'b0, d0} : {1'b0, ver_upper});

    reg         v1_valid;
    reg         v1_qpel;
    reg         v1_rc;
    reg [1:0]   v1_fy;
    reg [14:0]  v1_near;
    reg [11:0]  v1_far;
    reg [7:0]   v1_nearest;

    wire v1_clk;

    tmc_clock_gate u_v1_gate (
        .clk         (clk),
        .enable      (dl_valid),
        .test_enable (scan_en),
        .gated_clk   (v1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            v1_valid <= 1'b0;
        end else begin
            v1_valid <= dl_valid;
        end
    end

    // A half-pel sum b enters the 8-tap sum as 8 b - 7 rc, so its rounding
    // and shift by 5 give (b + 2 - rc) / 4 and the clip passes it unchanged.
    always @(posedge v1_clk) begin
        v1_qpel <= dl_qpel;
        v1_rc <= dl_rc;
        v1_fy <= dl_fy;
        v1_near <= dl_qpel ? ver_near : {2'b00, ver_bilinear, 3'b000};
        v1_far <= dl_qpel ? ver_far : {{9{dl_rc}}, 3'b001 & {3{dl_rc}}};
        v1_nearest <= dl_fy[1] ? d3 : d4;
    end

    // ------------------------------------------------------------------------
    // Vertical stage 2: filter sum and half-pel rounding
    // ------------------------------------------------------------------------
    wire [14:0] ver_sum = v1_near + {{3{v1_far[11]}}, v1_far} + 15'd16 - {14'd0, v1_rc};
    wire [4:0]  unused_ver_fraction = ver_sum[4:0];

    reg         v2_qpel;
    reg         v2_rc;
    reg [1:0]   v2_fy;
    reg [9:0]   v2_scaled;
    reg [7:0]   v2_nearest;

    wire v2_clk;

    tmc_clock_gate u_v2_gate (
        .clk         (clk),
        .enable      (v1_valid),
        .test_enable (scan_en),
        .gated_clk   (v2_clk)
    );

    always @(posedge v2_clk) begin
        v2_qpel <= v1_qpel;
        v2_rc <= v1_rc;
        v2_fy <= v1_fy;
        v2_scaled <= ver_sum[14:5];
        v2_nearest <= v1_nearest;
    end

    // ------------------------------------------------------------------------
    // Vertical stage 3: quarter-sample average
    // ------------------------------------------------------------------------
    wire [7:0] ver_half = v2_scaled[9] ? 8'd0 : (v2_scaled[8] ? 8'd255 : v2_scaled[7:0]);
    wire [8:0] ver_average = {1'b0, v2_nearest} + {1'b0, ver_half} + {8'd0, ~v2_rc};
    wire       unused_ver_average = ver_average[0];
    reg  [7:0] ver_result;

    always @(*) begin
        if (!v2_qpel) begin
            ver_result = ver_half;
        end else begin
            case (v2_fy)
                2'd0:    ver_result = v2_nearest;
                2'd2:    ver_result = ver_half;
                default: ver_result = ver_average[8:1];
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // GMC samples
    // ------------------------------------------------------------------------
    reg [7:0] gmc_a;
    reg [7:0] gmc_b;
    reg [7:0] gmc_c;
    reg [7:0] gmc_d;
    reg [3:0] frac_x;
    reg [3:0] frac_y;

    wire top_clk;
    wire bottom_clk;

    tmc_clock_gate u_top_gate (
        .clk         (clk),
        .enable      (in_top),
        .test_enable (scan_en),
        .gated_clk   (top_clk)
    );

    tmc_clock_gate u_bottom_gate (
        .clk         (clk),
        .enable      (in_bottom),
        .test_enable (scan_en),
        .gated_clk   (bottom_clk)
    );

    // The sample at x sits in tap 0 and the one at x + 1 in tap 1
    always @(posedge top_clk) begin
        gmc_a <= tap0;
        gmc_b <= tap1;
        frac_x <= in_gmc_fx;
        frac_y <= in_gmc_fy;
    end

    always @(posedge bottom_clk) begin
        gmc_c <= tap0;
        gmc_d <= tap1;
    end

    // ------------------------------------------------------------------------
    // GMC bilinear: horizontal differences
    // ------------------------------------------------------------------------
    // The filter always runs at s = 16. A fraction f of a coarser grid
    // becomes f * 16 / s, so the sum grows by (16 / s)^2 and the rounding
    // term 128 - rc (16 / s)^2 leaves the result of a shift by 8 exact.
    // Low two bits of log2 s, which lies in 1 .. 4, give 4 - log2 s modulo 4.
    reg        g0_valid;
    reg        g0_rc;
    reg [1:0]  g0_scale;

    always @(posedge clk) begin
        if (!rst_n) begin
            g0_valid <= 1'b0;
        end else begin
            g0_valid <= in_emit;
        end
    end

    always @(posedge clk) begin
        if (in_emit) begin
            g0_rc <= in_rc;
            g0_scale <= 2'd0 - in_log2s[1:0];
        end
    end

    wire       unused_log2s = in_log2s[2];

    reg        g1_valid;
    reg        g1_rc;
    reg [1:0]  g1_scale;
    reg [3:0]  g1_fx;
    reg [3:0]  g1_fy;
    reg [7:0]  g1_a;
    reg [7:0]  g1_c;
    reg [8:0]  g1_top_step;
    reg [8:0]  g1_bottom_step;

    wire g1_clk;

    tmc_clock_gate u_g1_gate (
        .clk         (clk),
        .enable      (g0_valid),
        .test_enable (scan_en),
        .gated_clk   (g1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            g1_valid <= 1'b0;
        end else begin
            g1_valid <= g0_valid;
        end
    end

    always @(posedge g1_clk) begin
        g1_rc <= g0_rc;
        g1_scale <= g0_scale;
        g1_fx <= frac_x << g0_scale;
        g1_fy <= frac_y << g0_scale;
        g1_a <= gmc_a;
        g1_c <= gmc_c;
        g1_top_step <= {1'b0, gmc_b} - {1'b0, gmc_a};
        g1_bottom_step <= {1'b0, gmc_d} - {1'b0, gmc_c};
    end

    // ------------------------------------------------------------------------
    // GMC bilinear: horizontal weights, 16 A + fx (B - A)
    // ------------------------------------------------------------------------
    // Exact modulo 2^12, because 16 A + fx (B - A) lies in 0 .. 4080
    wire [11:0] top_step = {{3{g1_top_step[8]}}, g1_top_step};
    wire [11:0] bottom_step = {{3{g1_bottom_step[8]}}, g1_bottom_step};
    wire [11:0] top_weighted = {g1_a, 4'b0000}
                               + (g1_fx[0] ? top_step : 12'd0)
                               + (g1_fx[1] ? {top_step[10:0], 1'b0} : 12'd0)
                               + (g1_fx[2] ? {top_step[9:0], 2'b00} : 12'd0)
                               + (g1_fx[3] ? {top_step[8:0], 3'b000} : 12'd0);
    wire [11:0] bottom_weighted = {g1_c, 4'b0000}
                                  + (g1_fx[0] ? bottom_step : 12'd0)
                                  + (g1_fx[1] ? {bottom_step[10:0], 1'b0} : 12'd0)
                                  + (g1_fx[2] ? {bottom_step[9:0], 2'b00} : 12'd0)
                                  + (g1_fx[3] ? {bottom_step[8:0], 3'b000} : 12'd0);

    reg        g2_valid;
    reg        g2_rc;
    reg [1:0]  g2_scale;
    reg [3:0]  g2_fy;
    reg [11:0] g2_top;
    reg [11:0] g2_bottom;

    wire g2_clk;

    tmc_clock_gate u_g2_gate (
        .clk         (clk),
        .enable      (g1_valid),
        .test_enable (scan_en),
        .gated_clk   (g2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            g2_valid <= 1'b0;
        end else begin
            g2_valid <= g1_valid;
        end
    end

    always @(posedge g2_clk) begin
        g2_rc <= g1_rc;
        g2_scale <= g1_scale;
        g2_fy <= g1_fy;
        g2_top <= top_weighted;
        g2_bottom <= bottom_weighted;
    end

    // ------------------------------------------------------------------------
    // GMC bilinear: vertical difference
    // ------------------------------------------------------------------------
    reg        g3_valid;
    reg [3:0]  g3_fy;
    reg [15:0] g3_top;
    reg [12:0] g3_step;

    // 128 - rc (16 / s)^2
    wire [7:0] gmc_round = 8'd128 - ({7'd0, g2_rc} << {g2_scale, 1'b0});

    wire g3_clk;

    tmc_clock_gate u_g3_gate (
        .clk         (clk),
        .enable      (g2_valid),
        .test_enable (scan_en),
        .gated_clk   (g3_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            g3_valid <= 1'b0;
        end else begin
            g3_valid <= g2_valid;
        end
    end

    always @(posedge g3_clk) begin
        g3_fy <= g2_fy;
        g3_top <= {g2_top, 4'b0000} + {8'd0, gmc_round};
        g3_step <= {1'b0, g2_bottom} - {1'b0, g2_top};
    end

    // ------------------------------------------------------------------------
    // GMC bilinear: vertical weight and the shift by 8
    // ------------------------------------------------------------------------
    // The weighted sum stays below 2^16, 256 * 255 plus the rounding term
    wire [15:0] vert_step = {{3{g3_step[12]}}, g3_step};
    wire [15:0] gmc_sum = g3_top
                          + (g3_fy[0] ? vert_step : 16'd0)
                          + (g3_fy[1] ? {vert_step[14:0], 1'b0} : 16'd0)
                          + (g3_fy[2] ? {vert_step[13:0], 2'b00} : 16'd0)
                          + (g3_fy[3] ? {vert_step[12:0], 3'b000} : 16'd0);
    wire [7:0]  unused_gmc_fraction = gmc_sum[7:0];

    reg        g4_valid;
    reg [7:0]  gmc_result;

    wire g4_clk;

    tmc_clock_gate u_g4_gate (
        .clk         (clk),
        .enable      (g3_valid),
        .test_enable (scan_en),
        .gated_clk   (g4_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            g4_valid <= 1'b0;
        end else begin
            g4_valid <= g3_valid;
        end
    end

    always @(posedge g4_clk) begin
        gmc_result <= gmc_sum[15:8];
    end

    // ------------------------------------------------------------------------
    // Output sample
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        sample <= g4_valid ? gmc_result : ver_result;
    end

endmodule

`default_nettype wire
