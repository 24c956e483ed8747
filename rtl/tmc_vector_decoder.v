// ============================================================================
// tmc_vector_decoder.v  Motion vector reconstruction and chroma vectors
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_vector_decoder (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // macroblock events from the command parser
    input  wire                  vec_valid,
    output wire                  vec_ready,
    input  wire                  vec_header,
    input  wire                  vec_last,
    input  wire                  vec_used,
    input  wire                  vec_whole,
    input  wire                  vec_s,
    input  wire [1:0]            vec_index,
    input  wire [2:0]            vec_motion,
    input  wire                  vec_pic_start,
    input  wire [63:0]           vec_word,
    input  wire                  vec_standard,
    input  wire [1:0]            vec_structure,
    input  wire                  vec_top_field_first,
    input  wire                  vec_quarter_sample,
    input  wire                  vec_rounding_type,
    input  wire                  vec_second_field,
    input  wire                  vec_p_picture,
    input  wire [15:0]           vec_f_code,
    input  wire [11:0]           vec_width,
    input  wire [11:0]           vec_height,

    // macroblock descriptor to the fetch generator
    output reg                   mbd_valid,
    input  wire                  mbd_ready,
    output reg  [`TMC_MBD_W-1:0] mbd_data,

    output wire                  decoder_idle
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------
    localparam [3:0] S_HEADER    = 4'd0;
    localparam [3:0] S_VECTOR    = 4'd1;
    localparam [3:0] S_LOAD      = 4'd2;
    localparam [3:0] S_SUM       = 4'd3;
    localparam [3:0] S_CHECK     = 4'd4;
    localparam [3:0] S_FIX       = 4'd5;
    localparam [3:0] S_WHOLE     = 4'd6;
    localparam [3:0] S_DP_MUL    = 4'd7;
    localparam [3:0] S_DP_DIV    = 4'd8;
    localparam [3:0] S_COPY      = 4'd9;
    localparam [3:0] S_CHROMA    = 4'd10;
    localparam [3:0] S_SUM4      = 4'd11;
    localparam [3:0] S_ABS4      = 4'd12;
    localparam [3:0] S_MAP4      = 4'd13;
    localparam [3:0] S_SIGN4     = 4'd14;
    localparam [3:0] S_EMIT      = 4'd15;

    reg  [3:0]  state;
    reg  [3:0]  state_next;

    wire        accept = vec_valid & vec_ready;

    // opcode and reserved bits of the event word
    wire        unused_word = &{vec_word[63:60], vec_word[25:24]};

    assign vec_ready = (state == S_HEADER) | (state == S_VECTOR);

    assign decoder_idle = (state == S_HEADER) & ~mbd_valid;

    // ------------------------------------------------------------------------
    // Macroblock header
    // ------------------------------------------------------------------------
    reg  [59:0] header;
    reg  [15:0] f_code;

    wire        header_load = accept & vec_header & (state == S_HEADER);

    wire [59:0] header_in;

    assign header_in[`TMC_MBD_STANDARD] = vec_standard;
    assign header_in[`TMC_MBD_STRUCT_HI:`TMC_MBD_STRUCT_LO] = vec_structure;
    assign header_in[`TMC_MBD_TFF] = vec_top_field_first;
    assign header_in[`TMC_MBD_QPEL] = vec_quarter_sample;
    assign header_in[`TMC_MBD_RC] = vec_rounding_type;
    assign header_in[`TMC_MBD_SECOND_FIELD] = vec_second_field;
    assign header_in[`TMC_MBD_P_PICTURE] = vec_p_picture;
    assign header_in[`TMC_MBD_PIC_START] = vec_pic_start;
    assign header_in[`TMC_MBD_WIDTH_HI:`TMC_MBD_WIDTH_LO] = vec_width;
    assign header_in[`TMC_MBD_HEIGHT_HI:`TMC_MBD_HEIGHT_LO] = vec_height;
    assign header_in[`TMC_MBD_MBX_HI:`TMC_MBD_MBX_LO] = vec_word[59:52];
    assign header_in[`TMC_MBD_MBY_HI:`TMC_MBD_MBY_LO] = vec_word[51:44];
    assign header_in[`TMC_MBD_DIR_HI:`TMC_MBD_DIR_LO] = vec_word[43:42];
    assign header_in[`TMC_MBD_MOTION_HI:`TMC_MBD_MOTION_LO] = vec_motion;
    assign header_in[`TMC_MBD_CBP_HI:`TMC_MBD_CBP_LO] = vec_word[38:33];

    wire header_clk;

    tmc_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header <= header_in;
        f_code <= vec_f_code;
    end

    wire        mpeg4          = header[`TMC_MBD_STANDARD];
    // structure 0 counts as a frame picture
    wire        frame_picture  = (header[`TMC_MBD_STRUCT_HI] == header[`TMC_MBD_STRUCT_LO]);
    wire        bottom_field   = header[`TMC_MBD_STRUCT_HI] & ~header[`TMC_MBD_STRUCT_LO];
    wire        top_first      = header[`TMC_MBD_TFF];
    wire        quarter_sample = header[`TMC_MBD_QPEL];
    wire [1:0]  direction      = header[`TMC_MBD_DIR_HI:`TMC_MBD_DIR_LO];
    wire [2:0]  motion         = header[`TMC_MBD_MOTION_HI:`TMC_MBD_MOTION_LO];

    wire        motion_field   = (motion == `TMC_MOT_FIELD);
    wire        motion_16x8    = (motion == `TMC_MOT_16X8);
    wire        motion_dual    = (motion == `TMC_MOT_DUAL_PRIME);
    wire        motion_four    = (motion == `TMC_MOT_FOUR_VECTOR);

    // one vector per direction: predictor 1 follows predictor 0
    wire        single_vector  = (motion == `TMC_MOT_FRAME) | motion_dual |
                                 (motion_field & ~frame_picture);

    // ------------------------------------------------------------------------
    // Vector event register
    // ------------------------------------------------------------------------
    reg  [54:0] fields;
    reg         last;
    reg         dir_s;
    reg  [1:0]  index;

    wire        event_load = accept & ~vec_header & (state == S_VECTOR);

    wire event_clk;

    tmc_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_load),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always @(posedge event_clk) begin
        fields <= {vec_word[56:26], vec_word[23:0]};
        last <= vec_last;
        dir_s <= vec_s;
        index <= vec_index;
    end

    wire        field_select      = fields[54];
    wire [6:0]  code_h            = fields[53:47];
    wire [7:0]  residual_h        = fields[46:39];
    wire [6:0]  code_v            = fields[38:32];
    wire [7:0]  residual_v        = fields[31:24];
    wire [11:0] pred_h            = fields[23:12];
    wire [11:0] pred_v            = fields[11:0];
    wire [1:0]  dmv_h             = fields[23:22];
    wire [1:0]  dmv_v             = fields[21:20];

    // ------------------------------------------------------------------------
    // Step counters
    // ------------------------------------------------------------------------
    // The component is 0 for horizontal and 1 for vertical. The opposite flag
    // counts the dual-prime opposite-parity vectors, and slot walks (s, k).
    reg         component;
    reg         opposite;
    reg  [2:0]  slot;

    reg         component_next;
    reg         opposite_next;
    reg  [2:0]  slot_next;

    // ------------------------------------------------------------------------
    // Datapath registers
    // ------------------------------------------------------------------------
    reg  [15:0] magnitude;
    reg         negative;
    reg         zero_code;
    reg  [15:0] prediction;
    reg  [15:0] sum;
    reg         below;
    reg         above;
    reg  [12:0] first_part;
    reg  [12:0] dual_x;
    reg  [12:0] dual_y;
    reg  [15:0] accumulator;

    // ------------------------------------------------------------------------
    // Predictors PMV[r][s][t], entry {r, s, t}
    // ------------------------------------------------------------------------
    reg  [13:0] pmv [0:7];

    // ------------------------------------------------------------------------
    // Vector records of the macroblock, entry 4 s + k
    // ------------------------------------------------------------------------
    wire [8*27-1:0] luma;
    wire [8*24-1:0] chroma;

    // ------------------------------------------------------------------------
    // Differential decoding, current component
    // ------------------------------------------------------------------------
    reg  [3:0]  code_f;

    always @(*) begin
        case ({dir_s, component & ~mpeg4})
            2'b00:   code_f = f_code[15:12];
            2'b01:   code_f = f_code[11:8];
            2'b10:   code_f = f_code[7:4];
            default: code_f = f_code[3:0];
        endcase
    end

    // f_code 0 is taken as 1
    wire [3:0]  r_size    = (code_f == 4'd0) ? 4'd0 : code_f - 4'd1;

    wire [6:0]  motion_code       = component ? code_v : code_h;
    wire [7:0]  residual          = component ? residual_v : residual_h;
    wire [11:0] command_predictor = component ? pred_v : pred_h;

    wire        code_negative  = motion_code[6];
    wire [5:0]  code_less_one  = code_negative ? ~motion_code[5:0] : motion_code[5:0] - 6'd1;
    wire [7:0]  residual_mask  = ~(8'hff << r_size);
    wire [15:0] shifted_code   = {10'd0, code_less_one} << r_size;
    wire [15:0] magnitude_in   = shifted_code | {8'd0, residual & residual_mask};

    // vertical part of a field vector in a frame picture works in field units
    wire        field_vertical = ~mpeg4 & frame_picture & (motion_field | motion_dual) & component;

    wire [2:0]  pmv_entry  = {index[0], dir_s, component};
    wire [13:0] pmv_value  = pmv[pmv_entry];
    wire [15:0] pmv_scaled = field_vertical ? {{3{pmv_value[13]}}, pmv_value[13:1]}
                                            : {{2{pmv_value[13]}}, pmv_value};

    wire [15:0] prediction_in = mpeg4 ? {{4{command_predictor[11]}}, command_predictor} : pmv_scaled;

    // delta is -(m + 1) = ~m for a negative code, m + 1 otherwise
    wire [15:0] delta_operand = zero_code ? 16'd0 : (negative ? ~magnitude : magnitude);
    wire        delta_carry   = ~zero_code & ~negative;
    wire [15:0] sum_in        = prediction + delta_operand + {15'd0, delta_carry};

    // range [-2^n, 2^n - 1] with n = r_size + 4 (MPEG-2) or r_size + 5 (MPEG-4),
    // registered so that the range check and wrap start from a flop
    wire [4:0]  half_log_in = {1'b0, r_size} + 5'd4 + {4'd0, mpeg4};
    reg  [4:0]  half_log;
    wire [15:0] high_mask  = (half_log > 5'd15) ? 16'd0 : (16'hffff << half_log);
    wire        sum_low    = ((sum & high_mask) != high_mask);
    wire        sum_high   = ((sum & high_mask) != 16'd0);
    wire        below_in   = sum[15] & sum_low;
    wire        above_in   = ~sum[15] & sum_high;

    // the record keeps 13 bits, so a step of 2^13 or more leaves them unchanged
    wire [12:0] range_step_in = (half_log_in > 5'd11) ? 13'd0 : (13'd2 << half_log_in);
    reg  [12:0] range_step;
    wire [12:0] wrapped    = below ? sum[12:0] + range_step : (above ? sum[12:0] - range_step : sum[12:0]);

    // ------------------------------------------------------------------------
    // Dual prime: opposite-parity vector ((v m) // 2) + dmv (+ e)
    // ------------------------------------------------------------------------
    // Frame picture: opposite 0 predicts the top field from the bottom field
    // (e = -1, k = 2), opposite 1 the bottom field from the top field
    // (e = +1, k = 3). Field picture: k = 1, e from the current parity.
    wire        dual_triple  = frame_picture & (opposite ? top_first : ~top_first);
    wire        dual_plus    = frame_picture ? opposite : bottom_field;
    wire [12:0] dual_source  = component ? dual_y : dual_x;
    wire [15:0] dual_single  = {{3{dual_source[12]}}, dual_source};
    wire [15:0] dual_product = dual_triple ? dual_single + {dual_single[14:0], 1'b0} : dual_single;

    // (p + 2 c + (p >= 0)) >> 1, split as (p >> 1) + c + carry
    wire [1:0]  dmv          = component ? dmv_v : dmv_h;
    wire [12:0] dual_bias    = component ? (dual_plus ? 13'd1 : 13'h1fff) : 13'd0;
    wire [12:0] dual_offset  = dual_bias + {{11{dmv[1]}}, dmv};
    wire        dual_carry   = accumulator[0] & ~accumulator[15];
    wire [12:0] dual_result  = accumulator[13:1] + dual_offset + {12'd0, dual_carry};

    // ------------------------------------------------------------------------
    // Chroma vectors
    // ------------------------------------------------------------------------
    wire [25:0] luma_read   = luma[27 * slot +: 26];
    wire [12:0] luma_part   = component ? luma_read[25:13] : luma_read[12:0];
    wire [12:0] luma_half   = {luma_part[12], luma_part[12:1]} + {12'd0, luma_part[12] & luma_part[0]};
    wire [11:0] chroma_m4   = quarter_sample ? (luma_half[12:1] | {11'd0, luma_half[0]})
                                             : (luma_part[12:1] | {11'd0, luma_part[0]});
    wire [11:0] chroma_part = mpeg4 ? chroma_m4 : luma_half[11:0];

    // four_vector sum: quarter-pel terms are halved toward zero on the way in
    wire [15:0] term_value  = quarter_sample ? {{4{luma_part[12]}}, luma_part[12:1]} : {{3{luma_part[12]}}, luma_part};
    wire        term_carry  = quarter_sample & luma_part[12] & luma_part[0];
    wire [15:0] sum4_in     = accumulator + term_value + {15'd0, term_carry};

    reg  [1:0]  round_table;
    always @(*) begin
        case (accumulator[3:0])
            4'd0, 4'd1, 4'd2:  round_table = 2'd0;
            4'd14, 4'd15:      round_table = 2'd2;
            default:           round_table = 2'd1;
        endcase
    end

    wire [15:0] negated     = ~accumulator + 16'd1;
    wire [15:0] abs_in      = accumulator[15] ? negated : accumulator;
    wire [15:0] map_in      = {4'd0, accumulator[14:4], 1'b0} + {14'd0, round_table};
    reg         sum_sign;
    wire [11:0] signed_out  = sum_sign ? negated[11:0] : accumulator[11:0];

    // ------------------------------------------------------------------------
    // Role of the decoded vector
    // ------------------------------------------------------------------------
    wire        primary_fs   = mpeg4 ? 1'b0 :
                               (motion_dual ? (frame_picture ? 1'b0 : bottom_field) :
                               ((motion_field | motion_16x8) ? field_select : 1'b0));
    wire [2:0]  primary_slot = {dir_s, index};

    wire [12:0] whole_x = {pred_h[11], pred_h};
    wire [12:0] whole_y = {pred_v[11], pred_v};

    // ------------------------------------------------------------------------
    // Next state and write enables
    // ------------------------------------------------------------------------
    reg  [7:0]  luma_write;
    reg  [26:0] luma_data;
    reg         luma_clear;
    reg  [7:0]  chroma_write;
    reg  [23:0] chroma_data;
    reg         pmv_write;
    reg         pmv_clear;
    reg         pmv_copy;
    reg         emit;

    always @(*) begin
        state_next = state;
        component_next = component;
        opposite_next = opposite;
        slot_next = slot;
        luma_write = 8'd0;
        luma_data = 27'd0;
        luma_clear = 1'b0;
        chroma_write = 8'd0;
        chroma_data = {chroma_part, first_part[11:0]};
        pmv_write = 1'b0;
        pmv_clear = 1'b0;
        pmv_copy = 1'b0;
        emit = 1'b0;

        case (state)
            S_HEADER: begin
                if (accept & vec_header) begin
                    luma_clear = 1'b1;
                    pmv_clear = vec_pic_start | (~vec_standard & vec_word[32]);
                    state_next = vec_last ? S_COPY : S_VECTOR;
                end
            end

            S_VECTOR: begin
                component_next = 1'b0;
                opposite_next = 1'b0;
                if (accept) begin
                    if (!vec_used)
                        state_next = vec_last ? S_COPY : S_VECTOR;
                    else if (vec_whole)
                        state_next = S_WHOLE;
                    else
                        state_next = S_LOAD;
                end
            end

            S_WHOLE: begin
                luma_data = {1'b0, whole_y, whole_x};
                luma_write[primary_slot] = 1'b1;
                state_next = last ? S_COPY : S_VECTOR;
            end

            S_LOAD: begin
                state_next = S_SUM;
            end

            S_SUM: begin
                state_next = S_CHECK;
            end

            S_CHECK: begin
                state_next = S_FIX;
            end

            S_FIX: begin
                pmv_write = ~mpeg4;
                if (!component) begin
                    component_next = 1'b1;
                    state_next = S_LOAD;
                end else begin
                    luma_data = {primary_fs, wrapped, first_part};
                    component_next = 1'b0;
                    if (motion_dual) begin
                        luma_write[{dir_s, 2'd0}] = 1'b1;
                        state_next = S_DP_MUL;
                    end else begin
                        luma_write[primary_slot] = 1'b1;
                        state_next = last ? S_COPY : S_VECTOR;
                    end
                end
            end

            S_DP_MUL: begin
                // same-parity record of the bottom field in a frame picture
                if (frame_picture & ~opposite & ~component) begin
                    luma_data = {1'b1, dual_y, dual_x};
                    luma_write[{dir_s, 2'd1}] = 1'b1;
                end
                state_next = S_DP_DIV;
            end

            S_DP_DIV: begin
                if (!component) begin
                    component_next = 1'b1;
                    state_next = S_DP_MUL;
                end else begin
                    component_next = 1'b0;
                    if (frame_picture) begin
                        luma_data = {~opposite, dual_result, first_part};
                        luma_write[{dir_s, 1'b1, opposite}] = 1'b1;
                    end else begin
                        luma_data = {~bottom_field, dual_result, first_part};
                        luma_write[{dir_s, 2'd1}] = 1'b1;
                    end
                    if (frame_picture & !opposite) begin
                        opposite_next = 1'b1;
                        state_next = S_DP_MUL;
                    end else begin
                        state_next = last ? S_COPY : S_VECTOR;
                    end
                end
            end

            S_COPY: begin
                pmv_copy = ~mpeg4 & single_vector;
                slot_next = 3'd0;
                component_next = 1'b0;
                state_next = motion_four ? S_SUM4 : S_CHROMA;
            end

            S_CHROMA: begin
                if (component) begin
                    chroma_write[slot] = 1'b1;
                    slot_next = slot + 3'd1;
                    if (slot == 3'd7)
                        state_next = S_EMIT;
                end
                component_next = ~component;
            end

            S_SUM4: begin
                slot_next = {slot[2], slot[1:0] + 2'd1};
                if (slot[1:0] == 2'd3)
                    state_next = S_ABS4;
            end

            S_ABS4: begin
                state_next = S_MAP4;
            end

            S_MAP4: begin
                state_next = S_SIGN4;
            end

            S_SIGN4: begin
                chroma_data = {signed_out[11:0], first_part[11:0]};
                if (component) begin
                    chroma_write[{slot[2], 2'd0}] = 1'b1;
                    component_next = 1'b0;
                    slot_next = {~slot[2], 2'd0};
                    if (slot[2])
                        state_next = S_EMIT;
                    else
                        state_next = S_SUM4;
                end else begin
                    component_next = 1'b1;
                    state_next = S_SUM4;
                end
            end

            S_EMIT: begin
                if (!mbd_valid || mbd_ready) begin
                    emit = 1'b1;
                    state_next = S_HEADER;
                end
            end

            default: begin
                state_next = S_HEADER;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_HEADER;
            component <= 1'b0;
            opposite <= 1'b0;
            slot <= 3'd0;
        end else begin
            state <= state_next;
            component <= component_next;
            opposite <= opposite_next;
            slot <= slot_next;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------
    wire datapath_busy = ~vec_ready & (state != S_EMIT);

    wire datapath_clk;

    tmc_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_busy),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    always @(posedge datapath_clk) begin
        magnitude <= magnitude_in;
        half_log <= half_log_in;
        range_step <= range_step_in;
        negative <= code_negative;
        zero_code <= (motion_code == 7'd0);
        prediction <= prediction_in;
        sum <= sum_in;
        below <= below_in;
        above <= above_in;

        if (!component) begin
            case (state)
                S_FIX:    first_part <= wrapped;
                S_DP_DIV: first_part <= dual_result;
                S_CHROMA: first_part <= {1'b0, chroma_part};
                S_SIGN4:  first_part <= {1'b0, signed_out};
                default:  first_part <= first_part;
            endcase
        end

        if ((state == S_FIX) && !component)
            dual_x <= wrapped;
        if ((state == S_FIX) && component)
            dual_y <= wrapped;

        case (state)
            S_DP_MUL: accumulator <= dual_product;
            S_COPY:   accumulator <= 16'd0;
            S_SUM4:   accumulator <= sum4_in;
            S_ABS4:   accumulator <= abs_in;
            S_MAP4:   accumulator <= map_in;
            S_SIGN4:  accumulator <= 16'd0;
            default:  accumulator <= accumulator;
        endcase

        if (state == S_ABS4)
            sum_sign <= accumulator[15];
    end

    // ------------------------------------------------------------------------
    // Predictor store
    // ------------------------------------------------------------------------
    wire [13:0] pmv_in = field_vertical ? {wrapped[12:0], 1'b0} : {wrapped[12], wrapped[12:0]};

    integer entry;

    wire pmv_clk;

    tmc_clock_gate u_pmv_gate (
        .clk         (clk),
        .enable      (~rst_n | pmv_clear | pmv_write | pmv_copy),
        .test_enable (scan_en),
        .gated_clk   (pmv_clk)
    );

    always @(posedge pmv_clk) begin
        if (!rst_n || pmv_clear) begin
            for (entry = 0; entry < 8; entry = entry + 1)
                pmv[entry] <= 14'd0;
        end else if (pmv_write) begin
            pmv[pmv_entry] <= pmv_in;
        end else if (pmv_copy) begin
            if (direction[0]) begin
                pmv[4] <= pmv[0];
                pmv[5] <= pmv[1];
            end
            if (direction[1]) begin
                pmv[6] <= pmv[2];
                pmv[7] <= pmv[3];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Vector records
    // ------------------------------------------------------------------------
    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_record
            wire        luma_clk;
            wire        chroma_clk;
            reg  [26:0] luma_value;
            reg  [23:0] chroma_value;

            tmc_clock_gate u_luma_gate (
                .clk         (clk),
                .enable      (luma_write[n] | luma_clear),
                .test_enable (scan_en),
                .gated_clk   (luma_clk)
            );

            tmc_clock_gate u_chroma_gate (
                .clk         (clk),
                .enable      (chroma_write[n] | luma_clear),
                .test_enable (scan_en),
                .gated_clk   (chroma_clk)
            );

            always @(posedge luma_clk) begin
                luma_value <= luma_clear ? 27'd0 : luma_data;
            end

            always @(posedge chroma_clk) begin
                chroma_value <= luma_clear ? 24'd0 : chroma_data;
            end

            assign luma[27 * n +: 27] = luma_value;
            assign chroma[24 * n +: 24] = chroma_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Descriptor output
    // ------------------------------------------------------------------------
    wire [`TMC_MBD_W-1:0] record;

    assign record[59:0] = header;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_pack
            assign record[`TMC_MBD_LV_BASE(n / 4, n % 4) +: 27] = luma[27 * n +: 27];
            assign record[`TMC_MBD_CV_BASE(n / 4, n % 4) +: 24] = chroma[24 * n +: 24];
        end
    endgenerate

    wire output_clk;

    tmc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        mbd_data <= record;
    end

    always @(posedge clk) begin
        if (!rst_n)
            mbd_valid <= 1'b0;
        else if (emit)
            mbd_valid <= 1'b1;
        else if (mbd_ready)
            mbd_valid <= 1'b0;
    end

endmodule

`default_nettype wire
