// ============================================================================
// TIELOx1_ASAP7_75t_R.v  Behavioural model of the tie-low cell
// ============================================================================

`default_nettype none

module TIELOx1_ASAP7_75t_R (
    output wire L
);

    assign L = 1'b0;

endmodule

`default_nettype wire
