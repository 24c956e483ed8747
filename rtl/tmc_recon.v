// ============================================================================
// tmc_recon.v  Prediction average, residual add and pixel output
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_recon (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   prd_valid,
    output wire                   prd_ready,
    input  wire [`TMC_PRD_W-1:0]  prd_data,

    input  wire                   resid_mb_ready,
    output reg                    resid_read_valid,
    output reg  [2:0]             resid_read_block,
    output reg  [2:0]             resid_read_row,
    input  wire [127:0]           resid_read_data,
    output reg                    resid_release,

    output reg                    pix_valid,
    input  wire                   pix_ready,
    output wire [63:0]            pix_data,

    output reg                    mb_done,
    output reg  [15:0]            mb_count,
    output wire                   recon_idle
);

    // Words held between prd and pix: the output register and four entries
    localparam CAPACITY = 5;

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------
    // The cycle after the last row of a macroblock is taken, the residual
    // buffer still shows the old macroblock as ready, so nothing is taken.
    reg  [2:0] occupancy;
    reg        space;
    wire       pix_taken = pix_valid & pix_ready;

    assign prd_ready = space & resid_mb_ready & ~resid_release;

    wire       accept = prd_valid & prd_ready;
    wire       accept_last = prd_data[`TMC_PRD_LAST_OF_MB];
    wire [2:0] occupancy_next = occupancy + {2'b00, accept} - {2'b00, pix_taken};

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
            space <= 1'b0;
            resid_read_valid <= 1'b0;
            resid_release <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            space <= (occupancy_next < CAPACITY);
            resid_read_valid <= accept;
            resid_release <= accept & accept_last;
        end
    end

    // ------------------------------------------------------------------------
    // Bidirectional average
    // ------------------------------------------------------------------------
    wire [63:0] prediction;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_average
            wire [7:0] p0 = prd_data[`TMC_PRD_P0_LO + 8*n +: 8];
            wire [7:0] p1 = prd_data[`TMC_PRD_P1_LO + 8*n +: 8];
            wire [7:0] average = {1'b0, p0[7:1]} + {1'b0, p1[7:1]} + {7'd0, p0[0] | p1[0]};

            assign prediction[8*n +: 8] = prd_data[`TMC_PRD_AVG] ? average : p0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Prediction delay, aligned with the residual read
    // ------------------------------------------------------------------------
    reg        stage1_valid;
    reg        stage1_last;
    reg [63:0] stage1_data;
    reg        stage2_valid;
    reg        stage2_last;
    reg [63:0] stage2_data;
    reg        stage3_valid;
    reg        stage3_last;
    reg [63:0] stage3_data;
    wire       stage1_clk;
    wire       stage2_clk;
    wire       stage3_clk;

    tmc_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    tmc_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    tmc_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // the residual read address loads with the first delay stage
    always @(posedge stage1_clk) begin
        stage1_data <= prediction;
        stage1_last <= accept_last;
        resid_read_block <= prd_data[`TMC_PRD_BLOCK_HI:`TMC_PRD_BLOCK_LO];
        resid_read_row <= prd_data[`TMC_PRD_ROW_HI:`TMC_PRD_ROW_LO];
    end

    always @(posedge stage2_clk) begin
        stage2_data <= stage1_data;
        stage2_last <= stage1_last;
    end

    always @(posedge stage3_clk) begin
        stage3_data <= stage2_data;
        stage3_last <= stage2_last;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= accept;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Residual add and saturation
    // ------------------------------------------------------------------------
    wire [63:0] result;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_add
            wire [15:0] residual = resid_read_data[16*n +: 16];
            wire [16:0] sum = {9'd0, stage3_data[8*n +: 8]} + {residual[15], residual};

            assign result[8*n +: 8] = sum[16] ? 8'd0 : ((sum[15:8] != 8'd0) ? 8'hFF : sum[7:0]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------------
    // The head sits in the output register, so pix_data comes from a flop.
    reg [63:0] fifo_data [0:3];
    reg [3:0]  fifo_last;
    reg [1:0]  fifo_head;
    reg [1:0]  fifo_tail;
    reg [2:0]  fifo_count;
    reg [63:0] output_data;
    reg        output_last;
    wire       output_clk;

    wire fifo_empty = (fifo_count == 3'd0);
    wire output_free = ~pix_valid | pix_ready;
    wire output_load = output_free & (~fifo_empty | stage3_valid);
    wire fifo_pop = output_free & ~fifo_empty;
    wire fifo_push = stage3_valid & ~(output_free & fifo_empty);

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_fifo
            wire entry_clk;

            tmc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (fifo_push & (fifo_tail == n)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fifo_data[n] <= result;
                fifo_last[n] <= stage3_last;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (fifo_pop) begin
                fifo_head <= fifo_head + 2'd1;
            end
            if (fifo_push && !fifo_pop) begin
                fifo_count <= fifo_count + 3'd1;
            end else if (fifo_pop && !fifo_push) begin
                fifo_count <= fifo_count - 3'd1;
            end
        end
    end

    tmc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (fifo_empty) begin
            output_data <= result;
            output_last <= stage3_last;
        end else begin
            output_data <= fifo_data[fifo_head];
            output_last <= fifo_last[fifo_head];
        end
    end

    // pix_valid falls at once when reset asserts, so no word is offered then.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
        end else if (output_free) begin
            pix_valid <= ~fifo_empty | stage3_valid;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    assign pix_data = output_data;

    // ------------------------------------------------------------------------
    // Macroblock completion
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            mb_done <= 1'b0;
        else
            mb_done <= pix_taken & output_last;
    end

    wire count_clk;

    // counted a cycle late, because pix_ready arrives late in the cycle
    tmc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (~rst_n | mb_done),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n)
            mb_count <= 16'd0;
        else
            mb_count <= mb_count + 16'd1;
    end

    assign recon_idle = (occupancy == 3'd0) & ~resid_release;

endmodule

`default_nettype wire
