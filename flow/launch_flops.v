// ---------------------------------------------------------------------------
// launch_flops.v : Yosys map of far-edge launch registers to kit flops
// ---------------------------------------------------------------------------

module \$_DFF_PN0_ (
    input  D,
    input  C,
    input  R,
    output Q
);
    sg13g2_dfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .Q(Q));
endmodule

module \$_DFF_P_ (
    input  D,
    input  C,
    output Q
);
    sg13g2_dfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(1'b1), .Q(Q));
endmodule
