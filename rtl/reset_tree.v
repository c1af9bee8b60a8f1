// ---------------------------------------------------------------------------
// reset_tree.v : reset synchronizers, distribution and bypasses
// ---------------------------------------------------------------------------

module reset_tree (
    input  wire       clk,
    input  wire       aclk,
    input  wire       rst_n,
    input  wire       aresetn,
    input  wire       test_mode,
    output wire [3:0] tile_rst_n,
    output wire       core_rst_n,
    output wire       axi_rst_n,
    output wire       core_reset_seen
);

    wire       core_sync_n;
    wire       core_seen_n;
    wire       axi_sync_n;
    reg        spread_n;
    reg  [3:0] tile_branch_n;
    reg        top_branch_n;

    // Synchronizers
    reset_sync u_core_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (core_sync_n)
    );

    reset_sync u_core_seen_sync (
        .clk        (aclk),
        .rst_n      (rst_n),
        .sync_rst_n (core_seen_n)
    );

    reset_sync u_axi_sync (
        .clk        (aclk),
        .rst_n      (aresetn),
        .sync_rst_n (axi_sync_n)
    );

    assign core_reset_seen = ~core_seen_n;

    // Distribution, two stages to every destination
    // The second stage is one register per destination so that each can sit near
    // its tile. They must not be merged in synthesis.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spread_n      <= 1'b0;
            tile_branch_n <= 4'b0000;
            top_branch_n  <= 1'b0;
        end else begin
            spread_n      <= core_sync_n;
            tile_branch_n <= {4{spread_n}};
            top_branch_n  <= spread_n;
        end
    end

    // Test-mode bypasses
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : tile_reset
            reset_bypass u_bypass (
                .test_mode  (test_mode),
                .pin_rst_n  (rst_n),
                .tree_rst_n (tile_branch_n[k]),
                .rst_n      (tile_rst_n[k])
            );
        end
    endgenerate

    reset_bypass u_core_bypass (
        .test_mode  (test_mode),
        .pin_rst_n  (rst_n),
        .tree_rst_n (top_branch_n),
        .rst_n      (core_rst_n)
    );

    reset_bypass u_axi_bypass (
        .test_mode  (test_mode),
        .pin_rst_n  (aresetn),
        .tree_rst_n (axi_sync_n),
        .rst_n      (axi_rst_n)
    );

endmodule
