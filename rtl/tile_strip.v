// ---------------------------------------------------------------------------
// tile_strip.v : tower delay line and phi-strip sums
// ---------------------------------------------------------------------------

module tile_strip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot_start,
    input  wire [35:0] in_towers,
    input  wire [35:0] west_halo,
    input  wire [35:0] east_halo,
    output wire [35:0] halo_towers,
    output reg  [51:0] strip_sums
);

    // ------------------------------------------------------------------------
    // Group select
    // ------------------------------------------------------------------------

    // One-hot, bit 0 four cycles after the slot's first group reached the pins
    reg [3:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 4'b0001;
        else if (slot_start)
            step <= 4'b0100;
        else
            step <= {step[2:0], step[3]};
    end

    // ------------------------------------------------------------------------
    // Tower delay line
    // ------------------------------------------------------------------------

    reg [179:0] delay_line;

    always @(posedge clk) begin
        delay_line <= {delay_line[143:0], in_towers};
    end

    wire [35:0] delay_1 = delay_line[35:0];
    wire [35:0] delay_2 = delay_line[71:36];
    wire [35:0] delay_3 = delay_line[107:72];
    wire [35:0] delay_4 = delay_line[143:108];
    wire [35:0] delay_5 = delay_line[179:144];

    assign halo_towers = delay_1;

    // ------------------------------------------------------------------------
    // Strip groups
    // ------------------------------------------------------------------------

    // Groups are summed in the order 3, 0, 1, 2 (step bits 0 to 3)
    wire [35:0] west_group   = ({36{step[0]}} & in_towers)
                             | ({36{step[1]}} & west_halo)
                             | ({36{step[2]}} & delay_5)
                             | ({36{step[3]}} & delay_4);
    wire [35:0] centre_group = ({36{step[0]}} & delay_2)
                             | ({36{step[1]}} & delay_4)
                             | ({36{step[2] | step[3]}} & delay_3);
    wire [35:0] east_group   = ({36{step[0]}} & east_halo)
                             | ({36{step[1] | step[2]}} & delay_2)
                             | ({36{step[3]}} & delay_5);

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    // Towers t0 to t11 run from column 4g-4 to 4g+7, lane l sums t(l) to t(l+8)
    wire [8:0] t0  = west_group[8:0];
    wire [8:0] t1  = west_group[17:9];
    wire [8:0] t2  = west_group[26:18];
    wire [8:0] t3  = west_group[35:27];
    wire [8:0] t4  = centre_group[8:0];
    wire [8:0] t5  = centre_group[17:9];
    wire [8:0] t6  = centre_group[26:18];
    wire [8:0] t7  = centre_group[35:27];
    wire [8:0] t8  = east_group[8:0];
    wire [8:0] t9  = east_group[17:9];
    wire [8:0] t10 = east_group[26:18];
    wire [8:0] t11 = east_group[35:27];

    reg [10:0] core_low;
    reg [10:0] core_high;
    reg [9:0]  west_pair;
    reg [9:0]  east_pair;
    reg [8:0]  tower_0;
    reg [8:0]  tower_2;
    reg [8:0]  tower_9;
    reg [8:0]  tower_11;

    always @(posedge clk) begin
        core_low  <= t3 + t4 + t5;
        core_high <= t6 + t7 + t8;
        west_pair <= t1 + t2;
        east_pair <= t9 + t10;
        tower_0   <= t0;
        tower_2   <= t2;
        tower_9   <= t9;
        tower_11  <= t11;
    end

    // ------------------------------------------------------------------------
    // Lane sums
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        strip_sums[12:0]  <= core_low + core_high + west_pair + tower_0;
        strip_sums[25:13] <= core_low + core_high + west_pair + tower_9;
        strip_sums[38:26] <= core_low + core_high + east_pair + tower_2;
        strip_sums[51:39] <= core_low + core_high + east_pair + tower_11;
    end

endmodule
