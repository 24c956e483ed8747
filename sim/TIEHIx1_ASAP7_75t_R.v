// ============================================================================
// TIEHIx1_ASAP7_75t_R.v  Behavioural model of the tie-high cell
// ============================================================================

`default_nettype none

module TIEHIx1_ASAP7_75t_R (
    output wire H
);

    assign H = 1'b1;

endmodule

`default_nettype wire
