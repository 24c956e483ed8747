// ============================================================================
// tawny_mc.v  Tawny-MC motion compensation macro, top level
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tawny_mc #(
    parameter LANES = 8
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    input  wire         res_valid,
    output wire         res_ready,
    input  wire [63:0]  res_data,

    output wire         req_valid,
    input  wire         req_ready,
    output wire [47:0]  req_data,

    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [63:0]  pix_data,

    input  wire         ref_in_valid,
    input  wire [7:0]   ref_in_tag,
    input  wire [255:0] ref_in_data,
    output wire         ref_out_valid,
    output wire [7:0]   ref_out_tag,
    output wire [255:0] ref_out_data,

    input  wire         clk_apb,
    input  wire         rst_apb_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [1:0]   inst_id
);

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------
wire rst_core_sync_n;
wire rst_apb_sync_n;
wire rst_status_sync_n;

tmc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
);

tmc_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_sync_n)
);

// The APB reset, released in the core domain, for the core side of the
// status handshake
tmc_reset_sync u_rst_status (
    .clk       (clk_core),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_status_sync_n)
);

// Scan chains are stitched after placement; the ports stay low until then.
// scan_in is read by the stitched netlist only.
assign scan_out = 16'b0;

// ----------------------------------------------------------------------------
// Register file and configuration
// ----------------------------------------------------------------------------
wire        cfg_valid;
wire        cfg_enable;
wire [15:0] cfg_return_quiet;
wire [15:0] drop_count;
wire [15:0] stale_count;
wire [15:0] mb_count;
wire        drop_event;
wire        stale_event;
wire        cmd_error_event;
wire        core_idle;

tmc_apb_regs #(
    .LANES (LANES)
) u_apb_regs (
    .clk_apb          (clk_apb),
    .rst_apb_n        (rst_apb_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .rst_status_n     (rst_status_sync_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_return_quiet (cfg_return_quiet),
    .drop_count       (drop_count),
    .stale_count      (stale_count),
    .mb_count         (mb_count),
    .drop_event       (drop_event),
    .stale_event      (stale_event),
    .cmd_error_event  (cmd_error_event),
    .core_idle        (core_idle)
);

// ----------------------------------------------------------------------------
// Command parser and vector decoder
// ----------------------------------------------------------------------------
wire        vec_valid;
wire        vec_ready;
wire        vec_header;
wire        vec_last;
wire        vec_used;
wire        vec_whole;
wire        vec_s;
wire [1:0]  vec_index;
wire [2:0]  vec_motion;
wire        vec_pic_start;
wire [63:0] vec_word;
wire        vec_standard;
wire [1:0]  vec_structure;
wire        vec_top_field_first;
wire        vec_quarter_sample;
wire        vec_rounding_type;
wire        vec_second_field;
wire        vec_p_picture;
wire [15:0] vec_f_code;
wire [11:0] vec_width;
wire [11:0] vec_height;
wire        decoder_idle;

wire        gmc_setup_valid;
wire        gmc_setup_ready;
wire [1:0]  gmc_setup_points;
wire [1:0]  gmc_setup_accuracy;
wire [11:0] gmc_setup_width;
wire [11:0] gmc_setup_height;
wire [47:0] gmc_setup_du;
wire [47:0] gmc_setup_dv;

wire        cbp_valid;
wire        cbp_ready;
wire [5:0]  cbp_data;
wire        parser_idle;

tmc_cmd_parser u_cmd_parser (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .vec_valid           (vec_valid),
    .vec_ready           (vec_ready),
    .vec_header          (vec_header),
    .vec_last            (vec_last),
    .vec_used            (vec_used),
    .vec_whole           (vec_whole),
    .vec_s               (vec_s),
    .vec_index           (vec_index),
    .vec_motion          (vec_motion),
    .vec_pic_start       (vec_pic_start),
    .vec_word            (vec_word),
    .vec_standard        (vec_standard),
    .vec_structure       (vec_structure),
    .vec_top_field_first (vec_top_field_first),
    .vec_quarter_sample  (vec_quarter_sample),
    .vec_rounding_type   (vec_rounding_type),
    .vec_second_field    (vec_second_field),
    .vec_p_picture       (vec_p_picture),
    .vec_f_code          (vec_f_code),
    .vec_width           (vec_width),
    .vec_height          (vec_height),
    .decoder_idle        (decoder_idle),
    .gmc_setup_valid     (gmc_setup_valid),
    .gmc_setup_ready     (gmc_setup_ready),
    .gmc_setup_points    (gmc_setup_points),
    .gmc_setup_accuracy  (gmc_setup_accuracy),
    .gmc_setup_width     (gmc_setup_width),
    .gmc_setup_height    (gmc_setup_height),
    .gmc_setup_du        (gmc_setup_du),
    .gmc_setup_dv        (gmc_setup_dv),
    .cbp_valid           (cbp_valid),
    .cbp_ready           (cbp_ready),
    .cbp_data            (cbp_data),
    .cmd_error_event     (cmd_error_event),
    .parser_idle         (parser_idle)
);

wire                  mbd_valid;
wire                  mbd_ready;
wire [`TMC_MBD_W-1:0] mbd_data;

tmc_vector_decoder u_vector_decoder (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .vec_valid           (vec_valid),
    .vec_ready           (vec_ready),
    .vec_header          (vec_header),
    .vec_last            (vec_last),
    .vec_used            (vec_used),
    .vec_whole           (vec_whole),
    .vec_s               (vec_s),
    .vec_index           (vec_index),
    .vec_motion          (vec_motion),
    .vec_pic_start       (vec_pic_start),
    .vec_word            (vec_word),
    .vec_standard        (vec_standard),
    .vec_structure       (vec_structure),
    .vec_top_field_first (vec_top_field_first),
    .vec_quarter_sample  (vec_quarter_sample),
    .vec_rounding_type   (vec_rounding_type),
    .vec_second_field    (vec_second_field),
    .vec_p_picture       (vec_p_picture),
    .vec_f_code          (vec_f_code),
    .vec_width           (vec_width),
    .vec_height          (vec_height),
    .mbd_valid           (mbd_valid),
    .mbd_ready           (mbd_ready),
    .mbd_data            (mbd_data),
    .decoder_idle        (decoder_idle)
);

// ----------------------------------------------------------------------------
// Fetch generator and GMC warp
// ----------------------------------------------------------------------------
wire [15:0]                 slot_busy;
wire [15:0]                 slot_ready;
wire                        win_open_valid;
wire [`TMC_WIN_W_BITS-1:0]  win_open_data;
wire                        job_valid;
wire                        job_ready;
wire [`TMC_JOB_W-1:0]       job_data;
wire                        mb_done;
wire                        gmc_mb_valid;
wire                        gmc_mb_ready;
wire [7:0]                  gmc_mb_x;
wire [7:0]                  gmc_mb_y;
wire                        gseg_valid;
wire                        gseg_ready;
wire [51:0]                 gseg_data;
wire                        fetch_holds_mb;
wire                        fetch_idle;
wire                        gpos_valid;
wire                        gpos_ready;
wire [34*LANES-1:0]         gpos_data;
wire                        warp_idle;

tmc_fetch_gen u_fetch_gen (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .inst_id          (inst_id),
    .cfg_valid        (cfg_valid),
    .cfg_return_quiet (cfg_return_quiet),
    .mbd_valid        (mbd_valid),
    .mbd_ready        (mbd_ready),
    .mbd_data         (mbd_data),
    .slot_busy        (slot_busy),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .win_open_valid   (win_open_valid),
    .win_open_data    (win_open_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_data         (job_data),
    .mb_done          (mb_done),
    .gmc_mb_valid     (gmc_mb_valid),
    .gmc_mb_ready     (gmc_mb_ready),
    .gmc_mb_x         (gmc_mb_x),
    .gmc_mb_y         (gmc_mb_y),
    .gseg_valid       (gseg_valid),
    .gseg_ready       (gseg_ready),
    .gseg_data        (gseg_data),
    .fetch_holds_mb   (fetch_holds_mb),
    .fetch_idle       (fetch_idle)
);

tmc_gmc_warp u_gmc_warp (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .gmc_setup_valid    (gmc_setup_valid),
    .gmc_setup_ready    (gmc_setup_ready),
    .gmc_setup_points   (gmc_setup_points),
    .gmc_setup_accuracy (gmc_setup_accuracy),
    .gmc_setup_width    (gmc_setup_width),
    .gmc_setup_height   (gmc_setup_height),
    .gmc_setup_du       (gmc_setup_du),
    .gmc_setup_dv       (gmc_setup_dv),
    .gmc_mb_valid       (gmc_mb_valid),
    .gmc_mb_ready       (gmc_mb_ready),
    .gmc_mb_x           (gmc_mb_x),
    .gmc_mb_y           (gmc_mb_y),
    .gseg_valid         (gseg_valid),
    .gseg_ready         (gseg_ready),
    .gseg_data          (gseg_data),
    .fetch_holds_mb     (fetch_holds_mb),
    .gpos_valid         (gpos_valid),
    .gpos_ready         (gpos_ready),
    .gpos_data          (gpos_data),
    .warp_idle          (warp_idle)
);

// ----------------------------------------------------------------------------
// Return capture and window memories
// ----------------------------------------------------------------------------
wire [5:0]   win_wen;
wire [41:0]  win_waddr;
wire [383:0] win_wdata;
wire [5:0]   win_ren;
wire [41:0]  win_raddr;
wire [383:0] win_rdata;
wire         slot_release_valid;
wire [3:0]   slot_release_slot;
wire         capture_idle;

tmc_ref_capture u_ref_capture (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .inst_id            (inst_id),
    .ref_in_valid       (ref_in_valid),
    .ref_in_tag         (ref_in_tag),
    .ref_in_data        (ref_in_data),
    .ref_out_valid      (ref_out_valid),
    .ref_out_tag        (ref_out_tag),
    .ref_out_data       (ref_out_data),
    .win_open_valid     (win_open_valid),
    .win_open_data      (win_open_data),
    .slot_release_valid (slot_release_valid),
    .slot_release_slot  (slot_release_slot),
    .slot_busy          (slot_busy),
    .slot_ready         (slot_ready),
    .win_wen            (win_wen),
    .win_waddr          (win_waddr),
    .win_wdata          (win_wdata),
    .drop_count         (drop_count),
    .stale_count        (stale_count),
    .drop_event         (drop_event),
    .stale_event        (stale_event),
    .capture_idle       (capture_idle)
);

tmc_sram_1r1w u_sram_luma_fwd_top (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (win_ren[0]),
    .read_address  (win_raddr[6:0]),
    .read_data     (win_rdata[63:0]),
    .write_enable  (win_wen[0]),
    .write_address (win_waddr[6:0]),
    .write_data    (win_wdata[63:0])
);

tmc_sram_1r1w u_sram_luma_fwd_bot (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (win_ren[1]),
    .read_address  (win_raddr[13:7]),
    .read_data     (win_rdata[127:64]),
    .write_enable  (win_wen[1]),
    .write_address (win_waddr[13:7]),
    .write_data    (win_wdata[127:64])
);

tmc_sram_1r1w u_sram_luma_bwd_top (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (win_ren[2]),
    .read_address  (win_raddr[20:14]),
    .read_data     (win_rdata[191:128]),
    .write_enable  (win_wen[2]),
    .write_address (win_waddr[20:14]),
    .write_data    (win_wdata[191:128])
);

tmc_sram_1r1w u_sram_luma_bwd_bot (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (win_ren[3]),
    .read_address  (win_raddr[27:21]),
    .read_data     (win_rdata[255:192]),
    .write_enable  (win_wen[3]),
    .write_address (win_waddr[27:21]),
    .write_data    (win_wdata[255:192])
);

tmc_sram_1r1w u_sram_chroma_fwd (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (win_ren[4]),
    .read_address  (win_raddr[34:28]),
    .read_data     (win_rdata[319:256]),
    .write_enable  (win_wen[4]),
    .write_address (win_waddr[34:28]),
    .write_data    (win_wdata[319:256])
);

tmc_sram_1r1w u_sram_chroma_bwd (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (win_ren[5]),
    .read_address  (win_raddr[41:35]),
    .read_data     (win_rdata[383:320]),
    .write_enable  (win_wen[5]),
    .write_address (win_waddr[41:35]),
    .write_data    (win_wdata[383:320])
);

// ----------------------------------------------------------------------------
// Row fetch and lanes
// ----------------------------------------------------------------------------
wire                  prd_valid;
wire                  prd_ready;
wire [`TMC_PRD_W-1:0] prd_data;
wire                  rowfetch_idle;

tmc_row_fetch #(
    .LANES (LANES)
) u_row_fetch (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .win_open_valid     (win_open_valid),
    .win_open_data      (win_open_data),
    .slot_ready         (slot_ready),
    .slot_release_valid (slot_release_valid),
    .slot_release_slot  (slot_release_slot),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_data           (job_data),
    .gpos_valid         (gpos_valid),
    .gpos_ready         (gpos_ready),
    .gpos_data          (gpos_data),
    .win_ren            (win_ren),
    .win_raddr          (win_raddr),
    .win_rdata          (win_rdata),
    .prd_valid          (prd_valid),
    .prd_ready          (prd_ready),
    .prd_data           (prd_data),
    .rowfetch_idle      (rowfetch_idle)
);

// ----------------------------------------------------------------------------
// Residuals and reconstruction
// ----------------------------------------------------------------------------
wire [1:0]   res_wen;
wire [13:0]  res_waddr;
wire [127:0] res_wdata;
wire [1:0]   res_ren;
wire [13:0]  res_raddr;
wire [127:0] res_rdata;
wire         resid_mb_ready;
wire         resid_read_valid;
wire [2:0]   resid_read_block;
wire [2:0]   resid_read_row;
wire [127:0] resid_read_data;
wire         resid_release;
wire         resid_idle;
wire         recon_idle;

tmc_resid_buf u_resid_buf (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .cbp_valid        (cbp_valid),
    .cbp_ready        (cbp_ready),
    .cbp_data         (cbp_data),
    .res_wen          (res_wen),
    .res_waddr        (res_waddr),
    .res_wdata        (res_wdata),
    .res_ren          (res_ren),
    .res_raddr        (res_raddr),
    .res_rdata        (res_rdata),
    .resid_mb_ready   (resid_mb_ready),
    .resid_read_valid (resid_read_valid),
    .resid_read_block (resid_read_block),
    .resid_read_row   (resid_read_row),
    .resid_read_data  (resid_read_data),
    .resid_release    (resid_release),
    .resid_idle       (resid_idle)
);

tmc_sram_1r1w u_sram_resid_0 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (res_ren[0]),
    .read_address  (res_raddr[6:0]),
    .read_data     (res_rdata[63:0]),
    .write_enable  (res_wen[0]),
    .write_address (res_waddr[6:0]),
    .write_data    (res_wdata[63:0])
);

tmc_sram_1r1w u_sram_resid_1 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (res_ren[1]),
    .read_address  (res_raddr[13:7]),
    .read_data     (res_rdata[127:64]),
    .write_enable  (res_wen[1]),
    .write_address (res_waddr[13:7]),
    .write_data    (res_wdata[127:64])
);

tmc_recon u_recon (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .prd_valid        (prd_valid),
    .prd_ready        (prd_ready),
    .prd_data         (prd_data),
    .resid_mb_ready   (resid_mb_ready),
    .resid_read_valid (resid_read_valid),
    .resid_read_block (resid_read_block),
    .resid_read_row   (resid_read_row),
    .resid_read_data  (resid_read_data),
    .resid_release    (resid_release),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .mb_done          (mb_done),
    .mb_count         (mb_count),
    .recon_idle       (recon_idle)
);

// ----------------------------------------------------------------------------
// Core idle
// ----------------------------------------------------------------------------
assign core_idle = parser_idle
                 & decoder_idle
                 & fetch_idle
                 & warp_idle
                 & capture_idle
                 & rowfetch_idle
                 & resid_idle
                 & recon_idle;

endmodule

`default_nettype wire
