// ---------------------------------------------------------------------------
// tile_history.v : strip history shift line and ring metadata
// ---------------------------------------------------------------------------

module tile_history (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tap_valid,
    input  wire         meta_load,
    input  wire         mask_load,
    input  wire         slot_empty,
    input  wire [2:0]   slot_hold,
    input  wire [5:0]   slot_eta,
    input  wire         slot_tag,
    input  wire [51:0]  strip_sums,
    output wire [779:0] taps,
    output reg  [14:0]  tap_mask,
    output reg          centre_real,
    output reg  [5:0]   centre_eta
);

    // ------------------------------------------------------------------------
    // Shift line
    // ------------------------------------------------------------------------

    // A stage holds one ring as four groups and advances one group a cycle.
    // In a drain with hold k the stages below k keep their rings, and stage k
    // fills with copies of the group that stage k-1 holds. Its metadata marks
    // it empty, so it is never summed and needs no zeros.
    reg  [5:0]   keep_stage;
    wire [13:0]  stage_shift = {{8{tap_valid}}, {6{tap_valid}} & ~keep_stage};
    wire [727:0] stage_output;
    wire [727:0] stage_input = {stage_output[675:0], strip_sums};

    genvar j;
    generate
        for (j = 0; j < 14; j = j + 1) begin : stage
            wire        stage_clk;
            reg [207:0] entries;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_shift[j]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                entries <= {entries[155:0], stage_input[52*j +: 52]};
            end

            assign stage_output[52*j +: 52] = entries[207:156];
        end
    endgenerate

    // Tap 0 is the entering ring, tap j the oldest group of stage j-1
    assign taps = {stage_output, strip_sums};

    // ------------------------------------------------------------------------
    // Metadata
    // ------------------------------------------------------------------------

    // Updated once a slot, before the slot's taps, so entry j describes tap j
    // and entry 7 the centre. In a drain, taps 1 to k show held stages of the
    // next event, which are masked whatever the entries say. Entry 14 keeps
    // only the ring that leaves stage 13, for the mask of tap 14.
    reg  [14:0] meta_empty;
    reg  [14:0] meta_tag;
    reg  [47:0] meta_eta;
    reg  [2:0]  hold_copy;

    // A drain with hold k keeps entries below k and writes the slot at k
    wire [14:0] below_hold = (15'd1 << slot_hold) - 15'd1;
    wire [14:0] at_hold    = 15'd1 << slot_hold;
    wire [14:0] above_hold = ~(below_hold | at_hold);

    wire [14:0] next_empty = (below_hold & meta_empty)
                           | (at_hold & {15{slot_empty}})
                           | (above_hold & {meta_empty[13:0], 1'b1});
    wire [14:0] next_tag   = (below_hold & meta_tag)
                           | (at_hold & {15{slot_tag}})
                           | (above_hold & {meta_tag[13:0], 1'b0});

    wire [47:0] shifted_eta = {meta_eta[41:0], 6'd0};
    reg  [47:0] next_eta;
    integer     e;

    always @(*) begin
        for (e = 0; e < 8; e = e + 1) begin
            if (below_hold[e])
                next_eta[6*e +: 6] = meta_eta[6*e +: 6];
            else if (at_hold[e])
                next_eta[6*e +: 6] = slot_eta;
            else
                next_eta[6*e +: 6] = shifted_eta[6*e +: 6];
        end
    end

    wire meta_clk;

    clock_gate u_meta_gate (
        .clk         (clk),
        .enable      (meta_load),
        .test_enable (scan_en),
        .gated_clk   (meta_clk)
    );

    always @(posedge meta_clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_empty <= 15'h7fff;
            meta_tag   <= 15'd0;
            meta_eta   <= 48'd0;
            hold_copy  <= 3'd0;
        end else begin
            meta_empty <= next_empty;
            meta_tag   <= next_tag;
            meta_eta   <= next_eta;
            hold_copy  <= slot_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Masks for the slot
    // ------------------------------------------------------------------------

    // Only entries of the centre's event that are not empty are summed
    wire [14:0] same_event = ~meta_empty & ~(meta_tag ^ {15{meta_tag[7]}});

    wire [5:0] below_hold_copy = (6'd1 << hold_copy) - 6'd1;
    wire       mask_clk;

    clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_load),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
    );

    always @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_mask    <= 15'd0;
            centre_real <= 1'b0;
            centre_eta  <= 6'd0;
            keep_stage  <= 6'd0;
        end else begin
            tap_mask    <= same_event;
            centre_real <= ~meta_empty[7];
            centre_eta  <= meta_eta[47:42];
            keep_stage  <= below_hold_copy;
        end
    end

endmodule
