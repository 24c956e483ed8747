// ============================================================================
// tmc_gmc_warp.v  GMC warp parameters, segment windows and positions
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_gmc_warp (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,

    input  wire                        gmc_setup_valid,
    output wire                        gmc_setup_ready,
    input  wire [1:0]                  gmc_setup_points,
    input  wire [1:0]                  gmc_setup_accuracy,
    input  wire [11:0]                 gmc_setup_width,
    input  wire [11:0]                 gmc_setup_height,
    input  wire [47:0]                 gmc_setup_du,
    input  wire [47:0]                 gmc_setup_dv,

    input  wire                        gmc_mb_valid,
    output wire                        gmc_mb_ready,
    input  wire [7:0]                  gmc_mb_x,
    input  wire [7:0]                  gmc_mb_y,
    output reg                         gseg_valid,
    input  wire                        gseg_ready,
    output reg  [51:0]                 gseg_data,
    input  wire                        fetch_holds_mb,

    output reg                         gpos_valid,
    input  wire                        gpos_ready,
    output wire [34*8-1:0]             gpos_data,

    output wire                        warp_idle
);

    // ------------------------------------------------------------------------
    // Microcode fields
    // ------------------------------------------------------------------------
    localparam [2:0] OP_ADD  = 3'd0;
    localparam [2:0] OP_MUL  = 3'd1;
    localparam [2:0] OP_DIV  = 3'd2;
    localparam [2:0] OP_TEST = 3'd3;
    localparam [2:0] OP_END  = 3'd4;

    localparam [2:0] C_ALL = 3'd0;
    localparam [2:0] C_P1  = 3'd1;
    localparam [2:0] C_P2  = 3'd2;
    localparam [2:0] C_P3  = 3'd3;
    localparam [2:0] C_P23 = 3'd4;

    localparam [4:0] A_ZERO = 5'd16;

    localparam [4:0] B_DU0   = 5'd16;
    localparam [4:0] B_DV0   = 5'd17;
    localparam [4:0] B_DU1   = 5'd18;
    localparam [4:0] B_DV1   = 5'd19;
    localparam [4:0] B_DU2   = 5'd20;
    localparam [4:0] B_DV2   = 5'd21;
    localparam [4:0] B_ONE   = 5'd22;
    localparam [4:0] B_C19   = 5'd23;
    localparam [4:0] B_C9    = 5'd24;
    localparam [4:0] B_QUO   = 5'd25;
    localparam [4:0] B_WHALF = 5'd26;
    localparam [4:0] B_HHALF = 5'd27;
    localparam [4:0] B_ZERO  = 5'd28;

    localparam [3:0] AM_ZERO   = 4'd0;
    localparam [3:0] AM_ALPHA  = 4'd1;
    localparam [3:0] AM_BETA   = 4'd2;
    localparam [3:0] AM_ACC    = 4'd3;
    localparam [3:0] AM_SH0    = 4'd4;
    localparam [3:0] AM_EA     = 4'd5;
    localparam [3:0] AM_EB     = 4'd6;
    localparam [3:0] AM_ABM    = 4'd7;
    localparam [3:0] AM_E      = 4'd8;
    localparam [3:0] AM_ACCSH0 = 4'd9;
    localparam [3:0] AM_CS     = 4'd10;

    localparam [1:0] N_ADD  = 2'd0;
    localparam [1:0] N_SUB  = 2'd1;
    localparam [1:0] N_SIGN = 2'd2;
    localparam [1:0] N_ABS  = 2'd3;

    localparam [3:0] X_WDIFF = 4'd0;
    localparam [3:0] X_HDIFF = 4'd1;
    localparam [3:0] X_MBX   = 4'd2;
    localparam [3:0] X_MBY   = 4'd3;

    localparam [6:0] PC_SETUP = 7'd0;
    localparam [6:0] PC_MB    = 7'd100;

    // op, cond, dst, a, b, amount, offset, negate, half-or, aux
    localparam UCODE_W = 35;

    // Word widths, each set by the largest legal value of its quantity
    localparam       WORD_W          = 40;
    localparam       LUMA_OFFSET_W   = 30;
    localparam       CHROMA_OFFSET_W = 32;
    localparam       DELTA_W         = 27;
    localparam       NUMERATOR_W     = 32;
    localparam       SCALED_W        = 29;
    localparam [5:0] DIVIDEND_W      = 6'd31;

    function [UCODE_W-1:0] ucode;
        input [6:0] pc;
        begin
            case (pc)
                // a = virt[0][0] - r spr[0].x
                7'd0:   ucode = {OP_ADD,  C_P23, 4'd12, A_ZERO, B_DU0,   AM_ALPHA,  4'd3,  N_ADD,  1'b0, 4'd0};
                7'd1:   ucode = {OP_ADD,  C_P23, 4'd12, 5'd12,  B_DU1,   AM_ALPHA,  4'd3,  N_ADD,  1'b0, 4'd0};
                7'd2:   ucode = {OP_MUL,  C_P23, 4'd12, 5'd12,  B_DU0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, X_WDIFF};
                7'd3:   ucode = {OP_ADD,  C_P23, 4'd12, A_ZERO, 5'd12,   AM_ZERO,   4'd0,  N_ABS,  1'b0, 4'd0};
                7'd4:   ucode = {OP_ADD,  C_P23, 4'd12, 5'd12,  B_WHALF, AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd5:   ucode = {OP_DIV,  C_P23, 4'd0,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd6:   ucode = {OP_ADD,  C_P23, 4'd8,  A_ZERO, B_QUO,   AM_ZERO,   4'd0,  N_SIGN, 1'b0, 4'd0};
                7'd7:   ucode = {OP_ADD,  C_P23, 4'd8,  5'd8,   B_ONE,   AM_ALPHA,  4'd4,  N_ADD,  1'b0, 4'd0};
                7'd8:   ucode = {OP_ADD,  C_P23, 4'd8,  5'd8,   B_DU0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, 4'd0};
                // a = virt[0][1] - r spr[0].y
                7'd9:   ucode = {OP_ADD,  C_P23, 4'd12, A_ZERO, B_DV0,   AM_ALPHA,  4'd3,  N_ADD,  1'b0, 4'd0};
                7'd10:  ucode = {OP_ADD,  C_P23, 4'd12, 5'd12,  B_DV1,   AM_ALPHA,  4'd3,  N_ADD,  1'b0, 4'd0};
                7'd11:  ucode = {OP_MUL,  C_P23, 4'd12, 5'd12,  B_DV0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, X_WDIFF};
                7'd12:  ucode = {OP_ADD,  C_P23, 4'd12, A_ZERO, 5'd12,   AM_ZERO,   4'd0,  N_ABS,  1'b0, 4'd0};
                7'd13:  ucode = {OP_ADD,  C_P23, 4'd12, 5'd12,  B_WHALF, AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd14:  ucode = {OP_DIV,  C_P23, 4'd0,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd15:  ucode = {OP_ADD,  C_P23, 4'd9,  A_ZERO, B_QUO,   AM_ZERO,   4'd0,  N_SIGN, 1'b0, 4'd0};
                7'd16:  ucode = {OP_ADD,  C_P23, 4'd9,  5'd9,   B_DV0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, 4'd0};
                // b = virt[1][0] - r spr[0].x
                7'd17:  ucode = {OP_ADD,  C_P3,  4'd12, A_ZERO, B_DU0,   AM_BETA,   4'd3,  N_ADD,  1'b0, 4'd0};
                7'd18:  ucode = {OP_ADD,  C_P3,  4'd12, 5'd12,  B_DU2,   AM_BETA,   4'd3,  N_ADD,  1'b0, 4'd0};
                7'd19:  ucode = {OP_MUL,  C_P3,  4'd12, 5'd12,  B_DU0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, X_HDIFF};
                7'd20:  ucode = {OP_ADD,  C_P3,  4'd12, A_ZERO, 5'd12,   AM_ZERO,   4'd0,  N_ABS,  1'b0, 4'd0};
                7'd21:  ucode = {OP_ADD,  C_P3,  4'd12, 5'd12,  B_HHALF, AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd22:  ucode = {OP_DIV,  C_P3,  4'd0,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd1};
                7'd23:  ucode = {OP_ADD,  C_P3,  4'd10, A_ZERO, B_QUO,   AM_ZERO,   4'd0,  N_SIGN, 1'b0, 4'd0};
                7'd24:  ucode = {OP_ADD,  C_P3,  4'd10, 5'd10,  B_DU0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, 4'd0};
                // b = virt[1][1] - r spr[0].y
                7'd25:  ucode = {OP_ADD,  C_P3,  4'd12, A_ZERO, B_DV0,   AM_BETA,   4'd3,  N_ADD,  1'b0, 4'd0};
                7'd26:  ucode = {OP_ADD,  C_P3,  4'd12, 5'd12,  B_DV2,   AM_BETA,   4'd3,  N_ADD,  1'b0, 4'd0};
                7'd27:  ucode = {OP_MUL,  C_P3,  4'd12, 5'd12,  B_DV0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, X_HDIFF};
                7'd28:  ucode = {OP_ADD,  C_P3,  4'd12, A_ZERO, 5'd12,   AM_ZERO,   4'd0,  N_ABS,  1'b0, 4'd0};
                7'd29:  ucode = {OP_ADD,  C_P3,  4'd12, 5'd12,  B_HHALF, AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd30:  ucode = {OP_DIV,  C_P3,  4'd0,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd1};
                7'd31:  ucode = {OP_ADD,  C_P3,  4'd11, A_ZERO, B_QUO,   AM_ZERO,   4'd0,  N_SIGN, 1'b0, 4'd0};
                7'd32:  ucode = {OP_ADD,  C_P3,  4'd11, 5'd11,  B_ONE,   AM_BETA,   4'd4,  N_ADD,  1'b0, 4'd0};
                7'd33:  ucode = {OP_ADD,  C_P3,  4'd11, 5'd11,  B_DV0,   AM_ZERO,   4'd3,  N_SUB,  1'b0, 4'd0};
                // one point
                7'd34:  ucode = {OP_ADD,  C_P1,  4'd0,  A_ZERO, B_DU0,   AM_ACC,    4'd0,  N_ADD,  1'b0, 4'd0};
                7'd35:  ucode = {OP_ADD,  C_P1,  4'd1,  A_ZERO, B_DV0,   AM_ACC,    4'd0,  N_ADD,  1'b0, 4'd0};
                7'd36:  ucode = {OP_ADD,  C_P1,  4'd2,  A_ZERO, B_DU0,   AM_ACC,    4'd0,  N_ADD,  1'b1, 4'd0};
                7'd37:  ucode = {OP_ADD,  C_P1,  4'd3,  A_ZERO, B_DV0,   AM_ACC,    4'd0,  N_ADD,  1'b1, 4'd0};
                7'd38:  ucode = {OP_ADD,  C_P1,  4'd4,  A_ZERO, B_ONE,   AM_ACC,    4'd1,  N_ADD,  1'b0, 4'd0};
                7'd39:  ucode = {OP_ADD,  C_P1,  4'd5,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd40:  ucode = {OP_ADD,  C_P1,  4'd6,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd41:  ucode = {OP_ADD,  C_P1,  4'd7,  A_ZERO, B_ONE,   AM_ACC,    4'd1,  N_ADD,  1'b0, 4'd0};
                // luma offsets, two and three points
                7'd42:  ucode = {OP_ADD,  C_P23, 4'd0,  A_ZERO, B_DU0,   AM_ACCSH0, 4'd0,  N_ADD,  1'b0, 4'd0};
                7'd43:  ucode = {OP_ADD,  C_P23, 4'd0,  5'd0,   B_ONE,   AM_SH0,    4'hf,  N_ADD,  1'b0, 4'd0};
                7'd44:  ucode = {OP_ADD,  C_P23, 4'd1,  A_ZERO, B_DV0,   AM_ACCSH0, 4'd0,  N_ADD,  1'b0, 4'd0};
                7'd45:  ucode = {OP_ADD,  C_P23, 4'd1,  5'd1,   B_ONE,   AM_SH0,    4'hf,  N_ADD,  1'b0, 4'd0};
                // two points
                7'd46:  ucode = {OP_ADD,  C_P2,  4'd2,  5'd8,   5'd9,    AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd47:  ucode = {OP_ADD,  C_P2,  4'd2,  5'd2,   B_DU0,   AM_ALPHA,  4'd4,  N_ADD,  1'b0, 4'd0};
                7'd48:  ucode = {OP_ADD,  C_P2,  4'd2,  5'd2,   B_ONE,   AM_ALPHA,  4'd4,  N_SUB,  1'b0, 4'd0};
                7'd49:  ucode = {OP_ADD,  C_P2,  4'd2,  5'd2,   B_ONE,   AM_SH0,    4'd1,  N_ADD,  1'b0, 4'd0};
                7'd50:  ucode = {OP_ADD,  C_P2,  4'd3,  5'd9,   5'd8,    AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd51:  ucode = {OP_ADD,  C_P2,  4'd3,  5'd3,   B_DV0,   AM_ALPHA,  4'd4,  N_ADD,  1'b0, 4'd0};
                7'd52:  ucode = {OP_ADD,  C_P2,  4'd3,  5'd3,   B_ONE,   AM_ALPHA,  4'd4,  N_SUB,  1'b0, 4'd0};
                7'd53:  ucode = {OP_ADD,  C_P2,  4'd3,  5'd3,   B_ONE,   AM_SH0,    4'd1,  N_ADD,  1'b0, 4'd0};
                7'd54:  ucode = {OP_ADD,  C_P2,  4'd4,  A_ZERO, 5'd8,    AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd55:  ucode = {OP_ADD,  C_P2,  4'd5,  A_ZERO, 5'd9,    AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd56:  ucode = {OP_ADD,  C_P2,  4'd6,  A_ZERO, 5'd9,    AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd57:  ucode = {OP_ADD,  C_P2,  4'd7,  A_ZERO, 5'd8,    AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                // three points
                7'd58:  ucode = {OP_ADD,  C_P3,  4'd2,  A_ZERO, 5'd8,    AM_EB,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd59:  ucode = {OP_ADD,  C_P3,  4'd2,  5'd2,   5'd10,   AM_EA,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd60:  ucode = {OP_ADD,  C_P3,  4'd2,  5'd2,   B_DU0,   AM_ABM,    4'd4,  N_ADD,  1'b0, 4'd0};
                7'd61:  ucode = {OP_ADD,  C_P3,  4'd2,  5'd2,   B_ONE,   AM_ABM,    4'd4,  N_SUB,  1'b0, 4'd0};
                7'd62:  ucode = {OP_ADD,  C_P3,  4'd2,  5'd2,   B_ONE,   AM_SH0,    4'd1,  N_ADD,  1'b0, 4'd0};
                7'd63:  ucode = {OP_ADD,  C_P3,  4'd3,  A_ZERO, 5'd9,    AM_EB,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd64:  ucode = {OP_ADD,  C_P3,  4'd3,  5'd3,   5'd11,   AM_EA,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd65:  ucode = {OP_ADD,  C_P3,  4'd3,  5'd3,   B_DV0,   AM_ABM,    4'd4,  N_ADD,  1'b0, 4'd0};
                7'd66:  ucode = {OP_ADD,  C_P3,  4'd3,  5'd3,   B_ONE,   AM_ABM,    4'd4,  N_SUB,  1'b0, 4'd0};
                7'd67:  ucode = {OP_ADD,  C_P3,  4'd3,  5'd3,   B_ONE,   AM_SH0,    4'd1,  N_ADD,  1'b0, 4'd0};
                7'd68:  ucode = {OP_ADD,  C_P3,  4'd4,  A_ZERO, 5'd8,    AM_EB,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd69:  ucode = {OP_ADD,  C_P3,  4'd5,  A_ZERO, 5'd10,   AM_EA,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd70:  ucode = {OP_ADD,  C_P3,  4'd6,  A_ZERO, 5'd9,    AM_EB,     4'd0,  N_ADD,  1'b0, 4'd0};
                7'd71:  ucode = {OP_ADD,  C_P3,  4'd7,  A_ZERO, 5'd11,   AM_EA,     4'd0,  N_ADD,  1'b0, 4'd0};
                // segment size tests
                7'd72:  ucode = {OP_ADD,  C_ALL, 4'd9,  A_ZERO, B_ONE,   AM_E,      4'd0,  N_ADD,  1'b0, 4'd0};
                7'd73:  ucode = {OP_ADD,  C_ALL, 4'd9,  5'd9,   B_ONE,   AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd74:  ucode = {OP_ADD,  C_ALL, 4'd10, A_ZERO, 5'd4,    AM_ZERO,   4'd0,  N_ABS,  1'b0, 4'd0};
                7'd75:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd9,   5'd10,   AM_ZERO,   4'd3,  N_ADD,  1'b0, 4'd0};
                7'd76:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd11,  5'd10,   AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd77:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_ONE,   AM_E,      4'd4,  N_SUB,  1'b0, 4'd0};
                7'd78:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_ONE,   AM_E,      4'd3,  N_SUB,  1'b0, 4'd3};
                7'd79:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd9,   5'd10,   AM_ZERO,   4'd2,  N_ADD,  1'b0, 4'd0};
                7'd80:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd11,  5'd10,   AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd81:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_ONE,   AM_E,      4'd4,  N_SUB,  1'b0, 4'd1};
                7'd82:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_ONE,   AM_E,      4'd3,  N_SUB,  1'b0, 4'd4};
                7'd83:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd9,   5'd10,   AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd84:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_ONE,   AM_E,      4'd4,  N_SUB,  1'b0, 4'd2};
                7'd85:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_ONE,   AM_E,      4'd3,  N_SUB,  1'b0, 4'd5};
                7'd86:  ucode = {OP_ADD,  C_ALL, 4'd10, A_ZERO, 5'd6,    AM_ZERO,   4'd0,  N_ABS,  1'b0, 4'd0};
                7'd87:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd9,   5'd10,   AM_ZERO,   4'd3,  N_ADD,  1'b0, 4'd0};
                7'd88:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd11,  5'd10,   AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd89:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_C19,   AM_E,      4'd0,  N_SUB,  1'b0, 4'd6};
                7'd90:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_C9,    AM_E,      4'd0,  N_SUB,  1'b0, 4'd9};
                7'd91:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd9,   5'd10,   AM_ZERO,   4'd2,  N_ADD,  1'b0, 4'd0};
                7'd92:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd11,  5'd10,   AM_ZERO,   4'd0,  N_SUB,  1'b0, 4'd0};
                7'd93:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_C19,   AM_E,      4'd0,  N_SUB,  1'b0, 4'd7};
                7'd94:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_C9,    AM_E,      4'd0,  N_SUB,  1'b0, 4'd10};
                7'd95:  ucode = {OP_ADD,  C_ALL, 4'd11, 5'd9,   5'd10,   AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd96:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_C19,   AM_E,      4'd0,  N_SUB,  1'b0, 4'd8};
                7'd97:  ucode = {OP_TEST, C_ALL, 4'd0,  5'd11,  B_C9,    AM_E,      4'd0,  N_SUB,  1'b0, 4'd11};
                // macroblock origins, luma then chroma
                7'd100: ucode = {OP_ADD,  C_ALL, 4'd8,  5'd0,   B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd101: ucode = {OP_MUL,  C_ALL, 4'd8,  5'd8,   5'd4,    AM_ZERO,   4'd4,  N_ADD,  1'b0, X_MBX};
                7'd102: ucode = {OP_MUL,  C_ALL, 4'd8,  5'd8,   5'd5,    AM_ZERO,   4'd4,  N_ADD,  1'b0, X_MBY};
                7'd103: ucode = {OP_ADD,  C_ALL, 4'd9,  5'd1,   B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd104: ucode = {OP_MUL,  C_ALL, 4'd9,  5'd9,   5'd6,    AM_ZERO,   4'd4,  N_ADD,  1'b0, X_MBX};
                7'd105: ucode = {OP_MUL,  C_ALL, 4'd9,  5'd9,   5'd7,    AM_ZERO,   4'd4,  N_ADD,  1'b0, X_MBY};
                7'd106: ucode = {OP_ADD,  C_ALL, 4'd10, 5'd2,   B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd107: ucode = {OP_MUL,  C_ALL, 4'd10, 5'd10,  5'd4,    AM_CS,     4'd0,  N_ADD,  1'b0, X_MBX};
                7'd108: ucode = {OP_MUL,  C_ALL, 4'd10, 5'd10,  5'd5,    AM_CS,     4'd0,  N_ADD,  1'b0, X_MBY};
                7'd109: ucode = {OP_ADD,  C_ALL, 4'd11, 5'd3,   B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
                7'd110: ucode = {OP_MUL,  C_ALL, 4'd11, 5'd11,  5'd6,    AM_CS,     4'd0,  N_ADD,  1'b0, X_MBX};
                7'd111: ucode = {OP_MUL,  C_ALL, 4'd11, 5'd11,  5'd7,    AM_CS,     4'd0,  N_ADD,  1'b0, X_MBY};
                default: ucode = {OP_END,  C_ALL, 4'd0,  A_ZERO, B_ZERO,  AM_ZERO,   4'd0,  N_ADD,  1'b0, 4'd0};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Picture setup
    // ------------------------------------------------------------------------
    reg  [1:0]  points;
    reg  [1:0]  accuracy;
    reg  [11:0] width;
    reg  [11:0] height;
    reg  [47:0] du;
    reg  [47:0] dv;
    reg         params_valid;

    wire setup_take = gmc_setup_valid & gmc_setup_ready;

    wire setup_clk;

    tmc_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (setup_take),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always @(posedge setup_clk) begin
        points   <= gmc_setup_points;
        accuracy <= gmc_setup_accuracy;
        width    <= gmc_setup_width;
        height   <= gmc_setup_height;
        du       <= gmc_setup_du;
        dv       <= gmc_setup_dv;
    end

    // ceil(log2 v) for v of 16 to 2048
    function [3:0] ceil_log2;
        input [11:0] v;
        begin
            if (v > 12'd1024)
                ceil_log2 = 4'd11;
            else if (v > 12'd512)
                ceil_log2 = 4'd10;
            else if (v > 12'd256)
                ceil_log2 = 4'd9;
            else if (v > 12'd128)
                ceil_log2 = 4'd8;
            else if (v > 12'd64)
                ceil_log2 = 4'd7;
            else if (v > 12'd32)
                ceil_log2 = 4'd6;
            else if (v > 12'd16)
                ceil_log2 = 4'd5;
            else
                ceil_log2 = 4'd4;
        end
    endfunction

    // derived shifts, registered once after the setup is taken
    reg  [3:0]  alpha;
    reg  [3:0]  beta;
    reg  [1:0]  point_mode;
    reg  [11:0] width_diff;
    reg  [11:0] height_diff;
    reg  [4:0]  shift_luma;
    reg  [4:0]  shift_chroma;
    reg  [4:0]  shift_e;
    reg  [3:0]  shift_ea;
    reg  [3:0]  shift_eb;
    reg  [3:0]  shift_abm;
    reg  [2:0]  log2s;

    wire [3:0] alpha_in = ceil_log2(width);
    wire [3:0] beta_in  = ceil_log2(height);
    wire [3:0] min_ab   = (alpha_in < beta_in) ? alpha_in : beta_in;
    wire [3:0] max_ab   = (alpha_in < beta_in) ? beta_in : alpha_in;
    wire [1:0] rho      = 2'd3 - accuracy;
    wire [1:0] mode_in  = (points == 2'd0) ? 2'd1 : points;

    reg  [4:0] shift_luma_in;

    always @(*) begin
        case (mode_in)
            2'd2:    shift_luma_in = {1'b0, alpha_in} + {3'd0, rho};
            2'd3:    shift_luma_in = {1'b0, max_ab} + {3'd0, rho};
            default: shift_luma_in = 5'd0;
        endcase
    end

    reg [2:0] derive_step;

    wire derive_clk;

    tmc_clock_gate u_derive_gate (
        .clk         (clk),
        .enable      (derive_step != 3'd0),
        .test_enable (scan_en),
        .gated_clk   (derive_clk)
    );

    always @(posedge derive_clk) begin
        alpha        <= alpha_in;
        beta         <= beta_in;
        point_mode   <= mode_in;
        width_diff   <= (12'd1 << alpha_in) - width;
        height_diff  <= (12'd1 << beta_in) - height;
        shift_luma   <= shift_luma_in;
        shift_chroma <= (mode_in == 2'd1) ? 5'd0 : shift_luma_in + 5'd2;
        shift_e      <= shift_luma_in + {3'd0, accuracy} + 5'd1;
        shift_ea     <= alpha_in - min_ab;
        shift_eb     <= beta_in - min_ab;
        shift_abm    <= max_ab;
        log2s        <= {1'b0, accuracy} + 3'd1;
    end

    // points beyond the count read as zero
    wire [WORD_W-1:0] du0 = (points != 2'd0) ? {{(WORD_W-16){du[15]}}, du[15:0]} : {WORD_W{1'b0}};
    wire [WORD_W-1:0] dv0 = (points != 2'd0) ? {{(WORD_W-16){dv[15]}}, dv[15:0]} : {WORD_W{1'b0}};
    wire [WORD_W-1:0] du1 = points[1] ? {{(WORD_W-16){du[31]}}, du[31:16]} : {WORD_W{1'b0}};
    wire [WORD_W-1:0] dv1 = points[1] ? {{(WORD_W-16){dv[31]}}, dv[31:16]} : {WORD_W{1'b0}};
    wire [WORD_W-1:0] du2 = (points == 2'd3) ? {{(WORD_W-16){du[47]}}, du[47:32]} : {WORD_W{1'b0}};
    wire [WORD_W-1:0] dv2 = (points == 2'd3) ? {{(WORD_W-16){dv[47]}}, dv[47:32]} : {WORD_W{1'b0}};

    // ------------------------------------------------------------------------
    // Microcode engine
    // ------------------------------------------------------------------------
    reg  [6:0]  pc;
    reg  [1:0]  phase;
    reg  [3:0]  iteration;
    reg         running;
    reg         sign_flag;
    reg  [11:0] segment_flags;

    // The word is registered, so a step starts one cycle after its pc is
    // set, when the word is fresh. It also loads at each start and during
    // reset, so that no stale word from power-up is ever executed.
    reg  [UCODE_W-1:0] word;
    reg  [6:0]         word_pc;

    wire start_setup;
    wire start_mb;
    wire word_clk;

    tmc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (running | start_setup | start_mb | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word    <= ucode(pc);
        word_pc <= pc;
    end

    wire word_fresh = (word_pc == pc);

    wire [2:0] u_op     = word[34:32];
    wire [2:0] u_cond   = word[31:29];
    wire [3:0] u_dst    = word[28:25];
    wire [4:0] u_a      = word[24:20];
    wire [4:0] u_b      = word[19:15];
    wire [3:0] u_amount = word[14:11];
    wire [3:0] u_offset = word[10:7];
    wire [1:0] u_negate = word[6:5];
    wire       u_half   = word[4];
    wire [3:0] u_aux    = word[3:0];

    wire [WORD_W-1:0] regs [0:12];
    reg  [7:0]        mb_x;
    reg  [7:0]        mb_y;

    reg cond_true;

    always @(*) begin
        case (u_cond)
            C_P1:    cond_true = (point_mode == 2'd1);
            C_P2:    cond_true = (point_mode == 2'd2);
            C_P3:    cond_true = (point_mode == 2'd3);
            C_P23:   cond_true = point_mode[1];
            default: cond_true = 1'b1;
        endcase
    end

    // Sixteen bits, so that iteration values 12 to 15, never reached, read a
    // zero and not a bit outside the vector
    reg [15:0] multiplier;

    always @(*) begin
        case (u_aux[1:0])
            2'd0:    multiplier = {4'd0, width_diff};
            2'd1:    multiplier = {4'd0, height_diff};
            2'd2:    multiplier = {8'd0, mb_x};
            default: multiplier = {8'd0, mb_y};
        endcase
    end

    wire multiplier_bit = multiplier[iteration];
    wire last_iteration = (iteration == 4'd11);

    reg [4:0] amount_base;

    always @(*) begin
        case (u_amount)
            AM_ALPHA:  amount_base = {1'b0, alpha};
            AM_BETA:   amount_base = {1'b0, beta};
            AM_ACC:    amount_base = {3'd0, accuracy};
            AM_SH0:    amount_base = shift_luma;
            AM_EA:     amount_base = {1'b0, shift_ea};
            AM_EB:     amount_base = {1'b0, shift_eb};
            AM_ABM:    amount_base = {1'b0, shift_abm};
            AM_E:      amount_base = shift_e;
            AM_ACCSH0: amount_base = shift_luma + {3'd0, accuracy};
            AM_CS:     amount_base = (point_mode == 2'd1) ? 5'd3 : 5'd5;
            default:   amount_base = 5'd0;
        endcase
    end

    wire [4:0] amount = amount_base + {u_offset[3], u_offset} +
                        ((u_op == OP_MUL) ? {1'b0, iteration} : 5'd0);

    // divider
    reg  [DIVIDEND_W-1:0] quotient;
    reg  [11:0]           remainder;
    reg  [5:0]            divide_count;
    reg                   dividing;

    reg [WORD_W-1:0] source_b;

    always @(*) begin
        case (u_b)
            B_DU0:   source_b = du0;
            B_DV0:   source_b = dv0;
            B_DU1:   source_b = du1;
            B_DV1:   source_b = dv1;
            B_DU2:   source_b = du2;
            B_DV2:   source_b = dv2;
            B_ONE:   source_b = 1;
            B_C19:   source_b = 19;
            B_C9:    source_b = 9;
            B_QUO:   source_b = {{(WORD_W-DIVIDEND_W){1'b0}}, quotient};
            B_WHALF: source_b = {{(WORD_W-11){1'b0}}, width[11:1]};
            B_HHALF: source_b = {{(WORD_W-11){1'b0}}, height[11:1]};
            5'd4:    source_b = regs[4];
            5'd5:    source_b = regs[5];
            5'd6:    source_b = regs[6];
            5'd7:    source_b = regs[7];
            5'd8:    source_b = regs[8];
            5'd9:    source_b = regs[9];
            5'd10:   source_b = regs[10];
            5'd11:   source_b = regs[11];
            5'd12:   source_b = regs[12];
            default: source_b = {WORD_W{1'b0}};
        endcase
    end

    // The microcode reads offsets and temporaries on port a and deltas and
    // temporaries on port b, so each port decodes only those registers.
    reg [WORD_W-1:0] source_a;

    always @(*) begin
        case (u_a)
            5'd0:    source_a = regs[0];
            5'd1:    source_a = regs[1];
            5'd2:    source_a = regs[2];
            5'd3:    source_a = regs[3];
            5'd8:    source_a = regs[8];
            5'd9:    source_a = regs[9];
            5'd10:   source_a = regs[10];
            5'd11:   source_a = regs[11];
            5'd12:   source_a = regs[12];
            default: source_a = {WORD_W{1'b0}};
        endcase
    end

    reg negate_in;

    always @(*) begin
        case (u_negate)
            N_SUB:   negate_in = 1'b1;
            N_SIGN:  negate_in = sign_flag;
            N_ABS:   negate_in = source_b[WORD_W-1];
            default: negate_in = 1'b0;
        endcase
    end

    // operand, shift and add stages
    reg  [WORD_W-1:0] operand_a;
    reg  [WORD_W-1:0] operand_b;
    reg  [4:0]        operand_amount;
    reg               operand_negate;
    reg               operand_half;
    reg  [WORD_W-1:0] shifted;
    reg               shifted_negate;

    wire [WORD_W-1:0] shift_left = operand_b << operand_amount;
    wire [WORD_W-1:0] half_or    = {shift_left[WORD_W-1], shift_left[WORD_W-1:1]} | {{(WORD_W-1){1'b0}}, shift_left[0]};

    // The ALU adder also forms the stepper's x sum. The microcode never runs
    // while the stepper does, so running selects the operands.
    wire [WORD_W-1:0] adder_a;
    wire [WORD_W-1:0] adder_b;
    wire              adder_carry;
    wire [WORD_W-1:0] alu_result = adder_a + adder_b + {{(WORD_W-1){1'b0}}, adder_carry};

    assign start_setup = (derive_step == 3'd2);

    wire issue_cycle = running & (phase == 2'd0) & ~dividing & word_fresh;
    wire do_issue    = issue_cycle & cond_true &
                       ((u_op == OP_ADD) | (u_op == OP_TEST) | ((u_op == OP_MUL) & multiplier_bit));
    wire write_back  = running & (phase == 2'd3) & (u_op != OP_TEST);

    always @(posedge clk) begin
        if (!rst_n) begin
            running       <= 1'b0;
            pc            <= 7'd0;
            phase         <= 2'd0;
            iteration     <= 4'd0;
            dividing      <= 1'b0;
            divide_count  <= 6'd0;
        end else if (start_setup || start_mb) begin
            running   <= 1'b1;
            pc        <= start_setup ? PC_SETUP : PC_MB;
            phase     <= 2'd0;
            iteration <= 4'd0;
        end else if (running) begin
            if (dividing) begin
                divide_count <= divide_count - 6'd1;
                if (divide_count == 6'd1) begin
                    dividing <= 1'b0;
                    pc       <= pc + 7'd1;
                end
            end else begin
                case (phase)
                    2'd0: begin
                        if (!word_fresh) begin
                            phase <= 2'd0;
                        end else if (u_op == OP_END) begin
                            running <= 1'b0;
                        end else if (!cond_true) begin
                            pc <= pc + 7'd1;
                        end else if (u_op == OP_DIV) begin
                            dividing     <= 1'b1;
                            divide_count <= DIVIDEND_W;
                        end else if (do_issue) begin
                            phase <= 2'd1;
                        end else begin
                            iteration <= iteration + 4'd1;
                            if (last_iteration) begin
                                iteration <= 4'd0;
                                pc        <= pc + 7'd1;
                            end
                        end
                    end
                    2'd1: begin
                        phase <= 2'd2;
                    end
                    2'd2: begin
                        phase <= 2'd3;
                    end
                    default: begin
                        phase <= 2'd0;
                        if (u_op == OP_MUL && !last_iteration) begin
                            iteration <= iteration + 4'd1;
                        end else begin
                            iteration <= 4'd0;
                            pc        <= pc + 7'd1;
                        end
                    end
                endcase
            end
        end
    end

    // sign of the last absolute value and the segment size tests, written
    // by the setup before any step or macroblock reads them
    always @(posedge clk) begin
        if (do_issue && u_negate == N_ABS)
            sign_flag <= source_b[WORD_W-1];
        if (running && phase == 2'd3 && u_op == OP_TEST)
            segment_flags[u_aux] <= alu_result[WORD_W-1];
    end

    wire operand_clk;
    wire shifted_clk;

    tmc_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (do_issue),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    tmc_clock_gate u_shifted_gate (
        .clk         (clk),
        .enable      (running & (phase == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (shifted_clk)
    );

    always @(posedge operand_clk) begin
        operand_a      <= source_a;
        operand_b      <= source_b;
        operand_amount <= amount;
        operand_negate <= negate_in;
        operand_half   <= u_half;
    end

    always @(posedge shifted_clk) begin
        shifted        <= operand_half ? half_or : shift_left;
        shifted_negate <= operand_negate;
    end

    // restoring divider on the magnitude in register 12
    // the remainder stays below the divisor, so twelve bits hold it
    wire [12:0] divisor     = u_aux[0] ? {1'b0, height} : {1'b0, width};
    wire [12:0] trial       = {remainder, quotient[DIVIDEND_W-1]};
    wire        trial_fits  = (trial >= divisor);
    wire [11:0] trial_left  = trial[11:0] - divisor[11:0];
    wire        divide_load = issue_cycle & (u_op == OP_DIV) & cond_true;

    wire divide_clk;

    tmc_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (divide_load | dividing),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (divide_load) begin
            quotient  <= regs[12][DIVIDEND_W-1:0];
            remainder <= 12'd0;
        end else begin
            remainder <= trial_fits ? trial_left : trial[11:0];
            quotient  <= {quotient[DIVIDEND_W-2:0], trial_fits};
        end
    end

    // Register file. Each register holds only the bits of its widest legal
    // value and reads back sign extended: luma offsets 0 and 1, chroma
    // offsets and their temporaries 2 and 3, deltas 4 to 7, bases and
    // temporaries 8 to 11 and the dividend 12.
    genvar r;

    generate
        for (r = 0; r < 13; r = r + 1) begin : g_regs
            localparam HELD_W = (r < 2)  ? LUMA_OFFSET_W :
                                (r < 4)  ? CHROMA_OFFSET_W :
                                (r < 8)  ? DELTA_W :
                                (r < 12) ? WORD_W : NUMERATOR_W;

            wire              reg_clk;
            reg  [HELD_W-1:0] value;

            tmc_clock_gate u_reg_gate (
                .clk         (clk),
                .enable      (write_back & (u_dst == r)),
                .test_enable (scan_en),
                .gated_clk   (reg_clk)
            );

            always @(posedge reg_clk) begin
                value <= alu_result[HELD_W-1:0];
            end

            if (HELD_W < WORD_W) begin : g_extend
                assign regs[r] = {{(WORD_W-HELD_W){value[HELD_W-1]}}, value};
            end else begin : g_whole
                assign regs[r] = value;
            end
        end
    endgenerate

    wire [2:0] log2g_luma   = (segment_flags[0] & segment_flags[6]) ? 3'd3 :
                              (segment_flags[1] & segment_flags[7]) ? 3'd2 :
                              (segment_flags[2] & segment_flags[8]) ? 3'd1 : 3'd0;
    wire [2:0] log2g_chroma = (segment_flags[3] & segment_flags[9])  ? 3'd3 :
                              (segment_flags[4] & segment_flags[10]) ? 3'd2 :
                              (segment_flags[5] & segment_flags[11]) ? 3'd1 : 3'd0;

    // ------------------------------------------------------------------------
    // Macroblock sequencer
    // ------------------------------------------------------------------------
    localparam [3:0] T_IDLE     = 4'd0;
    localparam [3:0] T_SETUP    = 4'd1;
    localparam [3:0] T_ORIGIN   = 4'd2;
    localparam [3:0] T_BLOCK_A  = 4'd3;
    localparam [3:0] T_BLOCK_B  = 4'd4;
    localparam [3:0] T_ROW      = 4'd5;
    localparam [3:0] T_LANES    = 4'd6;
    localparam [3:0] T_DRAIN    = 4'd7;
    localparam [3:0] T_POSITION = 4'd8;
    localparam [3:0] T_SEG_PICK = 4'd9;
    localparam [3:0] T_SEG_OUT  = 4'd10;
    localparam [3:0] T_SEG_WAIT = 4'd11;

    reg  [3:0] tstate;
    reg  [2:0] block;
    reg  [2:0] row;
    reg  [2:0] lane;
    reg  [2:0] segment;
    reg  [1:0] drain_count;

    wire mb_take = gmc_mb_valid & gmc_mb_ready;

    assign start_mb        = mb_take;
    assign gmc_setup_ready = (tstate == T_IDLE) & ~fetch_holds_mb & (derive_step == 3'd0);
    assign gmc_mb_ready    = (tstate == T_IDLE) & params_valid;
    assign warp_idle       = (tstate == T_IDLE) & ~gseg_valid & ~gpos_valid & (derive_step == 3'd0);

    wire       chroma_block = block[2];
    wire [2:0] log2g        = chroma_block ? log2g_chroma : log2g_luma;
    wire [2:0] last_segment = 3'd7 >> log2g;

    always @(posedge clk) begin
        if (!rst_n)
            derive_step <= 3'd0;
        else if (setup_take)
            derive_step <= 3'd1;
        else if (derive_step == 3'd2)
            derive_step <= 3'd0;
        else if (derive_step != 3'd0)
            derive_step <= derive_step + 3'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tstate       <= T_IDLE;
            params_valid <= 1'b0;
            block        <= 3'd0;
            row          <= 3'd0;
            lane         <= 3'd0;
            segment      <= 3'd0;
            drain_count  <= 2'd0;
        end else begin
            case (tstate)
                T_IDLE: begin
                    block <= 3'd0;
                    row   <= 3'd0;
                    if (setup_take) begin
                        params_valid <= 1'b0;
                        tstate       <= T_SETUP;
                    end else if (mb_take) begin
                        tstate <= T_ORIGIN;
                    end
                end
                T_SETUP: begin
                    if (derive_step == 3'd0 && !running) begin
                        params_valid <= 1'b1;
                        tstate       <= T_IDLE;
                    end
                end
                T_ORIGIN: begin
                    if (!running)
                        tstate <= T_BLOCK_A;
                end
                T_BLOCK_A: begin
                    tstate <= T_BLOCK_B;
                end
                T_BLOCK_B: begin
                    tstate <= T_ROW;
                end
                T_ROW: begin
                    lane <= 3'd0;
                    if (!gpos_valid || gpos_ready)
                        tstate <= T_LANES;
                end
                T_LANES: begin
                    lane <= lane + 3'd1;
                    if (lane == 3'd7) begin
                        drain_count <= 2'd0;
                        tstate      <= T_DRAIN;
                    end
                end
                T_DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd2)
                        tstate <= T_POSITION;
                end
                T_POSITION: begin
                    segment <= 3'd0;
                    tstate  <= T_SEG_PICK;
                end
                T_SEG_PICK: begin
                    tstate <= T_SEG_OUT;
                end
                T_SEG_OUT: begin
                    tstate <= T_SEG_WAIT;
                end
                T_SEG_WAIT: begin
                    if (gseg_ready) begin
                        if (segment != last_segment) begin
                            segment <= segment + 3'd1;
                            tstate  <= T_SEG_PICK;
                        end else if (row != 3'd7) begin
                            row    <= row + 3'd1;
                            tstate <= T_ROW;
                        end else if (block != 3'd5) begin
                            row    <= 3'd0;
                            block  <= block + 3'd1;
                            tstate <= T_BLOCK_A;
                        end else begin
                            tstate <= T_IDLE;
                        end
                    end
                end
                default: begin
                    tstate <= T_IDLE;
                end
            endcase
        end
    end

    wire mb_clk;

    tmc_clock_gate u_mb_gate (
        .clk         (clk),
        .enable      (mb_take),
        .test_enable (scan_en),
        .gated_clk   (mb_clk)
    );

    always @(posedge mb_clk) begin
        mb_x <= gmc_mb_x;
        mb_y <= gmc_mb_y;
    end

    // ------------------------------------------------------------------------
    // Position stepper
    // ------------------------------------------------------------------------
    // Row and lane numerators before the shift; lanes step by D[t][0] and
    // rows by D[t][1], chroma scaled by 4 with two or three points.
    wire [1:0]        chroma_scale = (point_mode == 2'd1) ? 2'd0 : 2'd2;
    wire [1:0]        delta_shift  = chroma_block ? chroma_scale : 2'd0;
    wire [WORD_W-1:0] step_xx      = regs[4] << delta_shift;
    wire [WORD_W-1:0] step_xy      = regs[5] << delta_shift;
    wire [WORD_W-1:0] step_yx      = regs[6] << delta_shift;
    wire [WORD_W-1:0] step_yy      = regs[7] << delta_shift;
    wire [WORD_W-1:0] base_x       = chroma_block ? regs[10] : regs[8];
    wire [WORD_W-1:0] base_y       = chroma_block ? regs[11] : regs[9];

    reg  [WORD_W-1:0] row_x;
    reg  [WORD_W-1:0] row_y;
    reg  [WORD_W-1:0] lane_x;
    reg  [WORD_W-1:0] lane_y;

    reg  [WORD_W-1:0] add_x_a;
    reg  [WORD_W-1:0] add_x_b;
    reg  [WORD_W-1:0] add_y_a;
    reg  [WORD_W-1:0] add_y_b;

    always @(*) begin
        add_x_a = lane_x;
        add_y_a = lane_y;
        add_x_b = step_xx;
        add_y_b = step_yx;
        case (tstate)
            T_BLOCK_A: begin
                add_x_a = base_x;
                add_y_a = base_y;
                add_x_b = (block[0] & ~chroma_block) ? step_xx << 3 : {WORD_W{1'b0}};
                add_y_b = (block[0] & ~chroma_block) ? step_yx << 3 : {WORD_W{1'b0}};
            end
            T_BLOCK_B: begin
                add_x_a = row_x;
                add_y_a = row_y;
                add_x_b = (block[1] & ~chroma_block) ? step_xy << 3 : {WORD_W{1'b0}};
                add_y_b = (block[1] & ~chroma_block) ? step_yy << 3 : {WORD_W{1'b0}};
            end
            T_DRAIN: begin
                add_x_a = row_x;
                add_y_a = row_y;
                add_x_b = step_xy;
                add_y_b = step_yy;
            end
            default: begin
            end
        endcase
    end

    assign adder_a     = running ? operand_a : add_x_a;
    assign adder_b     = running ? (shifted ^ {WORD_W{shifted_negate}}) : add_x_b;
    assign adder_carry = running & shifted_negate;

    wire [WORD_W-1:0] sum_x = alu_result;
    wire [WORD_W-1:0] sum_y = add_y_a + add_y_b;

    wire row_load  = (tstate == T_BLOCK_A) | (tstate == T_BLOCK_B) |
                     ((tstate == T_DRAIN) & (drain_count == 2'd0));
    wire lane_load = (tstate == T_ROW) | (tstate == T_LANES);

    wire row_clk;
    wire lane_clk;

    tmc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    tmc_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_load),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge row_clk) begin
        row_x <= sum_x;
        row_y <= sum_y;
    end

    always @(posedge lane_clk) begin
        if (tstate == T_ROW) begin
            lane_x <= row_x;
            lane_y <= row_y;
        end else begin
            lane_x <= sum_x;
            lane_y <= sum_y;
        end
    end

    // ------------------------------------------------------------------------
    // Position extraction
    // ------------------------------------------------------------------------
    wire [4:0] plane_shift = chroma_block ? shift_chroma : shift_luma;

    reg  [SCALED_W-1:0] scaled_x;
    reg  [SCALED_W-1:0] scaled_y;
    reg  [2:0]          scaled_lane;
    reg                 scaled_valid;

    wire [WORD_W-1:0] shifted_x = $signed(lane_x) >>> plane_shift;
    wire [WORD_W-1:0] shifted_y = $signed(lane_y) >>> plane_shift;

    // The bits above the scaled width only repeat its sign, because every
    // position stays below 2^28 in 1/s units.
    wire [2*(WORD_W-SCALED_W)-1:0] unused_shifted = {shifted_x[WORD_W-1:SCALED_W], shifted_y[WORD_W-1:SCALED_W]};

    wire scaled_clk;

    tmc_clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (tstate == T_LANES),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    always @(posedge scaled_clk) begin
        scaled_x    <= shifted_x[SCALED_W-1:0];
        scaled_y    <= shifted_y[SCALED_W-1:0];
        scaled_lane <= lane;
    end

    always @(posedge clk) begin
        scaled_valid <= (tstate == T_LANES);
    end

    wire [SCALED_W-1:0] whole_x       = $signed(scaled_x) >>> log2s;
    wire [SCALED_W-1:0] whole_y       = $signed(scaled_y) >>> log2s;
    wire [3:0]          fraction_mask = ~(4'hf << log2s);

    // Positions saturate to -1 .. size - 1 of the plane, which leaves every
    // clamped sample and every window request unchanged.
    wire [11:0] plane_width_m1  = chroma_block ? {1'b0, width[11:1]} - 12'd1 : width - 12'd1;
    wire [11:0] plane_height_m1 = chroma_block ? {1'b0, height[11:1]} - 12'd1 : height - 12'd1;

    function [12:0] saturate;
        input [SCALED_W-1:0] value;
        input [11:0]         limit;
        begin
            if (value[SCALED_W-1] && !(&value[SCALED_W-2:0]))
                saturate = 13'h1fff;
            else if (!value[SCALED_W-1] && ((|value[SCALED_W-2:12]) || (value[11:0] > limit)))
                saturate = {1'b0, limit};
            else
                saturate = value[12:0];
        end
    endfunction

    wire [12:0] pos_x [0:7];
    wire [12:0] pos_y [0:7];
    wire [3:0]  pos_fx [0:7];
    wire [3:0]  pos_fy [0:7];

    genvar j;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lanes
            wire        lane_pos_clk;
            reg  [12:0] lane_pos_x;
            reg  [12:0] lane_pos_y;
            reg  [3:0]  lane_pos_fx;
            reg  [3:0]  lane_pos_fy;

            tmc_clock_gate u_pos_gate (
                .clk         (clk),
                .enable      (scaled_valid & (scaled_lane == j)),
                .test_enable (scan_en),
                .gated_clk   (lane_pos_clk)
            );

            always @(posedge lane_pos_clk) begin
                lane_pos_x  <= saturate(whole_x, plane_width_m1);
                lane_pos_y  <= saturate(whole_y, plane_height_m1);
                lane_pos_fx <= scaled_x[3:0] & fraction_mask;
                lane_pos_fy <= scaled_y[3:0] & fraction_mask;
            end

            assign pos_x[j]  = lane_pos_x;
            assign pos_y[j]  = lane_pos_y;
            assign pos_fx[j] = lane_pos_fx;
            assign pos_fy[j] = lane_pos_fy;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Position record
    // ------------------------------------------------------------------------
    // The lane registers are the record, so the next row starts only after
    // the row fetch has taken this one.
    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_record
            assign gpos_data[`TMC_GPOS_BASE(k) +: `TMC_GPOS_LANE_W] = {pos_fy[k], pos_y[k], pos_fx[k], pos_x[k]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            gpos_valid <= 1'b0;
        else if (tstate == T_POSITION)
            gpos_valid <= 1'b1;
        else if (gpos_ready)
            gpos_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Segment windows
    // ------------------------------------------------------------------------
    wire [2:0] first_lane = segment << log2g;
    wire [2:0] last_lane  = first_lane | (3'd7 >> (3'd3 - log2g));

    wire signed [12:0] first_x = pos_x[first_lane];
    wire signed [12:0] last_x  = pos_x[last_lane];
    wire signed [12:0] first_y = pos_y[first_lane];
    wire signed [12:0] last_y  = pos_y[last_lane];

    reg  signed [12:0] low_x;
    reg         [4:0]  high_x;
    reg  signed [12:0] low_y;
    reg         [4:0]  high_y;

    wire pick_clk;

    tmc_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (tstate == T_SEG_PICK),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge pick_clk) begin
        low_x  <= (first_x < last_x) ? first_x : last_x;
        high_x <= (first_x < last_x) ? last_x[4:0] : first_x[4:0];
        low_y  <= (first_y < last_y) ? first_y : last_y;
        high_y <= (first_y < last_y) ? last_y[4:0] : first_y[4:0];
    end

    // window sizes are at most 20, so five bits of the difference suffice
    wire [4:0] span_x = high_x - low_x[4:0] + 5'd2;
    wire [4:0] span_y = high_y - low_y[4:0] + 5'd2;

    wire segment_load = (tstate == T_SEG_OUT);

    wire segment_clk;

    tmc_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (segment_load),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
    );

    always @(posedge segment_clk) begin
        gseg_data <= {(block == 3'd5) & (row == 3'd7) & (segment == last_segment),
                      log2s, segment == last_segment, log2g[1:0], segment, row,
                      block, span_y, span_x, low_y, low_x};
    end

    always @(posedge clk) begin
        if (!rst_n)
            gseg_valid <= 1'b0;
        else if (segment_load)
            gseg_valid <= 1'b1;
        else if (gseg_ready)
            gseg_valid <= 1'b0;
    end

endmodule

`default_nettype wire
