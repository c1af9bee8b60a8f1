// ---------------------------------------------------------------------------
// jet_tile.v : sliding-window tile, strip sums to raw jets
// ---------------------------------------------------------------------------

module jet_tile #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [1:0]           tile_id,
    input  wire                 scan_en,
    input  wire [3:0]           scan_in,
    output wire [3:0]           scan_out,

    input  wire                 feed_valid,
    input  wire                 feed_first,
    input  wire                 feed_empty,
    input  wire [2:0]           feed_hold,
    input  wire [5:0]           feed_eta,
    input  wire                 feed_tag,
    input  wire [9*LANES-1:0]   feed_towers,

    output wire                 raw_start,
    output wire [5:0]           raw_eta,
    output wire [1:0]           raw_valid,
    output wire [23:0]          raw_et,
    output wire [9:0]           raw_phi,

    input  wire [47:0]          west_in,
    output wire [47:0]          west_out,
    input  wire [47:0]          east_in,
    output wire [47:0]          east_out,
    input  wire [47:0]          eastward_in,
    output wire [47:0]          eastward_out,
    input  wire [47:0]          westward_in,
    output wire [47:0]          westward_out
);

    // Every width below is for four lanes. An undefined module stops
    // elaboration in every tool, where Verilator treats $error as a warning.
    generate
        if (LANES != 4) begin : lanes_check
            jet_tile_supports_only_four_lanes unsupported_lanes ();
        end
    endgenerate

    // Chains are stitched by the flow
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [9*LANES-1:0] in_towers;
    reg               slot_empty;
    reg [2:0]         slot_hold;
    reg [5:0]         slot_eta;
    reg               slot_tag;

    // first_at[k] and valid_at[k] are high k cycles after the pins showed them
    reg [10:1]        first_at;
    reg [10:1]        valid_at;

    always @(posedge clk) begin
        in_towers <= feed_towers;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_at <= 10'd0;
            valid_at <= 10'd0;
        end else begin
            first_at <= {first_at[9:1], feed_first};
            valid_at <= {valid_at[9:1], feed_valid};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_empty <= 1'b1;
            slot_hold  <= 3'd0;
            slot_eta   <= 6'd0;
            slot_tag   <= 1'b0;
        end else if (feed_first) begin
            slot_empty <= feed_empty;
            slot_hold  <= feed_hold;
            slot_eta   <= feed_eta;
            slot_tag   <= feed_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Capture registers and lane selection
    // ------------------------------------------------------------------------

    reg  [47:0] west_capture;
    reg  [47:0] east_capture;
    reg  [47:0] westward_capture;
    reg  [47:0] eastward_capture;

    always @(posedge clk) begin
        west_capture     <= west_in;
        east_capture     <= east_in;
        westward_capture <= westward_in;
        eastward_capture <= eastward_in;
    end

    // The end tiles take the wrap lanes in place of the unconnected neighbour
    wire        west_end  = (tile_id == 2'd0);
    wire        east_end  = (tile_id == 2'd3);
    wire [47:0] west_word = west_end ? westward_capture : west_capture;
    wire [47:0] east_word = east_end ? eastward_capture : east_capture;

    // ------------------------------------------------------------------------
    // Strip sums
    // ------------------------------------------------------------------------

    wire [9*LANES-1:0]  halo_towers;
    wire [13*LANES-1:0] strip_sums;

    tile_strip u_strip (
        .clk         (clk),
        .rst_n       (rst_n),
        .slot_start  (first_at[1]),
        .in_towers   (in_towers),
        .west_halo   (west_word[35:0]),
        .east_halo   (east_word[35:0]),
        .halo_towers (halo_towers),
        .strip_sums  (strip_sums)
    );

    // ------------------------------------------------------------------------
    // Strip history
    // ------------------------------------------------------------------------

    wire [15*13*LANES-1:0] taps;
    wire [14:0]            tap_mask;
    wire                   centre_real;
    wire [5:0]             centre_eta;

    tile_history u_history (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tap_valid   (valid_at[6]),
        .meta_load   (first_at[4]),
        .mask_load   (first_at[5]),
        .slot_empty  (slot_empty),
        .slot_hold   (slot_hold),
        .slot_eta    (slot_eta),
        .slot_tag    (slot_tag),
        .strip_sums  (strip_sums),
        .taps        (taps),
        .tap_mask    (tap_mask),
        .centre_real (centre_real),
        .centre_eta  (centre_eta)
    );

    // ------------------------------------------------------------------------
    // Window sums, one unit per lane
    // ------------------------------------------------------------------------

    wire [48*LANES-1:0] queue_3_windows;
    wire [48*LANES-1:0] queue_2_windows;
    wire [62*LANES-1:0] queue_1_words;
    wire [48*LANES-1:0] peak_windows;

    // Groups 1 and 2 enter the window queue in the same place
    wire late_write = first_at[9] | first_at[10];

    genvar l;
    genvar j;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire [194:0] lane_taps;

            for (j = 0; j < 15; j = j + 1) begin : tap
                assign lane_taps[13*j +: 13] = taps[13*LANES*j + 13*l +: 13];
            end

            tile_window u_window (
                .clk             (clk),
                .scan_en         (scan_en),
                .tap_valid       (valid_at[6]),
                .first_write     (first_at[7]),
                .second_write    (first_at[8]),
                .late_write      (late_write),
                .queue_valid     (valid_at[8]),
                .peak_valid      (valid_at[9]),
                .taps            (lane_taps),
                .tap_mask        (tap_mask),
                .queue_3_windows (queue_3_windows[48*l +: 48]),
                .queue_2_windows (queue_2_windows[48*l +: 48]),
                .queue_1_word    (queue_1_words[62*l +: 62]),
                .peak_windows    (peak_windows[48*l +: 48])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Local maximum and raw ET
    // ------------------------------------------------------------------------

    tile_peak u_peak (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .tile_id         (tile_id),
        .slot_start      (first_at[1]),
        .output_load     (first_at[9]),
        .start_load      (first_at[10]),
        .raw_active      (valid_at[9]),
        .output_active   (valid_at[10]),
        .centre_real     (centre_real),
        .centre_eta      (centre_eta),
        .queue_2_windows (queue_2_windows),
        .queue_1_words   (queue_1_words),
        .peak_windows    (peak_windows),
        .west_window     (west_word),
        .east_window     (east_word),
        .raw_start       (raw_start),
        .raw_eta         (raw_eta),
        .raw_valid       (raw_valid),
        .raw_et          (raw_et),
        .raw_phi         (raw_phi)
    );

    // ------------------------------------------------------------------------
    // Launch registers
    // ------------------------------------------------------------------------

    // Column 0 of group 0 goes west, column 15 of group 3 goes east
    wire [47:0] west_edge_window = queue_1_words[47:0];
    wire [47:0] east_edge_window = queue_3_windows[48*(LANES-1) +: 48];

    // Halo and window share the word on different slot phases. Each word is
    // on the pins for one cycle, and the neighbour uses it straight from its
    // capture register.
    wire [47:0] west_next = ({48{first_at[2]}} & {12'd0, halo_towers})
                          | ({48{first_at[9]}} & west_edge_window);
    wire [47:0] east_next = ({48{first_at[3]}} & {12'd0, halo_towers})
                          | ({48{first_at[8]}} & east_edge_window);

    reg  [47:0] west_launch;
    reg  [47:0] east_launch;
    reg  [47:0] westward_launch;
    reg  [47:0] eastward_launch;

    // A lane launch register sits at the far edge and works only in its end
    // tile, so it stays at 0 elsewhere and is never merged with its partner

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_launch     <= 48'd0;
            east_launch     <= 48'd0;
            westward_launch <= 48'd0;
            eastward_launch <= 48'd0;
        end else begin
            west_launch     <= west_next;
            east_launch     <= east_next;
            westward_launch <= east_next & {48{east_end}};
            eastward_launch <= west_next & {48{west_end}};
        end
    end

    assign west_out = west_launch;
    assign east_out = east_launch;

    // Wrap feedthrough
    assign westward_out = east_end ? westward_launch : westward_in;
    assign eastward_out = west_end ? eastward_launch : eastward_in;

endmodule
