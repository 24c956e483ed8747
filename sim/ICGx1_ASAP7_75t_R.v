// ============================================================================
// ICGx1_ASAP7_75t_R.v  Behavioural model of the integrated clock gate
// ============================================================================

`default_nettype none

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // Latch transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

`default_nettype wire
