// ---------------------------------------------------------------------------
// jet_tile_replay_tb.v : one tile replayed against recorded pins
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module jet_tile_replay_tb;

    localparam MAX_CYCLES  = 4096;
    localparam ERROR_LIMIT = 20;

    // ========================================================================
    // Clock and tile
    // ========================================================================

    reg  clk;
    real period;

    initial begin
        clk = 1'b0;
        period = 7.142;
        if ($value$plusargs("period_ns=%f", period) && period <= 0.0)
            period = 7.142;
        forever begin
            #(period / 2.0);
            clk = !clk;
        end
    end

    reg          rst_n;
    reg  [1:0]   tile_id;
    reg          feed_valid;
    reg          feed_first;
    reg          feed_empty;
    reg  [2:0]   feed_hold;
    reg  [5:0]   feed_eta;
    reg          feed_tag;
    reg  [35:0]  feed_towers;
    reg  [47:0]  west_in;
    reg  [47:0]  east_in;
    reg  [47:0]  eastward_in;
    reg  [47:0]  westward_in;

    wire [3:0]   scan_out;
    wire         raw_start;
    wire [5:0]   raw_eta;
    wire [1:0]   raw_valid;
    wire [23:0]  raw_et;
    wire [9:0]   raw_phi;
    wire [47:0]  west_out;
    wire [47:0]  east_out;
    wire [47:0]  eastward_out;
    wire [47:0]  westward_out;

    jet_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .tile_id      (tile_id),
        .scan_en      (1'b0),
        .scan_in      (4'd0),
        .scan_out     (scan_out),
        .feed_valid   (feed_valid),
        .feed_first   (feed_first),
        .feed_empty   (feed_empty),
        .feed_hold    (feed_hold),
        .feed_eta     (feed_eta),
        .feed_tag     (feed_tag),
        .feed_towers  (feed_towers),
        .raw_start    (raw_start),
        .raw_eta      (raw_eta),
        .raw_valid    (raw_valid),
        .raw_et       (raw_et),
        .raw_phi      (raw_phi),
        .west_in      (west_in),
        .west_out     (west_out),
        .east_in      (east_in),
        .east_out     (east_out),
        .eastward_in  (eastward_in),
        .eastward_out (eastward_out),
        .westward_in  (westward_in),
        .westward_out (westward_out)
    );

    // ========================================================================
    // Recording
    // ========================================================================

    // Two words a cycle, the inputs and the outputs, laid out as the
    // recorder writes them. A word starting with f ends the file.
    reg  [251:0]    recording [0:2*MAX_CYCLES+3];
    reg  [8*32-1:0] test_name;
    integer         tile;
    reg  [8*96-1:0] path;
    integer         cycles;

    task load_recording;
        integer i;
        begin
            for (i = 0; i < 2 * MAX_CYCLES + 4; i = i + 1)
                recording[i] = 252'd0;
            $sformat(path, "tests/lanes/%0s_tile%0d.hex", test_name, tile);
            $readmemh(path, recording);

            cycles = 0;
            while (cycles < MAX_CYCLES && recording[2 * cycles][251:248] == 4'h1)
                cycles = cycles + 1;
            if (recording[2 * cycles][251:248] != 4'hf || recording[2 * cycles + 2] != 252'd0) begin
                $display("ERROR: %0s holds no complete recording (%0d cycles read)", path, cycles);
                cycles = 0;
            end
        end
    endtask

    // ========================================================================
    // Replay
    // ========================================================================

    integer errors;
    integer jets;
    integer resets;
    reg     judging;

    // The feed pins change at the falling edge and the lane inputs a quarter
    // period after the rising edge, as the neighbours' registers changed
    // them. A middle tile passes the wrap lanes straight to its outputs. The
    // neighbours share rst_n, so when it falls their lane registers clear
    // and the lane inputs fall to 0 with it.
    task apply_feed;
        input integer index;
        reg [251:0] word;
        begin
            word = recording[2 * index];
            if (rst_n === 1'b1 && !word[246]) begin
                resets = resets + 1;
                {west_in, east_in, eastward_in, westward_in} = 192'd0;
            end
            {rst_n, tile_id}                               = word[246:244];
            {feed_valid, feed_first, feed_empty, feed_tag} = word[243:240];
            feed_hold                                      = word[238:236];
            feed_eta                                       = word[233:228];
            feed_towers                                    = word[227:192];

            // Outputs count once a reset has acted, from any start state
            if (!rst_n)
                judging = 1'b1;
        end
    endtask

    task apply_lanes;
        input integer index;
        begin
            {west_in, east_in, eastward_in, westward_in} = recording[2 * index][191:0];
        end
    endtask

    task report;
        input integer          index;
        input [8*16-1:0]       name;
        input [47:0]           expected;
        input [47:0]           seen;
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("ERROR: cycle %0d %0s expected %h seen %h", index, name, expected, seen);
        end
    endtask

    task compare;
        input integer index;
        reg [243:0] word;
        begin
            word = recording[2 * index + 1][243:0];
            if (judging) begin
                if (raw_start !== word[240])
                    report(index, "raw_start", word[240], raw_start);
                if (raw_valid !== word[237:236])
                    report(index, "raw_valid", word[237:236], raw_valid);
                if (raw_eta !== word[233:228])
                    report(index, "raw_eta", word[233:228], raw_eta);
                if (raw_et !== word[227:204])
                    report(index, "raw_et", word[227:204], raw_et);
                if (raw_phi !== word[201:192])
                    report(index, "raw_phi", word[201:192], raw_phi);
                if (west_out !== word[191:144])
                    report(index, "west_out", word[191:144], west_out);
                if (east_out !== word[143:96])
                    report(index, "east_out", word[143:96], east_out);
                if (eastward_out !== word[95:48])
                    report(index, "eastward_out", word[95:48], eastward_out);
                if (westward_out !== word[47:0])
                    report(index, "westward_out", word[47:0], westward_out);
                jets = jets + raw_valid[0] + raw_valid[1];
            end
        end
    endtask

    // Cycle i: feed pins from its falling edge, lane inputs after its rising
    // edge, outputs judged at the next falling edge before the next feed
    task replay;
        integer i;
        begin
            errors = 0;
            jets = 0;
            resets = 0;
            judging = 1'b0;
            rst_n = 1'bx;
            {west_in, east_in, eastward_in, westward_in} = 192'd0;
            apply_feed(0);
            for (i = 0; i < cycles; i = i + 1) begin
                @(posedge clk);
                #(period / 4.0);
                apply_lanes(i);
                @(negedge clk);
                compare(i);
                if (i + 1 < cycles)
                    apply_feed(i + 1);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "drains";
        if (!$value$plusargs("tile=%d", tile))
            tile = 0;

        load_recording;
        if (cycles == 0) begin
            $display("BENCH FAIL");
        end else begin
            replay;
            $display("test %0s tile %0d: %0d cycles, %0d resets, %0d raw jets, %0d errors",
                     test_name, tile, cycles, resets, jets, errors);
            if (errors == 0 && resets > 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    integer ticks;

    initial begin
        ticks = 0;
        forever begin
            @(posedge clk);
            ticks = ticks + 1;
            if (ticks > MAX_CYCLES + 16) begin
                $display("ERROR: watchdog after %0d cycles", ticks);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

endmodule
