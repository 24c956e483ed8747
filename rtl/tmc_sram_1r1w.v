// ============================================================================
// tmc_sram_1r1w.v  128x64 1R1W SRAM with gated port clocks
// ============================================================================

`default_nettype none

module tmc_sram_1r1w (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data
);

    wire read_clk;
    wire write_clk;

    // Port clocks
    tmc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    tmc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Whole-word writes only, so the bit mask is tied high
    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule

`default_nettype wire
