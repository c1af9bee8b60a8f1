// ---------------------------------------------------------------------------
// tower_source.v : tower beat source with gaps and stops
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tower_source (
    input  wire         clk,
    input  wire         tower_ready,
    output reg  [143:0] tower_data,
    output reg          tower_valid
);

    localparam MAX_BEATS = 2560;

    reg [143:0] beats [0:MAX_BEATS-1];

    integer case_beats;
    integer total;
    integer stop_at;
    integer index;
    integer gap_percent;
    integer ring_gap_percent;
    integer ring_gap_max;
    integer late_ring;
    integer boundary_pause_max;
    integer skip;
    reg     taken;
    reg     wait_ready;
    reg     ready_seen;
    reg [31:0] random_state;

    initial begin
        tower_data = 144'd0;
        tower_valid = 1'b0;
        case_beats = 1;
        total = 0;
        stop_at = 0;
        index = 0;
        gap_percent = 0;
        ring_gap_percent = 0;
        ring_gap_max = 0;
        late_ring = -1;
        boundary_pause_max = 0;
        skip = 0;
        taken = 1'b0;
        wait_ready = 1'b0;
        ready_seen = 1'b0;
        random_state = 32'h1234_5678;
    end

    function integer random_below;
        input integer limit;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            random_below = (random_state & 32'h7fff_ffff) % limit;
        end
    endfunction

    task load;
        input [8*128-1:0] path;
        input integer     count;
        begin
            $readmemh(path, beats);
            case_beats = count;
        end
    endtask

    // Called at a falling clk edge: the next beat presented is beat 0
    task restart;
        input hold_until_ready;
        begin
            index = 0;
            taken = 1'b0;
            skip = 0;
            tower_valid = 1'b0;
            wait_ready = hold_until_ready;
            ready_seen = 1'b0;
        end
    endtask

    // Handshake
    always @(posedge clk) begin
        if (tower_ready)
            ready_seen = 1'b1;
        if (tower_valid && tower_ready) begin
            index = index + 1;
            taken = 1'b1;
            if (index % 4 == 0 && ring_gap_percent > 0 && random_below(100) < ring_gap_percent)
                skip = 1 + random_below(ring_gap_max);
            if (index % 160 == 4 * late_ring)
                skip = 1 + random_below(3);

            // Pauses after ring 39 or after one of the next event's first rings
            if (boundary_pause_max > 0 && index % 160 <= 24 && index % 4 == 0 && random_below(3) == 0)
                skip = 1 + random_below(boundary_pause_max);
        end
    end

    // Beat presented, held until taken
    always @(negedge clk) begin
        if (!tower_valid || taken) begin
            taken = 1'b0;
            tower_valid = 1'b0;
            tower_data = ~tower_data;
            if (skip > 0)
                skip = skip - 1;
            else if (index < total && index < stop_at && (ready_seen || !wait_ready)) begin
                if (gap_percent == 0 || random_below(100) >= gap_percent) begin
                    tower_valid = 1'b1;
                    tower_data = beats[index % case_beats];
                end
            end
        end
    end

endmodule
