module wrp_clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gated_clk
);

    sky130_fd_sc_hd__sdlclkp_4 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule
