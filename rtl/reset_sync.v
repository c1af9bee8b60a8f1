// ---------------------------------------------------------------------------
// reset_sync.v : two-stage reset synchronizer
// ---------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire sync_rst_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign sync_rst_n = second_stage;

endmodule
