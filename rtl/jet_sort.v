// ---------------------------------------------------------------------------
// jet_sort.v : bitonic sort of a ring's jets to its top eight
// ---------------------------------------------------------------------------

module jet_sort (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         batch_start,
    input  wire [5:0]   batch_eta,
    input  wire [7:0]   batch_valid,
    input  wire [127:0] batch_et,
    input  wire [47:0]  batch_phi,

    output reg          ring_valid,
    output wire [5:0]   ring_eta,
    output wire [7:0]   ring_valid_bits,
    output wire [127:0] ring_et,
    output wire [47:0]  ring_phi
);

    // Records are {valid, et, phi}, 23 bits, record i at [23i+22:23i]
    wire [183:0] batch_records;

    reg  [183:0] capture_records;
    reg  [183:0] sort1_records;
    reg  [183:0] sort2_records;
    reg  [183:0] sort3_records;
    reg  [183:0] pair_records;
    reg  [183:0] merge1_records;
    reg  [183:0] merge2_records;
    reg  [183:0] half_records;
    reg  [183:0] final1_records;
    reg  [183:0] final2_records;

    reg  [5:0]   capture_eta;
    reg  [5:0]   sort1_eta;
    reg  [5:0]   sort2_eta;
    reg  [5:0]   sort3_eta;
    reg  [5:0]   merge1_eta;
    reg  [5:0]   merge2_eta;
    reg  [5:0]   final1_eta;
    reg  [5:0]   final2_eta;

    reg          capture_present;
    reg  [1:0]   capture_index;
    reg          sort1_present;
    reg  [1:0]   sort1_index;
    reg          sort2_present;
    reg  [1:0]   sort2_index;
    reg          sort3_present;
    reg  [1:0]   sort3_index;
    reg          merge1_present;
    reg          merge1_upper;
    reg          merge2_present;
    reg          merge2_upper;
    reg          final1_present;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : record
            assign batch_records[23*i +: 23] = {batch_valid[i], batch_et[16*i +: 16], batch_phi[6*i +: 6]};
            assign ring_valid_bits[i]        = final2_records[23*i + 22];
            assign ring_et[16*i +: 16]       = final2_records[23*i + 6 +: 16];
            assign ring_phi[6*i +: 6]        = final2_records[23*i +: 6];
        end
    endgenerate

    assign ring_eta = final2_eta;

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    // Batches 0 to 3 of a ring follow batch_start on consecutive cycles.
    // Batches 0 and 2 wait in the pair register for batches 1 and 3, and the
    // top eight of batches 0 and 1 wait in the half register for those of 2 and 3.
    wire capture_load = batch_start | capture_present & (capture_index != 2'd3);
    wire pair_load    = sort3_present & ~sort3_index[0];
    wire merge1_load  = sort3_present & sort3_index[0];
    wire half_load    = merge2_present & ~merge2_upper;
    wire final1_load  = merge2_present & merge2_upper;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_present <= 1'b0;
            capture_index   <= 2'd0;
            sort1_present   <= 1'b0;
            sort1_index     <= 2'd0;
            sort2_present   <= 1'b0;
            sort2_index     <= 2'd0;
            sort3_present   <= 1'b0;
            sort3_index     <= 2'd0;
            merge1_present  <= 1'b0;
            merge1_upper    <= 1'b0;
            merge2_present  <= 1'b0;
            merge2_upper    <= 1'b0;
            final1_present  <= 1'b0;
            ring_valid      <= 1'b0;
        end else begin
            capture_present <= capture_load;
            capture_index   <= batch_start ? 2'd0 : capture_index + 2'd1;
            sort1_present   <= capture_present;
            sort1_index     <= capture_index;
            sort2_present   <= sort1_present;
            sort2_index     <= sort1_index;
            sort3_present   <= sort2_present;
            sort3_index     <= sort2_index;
            merge1_present  <= merge1_load;
            merge1_upper    <= sort3_index[1];
            merge2_present  <= merge1_present;
            merge2_upper    <= merge1_upper;
            final1_present  <= final1_load;
            ring_valid      <= final1_present;
        end
    end

    // ------------------------------------------------------------------------
    // Stage clock gates
    // ------------------------------------------------------------------------

    wire capture_clk;
    wire sort1_clk;
    wire sort2_clk;
    wire sort3_clk;
    wire pair_clk;
    wire merge1_clk;
    wire merge2_clk;
    wire half_clk;
    wire final1_clk;
    wire final2_clk;

    clock_gate u_capture_gate (.clk(clk), .enable(capture_load),   .test_enable(scan_en), .gated_clk(capture_clk));
    clock_gate u_sort1_gate   (.clk(clk), .enable(capture_present), .test_enable(scan_en), .gated_clk(sort1_clk));
    clock_gate u_sort2_gate   (.clk(clk), .enable(sort1_present),  .test_enable(scan_en), .gated_clk(sort2_clk));
    clock_gate u_sort3_gate   (.clk(clk), .enable(sort2_present),  .test_enable(scan_en), .gated_clk(sort3_clk));
    clock_gate u_pair_gate    (.clk(clk), .enable(pair_load),      .test_enable(scan_en), .gated_clk(pair_clk));
    clock_gate u_merge1_gate  (.clk(clk), .enable(merge1_load),    .test_enable(scan_en), .gated_clk(merge1_clk));
    clock_gate u_merge2_gate  (.clk(clk), .enable(merge1_present), .test_enable(scan_en), .gated_clk(merge2_clk));
    clock_gate u_half_gate    (.clk(clk), .enable(half_load),      .test_enable(scan_en), .gated_clk(half_clk));
    clock_gate u_final1_gate  (.clk(clk), .enable(final1_load),    .test_enable(scan_en), .gated_clk(final1_clk));
    clock_gate u_final2_gate  (.clk(clk), .enable(final1_present), .test_enable(scan_en), .gated_clk(final2_clk));

    // ------------------------------------------------------------------------
    // Sort of one batch, two levels a stage
    // ------------------------------------------------------------------------

    wire [183:0] level1;
    wire [183:0] level2;
    wire [183:0] level3;
    wire [183:0] level4;
    wire [183:0] level5;
    wire [183:0] level6;

    always @(posedge capture_clk) begin
        capture_records <= batch_records;
        capture_eta     <= batch_eta;
    end

    sort_level #(.BLOCK(2), .DISTANCE(1)) u_level1 (.records_in(capture_records), .records_out(level1));
    sort_level #(.BLOCK(4), .DISTANCE(2)) u_level2 (.records_in(level1),          .records_out(level2));

    always @(posedge sort1_clk) begin
        sort1_records <= level2;
        sort1_eta     <= capture_eta;
    end

    sort_level #(.BLOCK(4), .DISTANCE(1)) u_level3 (.records_in(sort1_records), .records_out(level3));
    sort_level #(.BLOCK(8), .DISTANCE(4)) u_level4 (.records_in(level3),        .records_out(level4));

    always @(posedge sort2_clk) begin
        sort2_records <= level4;
        sort2_eta     <= sort1_eta;
    end

    sort_level #(.BLOCK(8), .DISTANCE(2)) u_level5 (.records_in(sort2_records), .records_out(level5));
    sort_level #(.BLOCK(8), .DISTANCE(1)) u_level6 (.records_in(level5),        .records_out(level6));

    always @(posedge sort3_clk) begin
        sort3_records <= level6;
        sort3_eta     <= sort2_eta;
    end

    // ------------------------------------------------------------------------
    // Merge of batch pairs 0-1 and 2-3
    // ------------------------------------------------------------------------

    wire [183:0] pair_select;
    wire [183:0] pair_level1;
    wire [183:0] pair_level2;
    wire [183:0] pair_level3;

    always @(posedge pair_clk) begin
        pair_records <= sort3_records;
    end

    sort_select u_pair_select (.first_records(pair_records), .second_records(sort3_records), .records_out(pair_select));
    sort_level #(.BLOCK(8), .DISTANCE(4)) u_pair_level1 (.records_in(pair_select), .records_out(pair_level1));

    always @(posedge merge1_clk) begin
        merge1_records <= pair_level1;
        merge1_eta     <= sort3_eta;
    end

    sort_level #(.BLOCK(8), .DISTANCE(2)) u_pair_level2 (.records_in(merge1_records), .records_out(pair_level2));
    sort_level #(.BLOCK(8), .DISTANCE(1)) u_pair_level3 (.records_in(pair_level2),    .records_out(pair_level3));

    always @(posedge merge2_clk) begin
        merge2_records <= pair_level3;
        merge2_eta     <= merge1_eta;
    end

    // ------------------------------------------------------------------------
    // Merge of the two halves to the ring result
    // ------------------------------------------------------------------------

    wire [183:0] final_select;
    wire [183:0] final_level1;
    wire [183:0] final_level2;
    wire [183:0] final_level3;

    always @(posedge half_clk) begin
        half_records <= merge2_records;
    end

    sort_select u_final_select (.first_records(half_records), .second_records(merge2_records), .records_out(final_select));
    sort_level #(.BLOCK(8), .DISTANCE(4)) u_final_level1 (.records_in(final_select), .records_out(final_level1));

    always @(posedge final1_clk) begin
        final1_records <= final_level1;
        final1_eta     <= merge2_eta;
    end

    sort_level #(.BLOCK(8), .DISTANCE(2)) u_final_level2 (.records_in(final1_records), .records_out(final_level2));
    sort_level #(.BLOCK(8), .DISTANCE(1)) u_final_level3 (.records_in(final_level2),   .records_out(final_level3));

    always @(posedge final2_clk) begin
        final2_records <= final_level3;
        final2_eta     <= final1_eta;
    end

endmodule
