// ============================================================================
// tmc_cmd_parser.v  Command FIFO, picture state, macroblock sequencing
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_cmd_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // command port
    input  wire        cmd_valid,
    output reg         cmd_ready,
    input  wire [63:0] cmd_data,

    // configuration
    input  wire        cfg_valid,
    input  wire        cfg_enable,

    // macroblock events to the vector decoder
    output reg         vec_valid,
    input  wire        vec_ready,
    output reg         vec_header,
    output reg         vec_last,
    output reg         vec_used,
    output reg         vec_whole,
    output reg         vec_s,
    output reg  [1:0]  vec_index,
    output reg  [2:0]  vec_motion,
    output reg         vec_pic_start,
    output reg  [63:0] vec_word,
    output wire        vec_standard,
    output wire [1:0]  vec_structure,
    output wire        vec_top_field_first,
    output wire        vec_quarter_sample,
    output wire        vec_rounding_type,
    output wire        vec_second_field,
    output wire        vec_p_picture,
    output wire [15:0] vec_f_code,
    output wire [11:0] vec_width,
    output wire [11:0] vec_height,
    input  wire        decoder_idle,

    // warping points to the GMC warp
    output reg         gmc_setup_valid,
    input  wire        gmc_setup_ready,
    output reg  [1:0]  gmc_setup_points,
    output wire [1:0]  gmc_setup_accuracy,
    output wire [11:0] gmc_setup_width,
    output wire [11:0] gmc_setup_height,
    output wire [47:0] gmc_setup_du,
    output wire [47:0] gmc_setup_dv,

    // cbp to the residual buffer
    output reg         cbp_valid,
    input  wire        cbp_ready,
    output reg  [5:0]  cbp_data,

    // status
    output reg         cmd_error_event,
    output wire        parser_idle
);

    // ------------------------------------------------------------------------
    // Vectors announced by an MB word
    // ------------------------------------------------------------------------
    // Counted from the motion type as written, legal for the picture or not,
    // because an unsuitable macroblock still consumes its vectors.
    function [2:0] vectors_per_direction;
        input [2:0] motion;
        input       frame_picture;
        begin
            case (motion)
                `TMC_MOT_FIELD:       vectors_per_direction = frame_picture ? 3'd2 : 3'd1;
                `TMC_MOT_16X8:        vectors_per_direction = 3'd2;
                `TMC_MOT_FOUR_VECTOR: vectors_per_direction = 3'd4;
                `TMC_MOT_GMC:         vectors_per_direction = 3'd0;
                default:              vectors_per_direction = 3'd1;
            endcase
        end
    endfunction

    function [3:0] vectors_announced;
        input [1:0]  direction;
        input [2:0]  motion;
        input        frame_picture;
        reg   [2:0]  per_direction;
        begin
            per_direction = vectors_per_direction(motion, frame_picture);
            case (direction)
                2'd0:    vectors_announced = 4'd0;
                2'd3:    vectors_announced = {per_direction, 1'b0};
                default: vectors_announced = {1'b0, per_direction};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Command FIFO
    // ------------------------------------------------------------------------
    wire [255:0] fifo_entry;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  fifo_count;

    wire        push = cmd_valid & cmd_ready;
    wire        pop;

    wire [63:0] head = fifo_entry[64 * read_pointer +: 64];
    wire        head_valid = (fifo_count != 3'd0);

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_fifo
            wire        entry_clk;
            reg  [63:0] entry;

            tmc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == n)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= cmd_data;
            end

            assign fifo_entry[64 * n +: 64] = entry;
        end
    endgenerate

    wire [2:0]  fifo_count_next = fifo_count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            fifo_count <= fifo_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Macroblock boundaries at the port
    // ------------------------------------------------------------------------
    // ENABLE is adopted at the port, where the count of vectors still owed
    // shows whether the accepted words end on a macroblock boundary. A
    // disable therefore never strands a macroblock without its vectors.
    reg  [3:0]  port_owed;
    reg         port_frame;
    reg         port_seen;

    wire        port_picture = (cmd_data[63:60] == `TMC_OP_PICTURE);
    wire        port_mb      = (cmd_data[63:60] == `TMC_OP_MB);

    reg  [3:0]  port_owed_next;

    always @(*) begin
        port_owed_next = port_owed;
        if (push) begin
            if (port_owed != 4'd0)
                port_owed_next = port_owed - 4'd1;
            else if (port_mb && port_seen)
                port_owed_next = vectors_announced(cmd_data[43:42], cmd_data[41:39], port_frame);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            port_owed <= 4'd0;
            port_frame <= 1'b1;
            port_seen <= 1'b0;
        end else begin
            port_owed <= port_owed_next;
            if (push && (port_owed == 4'd0) && port_picture) begin
                port_frame <= cmd_data[59] | (cmd_data[58] == cmd_data[57]);
                port_seen <= 1'b1;
            end
        end
    end

    wire cmd_ready_next = cfg_valid & (fifo_count_next != 3'd4) &
                          (cfg_enable | (port_owed_next != 4'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cmd_ready <= 1'b0;
        else
            cmd_ready <= cmd_ready_next;
    end

    // ------------------------------------------------------------------------
    // Picture state
    // ------------------------------------------------------------------------
    reg  [59:8] picture;
    reg         picture_seen;
    reg         pic_start_pending;

    // structure 0 counts as a frame picture
    wire        picture_mpeg4    = picture[59];
    wire        picture_frame    = (picture[58] == picture[57]);
    wire [1:0]  picture_points   = picture[53:52];

    assign vec_standard        = picture[59];
    assign vec_structure       = picture[58:57];
    assign vec_top_field_first = picture[56];
    assign vec_quarter_sample  = picture[55];
    assign vec_rounding_type   = picture[54];
    assign vec_second_field    = picture[49];
    assign vec_p_picture       = picture[48];
    assign vec_f_code          = picture[47:32];
    assign vec_width           = picture[31:20];
    assign vec_height          = picture[19:8];

    assign gmc_setup_accuracy  = picture[51:50];
    assign gmc_setup_width     = picture[31:20];
    assign gmc_setup_height    = picture[19:8];

    // ------------------------------------------------------------------------
    // Head decode
    // ------------------------------------------------------------------------
    reg  [3:0]  owed;
    reg         owed_s;
    reg  [1:0]  owed_r;
    reg  [2:0]  owed_per_direction;
    reg         owed_fallback;
    reg         owed_synthetic;

    wire        in_vector   = (owed != 4'd0);
    wire [3:0]  opcode      = head[63:60];
    wire        op_picture  = (opcode == `TMC_OP_PICTURE);
    wire        op_point    = (opcode == `TMC_OP_GMC_POINT);
    wire        op_mb       = (opcode == `TMC_OP_MB);
    wire        op_vector   = (opcode == `TMC_OP_VECTOR);
    wire        op_whole    = (opcode == `TMC_OP_VECTOR_WHOLE);

    wire [1:0]  mb_direction = head[43:42];
    wire [2:0]  mb_motion    = head[41:39];
    wire        mb_forward   = (mb_direction == 2'd1);

    // suitability of the motion type for the picture
    reg         motion_suits;
    always @(*) begin
        case (mb_motion)
            `TMC_MOT_FRAME:       motion_suits = picture_mpeg4 | picture_frame;
            `TMC_MOT_FIELD:       motion_suits = ~picture_mpeg4;
            `TMC_MOT_16X8:        motion_suits = ~picture_mpeg4 & ~picture_frame;
            `TMC_MOT_DUAL_PRIME:  motion_suits = ~picture_mpeg4 & mb_forward;
            `TMC_MOT_FOUR_VECTOR: motion_suits = picture_mpeg4;
            `TMC_MOT_GMC:         motion_suits = picture_mpeg4 & mb_forward;
            default:              motion_suits = 1'b0;
        endcase
    end

    wire [2:0]  fallback_motion = (~picture_mpeg4 & ~picture_frame) ? `TMC_MOT_FIELD : `TMC_MOT_FRAME;
    // an intra macroblock keeps its motion type unchecked
    wire        mb_fallback     = (mb_direction != 2'd0) & ~motion_suits;
    wire [2:0]  mb_effective    = mb_fallback ? fallback_motion : mb_motion;
    wire        mb_gmc          = motion_suits & (mb_motion == `TMC_MOT_GMC);
    wire        mb_no_points    = mb_gmc & (picture_points == 2'd0);
    wire [3:0]  mb_announced    = vectors_announced(head[43:42], head[41:39], picture_frame);
    wire [2:0]  mb_per_direction = vectors_per_direction(mb_motion, picture_frame);

    // A fallback without announced vectors decodes one zero-code vector per
    // direction, which the parser makes up itself.
    wire        mb_synthetic    = mb_fallback & (mb_per_direction == 3'd0);
    wire [3:0]  mb_owed         = mb_synthetic ? vectors_announced(mb_direction, `TMC_MOT_FRAME, 1'b1)
                                               : mb_announced;

    // expected position of a vector word
    wire        word_s      = head[59];
    wire [1:0]  word_r      = head[58:57];
    wire        vector_bad  = ~owed_synthetic &
                              (~(op_vector | op_whole) | (op_whole & ~picture_mpeg4) |
                               (word_s != owed_s) | (word_r != owed_r));
    wire        vector_used = ~owed_fallback | (owed_r == 2'd0);
    wire        vector_last = (owed == 4'd1);

    // MPEG-2 reads VECTOR_WHOLE as a VECTOR with zero motion codes
    wire [63:0] vector_word = owed_synthetic ? {`TMC_OP_VECTOR, owed_s, 59'd0} :
                              (op_whole & ~picture_mpeg4) ?
                              {head[63:56], 7'd0, head[48:41], 7'd0, head[33:0]} : head;

    // ------------------------------------------------------------------------
    // Warping points
    // ------------------------------------------------------------------------
    reg         setup_due;
    reg         setup_sent;
    reg  [47:0] point_du;
    reg  [47:0] point_dv;

    // points at or beyond the picture's count are sent as zero
    wire [47:0] point_mask = {{16{picture_points == 2'd3}},
                              {16{picture_points[1]}},
                              {16{picture_points != 2'd0}}};

    assign gmc_setup_du = point_du & point_mask;
    assign gmc_setup_dv = point_dv & point_mask;

    wire [1:0]  point_index  = head[59:58];
    wire        point_fits   = picture_seen & (point_index != 2'd3);

    // ------------------------------------------------------------------------
    // Consumption of the head word
    // ------------------------------------------------------------------------
    wire        vec_free  = ~vec_valid | vec_ready;
    wire        cbp_free  = ~cbp_valid | cbp_ready;
    wire        hold      = setup_due | gmc_setup_valid;

    // the first gmc macroblock after a picture or point change sends a setup
    wire        mb_needs_setup = op_mb & ~in_vector & picture_seen & mb_gmc & ~setup_sent;

    reg         take;
    reg         error;
    reg         send_header;
    reg         send_vector;
    reg         load_picture;
    reg         load_point;
    reg         start_setup;

    always @(*) begin
        take = 1'b0;
        error = 1'b0;
        send_header = 1'b0;
        send_vector = 1'b0;
        load_picture = 1'b0;
        load_point = 1'b0;
        start_setup = 1'b0;

        if ((head_valid || (in_vector && owed_synthetic)) && !hold) begin
            if (in_vector) begin
                if (vec_free) begin
                    take = ~owed_synthetic;
                    send_vector = 1'b1;
                    error = vector_bad;
                end
            end else if (op_picture) begin
                if (vec_free) begin
                    take = 1'b1;
                    load_picture = 1'b1;
                end
            end else if (op_point) begin
                take = 1'b1;
                load_point = point_fits;
                error = ~point_fits;
            end else if (op_mb && picture_seen) begin
                if (mb_needs_setup) begin
                    start_setup = 1'b1;
                end else if (vec_free && cbp_free) begin
                    take = 1'b1;
                    send_header = 1'b1;
                    error = mb_fallback | mb_no_points;
                end
            end else begin
                take = 1'b1;
                error = 1'b1;
            end
        end
    end

    assign pop = take;

    // ------------------------------------------------------------------------
    // Picture and point registers
    // ------------------------------------------------------------------------
    wire picture_clk;

    tmc_clock_gate u_picture_gate (
        .clk         (clk),
        .enable      (load_picture),
        .test_enable (scan_en),
        .gated_clk   (picture_clk)
    );

    // MPEG-4 pictures are frames; MPEG-2 has no quarter-pel or rounding type
    always @(posedge picture_clk) begin
        picture[59] <= head[59];
        picture[58:57] <= head[59] ? 2'd3 : head[58:57];
        picture[56] <= head[56];
        picture[55:54] <= head[59] ? head[55:54] : 2'd0;
        picture[53:8] <= head[53:8];
    end

    wire point_clk;

    tmc_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (load_picture | load_point),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    // points beyond the announced count stay zero
    always @(posedge point_clk) begin
        if (load_picture) begin
            point_du <= 48'd0;
            point_dv <= 48'd0;
        end else begin
            case (point_index)
                2'd0: begin
                    point_du[15:0] <= head[31:16];
                    point_dv[15:0] <= head[15:0];
                end
                2'd1: begin
                    point_du[31:16] <= head[31:16];
                    point_dv[31:16] <= head[15:0];
                end
                default: begin
                    point_du[47:32] <= head[31:16];
                    point_dv[47:32] <= head[15:0];
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            picture_seen <= 1'b0;
            pic_start_pending <= 1'b0;
            setup_due <= 1'b0;
            setup_sent <= 1'b0;
            gmc_setup_valid <= 1'b0;
            gmc_setup_points <= 2'd0;
        end else begin
            if (load_picture)
                picture_seen <= 1'b1;

            if (load_picture)
                pic_start_pending <= 1'b1;
            else if (send_header)
                pic_start_pending <= 1'b0;

            if (load_picture || load_point)
                setup_sent <= 1'b0;
            else if (start_setup)
                setup_sent <= 1'b1;

            // offered once no earlier macroblock is left in the decoder
            if (start_setup) begin
                setup_due <= 1'b1;
                gmc_setup_points <= (picture_points == 2'd0) ? 2'd1 : picture_points;
            end else if (setup_due && !vec_valid && decoder_idle) begin
                setup_due <= 1'b0;
            end

            if (setup_due && !vec_valid && decoder_idle)
                gmc_setup_valid <= 1'b1;
            else if (gmc_setup_ready)
                gmc_setup_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Macroblock sequencing
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            owed <= 4'd0;
            owed_s <= 1'b0;
            owed_r <= 2'd0;
            owed_per_direction <= 3'd0;
            owed_fallback <= 1'b0;
            owed_synthetic <= 1'b0;
        end else if (send_header) begin
            owed <= mb_owed;
            owed_s <= ~mb_direction[0];
            owed_r <= 2'd0;
            owed_per_direction <= mb_synthetic ? 3'd1 : mb_per_direction;
            owed_fallback <= mb_fallback;
            owed_synthetic <= mb_synthetic;
        end else if (send_vector) begin
            owed <= owed - 4'd1;
            if ({1'b0, owed_r} + 3'd1 == owed_per_direction) begin
                owed_r <= 2'd0;
                owed_s <= 1'b1;
            end else begin
                owed_r <= owed_r + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event register
    // ------------------------------------------------------------------------
    wire send_event = send_header | send_vector;

    wire event_clk;

    tmc_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (send_event),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always @(posedge event_clk) begin
        vec_word <= send_header ? head : vector_word;
        vec_header <= send_header;
        vec_last <= send_header ? (mb_owed == 4'd0) : vector_last;
        vec_used <= send_header | vector_used;
        vec_whole <= send_vector & op_whole & picture_mpeg4;
        vec_s <= owed_s;
        vec_index <= owed_r;
        vec_motion <= mb_effective;
        vec_pic_start <= pic_start_pending;
    end

    always @(posedge clk) begin
        if (!rst_n)
            vec_valid <= 1'b0;
        else if (send_event)
            vec_valid <= 1'b1;
        else if (vec_ready)
            vec_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // cbp stream
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            cbp_valid <= 1'b0;
        else if (send_header)
            cbp_valid <= 1'b1;
        else if (cbp_ready)
            cbp_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (send_header)
            cbp_data <= head[38:33];
    end

    // ------------------------------------------------------------------------
    // Error event
    // ------------------------------------------------------------------------
    // One pulse for each word that sets STATUS.CMD_ERROR
    always @(posedge clk) begin
        if (!rst_n)
            cmd_error_event <= 1'b0;
        else
            cmd_error_event <= error;
    end

    assign parser_idle = ~head_valid & ~in_vector & ~vec_valid & ~cbp_valid &
                         ~setup_due & ~gmc_setup_valid;

endmodule

`default_nettype wire
