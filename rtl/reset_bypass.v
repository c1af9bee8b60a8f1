// ---------------------------------------------------------------------------
// reset_bypass.v : test-mode reset bypass from the pin
// ---------------------------------------------------------------------------

module reset_bypass (
    input  wire test_mode,
    input  wire pin_rst_n,
    input  wire tree_rst_n,
    output wire rst_n
);

    assign rst_n = test_mode ? pin_rst_n : tree_rst_n;

endmodule
