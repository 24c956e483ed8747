// ============================================================================
// tmc_metal_tie.v  Metal-programmable constant bit from a tie pair
// ============================================================================

`default_nettype none

module tmc_metal_tie #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    wire high;
    wire low;

    // Both cells are kept, so a metal-only change can move the bit's net
    // from one output to the other.
    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
        .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
        .L (low)
    );

    assign value = VALUE ? high : low;

endmodule

`default_nettype wire
