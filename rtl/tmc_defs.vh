// ============================================================================
// tmc_defs.vh  Field positions of the core's internal records
// ============================================================================

`ifndef TMC_DEFS_VH
`define TMC_DEFS_VH

// ----------------------------------------------------------------------------
// Command opcodes and motion types
// ----------------------------------------------------------------------------
`define TMC_OP_PICTURE      4'h1
`define TMC_OP_GMC_POINT    4'h2
`define TMC_OP_MB           4'h3
`define TMC_OP_VECTOR       4'h4
`define TMC_OP_VECTOR_WHOLE 4'h5

`define TMC_MOT_FRAME       3'd0
`define TMC_MOT_FIELD       3'd1
`define TMC_MOT_16X8        3'd2
`define TMC_MOT_DUAL_PRIME  3'd3
`define TMC_MOT_FOUR_VECTOR 3'd4
`define TMC_MOT_GMC         3'd5

// ----------------------------------------------------------------------------
// Macroblock descriptor, vector decoder to fetch generator
// ----------------------------------------------------------------------------
// Vector roles k by motion type, for each direction s:
//   frame, four_vector      k = 0 (1MV) or block k (4MV)
//   field, frame picture    k = 0 top field of the MB, k = 1 bottom field
//   field, field picture    k = 0
//   16x8                    k = 0 upper half, k = 1 lower half
//   dual_prime, frame pic   k = 0 top same parity, 1 bottom same parity,
//                           2 top opposite parity, 3 bottom opposite parity
//   dual_prime, field pic   k = 0 same parity, k = 1 opposite parity
// fs is the reference field parity of the vector (field windows only).
`define TMC_MBD_STANDARD     0
`define TMC_MBD_STRUCT_LO    1
`define TMC_MBD_STRUCT_HI    2
`define TMC_MBD_TFF          3
`define TMC_MBD_QPEL         4
`define TMC_MBD_RC           5
`define TMC_MBD_SECOND_FIELD 6
`define TMC_MBD_P_PICTURE    7
`define TMC_MBD_PIC_START    8
`define TMC_MBD_WIDTH_LO     9
`define TMC_MBD_WIDTH_HI     20
`define TMC_MBD_HEIGHT_LO    21
`define TMC_MBD_HEIGHT_HI    32
`define TMC_MBD_MBX_LO       33
`define TMC_MBD_MBX_HI       40
`define TMC_MBD_MBY_LO       41
`define TMC_MBD_MBY_HI       48
`define TMC_MBD_DIR_LO       49
`define TMC_MBD_DIR_HI       50
`define TMC_MBD_MOTION_LO    51
`define TMC_MBD_MOTION_HI    53
`define TMC_MBD_CBP_LO       54
`define TMC_MBD_CBP_HI       59
// luma vector (s, k): vx [12:0], vy [25:13], fs [26], base below
`define TMC_MBD_LV_BASE(s, k)  (60 + 27 * (4 * (s) + (k)))
// chroma vector (s, k): cx [11:0], cy [23:12], base below
`define TMC_MBD_CV_BASE(s, k)  (276 + 24 * (4 * (s) + (k)))
`define TMC_MBD_W            468

// ----------------------------------------------------------------------------
// Slot numbers
// ----------------------------------------------------------------------------
// slot[3] direction, slot[2] plane (1 chroma), slot[1:0] index
`define TMC_SLOTS            16

// ----------------------------------------------------------------------------
// Window open, fetch generator to capture and row fetch
// ----------------------------------------------------------------------------
`define TMC_WIN_SLOT_LO      0
`define TMC_WIN_SLOT_HI      3
`define TMC_WIN_ROWS_LO      4
`define TMC_WIN_ROWS_HI      8
`define TMC_WIN_SPLIT        9
`define TMC_WIN_PARITY       10
`define TMC_WIN_WX_LO        11
`define TMC_WIN_WX_HI        23
`define TMC_WIN_WY_LO        24
`define TMC_WIN_WY_HI        36
`define TMC_WIN_YFIRST_LO    37
`define TMC_WIN_YFIRST_HI    47
`define TMC_WIN_X0_LO        48
`define TMC_WIN_X0_HI        59
`define TMC_WIN_W_LO         60
`define TMC_WIN_W_HI         71
`define TMC_WIN_H_LO         72
`define TMC_WIN_H_HI         83
`define TMC_WIN_W_BITS       84

// ----------------------------------------------------------------------------
// Block job, fetch generator to row fetch
// ----------------------------------------------------------------------------
`define TMC_JOB_KIND_ZERO    2'd0
`define TMC_JOB_KIND_BLOCK   2'd1
`define TMC_JOB_KIND_GMC     2'd2

`define TMC_MODE_M2HALF      2'd0
`define TMC_MODE_M4HALF      2'd1
`define TMC_MODE_QPEL        2'd2
`define TMC_MODE_GMC         2'd3

`define TMC_JOB_KIND_LO      0
`define TMC_JOB_KIND_HI      1
`define TMC_JOB_BLOCK_LO     2
`define TMC_JOB_BLOCK_HI     4
`define TMC_JOB_LAST_OF_MB   5
`define TMC_JOB_MODE_LO      6
`define TMC_JOB_MODE_HI      7
`define TMC_JOB_RC           8
`define TMC_JOB_LOG2S_LO     9
`define TMC_JOB_LOG2S_HI     11
`define TMC_JOB_NPRED        12
`define TMC_JOB_FIELD_ALT    13
`define TMC_JOB_N16          14
`define TMC_JOB_R0_LO        15
`define TMC_JOB_R0_HI        19
`define TMC_JOB_C0_LO        20
`define TMC_JOB_C0_HI        23
`define TMC_JOB_CC           24
// window (p, a): slot [3:0], fx [5:4], fy [7:6], release [8], base below
`define TMC_JOB_WIN_BASE(p, a) (25 + 9 * (2 * (p) + (a)))
`define TMC_JOB_GMC_ROW_LO   61
`define TMC_JOB_GMC_ROW_HI   63
`define TMC_JOB_SEG_LO       64
`define TMC_JOB_SEG_HI       66
`define TMC_JOB_LOG2G_LO     67
`define TMC_JOB_LOG2G_HI     68
`define TMC_JOB_EMIT         69
// 16x8 chroma: rows 0-3 from window (p, 0), rows 4-7 from window (p, 1)
`define TMC_JOB_HALVES       70
`define TMC_JOB_W            71

// ----------------------------------------------------------------------------
// GMC positions of one output row, gmc_warp to row fetch
// ----------------------------------------------------------------------------
// lane j: x [12:0], fx [16:13], y [29:17], fy [33:30], base 34 j
// x and y are saturated to -1 .. W-1 and -1 .. H-1 of the plane, which
// leaves every clamped sample and every window request unchanged.
`define TMC_GPOS_LANE_W      34
`define TMC_GPOS_BASE(j)     (34 * (j))

// ----------------------------------------------------------------------------
// Prediction row, row fetch to reconstruction
// ----------------------------------------------------------------------------
`define TMC_PRD_P0_LO        0
`define TMC_PRD_P0_HI        63
`define TMC_PRD_P1_LO        64
`define TMC_PRD_P1_HI        127
`define TMC_PRD_AVG          128
`define TMC_PRD_BLOCK_LO     129
`define TMC_PRD_BLOCK_HI     131
`define TMC_PRD_ROW_LO       132
`define TMC_PRD_ROW_HI       134
`define TMC_PRD_LAST_OF_MB   135
`define TMC_PRD_W            136

`endif
