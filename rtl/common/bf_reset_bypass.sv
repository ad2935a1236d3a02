// Test bypass of a reset synchronizer on the kit's AND-OR cell:
// rst = test_mode & pin_rst | !test_mode & synced_rst. With test_mode at 0
// the first AND is held at 0, so the reset pin reaches rst in no other way.
module bf_reset_bypass (
    input  logic test_mode,
    input  logic pin_rst,
    input  logic synced_rst,
    output logic rst
);

    logic selected;

    AO22x2_ASAP7_75t_R u_rst_bypass (
        .A1 (test_mode),
        .A2 (pin_rst),
        .B1 (!test_mode),
        .B2 (synced_rst),
        .Y  (selected)
    );

    // The kept cell drives one load, so that synthesis can buffer the
    // reset's fan-out behind it.
    BUFx4_ASAP7_75t_R u_rst_drive (
        .A (selected),
        .Y (rst)
    );

endmodule
