// ======================================================================
// scripts/supply_trial/chip.v
// Wrapper chip around one engine
// ======================================================================

module tubeworm_chip (
    input  wire cross_north,
    output wire cross_south
);

    tubeworm_kf u_engine ();

    assign cross_south = cross_north;

endmodule
