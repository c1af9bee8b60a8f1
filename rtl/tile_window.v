// ---------------------------------------------------------------------------
// tile_window.v : masked window and ring-strip sums of one lane
// ---------------------------------------------------------------------------

module tile_window (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         tap_valid,
    input  wire         first_write,
    input  wire         second_write,
    input  wire         late_write,
    input  wire         queue_valid,
    input  wire         peak_valid,
    input  wire [194:0] taps,
    input  wire [14:0]  tap_mask,
    output wire [47:0]  queue_3_windows,
    output wire [47:0]  queue_2_windows,
    output wire [61:0]  queue_1_word,
    output wire [47:0]  peak_windows
);

    // ------------------------------------------------------------------------
    // Masked taps
    // ------------------------------------------------------------------------

    wire [194:0] masked;

    genvar j;
    generate
        for (j = 0; j < 15; j = j + 1) begin : tap
            assign masked[13*j +: 13] = taps[13*j +: 13] & {13{tap_mask[j]}};
        end
    endgenerate

    wire [12:0] m0  = masked[12:0];
    wire [12:0] m1  = masked[25:13];
    wire [12:0] m2  = masked[38:26];
    wire [12:0] m3  = masked[51:39];
    wire [12:0] m4  = masked[64:52];
    wire [12:0] m5  = masked[77:65];
    wire [12:0] m6  = masked[90:78];
    wire [12:0] m7  = masked[103:91];
    wire [12:0] m8  = masked[116:104];
    wire [12:0] m9  = masked[129:117];
    wire [12:0] m10 = masked[142:130];
    wire [12:0] m11 = masked[155:143];
    wire [12:0] m12 = masked[168:156];
    wire [12:0] m13 = masked[181:169];
    wire [12:0] m14 = masked[194:182];

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    // Strip sums are at most 4599, so three of them fit in 14 bits
    reg [14:0] middle_low;
    reg [13:0] middle_high;
    reg [13:0] pair_next;
    reg [13:0] pair_centre;
    reg [13:0] pair_previous;
    reg [13:0] strip_high;
    reg [13:0] strip_low;
    reg        next_in_event;
    reg        previous_in_event;

    wire partial_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        middle_low        <= m4 + m5 + m6 + m7;
        middle_high       <= m8 + m9 + m10;
        pair_next         <= m2 + m3;
        pair_centre       <= m3 + m11;
        pair_previous     <= m11 + m12;
        strip_high        <= m0 + m1 + m2;
        strip_low         <= m12 + m13 + m14;
        next_in_event     <= tap_mask[6];
        previous_in_event <= tap_mask[8];
    end

    // ------------------------------------------------------------------------
    // Windows at rings c+1, c and c-1, smaller ring strip
    // ------------------------------------------------------------------------

    // A window whose ring lies outside the centre's event reads as zero
    wire [15:0] window_next     = (middle_low + middle_high + pair_next) & {16{next_in_event}};
    wire [15:0] window_centre   = middle_low + middle_high + pair_centre;
    wire [15:0] window_previous = (middle_low + middle_high + pair_previous) & {16{previous_in_event}};
    wire [13:0] strip_minimum   = (strip_low < strip_high) ? strip_low : strip_high;

    wire [61:0] window_word = {strip_minimum, window_previous, window_centre, window_next};

    // ------------------------------------------------------------------------
    // Window queue
    // ------------------------------------------------------------------------

    // Groups leave the sums in the order 3, 0, 1, 2 and meet the local
    // maximum in the order 0, 3, 1, 2. Each enters the queue at the place
    // that brings it to peak_windows in its own cycle: group 3 at queue_3,
    // group 0 at queue_1, groups 1 and 2 at queue_2.
    reg  [61:0] queue_3;
    reg  [61:0] queue_2;
    reg  [61:0] queue_1;
    reg  [47:0] peak;

    wire queue_3_clk;
    wire queue_clk;
    wire peak_clk;

    clock_gate u_queue_3_gate (
        .clk         (clk),
        .enable      (first_write),
        .test_enable (scan_en),
        .gated_clk   (queue_3_clk)
    );

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_valid),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (peak_valid),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    always @(posedge queue_3_clk) begin
        queue_3 <= window_word;
    end

    always @(posedge queue_clk) begin
        queue_2 <= late_write ? window_word : queue_3;
        queue_1 <= second_write ? window_word : queue_2;
    end

    always @(posedge peak_clk) begin
        peak <= queue_1[47:0];
    end

    assign queue_3_windows = queue_3[47:0];
    assign queue_2_windows = queue_2[47:0];
    assign queue_1_word    = queue_1;
    assign peak_windows    = peak;

endmodule
