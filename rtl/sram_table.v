// ---------------------------------------------------------------------------
// sram_table.v : calibration table SRAM, 256 x 16
// ---------------------------------------------------------------------------

module sram_table (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [7:0]  addr,
    input  wire [15:0] write_data,
    input  wire [15:0] write_mask,
    output wire [15:0] read_data
);

    // BIST port held off, delay select tied high as the macro requires
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

endmodule
