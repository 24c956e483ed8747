// ============================================================================
// tmc_reset_sync.v  Reset synchronizer with scan bypass
// ============================================================================

`default_nettype none

module tmc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg stage_first;
    reg stage_second;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // In scan mode the raw reset is passed through so that the tester controls it
    assign rst_out_n = scan_mode ? rst_in_n : stage_second;

endmodule

`default_nettype wire
