module reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    wire synchronized;

    // The pin is sampled as data, for its fall as well as its rise, so that
    // everything driven from the output changes only on a clock edge.
    sync_cell u_sync (
        .clk (clk),
        .d   (rst_pin_n),
        .q   (synchronized)
    );

    // in scan mode the tester drives the reset directly
    assign rst_sync_n = scan_mode ? rst_pin_n : synchronized;

endmodule
