// ============================================================================
// tmc_row_fetch.v  Window reads, row assembly and tap distribution
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_row_fetch #(
    parameter LANES = 8
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              scan_en,

    // Window table
    input  wire                              win_open_valid,
    input  wire [`TMC_WIN_W_BITS-1:0]        win_open_data,
    input  wire [15:0]                       slot_ready,
    output reg                               slot_release_valid,
    output reg  [3:0]                        slot_release_slot,

    // Block jobs and GMC positions
    input  wire                              job_valid,
    output wire                              job_ready,
    input  wire [`TMC_JOB_W-1:0]             job_data,
    input  wire                              gpos_valid,
    output wire                              gpos_ready,
    input  wire [`TMC_GPOS_LANE_W*LANES-1:0] gpos_data,

    // Window SRAM read ports, banks 0 to 5
    output reg  [5:0]                        win_ren,
    output reg  [41:0]                       win_raddr,
    input  wire [383:0]                      win_rdata,

    // Predicted rows
    output wire                              prd_valid,
    input  wire                              prd_ready,
    output wire [`TMC_PRD_W-1:0]             prd_data,

    output reg                               rowfetch_idle
);

    // Byte selects: lane j takes selects j to j + 7, and select j + 8 in GMC
    localparam SELECTS = LANES + 8;
    localparam JOB_DEPTH = 2;
    localparam JOB_PTR_W = 1;
    localparam OUT_DEPTH = 8;
    localparam OUT_PTR_W = 3;

    // GMC position units, a power of two
    localparam POS_UNITS = 8;

    localparam GMC_IDLE   = 2'd0;
    localparam GMC_LOOKED = 2'd1;
    localparam GMC_DIFFED = 2'd2;
    localparam GMC_READY  = 2'd3;

    genvar g;
    genvar u;
    integer i;
    integer k;

    // ------------------------------------------------------------------------
    // Window table
    // ------------------------------------------------------------------------
    wire [3:0]  open_slot = win_open_data[`TMC_WIN_SLOT_HI:`TMC_WIN_SLOT_LO];
    wire        open_chroma = open_slot[2];
    wire [12:0] open_wx = win_open_data[`TMC_WIN_WX_HI:`TMC_WIN_WX_LO];
    wire [12:0] open_wy = win_open_data[`TMC_WIN_WY_HI:`TMC_WIN_WY_LO];
    wire [10:0] open_yfirst = win_open_data[`TMC_WIN_YFIRST_HI:`TMC_WIN_YFIRST_LO];
    wire [11:0] open_x0 = win_open_data[`TMC_WIN_X0_HI:`TMC_WIN_X0_LO];
    wire [11:0] open_width = win_open_data[`TMC_WIN_W_HI:`TMC_WIN_W_LO];
    wire [11:0] open_height = win_open_data[`TMC_WIN_H_HI:`TMC_WIN_H_LO];

    // Offsets of the window origin against the stored rows and bytes
    wire [13:0] open_yoff_full = {open_wy[12], open_wy} - {3'd0, open_yfirst};
    wire [12:0] open_hmax_full = {1'b0, open_height} - 13'd1 - {2'd0, open_yfirst};
    wire [14:0] open_xpos = open_chroma ? {open_wx[12], open_wx, 1'b0} : {{2{open_wx[12]}}, open_wx};
    wire [14:0] open_xoff_full = open_xpos - {3'd0, open_x0};
    wire [11:0] open_wlast = open_width - 12'd1;
    wire [13:0] open_right = open_chroma ? {1'b0, open_wlast, 1'b0} : {2'd0, open_wlast};
    wire [13:0] open_bmax_full = open_right - {2'd0, open_x0};

    reg [5:0] open_yoff;
    reg [4:0] open_hmax;
    reg [6:0] open_xoff;
    reg [4:0] open_bmax;

    always @(*) begin
        if (open_yoff_full[13] && open_yoff_full[12:5] != 8'hff) begin
            open_yoff = 6'h20;
        end else if (!open_yoff_full[13] && open_yoff_full[12:5] != 8'h00) begin
            open_yoff = 6'h1f;
        end else begin
            open_yoff = open_yoff_full[5:0];
        end

        if (open_hmax_full[12]) begin
            open_hmax = 5'd0;
        end else if (open_hmax_full[11:5] != 7'd0) begin
            open_hmax = 5'd31;
        end else begin
            open_hmax = open_hmax_full[4:0];
        end

        if (open_xoff_full[14] && open_xoff_full[13:6] != 8'hff) begin
            open_xoff = 7'h40;
        end else if (!open_xoff_full[14] && open_xoff_full[13:6] != 8'h00) begin
            open_xoff = 7'h3f;
        end else begin
            open_xoff = open_xoff_full[6:0];
        end

        // Saturate at 30, so that adding cc later cannot wrap
        if (open_bmax_full[13]) begin
            open_bmax = 5'd0;
        end else if (open_bmax_full[12:5] != 8'd0 || open_bmax_full[4:0] == 5'd31) begin
            open_bmax = 5'd30;
        end else begin
            open_bmax = open_bmax_full[4:0];
        end
    end

    // Entry: x0, y_first, bmax, xoff, hmax, yoff, rows, parity, split
    localparam ENTRY_W = 53;

    wire [16*ENTRY_W-1:0] table_flat;
    reg  [15:0]           opened;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_table
            wire                entry_clk;
            reg [ENTRY_W-1:0]   entry;

            tmc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (win_open_valid && open_slot == g),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {open_x0, open_yfirst, open_bmax, open_xoff, open_hmax, open_yoff,
                          win_open_data[`TMC_WIN_ROWS_HI:`TMC_WIN_ROWS_LO],
                          win_open_data[`TMC_WIN_PARITY],
                          win_open_data[`TMC_WIN_SPLIT] & ~open_chroma};
            end

            assign table_flat[ENTRY_W*g +: ENTRY_W] = entry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Job FIFO
    // ------------------------------------------------------------------------
    wire [JOB_DEPTH*`TMC_JOB_W-1:0] job_flat;
    reg  [JOB_PTR_W-1:0]            job_wr;
    reg  [JOB_PTR_W-1:0]            job_rd;
    reg  [JOB_PTR_W:0]              job_count;

    wire job_push = job_valid & job_ready;
    wire job_pop;

    assign job_ready = (job_count != JOB_DEPTH);

    generate
        for (g = 0; g < JOB_DEPTH; g = g + 1) begin : g_job
            wire                 job_clk;
            reg [`TMC_JOB_W-1:0] job_entry;

            tmc_clock_gate u_job_gate (
                .clk         (clk),
                .enable      (job_push && job_wr == g),
                .test_enable (scan_en),
                .gated_clk   (job_clk)
            );

            always @(posedge job_clk) begin
                job_entry <= job_data;
            end

            assign job_flat[`TMC_JOB_W*g +: `TMC_JOB_W] = job_entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            job_wr <= {JOB_PTR_W{1'b0}};
            job_rd <= {JOB_PTR_W{1'b0}};
            job_count <= {(JOB_PTR_W + 1){1'b0}};
        end else begin
            if (job_push) begin
                job_wr <= job_wr + 1'b1;
            end
            if (job_pop) begin
                job_rd <= job_rd + 1'b1;
            end
            job_count <= job_count + {{JOB_PTR_W{1'b0}}, job_push} - {{JOB_PTR_W{1'b0}}, job_pop};
        end
    end

    // Head job fields
    wire [`TMC_JOB_W-1:0] head = job_flat[`TMC_JOB_W*job_rd +: `TMC_JOB_W];
    wire       head_valid = (job_count != {(JOB_PTR_W + 1){1'b0}});
    wire [1:0] head_kind = head[`TMC_JOB_KIND_HI:`TMC_JOB_KIND_LO];
    wire [2:0] head_block = head[`TMC_JOB_BLOCK_HI:`TMC_JOB_BLOCK_LO];
    wire       head_last_of_mb = head[`TMC_JOB_LAST_OF_MB];
    wire [1:0] head_mode = head[`TMC_JOB_MODE_HI:`TMC_JOB_MODE_LO];
    wire       head_rc = head[`TMC_JOB_RC];
    wire [2:0] head_log2s = head[`TMC_JOB_LOG2S_HI:`TMC_JOB_LOG2S_LO];
    wire       head_npred = head[`TMC_JOB_NPRED];
    wire       head_field_alt = head[`TMC_JOB_FIELD_ALT];
    wire       head_n16 = head[`TMC_JOB_N16];
    wire [4:0] head_r0 = head[`TMC_JOB_R0_HI:`TMC_JOB_R0_LO];
    wire [3:0] head_c0 = head[`TMC_JOB_C0_HI:`TMC_JOB_C0_LO];
    wire       head_cc = head[`TMC_JOB_CC];
    wire [2:0] head_gmc_row = head[`TMC_JOB_GMC_ROW_HI:`TMC_JOB_GMC_ROW_LO];
    wire [2:0] head_seg = head[`TMC_JOB_SEG_HI:`TMC_JOB_SEG_LO];
    wire [1:0] head_log2g = head[`TMC_JOB_LOG2G_HI:`TMC_JOB_LOG2G_LO];
    wire       head_emit = head[`TMC_JOB_EMIT];
    wire       head_halves = head[`TMC_JOB_HALVES];

    wire [8:0] head_win00 = head[`TMC_JOB_WIN_BASE(0, 0) +: 9];
    wire [8:0] head_win01 = head[`TMC_JOB_WIN_BASE(0, 1) +: 9];
    wire [8:0] head_win10 = head[`TMC_JOB_WIN_BASE(1, 0) +: 9];
    wire [8:0] head_win11 = head[`TMC_JOB_WIN_BASE(1, 1) +: 9];

    wire head_zero = (head_kind == `TMC_JOB_KIND_ZERO);
    wire head_gmc = (head_kind == `TMC_JOB_KIND_GMC);
    wire head_qpel = (head_mode == `TMC_MODE_QPEL);

    // ------------------------------------------------------------------------
    // Window readiness
    // ------------------------------------------------------------------------
    wire [15:0] slot_usable = opened & slot_ready;

    wire ready00 = slot_usable[head_win00[3:0]];
    wire head_two_windows = head_field_alt | head_halves;
    wire ready01 = slot_usable[head_win01[3:0]] | ~head_two_windows;
    wire ready10 = slot_usable[head_win10[3:0]] | ~head_npred;
    wire ready11 = slot_usable[head_win11[3:0]] | ~(head_npred & head_two_windows);
    wire block_windows_ready = ready00 & ready01 & ready10 & ready11;

    // ------------------------------------------------------------------------
    // Op sequencer
    // ------------------------------------------------------------------------
    reg  [4:0] seq_row;
    reg        seq_pred;
    reg  [1:0] gmc_state;
    reg  [4:0] gmc_rows;

    wire adv;

    wire seq_first = (seq_row == 5'd0) & ~seq_pred;


    reg [4:0] head_last_row;

    always @(*) begin
        if (head_zero) begin
            head_last_row = 5'd7;
        end else if (head_gmc) begin
            head_last_row = gmc_rows - 5'd1;
        end else if (head_qpel) begin
            head_last_row = 5'd14;
        end else if (head_field_alt || head_halves) begin
            head_last_row = 5'd9;
        end else begin
            head_last_row = 5'd8;
        end
    end

    wire head_block_ok = ~seq_first | block_windows_ready;
    wire seq_ok = head_zero | (head_gmc ? (gmc_state == GMC_READY) : head_block_ok);
    wire seq_op = head_valid & seq_ok;
    wire seq_go = seq_op & adv;

    wire seq_last_pred = head_zero | head_gmc | (seq_pred == head_npred);
    wire seq_last_row = (seq_row == head_last_row);
    wire seq_last = seq_last_row & seq_last_pred;

    assign job_pop = seq_go & seq_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_row <= 5'd0;
            seq_pred <= 1'b0;
        end else if (seq_go) begin
            if (seq_last) begin
                seq_row <= 5'd0;
                seq_pred <= 1'b0;
            end else if (seq_last_pred) begin
                seq_row <= seq_row + 5'd1;
                seq_pred <= 1'b0;
            end else begin
                seq_pred <= 1'b1;
            end
        end
    end

    // Row, window and output row of the op
    wire       seq_second_half = (seq_row >= 5'd5);
    reg        seq_alt;
    reg  [6:0] seq_v;
    reg        seq_emit;
    reg  [2:0] seq_out_row;
    reg        seq_window_done;

    always @(*) begin
        seq_alt = 1'b0;
        seq_v = {2'b00, head_r0} + {2'b00, seq_row};
        seq_emit = (seq_row != 5'd0);
        seq_out_row = seq_row[2:0] - 3'd1;
        seq_window_done = seq_last_row;
        if (head_zero) begin
            seq_emit = 1'b1;
            seq_out_row = seq_row[2:0];
        end else if (head_gmc) begin
            seq_v = {2'b00, seq_row};
            seq_emit = head_emit & seq_last_row;
            seq_out_row = head_gmc_row;
        end else if (head_qpel) begin
            seq_v = {2'b00, head_r0} + {2'b00, seq_row} - 7'd3;
            seq_emit = (seq_row >= 5'd7);
            seq_out_row = seq_row[2:0] - 3'd7;
        end else if (head_field_alt) begin
            seq_alt = seq_row[0];
            seq_v = {2'b00, head_r0} + {3'b000, seq_row[4:1]};
            seq_emit = (seq_row >= 5'd2);
            seq_out_row = seq_row[2:0] - 3'd2;
            seq_window_done = (seq_row >= 5'd8);
        end else if (head_halves) begin
            seq_alt = seq_second_half;
            seq_v = {2'b00, head_r0} + (seq_second_half ? {2'b00, seq_row} - 7'd5 : {2'b00, seq_row});
            seq_emit = (seq_row != 5'd0) & (seq_row != 5'd5);
            seq_out_row = seq_second_half ? seq_row[2:0] - 3'd2 : seq_row[2:0] - 3'd1;
            seq_window_done = (seq_row == 5'd4) | (seq_row == 5'd9);
        end
    end

    reg  [8:0] seq_win;

    always @(*) begin
        case ({seq_pred, seq_alt})
            2'b00:   seq_win = head_win00;
            2'b01:   seq_win = head_win01;
            2'b10:   seq_win = head_win10;
            default: seq_win = head_win11;
        endcase
    end

    wire       seq_complete = seq_emit & seq_last_pred;
    wire [2:0] seq_record_row = seq_out_row;
    wire       seq_release = seq_win[8] & ~head_zero & seq_window_done;

    // ------------------------------------------------------------------------
    // Op stage 1: mirror and window lookup
    // ------------------------------------------------------------------------
    reg        s1_valid;
    reg        s1_read;
    reg        s1_gmc;
    reg        s1_zero;
    reg        s1_pred;
    reg [3:0]  s1_slot;
    reg [6:0]  s1_v;
    reg        s1_qpel;
    reg        s1_n16;
    reg [1:0]  s1_mode;
    reg        s1_rc;
    reg        s1_field_alt;
    reg [1:0]  s1_fx;
    reg [1:0]  s1_fy;
    reg [3:0]  s1_c0;
    reg        s1_cc;
    reg [2:0]  s1_log2s;
    reg        s1_emit;
    reg        s1_complete;
    reg        s1_release;
    reg        s1_gmc_emit;
    reg [7:0]  s1_meta;

    wire s1_clk;

    tmc_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (adv),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (adv) begin
            s1_valid <= seq_op;
        end
    end

    // Meta: last of MB, output row, block, average
    always @(posedge s1_clk) begin
        s1_read <= ~head_zero;
        s1_gmc <= head_gmc;
        s1_zero <= head_zero;
        s1_pred <= seq_pred;
        s1_slot <= seq_win[3:0];
        s1_v <= seq_v;
        s1_qpel <= head_qpel & ~head_gmc;
        s1_n16 <= head_n16;
        s1_mode <= head_mode;
        s1_rc <= head_rc;
        s1_field_alt <= head_field_alt;
        s1_fx <= seq_win[5:4];
        s1_fy <= seq_win[7:6];
        s1_c0 <= head_c0;
        s1_cc <= head_cc;
        s1_log2s <= head_log2s;
        s1_emit <= seq_emit;
        s1_complete <= seq_complete;
        s1_release <= seq_release;
        s1_gmc_emit <= head_gmc & seq_emit;
        s1_meta <= {head_last_of_mb & (seq_record_row == 3'd7), seq_record_row, head_block,
                    head_npred & ~head_zero & ~head_gmc};
    end

    // Table reads for the op and the GMC lookup, as AND-OR of decoded slots
    reg [ENTRY_W-1:0] op_entry;
    reg [ENTRY_W-1:0] gmc_entry;

    always @(*) begin
        op_entry = {ENTRY_W{1'b0}};
        gmc_entry = {ENTRY_W{1'b0}};
        for (k = 0; k < 16; k = k + 1) begin
            op_entry = op_entry | (table_flat[ENTRY_W*k +: ENTRY_W] & {ENTRY_W{s1_slot == k[3:0]}});
            gmc_entry = gmc_entry | (table_flat[ENTRY_W*k +: ENTRY_W] & {ENTRY_W{head_win00[3:0] == k[3:0]}});
        end
    end
    wire [4:0]         unused_op_rows = op_entry[6:2];
    wire [21:0]        unused_op_origin = op_entry[52:31];

    // Rows beyond the window edge mirror back into 0 .. N for quarter-pel
    wire [6:0] mirror_n = s1_n16 ? 7'd16 : 7'd8;
    reg  [4:0] s1_row;

    always @(*) begin
        if (s1_qpel && s1_v[6]) begin
            s1_row = ~s1_v[4:0];
        end else if (s1_qpel && s1_v > mirror_n) begin
            s1_row = mirror_n[4:0] + mirror_n[4:0] + 5'd1 - s1_v[4:0];
        end else begin
            s1_row = s1_v[4:0];
        end
    end

    // ------------------------------------------------------------------------
    // Op stage 2: stored row, bank and index
    // ------------------------------------------------------------------------
    reg        s2_valid;
    reg        s2_read;
    reg        s2_gmc;
    reg        s2_zero;
    reg        s2_pred;
    reg [3:0]  s2_slot;
    reg [4:0]  s2_row;
    reg        s2_qpel;
    reg        s2_n16;
    reg [1:0]  s2_mode;
    reg        s2_rc;
    reg        s2_field_alt;
    reg [1:0]  s2_fx;
    reg [1:0]  s2_fy;
    reg [3:0]  s2_c0;
    reg        s2_cc;
    reg [2:0]  s2_log2s;
    reg        s2_emit;
    reg        s2_complete;
    reg        s2_release;
    reg        s2_gmc_emit;
    reg [7:0]  s2_meta;
    reg        s2_split;
    reg        s2_parity;
    reg        s2_yodd;
    reg [5:0]  s2_yoff;
    reg [4:0]  s2_hmax;
    reg [6:0]  s2_xoff;
    reg [4:0]  s2_bmax;

    wire s2_clk;

    tmc_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (adv & s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else if (adv) begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge s2_clk) begin
        s2_read <= s1_read;
        s2_gmc <= s1_gmc;
        s2_zero <= s1_zero;
        s2_pred <= s1_pred;
        s2_slot <= s1_slot;
        s2_row <= s1_row;
        s2_qpel <= s1_qpel;
        s2_n16 <= s1_n16;
        s2_mode <= s1_mode;
        s2_rc <= s1_rc;
        s2_field_alt <= s1_field_alt;
        s2_fx <= s1_fx;
        s2_fy <= s1_fy;
        s2_c0 <= s1_c0;
        s2_cc <= s1_cc & s1_slot[2];
        s2_log2s <= s1_log2s;
        s2_emit <= s1_emit;
        s2_complete <= s1_complete;
        s2_release <= s1_release;
        s2_gmc_emit <= s1_gmc_emit;
        s2_meta <= s1_meta;
        s2_split <= op_entry[0];
        s2_parity <= op_entry[1];
        s2_yoff <= op_entry[12:7];
        s2_hmax <= op_entry[17:13];
        s2_xoff <= op_entry[24:18];
        s2_bmax <= op_entry[29:25];
        s2_yodd <= op_entry[30];
    end

    // Window row v is stored row clamp(v + wy - y_first, 0, H - 1 - y_first)
    wire [6:0] s2_sum = {2'b00, s2_row} + {s2_yoff[5], s2_yoff};
    reg  [4:0] s2_stored;

    always @(*) begin
        if (s2_gmc) begin
            s2_stored = s2_row;
        end else if (s2_sum[6]) begin
            s2_stored = 5'd0;
        end else if (s2_sum[5:0] > {1'b0, s2_hmax}) begin
            s2_stored = s2_hmax;
        end else begin
            s2_stored = s2_sum[4:0];
        end
    end

    wire       s2_chroma = s2_slot[2];
    wire       s2_split_luma = s2_split & ~s2_chroma;
    wire       s2_bank_parity = s2_split_luma ? (s2_yodd ^ s2_stored[0]) : s2_parity;
    wire [2:0] s2_bank = s2_chroma ? {2'b10, s2_slot[3]} : {1'b0, s2_slot[3], s2_bank_parity};
    wire [4:0] s2_index = s2_split_luma ? {1'b0, s2_stored[4:1]} : s2_stored;

    // ------------------------------------------------------------------------
    // Op stage 3: issue
    // ------------------------------------------------------------------------
    reg        s3_valid;
    reg        s3_read;
    reg        s3_gmc;
    reg        s3_zero;
    reg        s3_pred;
    reg [3:0]  s3_slot;
    reg [4:0]  s3_stored;
    reg [2:0]  s3_bank;
    reg [4:0]  s3_index;
    reg        s3_qpel;
    reg        s3_n16;
    reg [1:0]  s3_mode;
    reg        s3_rc;
    reg        s3_field_alt;
    reg [1:0]  s3_fx;
    reg [1:0]  s3_fy;
    reg [3:0]  s3_c0;
    reg        s3_cc;
    reg [2:0]  s3_log2s;
    reg        s3_emit;
    reg        s3_complete;
    reg        s3_release;
    reg        s3_gmc_emit;
    reg [7:0]  s3_meta;
    reg [7:0]  s3_xoff;
    reg [4:0]  s3_bmax;

    wire s3_clk;

    tmc_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (adv & s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else if (adv) begin
            s3_valid <= s2_valid;
        end
    end

    // The chroma component offset cc is folded into the byte offset and limit
    always @(posedge s3_clk) begin
        s3_read <= s2_read;
        s3_gmc <= s2_gmc;
        s3_zero <= s2_zero;
        s3_pred <= s2_pred;
        s3_slot <= s2_slot;
        s3_stored <= s2_stored;
        s3_bank <= s2_bank;
        s3_index <= s2_index;
        s3_qpel <= s2_qpel;
        s3_n16 <= s2_n16;
        s3_mode <= s2_mode;
        s3_rc <= s2_rc;
        s3_field_alt <= s2_field_alt;
        s3_fx <= s2_fx;
        s3_fy <= s2_fy;
        s3_c0 <= s2_c0;
        s3_cc <= s2_cc;
        s3_log2s <= s2_log2s;
        s3_emit <= s2_emit;
        s3_complete <= s2_complete;
        s3_release <= s2_release;
        s3_gmc_emit <= s2_gmc_emit;
        s3_meta <= s2_meta;
        s3_xoff <= {s2_xoff[6], s2_xoff} + {7'd0, s2_cc};
        s3_bmax <= s2_bmax + {4'd0, s2_cc};
    end

    // Bank sequencers: three words a row, one word a cycle
    reg [1:0] bank_words [0:5];

    // Eight bits, so that the unused s3_bank codes 6 and 7 read a busy bank
    // and not a bit outside the vector
    reg [7:0] bank_free;

    always @(*) begin
        bank_free = 8'd0;
        for (i = 0; i < 6; i = i + 1) begin
            bank_free[i] = (bank_words[i] == 2'd0);
        end
    end

    reg [OUT_PTR_W:0] out_reserved;
    wire              credit_ok = (out_reserved != OUT_DEPTH);

    // The op that writes the first part of a row's record, its first
    // prediction's emit, waits for an output queue entry
    wire s3_opens = s3_emit & ~s3_pred;

    wire fire = s3_valid & (~s3_read | bank_free[s3_bank]) & (~s3_opens | credit_ok);
    assign adv = ~s3_valid | fire;

    wire [6:0] s3_address = {s3_slot[1:0], 5'd0} + {1'b0, s3_index, 1'b0} + {2'b00, s3_index};

    always @(posedge clk) begin
        for (i = 0; i < 6; i = i + 1) begin
            if (!rst_n) begin
                bank_words[i] <= 2'd0;
                win_ren[i] <= 1'b0;
            end else if (fire && s3_read && s3_bank == i[2:0]) begin
                bank_words[i] <= 2'd2;
                win_ren[i] <= 1'b1;
                win_raddr[7*i +: 7] <= s3_address;
            end else if (bank_words[i] != 2'd0) begin
                bank_words[i] <= bank_words[i] - 2'd1;
                win_ren[i] <= 1'b1;
                win_raddr[7*i +: 7] <= win_raddr[7*i +: 7] + 7'd1;
            end else begin
                win_ren[i] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline tags
    // ------------------------------------------------------------------------
    // Stage n holds the op fired n cycles ago. Word w of its row is on
    // win_rdata in stage w + 2.
    reg [4:0] tag_valid;
    reg [3:0] tag_read;
    reg [3:0] tag_gmc;
    reg [3:0] tag_release;
    reg [2:0] tag_bank  [1:4];
    reg [3:0] tag_slot  [1:4];
    reg [4:0] tag_row   [1:4];
    reg [1:0] tag_mode  [1:5];
    reg [3:0] tag_misc  [1:5];
    reg [2:0] tag_log2s [1:5];
    reg [3:0] tag_cols  [1:3];
    reg [7:0] tag_xoff  [1:3];
    reg [4:0] tag_bmax  [1:4];
    reg [3:0] tag_frac  [1:5];

    // Output tags: emit, and pred, complete and zero of the emitted row
    reg [12:1] out_emit;
    reg [2:0]  out_info [1:12];

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 5'd0;
            tag_gmc <= 4'd0;
            tag_release <= 4'd0;
            out_emit <= 12'd0;
        end else begin
            tag_valid <= {tag_valid[3:0], fire};
            tag_gmc <= {tag_gmc[2:0], fire & s3_gmc};
            tag_release <= {tag_release[2:0], fire & s3_release};
            out_emit <= {out_emit[11:1], fire & s3_emit};
        end
    end

    // Tag fields shift only while an op is in the first four stages
    wire tag_clk;
    wire info_clk;

    tmc_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (fire | (tag_valid[3:0] != 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    tmc_clock_gate u_info_gate (
        .clk         (clk),
        .enable      ((fire & s3_emit) | (out_emit[11:1] != 11'd0)),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
    );

    always @(posedge info_clk) begin
        out_info[1] <= {s3_pred, s3_complete, s3_zero};
        for (i = 2; i <= 12; i = i + 1) begin
            out_info[i] <= out_info[i-1];
        end
    end

    always @(posedge tag_clk) begin
        tag_read <= {tag_read[2:0], s3_read};
        tag_bank[1] <= s3_bank;
        tag_slot[1] <= s3_slot;
        tag_row[1] <= s3_stored;
        tag_mode[1] <= s3_mode;
        tag_misc[1] <= {s3_gmc_emit, s3_field_alt, s3_rc, s3_pred};
        tag_log2s[1] <= s3_log2s;
        tag_cols[1] <= s3_c0;
        tag_xoff[1] <= s3_xoff;
        tag_bmax[1] <= s3_bmax;
        tag_frac[1] <= {s3_fy, s3_fx};
        for (i = 2; i <= 3; i = i + 1) begin
            tag_xoff[i] <= tag_xoff[i-1];
            tag_cols[i] <= tag_cols[i-1];
        end
        for (i = 2; i <= 4; i = i + 1) begin
            tag_bank[i] <= tag_bank[i-1];
            tag_slot[i] <= tag_slot[i-1];
            tag_row[i] <= tag_row[i-1];
            tag_bmax[i] <= tag_bmax[i-1];
        end
        for (i = 2; i <= 5; i = i + 1) begin
            tag_mode[i] <= tag_mode[i-1];
            tag_misc[i] <= tag_misc[i-1];
            tag_log2s[i] <= tag_log2s[i-1];
            tag_frac[i] <= tag_frac[i-1];
        end
    end

    // Quarter-pel and chroma flags travel with the column fields
    reg [3:1] tag_qpel;
    reg [3:1] tag_n16;
    reg [3:1] tag_chroma;
    reg [4:1] tag_cc;

    always @(posedge tag_clk) begin
        tag_qpel <= {tag_qpel[2:1], s3_qpel};
        tag_n16 <= {tag_n16[2:1], s3_n16};
        tag_chroma <= {tag_chroma[2:1], s3_slot[2]};
        tag_cc <= {tag_cc[3:1], s3_cc};
    end

    // ------------------------------------------------------------------------
    // Row assembly
    // ------------------------------------------------------------------------
    function [63:0] bank_word;
        input [383:0] data;
        input [2:0]   bank;
        begin
            case (bank)
                3'd0:    bank_word = data[63:0];
                3'd1:    bank_word = data[127:64];
                3'd2:    bank_word = data[191:128];
                3'd3:    bank_word = data[255:192];
                3'd4:    bank_word = data[319:256];
                default: bank_word = data[383:320];
            endcase
        end
    endfunction

    reg [63:0]  word0_early;
    reg [63:0]  word0_late;
    reg [63:0]  word1_late;
    reg [191:0] row_data;

    wire word0_clk;
    wire word1_clk;
    wire row_clk;

    tmc_clock_gate u_word0_gate (
        .clk         (clk),
        .enable      (tag_valid[1] & tag_read[1]),
        .test_enable (scan_en),
        .gated_clk   (word0_clk)
    );

    tmc_clock_gate u_word1_gate (
        .clk         (clk),
        .enable      (tag_valid[2] & tag_read[2]),
        .test_enable (scan_en),
        .gated_clk   (word1_clk)
    );

    tmc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (tag_valid[3] & tag_read[3]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge word0_clk) begin
        word0_early <= bank_word(win_rdata, tag_bank[2]);
    end

    always @(posedge word1_clk) begin
        word0_late <= word0_early;
        word1_late <= bank_word(win_rdata, tag_bank[3]);
    end

    always @(posedge row_clk) begin
        row_data <= {bank_word(win_rdata, tag_bank[4]), word1_late, word0_late};
    end

    // ------------------------------------------------------------------------
    // GMC job setup
    // ------------------------------------------------------------------------
    reg [11:0] look_x0;
    reg [10:0] look_yfirst;
    reg        look_chroma;
    reg        look_cc;
    reg [4:0]  look_bmax;
    reg [4:0]  look_hmax;
    reg        look_emit;
    reg [LANES-1:0] look_lanes;
    reg [3:0]  look_last;

    reg [3:0]  diff_fx [0:LANES-1];
    reg [3:0]  diff_fy [0:LANES-1];

    reg [4:0]  gmc_sel_a  [0:LANES-1];
    reg [4:0]  gmc_sel_b  [0:LANES-1];
    reg [4:0]  gmc_row_a  [0:LANES-1];
    reg [4:0]  gmc_row_c  [0:LANES-1];
    reg [3:0]  gmc_fx     [0:LANES-1];
    reg [3:0]  gmc_fy     [0:LANES-1];
    reg [LANES-1:0] gmc_active;

    // Segment seg holds lanes seg g to seg g + g - 1, g = 2^log2g
    wire [3:0]       segment_size = 4'd1 << head_log2g;
    wire [LANES-1:0] segment_mask = ~({LANES{1'b1}} << segment_size);
    wire [2:0]       segment_first = head_seg << head_log2g;
    wire [LANES-1:0] segment_lanes = segment_mask << segment_first;

    wire gmc_start = head_valid & head_gmc & (gmc_state == GMC_IDLE) & gpos_valid & slot_usable[head_win00[3:0]];

    // The previous GMC job reads these registers until its last op leaves the
    // distribution stage, so the next job's values wait for that.
    wire gmc_clear = ~((s1_valid & s1_gmc) | (s2_valid & s2_gmc) | (s3_valid & s3_gmc) | (|tag_gmc[3:0]));

    // The position units serve the lanes of the segment in turn, POS_UNITS
    // lanes a cycle in two stages, while the previous job drains. The
    // positions stay on gpos_data until the last group has been taken. Lanes
    // outside the segment keep stale values, which nothing captures.
    reg [3:0] step_lane;
    reg [3:0] step_group;
    reg       step_valid;

    wire step_last = ((step_lane | (POS_UNITS - 1)) >= look_last);
    wire step_go = (gmc_state == GMC_LOOKED);
    wire gmc_load = (gmc_state == GMC_DIFFED) & gmc_clear;

    assign gpos_ready = step_go & step_last & look_emit;

    always @(posedge clk) begin
        if (!rst_n) begin
            gmc_state <= GMC_IDLE;
            step_lane <= 4'd0;
            step_valid <= 1'b0;
        end else begin
            step_valid <= step_go;
            case (gmc_state)
                GMC_IDLE: begin
                    step_lane <= {1'b0, segment_first} & ~(POS_UNITS - 1);
                    if (gmc_start) gmc_state <= GMC_LOOKED;
                end
                GMC_LOOKED: begin
                    if (step_last) begin
                        gmc_state <= GMC_DIFFED;
                    end else begin
                        step_lane <= step_lane + POS_UNITS;
                    end
                end
                GMC_DIFFED: if (gmc_load) gmc_state <= GMC_READY;
                default:    if (seq_go && seq_last) gmc_state <= GMC_IDLE;
            endcase
        end
    end

    wire look_clk;
    wire diff_clk;
    wire step_clk;
    wire gmc_clk;

    tmc_clock_gate u_look_gate (
        .clk         (clk),
        .enable      (gmc_start),
        .test_enable (scan_en),
        .gated_clk   (look_clk)
    );

    tmc_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (step_go & step_last),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    tmc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_go),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    tmc_clock_gate u_gmc_gate (
        .clk         (clk),
        .enable      (gmc_load),
        .test_enable (scan_en),
        .gated_clk   (gmc_clk)
    );

    wire [14:0] unused_gmc_entry = {gmc_entry[24:18], gmc_entry[12:7], gmc_entry[1:0]};

    always @(posedge look_clk) begin
        look_x0 <= gmc_entry[52:41];
        look_yfirst <= gmc_entry[40:30];
        look_chroma <= head_win00[2];
        look_cc <= head_cc & head_win00[2];
        look_bmax <= gmc_entry[29:25] + {4'd0, head_cc & head_win00[2]};
        look_hmax <= gmc_entry[17:13];
        gmc_rows <= gmc_entry[6:2];
        look_emit <= head_emit;
        look_lanes <= segment_lanes;
        look_last <= {1'b0, segment_first} + segment_size - 4'd1;
    end

    // Position differences against the stored bytes and rows, saturated, then
    // clamped. Sample x + 1 is one byte on in luma, two in chroma.
    wire [5*POS_UNITS-1:0] unit_sel_a;
    wire [5*POS_UNITS-1:0] unit_sel_b;
    wire [5*POS_UNITS-1:0] unit_row_a;
    wire [5*POS_UNITS-1:0] unit_row_c;

    generate
        for (u = 0; u < POS_UNITS; u = u + 1) begin : g_position
            wire [3:0] lane = step_lane | u;
            reg [12:0] pos_x;
            reg [12:0] pos_y;

            always @(*) begin
                pos_x = 13'd0;
                pos_y = 13'd0;
                for (k = 0; k < LANES; k = k + 1) begin
                    pos_x = pos_x | (gpos_data[`TMC_GPOS_BASE(k) +: 13] & {13{lane == k[3:0]}});
                    pos_y = pos_y | (gpos_data[`TMC_GPOS_BASE(k) + 17 +: 13] & {13{lane == k[3:0]}});
                end
            end

            wire [14:0] byte_pos = look_chroma ? {pos_x[12], pos_x, 1'b0} : {{2{pos_x[12]}}, pos_x};
            wire [14:0] byte_diff = byte_pos - {3'd0, look_x0} + {14'd0, look_cc};
            wire [13:0] row_diff = {pos_y[12], pos_y} - {3'd0, look_yfirst};

            wire [7:0] byte_sat = (byte_diff[14] && byte_diff[13:7] != 7'h7f) ? 8'h80 :
                                  (!byte_diff[14] && byte_diff[13:7] != 7'h00) ? 8'h7f : byte_diff[7:0];
            wire [6:0] row_sat = (row_diff[13] && row_diff[12:6] != 7'h7f) ? 7'h40 :
                                 (!row_diff[13] && row_diff[12:6] != 7'h00) ? 7'h3f : row_diff[6:0];

            reg [7:0] diff_x;
            reg [6:0] diff_y;

            always @(posedge step_clk) begin
                diff_x <= byte_sat;
                diff_y <= row_sat;
            end

            wire [7:0] next_x = diff_x + (look_chroma ? 8'd2 : 8'd1);
            wire [7:0] low_x = {7'd0, look_cc};
            wire [6:0] next_y = diff_y + 7'd1;

            assign unit_sel_a[5*u +: 5] = ($signed(diff_x) < $signed(low_x)) ? {4'd0, look_cc} :
                                          ($signed(diff_x) > $signed({3'd0, look_bmax})) ? look_bmax : diff_x[4:0];
            assign unit_sel_b[5*u +: 5] = ($signed(next_x) < $signed(low_x)) ? {4'd0, look_cc} :
                                          ($signed(next_x) > $signed({3'd0, look_bmax})) ? look_bmax : next_x[4:0];
            assign unit_row_a[5*u +: 5] = diff_y[6] ? 5'd0 :
                                          (diff_y[5:0] > {1'b0, look_hmax}) ? look_hmax : diff_y[4:0];
            assign unit_row_c[5*u +: 5] = next_y[6] ? 5'd0 :
                                          (next_y[5:0] > {1'b0, look_hmax}) ? look_hmax : next_y[4:0];
        end
    endgenerate

    always @(posedge step_clk) begin
        step_group <= step_lane;
    end

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_gmc
            wire      pend_clk;
            wire      pend_load = step_valid && step_group == g - g % POS_UNITS;
            wire [4:0] sel_a = unit_sel_a[5*(g % POS_UNITS) +: 5];
            wire [4:0] sel_b = unit_sel_b[5*(g % POS_UNITS) +: 5];
            wire [4:0] row_a = unit_row_a[5*(g % POS_UNITS) +: 5];
            wire [4:0] row_c = unit_row_c[5*(g % POS_UNITS) +: 5];
            reg [4:0] pend_sel_a;
            reg [4:0] pend_sel_b;
            reg [4:0] pend_row_a;
            reg [4:0] pend_row_c;

            tmc_clock_gate u_pend_gate (
                .clk         (clk),
                .enable      (pend_load),
                .test_enable (scan_en),
                .gated_clk   (pend_clk)
            );

            always @(posedge pend_clk) begin
                pend_sel_a <= sel_a;
                pend_sel_b <= sel_b;
                pend_row_a <= row_a;
                pend_row_c <= row_c;
            end

            always @(posedge diff_clk) begin
                diff_fx[g] <= gpos_data[`TMC_GPOS_BASE(g) + 13 +: 4];
                diff_fy[g] <= gpos_data[`TMC_GPOS_BASE(g) + 30 +: 4];
            end

            // The segment's last group is loaded straight from the units
            always @(posedge gmc_clk) begin
                gmc_sel_a[g] <= pend_load ? sel_a : pend_sel_a;
                gmc_sel_b[g] <= pend_load ? sel_b : pend_sel_b;
                gmc_row_a[g] <= pend_load ? row_a : pend_row_a;
                gmc_row_c[g] <= pend_load ? row_c : pend_row_c;
                gmc_fx[g] <= diff_fx[g];
                gmc_fy[g] <= diff_fy[g];
                gmc_active[g] <= look_lanes[g];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Byte select indices
    // ------------------------------------------------------------------------
    // Block select n reads stored byte base + n (luma) or base + 2 n (chroma),
    // clamped to the stored bytes, where base is the byte of window column
    // c0 - 3. The clamp is found once a row as the number of selects below the
    // low limit and the first select above the high limit.
    wire [6:0] align_column = {3'd0, tag_cols[3]} - 7'd3;
    wire [7:0] align_start = tag_chroma[3] ? {align_column, 1'b0} : {align_column[6], align_column};
    wire [7:0] align_base = align_start + tag_xoff[3];
    wire [7:0] low_gap = {7'd0, tag_cc[3]} - align_base - 8'd1;
    wire [7:0] high_gap = {3'd0, tag_bmax[3]} - align_base;
    wire [7:0] low_last = tag_chroma[3] ? {low_gap[7], low_gap[7:1]} : low_gap;
    wire [7:0] high_last = tag_chroma[3] ? {high_gap[7], high_gap[7:1]} : high_gap;

    // Quarter-pel rows mirror at the block edge. With c0 = 0 selects 0 to 2
    // take the columns of selects 5 to 3, and with the edge N at c0 + 8
    // selects 12 to 15 take those of 11 to 8.
    wire [6:0] col_n = tag_n16[3] ? 7'd16 : 7'd8;
    wire       mirror_low = tag_qpel[3] & (tag_cols[3] == 4'd0);
    wire       mirror_high = tag_qpel[3] & ({3'd0, tag_cols[3]} + 7'd9 > col_n);

    reg [4:0] align_index;
    reg [4:0] low_count;
    reg [4:0] high_start;
    reg       align_chroma;
    reg       align_mirror_low;
    reg       align_mirror_high;

    always @(posedge word1_clk) begin
        align_index <= align_base[4:0];
        if (low_last[7]) begin
            low_count <= 5'd0;
        end else if (low_last[6:4] != 3'd0) begin
            low_count <= 5'd16;
        end else begin
            low_count <= {1'b0, low_last[3:0]} + 5'd1;
        end
        if (high_last[7]) begin
            high_start <= 5'd0;
        end else if (high_last[6:4] != 3'd0) begin
            high_start <= 5'd16;
        end else begin
            high_start <= {1'b0, high_last[3:0]} + 5'd1;
        end
        align_chroma <= tag_chroma[3];
        align_mirror_low <= mirror_low;
        align_mirror_high <= mirror_high;
    end

    wire [4:0] clamp_index [0:SELECTS-1];
    reg  [7:0] sel_byte [0:SELECTS-1];
    reg  [2:0] sel_word [0:SELECTS-1];
    reg  [LANES-1:0] cap_top;
    reg  [LANES-1:0] cap_bottom;

    generate
        for (g = 0; g < SELECTS; g = g + 1) begin : g_index
            wire [4:0] step = align_chroma ? 2 * g : g;
            wire [4:0] aligned = align_index + step;

            assign clamp_index[g] = (g < low_count) ? {4'd0, tag_cc[4]} :
                                    (g >= high_start) ? tag_bmax[4] : aligned;

            wire [4:0] block_index;
            wire [4:0] gmc_index;

            if (g < 3) begin : g_low
                assign block_index = align_mirror_low ? clamp_index[5 - g] : clamp_index[g];
            end else if (g >= 12) begin : g_high
                assign block_index = align_mirror_high ? clamp_index[23 - g] : clamp_index[g];
            end else begin : g_inner
                assign block_index = clamp_index[g];
            end

            if (g < LANES) begin : g_gmc_a
                assign gmc_index = gmc_sel_a[g];
            end else begin : g_gmc_b
                assign gmc_index = gmc_sel_b[g - LANES];
            end

            wire [4:0] select_index = tag_gmc[3] ? gmc_index : block_index;

            always @(posedge row_clk) begin
                sel_byte[g] <= 8'd1 << select_index[2:0];
                sel_word[g] <= {select_index[4:3] == 2'd2, select_index[4:3] == 2'd1, select_index[4:3] == 2'd0};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap distribution
    // ------------------------------------------------------------------------
    reg t5_valid;
    reg t5_gmc;

    always @(posedge clk) begin
        if (!rst_n) begin
            t5_valid <= 1'b0;
            t5_gmc <= 1'b0;
            cap_top <= {LANES{1'b0}};
            cap_bottom <= {LANES{1'b0}};
        end else begin
            t5_valid <= tag_valid[3] & tag_read[3];
            t5_gmc <= tag_gmc[3];
            for (i = 0; i < LANES; i = i + 1) begin
                cap_top[i] <= tag_gmc[3] & gmc_active[i] & (tag_row[4] == gmc_row_a[i]);
                cap_bottom[i] <= tag_gmc[3] & gmc_active[i] & (tag_row[4] == gmc_row_c[i]);
            end
        end
    end

    // The index is held decoded, byte of word and word, and the byte is an
    // AND-OR of the row. This maps to about 30% fewer cells than an indexed
    // part-select. Indices 24 to 31 select no word and give zero.
    reg [7:0] select_byte [0:SELECTS-1];

    always @(*) begin
        for (i = 0; i < SELECTS; i = i + 1) begin
            select_byte[i] = 8'd0;
            for (k = 0; k < 24; k = k + 1) begin
                select_byte[i] = select_byte[i] | (row_data[8*k +: 8] & {8{sel_word[i][k / 8] & sel_byte[i][k % 8]}});
            end
        end
    end

    wire [7:0] lane_sample [0:LANES-1];
    wire [1:0] t5_mode = tag_mode[5];
    wire [3:0] t5_misc = tag_misc[5];

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            wire [7:0]  second = t5_gmc ? select_byte[g + 8] : select_byte[g + 1];
            wire [63:0] taps = {select_byte[g + 7], select_byte[g + 6], select_byte[g + 5],
                                select_byte[g + 4], select_byte[g + 3], select_byte[g + 2],
                                second, select_byte[g]};

            tmc_lane u_lane (
                .clk                (clk),
                .rst_n              (rst_n),
                .scan_en            (scan_en),
                .row_valid          (t5_valid),
                .row_pred           (t5_misc[0]),
                .row_mode           (t5_mode),
                .row_rc             (t5_misc[1]),
                .row_field_alt      (t5_misc[2]),
                .row_fx             (tag_frac[5][1:0]),
                .row_fy             (tag_frac[5][3:2]),
                .row_taps           (taps),
                .gmc_capture_top    (cap_top[g]),
                .gmc_capture_bottom (cap_bottom[g]),
                .gmc_fx             (gmc_fx[g]),
                .gmc_fy             (gmc_fy[g]),
                .gmc_log2s          (tag_log2s[5]),
                .gmc_emit           (t5_valid & t5_misc[3]),
                .sample             (lane_sample[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot release
    // ------------------------------------------------------------------------
    reg [15:0] release_pending;
    reg [3:0]  release_next;

    always @(*) begin
        release_next = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (release_pending[i]) begin
                release_next = i[3:0];
            end
        end
    end

    wire [15:0] release_done = (|release_pending) ? (16'd1 << release_next) : 16'd0;
    wire [15:0] release_new = tag_release[3] ? (16'd1 << tag_slot[4]) : 16'd0;
    wire [15:0] open_new = win_open_valid ? (16'd1 << open_slot) : 16'd0;

    // A window stops counting as open once its last read is generated, so a
    // later job on the same slot waits for the new window's open.
    wire [15:0] open_done = (seq_go & seq_release) ? (16'd1 << seq_win[3:0]) : 16'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_pending <= 16'd0;
            slot_release_valid <= 1'b0;
            slot_release_slot <= 4'd0;
            opened <= 16'd0;
        end else begin
            release_pending <= (release_pending & ~release_done) | release_new;
            slot_release_valid <= |release_pending;
            slot_release_slot <= release_next;
            opened <= (opened & ~open_done) | open_new;
        end
    end

    // ------------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------------
    // An entry is reserved when the op that writes the first part of its
    // record fires, so every row in flight, with one prediction or two, has
    // its entry before its first samples are written.
    wire [64*OUT_DEPTH-1:0] out_p0_flat;
    wire [64*OUT_DEPTH-1:0] out_p1_flat;
    reg [7:0]  out_meta [0:OUT_DEPTH-1];
    reg [OUT_PTR_W-1:0] out_meta_wr;
    reg [OUT_PTR_W-1:0] out_data_wr;
    reg [OUT_PTR_W-1:0] out_rd;
    reg [OUT_PTR_W:0]   out_done;

    wire [2:0]  collect = out_info[12];
    wire        collect_emit = out_emit[12];
    wire        collect_pred = collect[2];
    wire        collect_complete = collect[1];
    wire        collect_zero = collect[0];
    wire [63:0] collect_row;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_collect
            assign collect_row[8*g +: 8] = collect_zero ? 8'd0 : lane_sample[g];
        end
    endgenerate

    wire reserve = fire & s3_opens;
    wire pop = prd_valid & prd_ready;
    wire write_p0 = collect_emit & ~collect_pred;
    wire write_p1 = collect_emit & (collect_pred | collect_complete);
    wire finish = collect_emit & collect_complete;

    generate
        for (g = 0; g < OUT_DEPTH; g = g + 1) begin : g_out
            wire       p0_clk;
            wire       p1_clk;
            reg [63:0] p0_entry;
            reg [63:0] p1_entry;

            tmc_clock_gate u_p0_gate (
                .clk         (clk),
                .enable      (write_p0 && out_data_wr == g),
                .test_enable (scan_en),
                .gated_clk   (p0_clk)
            );

            tmc_clock_gate u_p1_gate (
                .clk         (clk),
                .enable      (write_p1 && out_data_wr == g),
                .test_enable (scan_en),
                .gated_clk   (p1_clk)
            );

            always @(posedge p0_clk) begin
                p0_entry <= collect_row;
            end

            // A single prediction leaves p1 at zero
            always @(posedge p1_clk) begin
                p1_entry <= collect_pred ? collect_row : 64'd0;
            end

            assign out_p0_flat[64*g +: 64] = p0_entry;
            assign out_p1_flat[64*g +: 64] = p1_entry;

            always @(posedge clk) begin
                if (reserve && out_meta_wr == g) begin
                    out_meta[g] <= s3_meta;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            out_meta_wr <= {OUT_PTR_W{1'b0}};
            out_data_wr <= {OUT_PTR_W{1'b0}};
            out_rd <= {OUT_PTR_W{1'b0}};
            out_done <= {(OUT_PTR_W + 1){1'b0}};
            out_reserved <= {(OUT_PTR_W + 1){1'b0}};
        end else begin
            if (reserve) begin
                out_meta_wr <= out_meta_wr + 1'b1;
            end
            if (finish) begin
                out_data_wr <= out_data_wr + 1'b1;
            end
            if (pop) begin
                out_rd <= out_rd + 1'b1;
            end
            out_done <= out_done + {{OUT_PTR_W{1'b0}}, finish} - {{OUT_PTR_W{1'b0}}, pop};
            out_reserved <= out_reserved + {{OUT_PTR_W{1'b0}}, reserve} - {{OUT_PTR_W{1'b0}}, pop};
        end
    end

    // Head entry as an AND-OR of decoded pointers, far smaller than an
    // indexed part-select of the flattened queue
    reg [7:0]  head_meta;
    reg [63:0] head_p0;
    reg [63:0] head_p1;

    always @(*) begin
        head_meta = 8'd0;
        head_p0 = 64'd0;
        head_p1 = 64'd0;
        for (k = 0; k < OUT_DEPTH; k = k + 1) begin
            head_meta = head_meta | (out_meta[k] & {8{out_rd == k[OUT_PTR_W-1:0]}});
            head_p0 = head_p0 | (out_p0_flat[64*k +: 64] & {64{out_rd == k[OUT_PTR_W-1:0]}});
            head_p1 = head_p1 | (out_p1_flat[64*k +: 64] & {64{out_rd == k[OUT_PTR_W-1:0]}});
        end
    end

    assign prd_valid = (out_done != {(OUT_PTR_W + 1){1'b0}});
    assign prd_data[`TMC_PRD_P0_HI:`TMC_PRD_P0_LO] = head_p0;
    assign prd_data[`TMC_PRD_P1_HI:`TMC_PRD_P1_LO] = head_p1;
    assign prd_data[`TMC_PRD_AVG] = head_meta[0];
    assign prd_data[`TMC_PRD_BLOCK_HI:`TMC_PRD_BLOCK_LO] = head_meta[3:1];
    assign prd_data[`TMC_PRD_ROW_HI:`TMC_PRD_ROW_LO] = head_meta[6:4];
    assign prd_data[`TMC_PRD_LAST_OF_MB] = head_meta[7];

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            rowfetch_idle <= 1'b1;
        end else begin
            rowfetch_idle <= ~head_valid & ~s1_valid & ~s2_valid & ~s3_valid &
                             (tag_valid == 5'd0) & (out_emit == 12'd0) & (out_reserved == {(OUT_PTR_W + 1){1'b0}}) &
                             (release_pending == 16'd0) & (gmc_state == GMC_IDLE);
        end
    end

endmodule

`default_nettype wire
