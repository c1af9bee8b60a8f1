// ---------------------------------------------------------------------------
// tile_peak.v : local maximum, raw ET and raw jet outputs
// ---------------------------------------------------------------------------

module tile_peak (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   tile_id,
    input  wire         slot_start,
    input  wire         output_load,
    input  wire         start_load,
    input  wire         raw_active,
    input  wire         output_active,
    input  wire         centre_real,
    input  wire [5:0]   centre_eta,
    input  wire [191:0] queue_2_windows,
    input  wire [247:0] queue_1_words,
    input  wire [191:0] peak_windows,
    input  wire [47:0]  west_window,
    input  wire [47:0]  east_window,
    output reg          raw_start,
    output reg  [5:0]   raw_eta,
    output reg  [1:0]   raw_valid,
    output reg  [23:0]  raw_et,
    output reg  [9:0]   raw_phi
);

    // ------------------------------------------------------------------------
    // Group select
    // ------------------------------------------------------------------------

    // One-hot by group number. The local maximum takes groups 0, 3, 1, 2 from
    // the tenth to the thirteenth cycle of a slot.
    reg [3:0] peak_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peak_select <= 4'b0000;
        else if (slot_start)
            peak_select <= 4'b0001;
        else
            peak_select <= {peak_select[0], peak_select[1], peak_select[3], peak_select[2]};
    end

    // ------------------------------------------------------------------------
    // Edge lanes after the local maximum
    // ------------------------------------------------------------------------

    // Lanes 3 and 0 of a group stay two more cycles for the groups beside it
    wire [95:0] edge_lanes = {peak_windows[191:144], peak_windows[47:0]};
    reg  [95:0] past_1;
    reg  [95:0] past_2;
    wire        past_clk;

    clock_gate u_past_gate (
        .clk         (clk),
        .enable      (output_active),
        .test_enable (scan_en),
        .gated_clk   (past_clk)
    );

    always @(posedge past_clk) begin
        past_1 <= edge_lanes;
        past_2 <= past_1;
    end

    // ------------------------------------------------------------------------
    // Raw ET
    // ------------------------------------------------------------------------

    // A group is in queue_1 in the cycle before its local maximum. Raw ET is
    // cleared where no jet may follow, so the output select needs no gating.
    reg        output_real;
    reg  [5:0] output_eta;
    wire       next_real = output_load ? centre_real : output_real;
    wire       raw_live  = raw_active & next_real;
    wire [47:0] lane_et;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : raw
            wire [15:0] window  = queue_1_words[62*l + 16 +: 16];
            wire [13:0] minimum = queue_1_words[62*l + 48 +: 14];
            wire [17:0] diff    = {2'b00, window} - {3'b000, minimum, 1'b0} - {4'b0000, minimum};
            wire [11:0] clamped = diff[17] ? 12'd0 : ((diff[16:12] != 5'd0) ? 12'hfff : diff[11:0]);

            reg  [11:0] et;

            always @(posedge clk) begin
                et <= clamped & {12{raw_live}};
            end

            assign lane_et[12*l +: 12] = et;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Local maximum
    // ------------------------------------------------------------------------

    // Columns 0 and 5 are the neighbours west and east of the group
    wire [47:0] west_column  = ({48{peak_select[0]}} & west_window)
                             | ({48{peak_select[1]}} & past_2[95:48])
                             | ({48{peak_select[2]}} & past_1[95:48])
                             | ({48{peak_select[3]}} & queue_2_windows[191:144]);
    wire [47:0] east_column  = ({48{peak_select[0]}} & queue_2_windows[47:0])
                             | ({48{peak_select[1]}} & queue_1_words[47:0])
                             | ({48{peak_select[2]}} & past_2[47:0])
                             | ({48{peak_select[3]}} & east_window);
    wire [1:0]  group_number = {peak_select[3] | peak_select[2], peak_select[3] | peak_select[1]};

    wire [287:0] columns = {east_column, peak_windows, west_column};

    // row_greater[k]: W(c) of column k is above W(c) of column k+1
    wire [4:0] row_greater;
    wire [3:0] jet;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : row
            assign row_greater[k] = columns[48*k + 16 +: 16] > columns[48*k + 64 +: 16];
        end

        for (l = 0; l < 4; l = l + 1) begin : peak
            wire [15:0] centre    = columns[48*l + 64 +: 16];
            wire [47:0] west_side = columns[48*l +: 48];
            wire [47:0] own       = columns[48*l + 48 +: 48];
            wire [47:0] east_side = columns[48*l + 96 +: 48];

            // Strictly above the next ring and the east column, at least the
            // previous ring and the west column; this also makes W(c) > 0
            assign jet[l] = (centre > west_side[15:0])
                          & (centre > own[15:0])
                          & (centre > east_side[15:0])
                          & row_greater[l + 1]
                          & (centre >= west_side[47:32])
                          & (centre >= own[47:32])
                          & (centre >= east_side[47:32])
                          & ~row_greater[l];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_real <= 1'b0;
            output_eta  <= 6'd0;
        end else if (output_load) begin
            output_real <= centre_real;
            output_eta  <= centre_eta;
        end
    end

    // Adjacent columns are never both jets, so each slot has at most one
    wire [3:0] found = jet & {4{output_active & output_real}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_start <= 1'b0;
            raw_eta   <= 6'd0;
            raw_valid <= 2'b00;
            raw_et    <= 24'd0;
            raw_phi   <= 10'd0;
        end else begin
            raw_start <= start_load & output_real;
            if (start_load)
                raw_eta <= output_eta;
            raw_valid <= {found[3] | found[2], found[1] | found[0]};
            raw_et    <= {({12{jet[3]}} & lane_et[47:36]) | ({12{jet[2]}} & lane_et[35:24]),
                          ({12{jet[1]}} & lane_et[23:12]) | ({12{jet[0]}} & lane_et[11:0])};
            raw_phi   <= {tile_id, group_number, found[3],
                          tile_id, group_number, found[1]};
        end
    end

endmodule
