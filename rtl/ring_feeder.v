// ---------------------------------------------------------------------------
// ring_feeder.v : sector buffer and feed registers of one tile
// ---------------------------------------------------------------------------

module ring_feeder #(
    parameter SECTOR = 0
) (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         beat_valid,
    input  wire [143:0] beat_data,
    input  wire [1:0]   beat_index,
    input  wire         beat_set,
    input  wire         slot_first,
    input  wire         slot_valid,
    input  wire [1:0]   slot_group,
    input  wire         slot_empty,
    input  wire [2:0]   slot_hold,
    input  wire [5:0]   slot_eta,
    input  wire         slot_tag,
    input  wire         slot_set,
    output reg          feed_valid,
    output reg          feed_first,
    output reg          feed_empty,
    output reg  [2:0]   feed_hold,
    output reg  [5:0]   feed_eta,
    output reg          feed_tag,
    output reg  [35:0]  feed_towers
);

    reg [143:0] sector_0;
    reg [143:0] sector_1;

    // Sector buffers, one per buffer set
    wire own_beat = beat_valid & (beat_index == SECTOR);

    always @(posedge clk) begin
        if (own_beat & ~beat_set)
            sector_0 <= beat_data;
        if (own_beat & beat_set)
            sector_1 <= beat_data;
    end

    // Group select
    wire [143:0] sector = slot_set ? sector_1 : sector_0;
    wire [35:0]  group  = sector[36 * slot_group +: 36];

    // Feed registers
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            feed_valid <= 1'b0;
            feed_first <= 1'b0;
            feed_empty <= 1'b0;
            feed_hold  <= 3'd0;
            feed_eta   <= 6'd0;
            feed_tag   <= 1'b0;
        end else begin
            feed_valid <= slot_valid;
            feed_first <= slot_first;
            feed_empty <= slot_empty;
            feed_hold  <= slot_hold;
            feed_eta   <= slot_eta;
            feed_tag   <= slot_tag;
        end
    end

    always @(posedge clk) begin
        feed_towers <= (slot_valid & ~slot_empty) ? group : 36'd0;
    end

endmodule
