// ============================================================================
// tmc_fetch_gen.v  Window requests, slot allocation and block jobs
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_fetch_gen (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire [1:0]                  inst_id,

    input  wire                        cfg_valid,
    input  wire [15:0]                 cfg_return_quiet,

    input  wire                        mbd_valid,
    output wire                        mbd_ready,
    input  wire [`TMC_MBD_W-1:0]       mbd_data,

    input  wire [15:0]                 slot_busy,

    output reg                         req_valid,
    input  wire                        req_ready,
    output reg  [47:0]                 req_data,

    output wire                        win_open_valid,
    output reg  [`TMC_WIN_W_BITS-1:0]  win_open_data,

    output wire                        job_valid,
    input  wire                        job_ready,
    output wire [`TMC_JOB_W-1:0]       job_data,

    input  wire                        mb_done,

    output reg                         gmc_mb_valid,
    input  wire                        gmc_mb_ready,
    output wire [7:0]                  gmc_mb_x,
    output wire [7:0]                  gmc_mb_y,
    input  wire                        gseg_valid,
    output wire                        gseg_ready,
    input  wire [51:0]                 gseg_data,
    output wire                        fetch_holds_mb,

    output wire                        fetch_idle
);

    // ------------------------------------------------------------------------
    // Segment window record from the warp unit
    // ------------------------------------------------------------------------
    localparam GSEG_WX_LO    = 0;
    localparam GSEG_WY_LO    = 13;
    localparam GSEG_WH_LO    = 31;
    localparam GSEG_BLOCK_LO = 36;
    localparam GSEG_ROW_LO   = 39;
    localparam GSEG_SEG_LO   = 42;
    localparam GSEG_LOG2G_LO = 45;
    localparam GSEG_EMIT     = 47;
    localparam GSEG_LOG2S_LO = 48;
    localparam GSEG_LAST     = 51;

    // ------------------------------------------------------------------------
    // Sequencer states
    // ------------------------------------------------------------------------
    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_SETTLE   = 3'd1;
    localparam [2:0] S_ISSUE    = 3'd2;
    localparam [2:0] S_TRANSFER = 3'd3;
    localparam [2:0] S_JOBS     = 3'd4;
    localparam [2:0] S_GMC_HAND = 3'd5;
    localparam [2:0] S_GMC_SEG  = 3'd6;
    localparam [2:0] S_RELEASE  = 3'd7;

    localparam [2:0] SETTLE_CYCLES = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  settle_count;
    reg         mb_held;
    reg         gmc_mode;
    reg         walk_dir;
    reg         walk_plane;
    reg  [1:0]  walk_index;
    reg  [2:0]  job_block;

    // ------------------------------------------------------------------------
    // Descriptor register
    // ------------------------------------------------------------------------
    // The descriptor is read in place and taken only when the macroblock
    // is finished, because its source holds it stable until then.
    wire [`TMC_MBD_W-1:60] vectors = mbd_data[`TMC_MBD_W-1:60];

    wire        mpeg4        = mbd_data[`TMC_MBD_STANDARD];
    wire [1:0]  structure    = mbd_data[`TMC_MBD_STRUCT_HI:`TMC_MBD_STRUCT_LO];
    wire        quarter      = mbd_data[`TMC_MBD_QPEL] & mpeg4;
    wire        rounding     = mbd_data[`TMC_MBD_RC];
    wire        second_field = mbd_data[`TMC_MBD_SECOND_FIELD];
    wire        p_picture    = mbd_data[`TMC_MBD_P_PICTURE];
    wire        picture_start = mbd_data[`TMC_MBD_PIC_START];
    wire [11:0] width        = mbd_data[`TMC_MBD_WIDTH_HI:`TMC_MBD_WIDTH_LO];
    wire [11:0] height       = mbd_data[`TMC_MBD_HEIGHT_HI:`TMC_MBD_HEIGHT_LO];
    wire [7:0]  mb_x         = mbd_data[`TMC_MBD_MBX_HI:`TMC_MBD_MBX_LO];
    wire [7:0]  mb_y         = mbd_data[`TMC_MBD_MBY_HI:`TMC_MBD_MBY_LO];
    wire [1:0]  direction    = mbd_data[`TMC_MBD_DIR_HI:`TMC_MBD_DIR_LO];
    wire [2:0]  motion       = mbd_data[`TMC_MBD_MOTION_HI:`TMC_MBD_MOTION_LO];

    wire mb_start = (state == S_IDLE) & mbd_valid;

    wire frame_picture = (structure == 2'd3);
    wire is_field      = (motion == `TMC_MOT_FIELD);
    wire is_16x8       = (motion == `TMC_MOT_16X8);
    wire is_dual       = (motion == `TMC_MOT_DUAL_PRIME);
    wire is_four       = (motion == `TMC_MOT_FOUR_VECTOR);
    wire field_rows    = frame_picture & (is_field | is_dual);
    wire field_window  = field_rows | ~frame_picture;
    wire two_preds     = (direction == 2'd3) | is_dual;

    wire [6:0] unused_fields = {mbd_data[`TMC_MBD_CBP_HI:`TMC_MBD_CBP_LO], mbd_data[`TMC_MBD_TFF]};

    wire incoming_gmc   = (motion == `TMC_MOT_GMC);
    wire incoming_intra = (direction == 2'd0);

    // ------------------------------------------------------------------------
    // Windows of each direction and plane
    // ------------------------------------------------------------------------
    reg [1:0] last_index;

    always @(*) begin
        if (is_four)
            last_index = walk_plane ? 2'd0 : 2'd3;
        else if (is_dual & frame_picture)
            last_index = 2'd3;
        else if (field_rows | is_16x8 | is_dual)
            last_index = 2'd1;
        else
            last_index = 2'd0;
    end

    wire walk_last_plane = (walk_index == last_index) & walk_plane;
    wire walk_done       = walk_last_plane & (walk_dir | ~direction[1]);

    // ------------------------------------------------------------------------
    // Window selection
    // ------------------------------------------------------------------------
    wire [26:0] luma_vectors [0:7];
    wire [23:0] chroma_vectors [0:7];

    genvar v;

    generate
        for (v = 0; v < 8; v = v + 1) begin : g_vectors
            assign luma_vectors[v]   = vectors[`TMC_MBD_LV_BASE(v / 4, v % 4) +: 27];
            assign chroma_vectors[v] = vectors[`TMC_MBD_CV_BASE(v / 4, v % 4) +: 24];
        end
    endgenerate

    wire [3:0]  luma_fractions [0:7];
    wire [1:0]  chroma_fractions [0:7];

    generate
        for (v = 0; v < 8; v = v + 1) begin : g_fractions
            assign luma_fractions[v]   = {luma_vectors[v][14:13], luma_vectors[v][1:0]};
            assign chroma_fractions[v] = {chroma_vectors[v][12], chroma_vectors[v][0]};
        end
    endgenerate

    wire [2:0]  luma_role    = {walk_dir, walk_index};
    wire [2:0]  chroma_role  = {walk_dir, is_four ? 2'd0 : walk_index};
    wire        field_parity = luma_vectors[luma_role][26];

    reg  signed [13:0] pick_base_x;
    reg  signed [13:0] pick_base_y;
    reg  signed [13:0] pick_off_x;
    reg  signed [13:0] pick_off_y;
    reg         [4:0]  pick_height_m1;
    reg         [10:0] pick_width_m1;
    reg         [11:0] pick_rows_m1;
    reg                pick_plane;
    reg                pick_dir;
    reg                pick_field;
    reg                pick_parity;
    reg                pick_split;
    reg                pick_own;

    wire [11:0] luma_frame_m1   = height - 12'd1;
    wire [11:0] luma_field_m1   = {1'b0, height[11:1]} - 12'd1;
    wire [11:0] chroma_frame_m1 = {1'b0, height[11:1]} - 12'd1;
    wire [11:0] chroma_field_m1 = {2'b00, height[11:2]} - 12'd1;

    reg  [51:0] gseg_q;

    wire signed [13:0] gseg_wx = {gseg_q[GSEG_WX_LO + 12], gseg_q[GSEG_WX_LO +: 13]};
    wire signed [13:0] gseg_wy = {gseg_q[GSEG_WY_LO + 12], gseg_q[GSEG_WY_LO +: 13]};
    wire        [2:0]  gseg_block = gseg_q[GSEG_BLOCK_LO +: 3];
    wire        [4:0]  gseg_wh = gseg_q[GSEG_WH_LO +: 5];

    always @(*) begin
        pick_dir    = walk_dir;
        pick_plane  = walk_plane;
        pick_field  = field_window;
        pick_parity = field_window & field_parity;
        pick_own    = ~frame_picture & second_field & p_picture & ~walk_dir &
                      (field_parity != structure[1]);
        pick_split  = ~walk_plane & ~field_rows;
        pick_off_x  = 14'sd0;
        pick_off_y  = 14'sd0;
        if (gmc_mode) begin
            pick_dir       = 1'b0;
            pick_plane     = gseg_block[2];
            pick_field     = 1'b0;
            pick_parity    = 1'b0;
            pick_own       = 1'b0;
            pick_split     = ~gseg_block[2];
            pick_base_x    = gseg_wx;
            pick_base_y    = gseg_wy;
            pick_height_m1 = gseg_wh - 5'd1;
            pick_width_m1  = gseg_block[2] ? width[11:1] - 11'd1 : width[10:0] - 11'd1;
            pick_rows_m1   = gseg_block[2] ? chroma_frame_m1 : luma_frame_m1;
        end else if (!walk_plane) begin
            pick_base_x = {2'b00, mb_x, 4'd0};
            if (is_four & walk_index[0])
                pick_base_x = {2'b00, mb_x, 4'd8};
            if (field_rows)
                pick_base_y = {3'b000, mb_y, 3'd0};
            else if (is_four | is_16x8)
                pick_base_y = {2'b00, mb_y, is_four ? walk_index[1] : walk_index[0], 3'd0};
            else
                pick_base_y = {2'b00, mb_y, 4'd0};
            if (quarter) begin
                pick_off_x = {{3{luma_vectors[luma_role][12]}}, luma_vectors[luma_role][12:2]};
                pick_off_y = {{3{luma_vectors[luma_role][25]}}, luma_vectors[luma_role][25:15]};
            end else begin
                pick_off_x = {{2{luma_vectors[luma_role][12]}}, luma_vectors[luma_role][12:1]};
                pick_off_y = {{2{luma_vectors[luma_role][25]}}, luma_vectors[luma_role][25:14]};
            end
            pick_height_m1 = (is_four | field_rows | is_16x8) ? 5'd8 : 5'd16;
            pick_width_m1  = width[10:0] - 11'd1;
            pick_rows_m1   = field_window ? luma_field_m1 : luma_frame_m1;
        end else begin
            pick_base_x = {3'b000, mb_x, 3'd0};
            if (field_rows)
                pick_base_y = {4'b0000, mb_y, 2'd0};
            else if (is_16x8)
                pick_base_y = {3'b000, mb_y, walk_index[0], 2'd0};
            else
                pick_base_y = {3'b000, mb_y, 3'd0};
            pick_off_x     = {{3{chroma_vectors[chroma_role][11]}}, chroma_vectors[chroma_role][11:1]};
            pick_off_y     = {{3{chroma_vectors[chroma_role][23]}}, chroma_vectors[chroma_role][23:13]};
            pick_height_m1 = (field_rows | is_16x8) ? 5'd4 : 5'd8;
            pick_width_m1  = width[11:1] - 11'd1;
            pick_rows_m1   = field_window ? chroma_field_m1 : chroma_frame_m1;
        end
    end

    // ------------------------------------------------------------------------
    // Window geometry pipeline
    // ------------------------------------------------------------------------
    // The stages below load every cycle; the sequencer waits SETTLE_CYCLES
    // after each change of the selection before it takes the result.
    reg signed [13:0] g1_base_x;
    reg signed [13:0] g1_base_y;
    reg signed [13:0] g1_off_x;
    reg signed [13:0] g1_off_y;
    reg        [4:0]  g1_height_m1;
    reg        [10:0] g1_width_m1;
    reg        [11:0] g1_rows_m1;
    reg               g1_plane;

    always @(posedge clk) begin
        g1_base_x    <= pick_base_x;
        g1_base_y    <= pick_base_y;
        g1_off_x     <= pick_off_x;
        g1_off_y     <= pick_off_y;
        g1_height_m1 <= pick_height_m1;
        g1_width_m1  <= pick_width_m1;
        g1_rows_m1   <= pick_rows_m1;
        g1_plane     <= pick_plane;
    end

    // origin
    reg signed [13:0] g2_wx;
    reg signed [13:0] g2_wy;
    reg        [4:0]  g2_height_m1;
    reg        [10:0] g2_width_m1;
    reg        [11:0] g2_rows_m1;
    reg               g2_plane;

    always @(posedge clk) begin
        g2_wx        <= g1_base_x + g1_off_x;
        g2_wy        <= g1_base_y + g1_off_y;
        g2_height_m1 <= g1_height_m1;
        g2_width_m1  <= g1_width_m1;
        g2_rows_m1   <= g1_rows_m1;
        g2_plane     <= g1_plane;
    end

    // bottom row and edge tests
    reg        [12:0] g3_wx;
    reg        [12:0] g3_wy;
    reg signed [13:0] g3_wy_end;
    reg        [10:2] g3_width_m1;
    reg        [11:0] g3_rows_m1;
    reg               g3_x_low;
    reg               g3_x_high;
    reg               g3_y_low;
    reg               g3_y_high;
    reg               g3_plane;

    always @(posedge clk) begin
        g3_wx       <= g2_wx[12:0];
        g3_wy       <= g2_wy[12:0];
        g3_wy_end   <= g2_wy + {9'd0, g2_height_m1};
        g3_width_m1 <= g2_width_m1[10:2];
        g3_rows_m1  <= g2_rows_m1;
        g3_x_low    <= g2_wx[13];
        g3_x_high   <= ~g2_wx[13] & (g2_wx[12:0] > {2'b00, g2_width_m1});
        g3_y_low    <= g2_wy[13];
        g3_y_high   <= ~g2_wy[13] & (g2_wy[12:0] > {1'b0, g2_rows_m1});
        g3_plane    <= g2_plane;
    end

    // clamp origin
    reg  [12:0] g4_wx;
    reg  [12:0] g4_wy;
    reg  [8:0]  g4_x_word;
    reg  [10:0] g4_y;
    reg  [4:0]  g4_y_end;

    reg  [10:2] x_clamped;

    always @(*) begin
        if (g3_x_low)
            x_clamped = 9'd0;
        else if (g3_x_high)
            x_clamped = g3_width_m1;
        else
            x_clamped = g3_wx[10:2];
    end

    always @(posedge clk) begin
        g4_wx <= g3_wx[12:0];
        g4_wy <= g3_wy[12:0];
        if (g3_plane)
            g4_x_word <= x_clamped[10:2];
        else
            g4_x_word <= {1'b0, x_clamped[10:3]};
        if (g3_y_low)
            g4_y <= 11'd0;
        else if (g3_y_high)
            g4_y <= g3_rows_m1[10:0];
        else
            g4_y <= g3_wy[10:0];
        if (g3_wy_end[13])
            g4_y_end <= 5'd0;
        else if (g3_wy_end[12:0] > {1'b0, g3_rows_m1})
            g4_y_end <= g3_rows_m1[4:0];
        else
            g4_y_end <= g3_wy_end[4:0];
    end

    // row count, exact in five bits because a window has at most 20 rows
    reg  [12:0] g5_wx;
    reg  [12:0] g5_wy;
    reg  [10:0] g5_y;
    reg  [4:0]  g5_rows;
    reg  [8:0]  g5_x_word;

    always @(posedge clk) begin
        g5_wx     <= g4_wx;
        g5_wy     <= g4_wy;
        g5_y      <= g4_y;
        g5_rows   <= g4_y_end - g4_y[4:0] + 5'd1;
        g5_x_word <= g4_x_word;
    end

    // ------------------------------------------------------------------------
    // Slot allocation
    // ------------------------------------------------------------------------
    reg  [1:0] next_slot [0:3];
    reg  [1:0] slot_table [0:15];

    wire [1:0] pick_group = {pick_dir, pick_plane};
    wire [3:0] pick_slot  = {pick_dir, pick_plane, next_slot[pick_group]};

    // request fields, settled with the geometry pipeline
    reg  [3:0] issue_slot;
    reg        issue_field;
    reg        issue_parity;
    reg        issue_own;
    reg        issue_split;

    always @(posedge clk) begin
        issue_slot   <= pick_slot;
        issue_field  <= pick_field;
        issue_parity <= pick_parity;
        issue_own    <= pick_own;
        issue_split  <= pick_split;
    end

    // ------------------------------------------------------------------------
    // Start-up quiet time and picture barrier
    // ------------------------------------------------------------------------
    reg  [15:0] quiet_count;
    reg         quiet_done;
    reg  [5:0]  open_mbs;
    reg  [5:0]  barrier_left;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet_count <= 16'd0;
            quiet_done  <= 1'b0;
        end else if (cfg_valid && !quiet_done) begin
            if (quiet_count >= cfg_return_quiet)
                quiet_done <= 1'b1;
            else
                quiet_count <= quiet_count + 16'd1;
        end
    end

    // Registered one cycle ahead to keep the request gate enable short. The
    // lag is safe because while a window waits, its slot can only become
    // free, the quiet time only ends and the barrier only clears.
    reg issue_allowed;

    always @(posedge clk) begin
        if (!rst_n)
            issue_allowed <= 1'b0;
        else
            issue_allowed <= quiet_done & (barrier_left == 6'd0) & ~slot_busy[issue_slot] &
                             (state == S_ISSUE);
    end

    // ------------------------------------------------------------------------
    // Job queue
    // ------------------------------------------------------------------------
    localparam QUEUE_DEPTH = 8;

    wire [`TMC_JOB_W-1:0] queue [0:QUEUE_DEPTH-1];
    reg  [2:0]            queue_write;
    reg  [2:0]            queue_read;
    reg  [3:0]            queue_count;

    wire queue_full  = (queue_count == QUEUE_DEPTH[3:0]);
    wire queue_empty = (queue_count == 4'd0);

    wire transfer  = req_valid & req_ready;
    wire push_gmc  = transfer & gmc_mode;
    wire push_job  = ((state == S_JOBS) & ~queue_full) | push_gmc;
    wire pop_job   = job_valid & job_ready;
    wire push_last = push_job & (gmc_mode ? gseg_q[GSEG_LAST] : (job_block == 3'd5));

    assign job_valid = ~queue_empty;
    assign job_data  = queue[queue_read];

    // ------------------------------------------------------------------------
    // Block job of the current macroblock
    // ------------------------------------------------------------------------
    reg [`TMC_JOB_W-1:0] block_job;
    reg [`TMC_JOB_W-1:0] gmc_job;

    // window fields of prediction p, alternate window a
    wire [35:0] job_windows;

    genvar p;
    genvar a;

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pred
            for (a = 0; a < 2; a = a + 1) begin : g_alt
                wire       use_window = ((p == 0) | two_preds) &
                                        ((a == 0) | field_rows | (is_16x8 & job_block[2]));
                reg        use_dir;
                reg  [1:0] use_index;
                reg        use_release;
                reg  [1:0] use_fx;
                reg  [1:0] use_fy;

                always @(*) begin
                    if (is_dual)
                        use_dir = 1'b0;
                    else if (direction == 2'd3)
                        use_dir = (p == 1);
                    else
                        use_dir = (direction == 2'd2);
                end

                always @(*) begin
                    if (is_dual & frame_picture)
                        use_index = {(p == 1), (a == 1)};
                    else if (is_dual)
                        use_index = {1'b0, (p == 1)};
                    else if (field_rows)
                        use_index = {1'b0, (a == 1)};
                    else if (is_16x8)
                        use_index = {1'b0, job_block[2] ? (a == 1) : job_block[1]};
                    else if (is_four & ~job_block[2])
                        use_index = job_block[1:0];
                    else
                        use_index = 2'd0;
                end

                always @(*) begin
                    if (job_block[2])
                        use_release = (job_block == 3'd5);
                    else if (is_four)
                        use_release = 1'b1;
                    else if (is_16x8)
                        use_release = job_block[0];
                    else
                        use_release = (job_block == 3'd3);
                end

                wire [3:0] use_luma   = luma_fractions[{use_dir, use_index}];
                wire [1:0] use_chroma = chroma_fractions[{use_dir, use_index}];

                always @(*) begin
                    if (job_block[2]) begin
                        use_fx = {1'b0, use_chroma[0]};
                        use_fy = {1'b0, use_chroma[1]};
                    end else if (quarter) begin
                        use_fx = use_luma[1:0];
                        use_fy = use_luma[3:2];
                    end else begin
                        use_fx = {1'b0, use_luma[0]};
                        use_fy = {1'b0, use_luma[2]};
                    end
                end

                assign job_windows[9 * (2 * p + a) +: 9] = use_window ?
                    {use_release, use_fy, use_fx, use_dir, job_block[2],
                     slot_table[{use_dir, job_block[2], use_index}]} : 9'd0;
            end
        end
    endgenerate

    always @(*) begin
        block_job = {`TMC_JOB_W{1'b0}};
        block_job[`TMC_JOB_BLOCK_HI:`TMC_JOB_BLOCK_LO] = job_block;
        block_job[`TMC_JOB_LAST_OF_MB] = (job_block == 3'd5);
        if (direction != 2'd0) begin
            block_job[`TMC_JOB_KIND_HI:`TMC_JOB_KIND_LO] = `TMC_JOB_KIND_BLOCK;
            if (!mpeg4)
                block_job[`TMC_JOB_MODE_HI:`TMC_JOB_MODE_LO] = `TMC_MODE_M2HALF;
            else if (quarter & ~job_block[2])
                block_job[`TMC_JOB_MODE_HI:`TMC_JOB_MODE_LO] = `TMC_MODE_QPEL;
            else
                block_job[`TMC_JOB_MODE_HI:`TMC_JOB_MODE_LO] = `TMC_MODE_M4HALF;
            block_job[`TMC_JOB_RC]        = rounding;
            block_job[`TMC_JOB_NPRED]     = two_preds;
            block_job[`TMC_JOB_FIELD_ALT] = field_rows;
            block_job[`TMC_JOB_HALVES]    = is_16x8 & job_block[2];
            block_job[`TMC_JOB_N16]       = ~job_block[2] & ~is_four;
            if (!job_block[2] && !is_four && !is_16x8) begin
                if (field_rows)
                    block_job[`TMC_JOB_R0_HI:`TMC_JOB_R0_LO] = {2'b00, job_block[1], 2'd0};
                else
                    block_job[`TMC_JOB_R0_HI:`TMC_JOB_R0_LO] = {1'b0, job_block[1], 3'd0};
            end
            if (!job_block[2] && !is_four)
                block_job[`TMC_JOB_C0_HI:`TMC_JOB_C0_LO] = {job_block[0], 3'd0};
            block_job[`TMC_JOB_CC] = (job_block == 3'd5);
            block_job[`TMC_JOB_WIN_BASE(0, 0) +: 36] = job_windows;
        end
    end

    always @(*) begin
        gmc_job = {`TMC_JOB_W{1'b0}};
        gmc_job[`TMC_JOB_KIND_HI:`TMC_JOB_KIND_LO]   = `TMC_JOB_KIND_GMC;
        gmc_job[`TMC_JOB_BLOCK_HI:`TMC_JOB_BLOCK_LO] = gseg_block;
        gmc_job[`TMC_JOB_LAST_OF_MB]                 = gseg_q[GSEG_LAST];
        gmc_job[`TMC_JOB_MODE_HI:`TMC_JOB_MODE_LO]   = `TMC_MODE_GMC;
        gmc_job[`TMC_JOB_RC]                         = rounding;
        gmc_job[`TMC_JOB_LOG2S_HI:`TMC_JOB_LOG2S_LO] = gseg_q[GSEG_LOG2S_LO +: 3];
        gmc_job[`TMC_JOB_CC]                         = (gseg_block == 3'd5);
        gmc_job[`TMC_JOB_WIN_BASE(0, 0) +: 9]        = {1'b1, 4'd0, req_data[43:40]};
        gmc_job[`TMC_JOB_GMC_ROW_HI:`TMC_JOB_GMC_ROW_LO] = gseg_q[GSEG_ROW_LO +: 3];
        gmc_job[`TMC_JOB_SEG_HI:`TMC_JOB_SEG_LO]     = gseg_q[GSEG_SEG_LO +: 3];
        gmc_job[`TMC_JOB_LOG2G_HI:`TMC_JOB_LOG2G_LO] = gseg_q[GSEG_LOG2G_LO +: 2];
        gmc_job[`TMC_JOB_EMIT]                       = gseg_q[GSEG_EMIT];
    end

    wire [`TMC_JOB_W-1:0] push_data = gmc_mode ? gmc_job : block_job;

    genvar e;

    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_queue
            wire                  entry_clk;
            reg  [`TMC_JOB_W-1:0] entry;

            tmc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push_job & (queue_write == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign queue[e] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push_job)
                queue_write <= queue_write + 3'd1;
            if (pop_job)
                queue_read <= queue_read + 3'd1;
            if (push_job && !pop_job)
                queue_count <= queue_count + 4'd1;
            else if (pop_job && !push_job)
                queue_count <= queue_count - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macroblocks awaiting output
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            open_mbs     <= 6'd0;
            barrier_left <= 6'd0;
        end else begin
            if (push_last && !mb_done)
                open_mbs <= open_mbs + 6'd1;
            else if (mb_done && !push_last && open_mbs != 6'd0)
                open_mbs <= open_mbs - 6'd1;
            if (mb_start && picture_start)
                barrier_left <= (mb_done && open_mbs != 6'd0) ? open_mbs - 6'd1 : open_mbs;
            else if (mb_done && barrier_left != 6'd0)
                barrier_left <= barrier_left - 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    assign mbd_ready      = (state == S_RELEASE);
    assign fetch_holds_mb = mb_held;
    assign gmc_mb_x       = mb_x;
    assign gmc_mb_y       = mb_y;
    assign gseg_ready     = (state == S_GMC_SEG) & ~queue_full;
    assign fetch_idle     = ~mb_held & queue_empty & ~req_valid;

    wire gseg_take = gseg_valid & gseg_ready;
    wire issue_go  = (state == S_ISSUE) & issue_allowed;

    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= S_IDLE;
            settle_count <= 3'd0;
            mb_held      <= 1'b0;
            gmc_mode     <= 1'b0;
            gmc_mb_valid <= 1'b0;
            walk_dir     <= 1'b0;
            walk_plane   <= 1'b0;
            walk_index   <= 2'd0;
            job_block    <= 3'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    job_block    <= 3'd0;
                    walk_plane   <= 1'b0;
                    walk_index   <= 2'd0;
                    settle_count <= 3'd0;
                    if (mb_start) begin
                        mb_held  <= 1'b1;
                        walk_dir <= ~direction[0];
                        gmc_mode <= incoming_gmc & ~incoming_intra;
                        if (incoming_intra) begin
                            state <= S_JOBS;
                        end else if (incoming_gmc) begin
                            state        <= S_GMC_HAND;
                            gmc_mb_valid <= 1'b1;
                        end else begin
                            state <= S_SETTLE;
                        end
                    end
                end

                S_SETTLE: begin
                    settle_count <= settle_count + 3'd1;
                    if (settle_count == SETTLE_CYCLES - 3'd1)
                        state <= S_ISSUE;
                end

                S_ISSUE: begin
                    settle_count <= 3'd0;
                    if (issue_allowed)
                        state <= S_TRANSFER;
                end

                S_TRANSFER: begin
                    if (req_ready) begin
                        if (gmc_mode) begin
                            if (gseg_q[GSEG_LAST])
                                state <= S_RELEASE;
                            else
                                state <= S_GMC_SEG;
                        end else if (walk_done) begin
                            state <= S_JOBS;
                        end else begin
                            state <= S_SETTLE;
                            if (walk_index != last_index) begin
                                walk_index <= walk_index + 2'd1;
                            end else begin
                                walk_index <= 2'd0;
                                walk_plane <= ~walk_plane;
                                if (walk_plane)
                                    walk_dir <= 1'b1;
                            end
                        end
                    end
                end

                S_JOBS: begin
                    if (!queue_full) begin
                        job_block <= job_block + 3'd1;
                        if (job_block == 3'd5)
                            state <= S_RELEASE;
                    end
                end

                S_GMC_HAND: begin
                    if (gmc_mb_ready) begin
                        gmc_mb_valid <= 1'b0;
                        state        <= S_GMC_SEG;
                    end
                end

                S_GMC_SEG: begin
                    if (gseg_take)
                        state <= S_SETTLE;
                end

                S_RELEASE: begin
                    state    <= S_IDLE;
                    mb_held  <= 1'b0;
                    gmc_mode <= 1'b0;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Segment window capture
    // ------------------------------------------------------------------------
    wire segment_clk;

    tmc_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (gseg_take),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
    );

    always @(posedge segment_clk) begin
        gseg_q <= gseg_data;
    end

    // ------------------------------------------------------------------------
    // Slot pointers and table
    // ------------------------------------------------------------------------
    integer n;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1)
                next_slot[n] <= 2'd0;
        end else if (transfer) begin
            next_slot[req_data[43:42]] <= req_data[41:40] + 2'd1;
        end
    end

    wire table_clk;

    tmc_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (transfer & ~gmc_mode),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        slot_table[{req_data[43:42], walk_index}] <= req_data[41:40];
    end

    // ------------------------------------------------------------------------
    // Request and window record
    // ------------------------------------------------------------------------
    wire request_clk;

    tmc_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (issue_go),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    wire [1:0] interval = issue_split ? 2'd1 : 2'd2;

    always @(posedge request_clk) begin
        req_data <= {inst_id, 2'b00, issue_slot, interval, issue_slot[3:2],
                     issue_field, issue_parity, issue_own, g5_rows, g5_y, g5_x_word,
                     8'h00};
        win_open_data <= {g1_rows_m1 + 12'd1, {1'b0, g1_width_m1} + 12'd1,
                          g5_x_word, 3'd0, g5_y, g5_wy, g5_wx,
                          issue_parity, issue_split, g5_rows, issue_slot};
    end

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            req_valid <= 1'b0;
        else if (issue_go)
            req_valid <= 1'b1;
        else if (req_ready)
            req_valid <= 1'b0;
    end
    /* verilator lint_on SYNCASYNCNET */

    assign win_open_valid = transfer;

endmodule

`default_nettype wire
