// ---------------------------------------------------------------------------
// jet_tile_tb.v : self-checking testbench of four abutted tiles
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module jet_tile_tb;

    localparam MAX_EVENTS  = 9;
    localparam MAX_RINGS   = MAX_EVENTS * 40;
    localparam MAX_BEATS   = MAX_RINGS * 4;
    localparam MAX_JETS    = 2048;
    localparam CYCLE_LIMIT = 20000;
    localparam ERROR_LIMIT = 20;

    // Slot start relative to the end of reset, as the top's slot grid and
    // feeder registers place feed_first on the tile pins
    localparam GRID_PHASE = 1;
    localparam RAW_DELAY  = 11;

    // ========================================================================
    // Clock and tiles
    // ========================================================================

    reg  clk;
    reg  rst_n;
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

    reg  [3:0]     feed_valid;
    reg  [3:0]     feed_first;
    reg  [3:0]     feed_empty;
    reg  [11:0]    feed_hold;
    reg  [23:0]    feed_eta;
    reg  [3:0]     feed_tag;
    reg  [143:0]   feed_towers;

    wire [3:0]     raw_start;
    wire [23:0]    raw_eta;
    wire [7:0]     raw_valid;
    wire [95:0]    raw_et;
    wire [39:0]    raw_phi;
    wire [15:0]    scan_out;

    wire [191:0]   west_out;
    wire [191:0]   east_out;
    wire [191:0]   eastward_out;
    wire [191:0]   westward_out;

    // Wiring of the top: neighbours abut, wrap lanes pass through the middle
    // tiles, and the open ends are tied to 0.
    wire [239:0] from_west     = {east_out, 48'd0};
    wire [239:0] from_east     = {48'd0, west_out};
    wire [239:0] eastward_lane = {eastward_out, 48'd0};
    wire [239:0] westward_lane = {48'd0, westward_out};

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : tile
            wire [47:0] west_in     = from_west[48*k +: 48];
            wire [47:0] east_in     = from_east[48*k+48 +: 48];
            wire [47:0] eastward_in = eastward_lane[48*k +: 48];
            wire [47:0] westward_in = westward_lane[48*k+48 +: 48];

            jet_tile dut (
                .clk          (clk),
                .rst_n        (rst_n),
                .tile_id      (k[1:0]),
                .scan_en      (1'b0),
                .scan_in      (4'd0),
                .scan_out     (scan_out[4*k+3 -: 4]),
                .feed_valid   (feed_valid[k]),
                .feed_first   (feed_first[k]),
                .feed_empty   (feed_empty[k]),
                .feed_hold    (feed_hold[3*k+2 -: 3]),
                .feed_eta     (feed_eta[6*k+5 -: 6]),
                .feed_tag     (feed_tag[k]),
                .feed_towers  (feed_towers[36*k+35 -: 36]),
                .raw_start    (raw_start[k]),
                .raw_eta      (raw_eta[6*k+5 -: 6]),
                .raw_valid    (raw_valid[2*k+1 -: 2]),
                .raw_et       (raw_et[24*k+23 -: 24]),
                .raw_phi      (raw_phi[10*k+9 -: 10]),
                .west_in      (west_in),
                .west_out     (west_out[48*k+47 -: 48]),
                .east_in      (east_in),
                .east_out     (east_out[48*k+47 -: 48]),
                .eastward_in  (eastward_in),
                .eastward_out (eastward_out[48*k+47 -: 48]),
                .westward_in  (westward_in),
                .westward_out (westward_out[48*k+47 -: 48])
            );
        end
    endgenerate

    // ========================================================================
    // Test case
    // ========================================================================

    reg [8*32-1:0]  test_name;
    reg [8*32-1:0]  case_name;
    reg [8*96-1:0]  path;
    integer         seed;
    integer         late_percent;
    integer         pause_offset;
    integer         reset_mid;

    reg [31:0]      counts [0:7];
    reg [143:0]     towers [0:MAX_BEATS-1];
    reg [39:0]      raw_list [0:MAX_JETS-1];

    // Expected jets, {valid, raw ET} by ring and phi
    reg [12:0]      jet_map [0:MAX_RINGS*64-1];

    integer         total_rings;
    integer         total_jets;

    task load_case;
        integer i;
        integer ring;
        integer phi;
        begin
            $sformat(path, "tests/cases/%0s/counts.hex", case_name);
            for (i = 0; i < 8; i = i + 1)
                counts[i] = 32'd0;
            $readmemh(path, counts);
            total_rings = counts[2] * 40;
            total_jets = counts[4];
            if (counts[2] == 0 || counts[2] > MAX_EVENTS || counts[0] != total_rings * 4 || total_jets > MAX_JETS) begin
                $display("ERROR: case %0s has %0d events and %0d beats", case_name, counts[2], counts[0]);
                $display("BENCH FAIL");
                $finish;
            end

            $sformat(path, "tests/cases/%0s/towers.hex", case_name);
            $readmemh(path, towers, 0, total_rings * 4 - 1);
            $sformat(path, "tests/cases/%0s/raw.hex", case_name);
            $readmemh(path, raw_list, 0, total_jets - 1);

            for (i = 0; i < MAX_RINGS * 64; i = i + 1)
                jet_map[i] = 13'd0;
            for (i = 0; i < total_jets; i = i + 1) begin
                ring = raw_list[i][39:32] * 40 + raw_list[i][31:26];
                phi = raw_list[i][25:20];
                if (ring >= total_rings || raw_list[i][7:0] != 8'd0 || jet_map[ring * 64 + phi][12]) begin
                    $display("ERROR: case %0s raw jet %0d is malformed (%h)", case_name, i, raw_list[i]);
                    $display("BENCH FAIL");
                    $finish;
                end
                jet_map[ring * 64 + phi] = {1'b1, raw_list[i][19:8]};
            end
            $display("case %0s: %0d events, %0d raw jets", case_name, counts[2], total_jets);
        end
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    reg [31:0] random_state;

    task next_random;
        output [31:0] value;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            value = random_state;
        end
    endtask

    // ========================================================================
    // Feeder model
    // ========================================================================

    // The tile may read feed_empty, feed_hold, feed_eta and feed_tag only
    // with feed_first, and feed_towers only with feed_valid, as the pins are
    // defined. The bench drives random values on them at every other time.

    integer  errors;
    integer  jets_matched;
    reg      in_reset;
    integer  cycle;
    integer  grid;
    integer  next_ring;
    integer  tail;
    integer  slot_group;
    integer  slot_ring;
    reg      slot_empty;
    reg      pause_active;
    integer  pause_extra;
    integer  next_centre;
    integer  slot_count;
    integer  drain_count [0:6];

    // Strip history as the slot rules move it: ring index per stage, -1 empty
    integer  stage [0:13];

    // Output windows, indexed by cycle mod 16
    reg      window_on    [0:15];
    integer  window_ring  [0:15];
    integer  window_index [0:15];

    function integer group_of;
        input integer index;
        begin
            case (index)
                0:       group_of = 0;
                1:       group_of = 3;
                2:       group_of = 1;
                default: group_of = 2;
            endcase
        end
    endfunction

    // Rings that the bench lets arrive before the next event pauses
    function integer pause_after;
        input integer boundary;
        begin
            pause_after = (boundary + pause_offset) % 8;
        end
    endfunction

    task restart_stream;
        integer j;
        begin
            grid = 0;
            next_ring = 0;
            tail = 7;
            slot_group = 4;
            pause_active = 1'b0;
            pause_extra = 0;
            next_centre = 0;
            jets_matched = 0;
            for (j = 0; j < 14; j = j + 1)
                stage[j] = -1;
            for (j = 0; j < 16; j = j + 1)
                window_on[j] = 1'b0;
        end
    endtask

    // Whether ring next_ring is complete at this slot time
    task ring_available;
        output available;
        reg [31:0] draw;
        integer    eta;
        integer    boundary;
        begin
            next_random(draw);
            eta = next_ring % 40;
            boundary = next_ring / 40 - 1;
            available = 1'b1;
            if (next_ring >= total_rings)
                available = 1'b0;
            else if (boundary >= 0 && eta == pause_after(boundary) && eta < 7 && !pause_active && tail < 7)
                pause_active = 1'b1;
            if (pause_active) begin
                if (tail < 7) begin
                    available = 1'b0;
                end else if (pause_extra < draw[1:0]) begin
                    pause_extra = pause_extra + 1;
                    available = 1'b0;
                end else begin
                    pause_active = 1'b0;
                    pause_extra = 0;
                end
            end
            // Rings before a pause come on time, so that its drains keep them
            if (available && (draw[15:8] % 100) < late_percent && !(boundary >= 0 && tail < 7 && eta < pause_after(boundary)))
                available = 1'b0;
        end
    endtask

    // Decide the slot at a grid point and move the history
    task start_slot;
        reg     available;
        integer hold;
        integer centre;
        integer j;
        integer at;
        begin
            ring_available(available);
            hold = 0;
            slot_group = 4;
            if (available || tail < 7) begin
                slot_group = 0;
                slot_count = slot_count + 1;
                centre = stage[6];
                if (available) begin
                    slot_empty = 1'b0;
                    slot_ring = next_ring;
                    for (j = 13; j > 0; j = j - 1)
                        stage[j] = stage[j - 1];
                    stage[0] = next_ring;
                    if (next_ring % 40 == 39)
                        tail = 0;
                    else if (tail < 7)
                        tail = tail + 1;
                    next_ring = next_ring + 1;
                end else begin
                    hold = next_ring % 40;
                    slot_empty = 1'b1;
                    slot_ring = next_ring;
                    drain_count[hold] = drain_count[hold] + 1;
                    for (j = 13; j > hold; j = j - 1)
                        stage[j] = stage[j - 1];
                    stage[hold] = -1;
                    tail = tail + 1;
                end

                if (centre >= 0) begin
                    if (centre != next_centre) begin
                        $display("ERROR: cycle %0d bench history has centre %0d, expected %0d", cycle, centre, next_centre);
                        errors = errors + 1;
                    end
                    next_centre = centre + 1;
                    for (j = 0; j < 4; j = j + 1) begin
                        at = (cycle + RAW_DELAY + j) % 16;
                        window_on[at] = 1'b1;
                        window_ring[at] = centre;
                        window_index[at] = j;
                    end
                end

                feed_empty = {4{slot_empty}};
                feed_hold = {4{hold[2:0]}};
                feed_eta = {4{slot_ring_eta(slot_ring)}};
                feed_tag = {4{slot_ring_tag(slot_ring)}};
            end
        end
    endtask

    function [5:0] slot_ring_eta;
        input integer ring;
        begin
            slot_ring_eta = ring % 40;
        end
    endfunction

    function slot_ring_tag;
        input integer ring;
        begin
            slot_ring_tag = (ring / 40) % 2;
        end
    endfunction

    // Inputs of one cycle: slot control with feed_first, one group a cycle
    task drive_inputs;
        reg [31:0] draw;
        integer    t;
        integer    g;
        begin
            for (t = 0; t < 4; t = t + 1) begin
                next_random(draw);
                feed_empty[t] = draw[0];
                feed_hold[3*t +: 3] = draw[3:1];
                feed_eta[6*t +: 6] = draw[9:4];
                feed_tag[t] = draw[10];
                next_random(draw);
                feed_towers[36*t +: 32] = draw;
                next_random(draw);
                feed_towers[36*t+32 +: 4] = draw[3:0];
            end
            feed_valid = 4'd0;
            feed_first = 4'd0;

            if (slot_group < 4)
                slot_group = slot_group + 1;
            if (grid % 4 == GRID_PHASE)
                start_slot;

            if (slot_group < 4) begin
                feed_valid = 4'hf;
                feed_first = (slot_group == 0) ? 4'hf : 4'h0;
                g = group_of(slot_group);
                for (t = 0; t < 4; t = t + 1)
                    feed_towers[36*t +: 36] = slot_empty ? 36'd0 : towers[slot_ring * 4 + t][36*g +: 36];
            end
        end
    endtask

    // ========================================================================
    // Output checks
    // ========================================================================

    task report;
        input integer tile_index;
        input [8*16-1:0] name;
        input [31:0] expected;
        input [31:0] seen;
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("ERROR: cycle %0d tile %0d %0s expected %0h seen %0h", cycle, tile_index, name, expected, seen);
        end
    endtask

    task check_outputs;
        integer    t;
        integer    s;
        integer    at;
        integer    ring;
        integer    phi;
        reg        active;
        reg [12:0] jet;
        reg [5:0]  jet_phi;
        reg [4:0]  seen_phi;
        begin
            at = cycle % 16;
            active = window_on[at];
            ring = window_ring[at];
            for (t = 0; t < 4; t = t + 1) begin
                if (^{raw_start[t], raw_eta[6*t +: 6], raw_valid[2*t +: 2], raw_et[24*t +: 24], raw_phi[10*t +: 10]} === 1'bx)
                    report(t, "raw unknown", 0, 0);
                if (^{west_out[48*t +: 48], east_out[48*t +: 48], eastward_out[48*t +: 48], westward_out[48*t +: 48], scan_out[4*t +: 4]} === 1'bx)
                    report(t, "exchange unknown", 0, 0);

                if (active) begin
                    if (raw_start[t] != (window_index[at] == 0))
                        report(t, "raw_start", window_index[at] == 0, raw_start[t]);
                    if (raw_eta[6*t +: 6] != ring % 40)
                        report(t, "raw_eta", ring % 40, raw_eta[6*t +: 6]);
                end else if (raw_start[t])
                    report(t, "raw_start", 0, 1);

                for (s = 0; s < 2; s = s + 1) begin
                    jet = 13'd0;
                    jet_phi = 6'd0;
                    if (active) begin
                        phi = 16 * t + 4 * group_of(window_index[at]) + 2 * s;
                        if (jet_map[ring * 64 + phi][12]) begin
                            jet = jet_map[ring * 64 + phi];
                            jet_phi = phi;
                        end else if (jet_map[ring * 64 + phi + 1][12]) begin
                            jet = jet_map[ring * 64 + phi + 1];
                            jet_phi = phi + 1;
                        end
                    end
                    seen_phi = raw_phi[10*t+5*s +: 5];
                    if (raw_valid[2*t+s] != jet[12])
                        report(t, s ? "raw_valid[1]" : "raw_valid[0]", jet[12], raw_valid[2*t+s]);
                    if (raw_et[24*t+12*s +: 12] != jet[11:0])
                        report(t, s ? "raw_et[1]" : "raw_et[0]", jet[11:0], raw_et[24*t+12*s +: 12]);
                    if (jet[12] && seen_phi != {jet_phi[5:2], jet_phi[0]})
                        report(t, s ? "raw_phi[1]" : "raw_phi[0]", {jet_phi[5:2], jet_phi[0]}, seen_phi);
                    if (jet[12] && raw_valid[2*t+s] && raw_et[24*t+12*s +: 12] == jet[11:0] && seen_phi == {jet_phi[5:2], jet_phi[0]})
                        jets_matched = jets_matched + 1;
                end
            end
            window_on[at] = 1'b0;
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    integer j;
    integer reset_at;
    integer reset_ring;
    integer reset_length;
    integer drain_total;
    reg     checking;
    reg [31:0] draw;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "drains";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9e3779b9 ^ seed;
        if (random_state == 32'd0)
            random_state = 32'd1;
        late_percent = 25;
        pause_offset = 0;
        reset_mid = 0;
        case (test_name)
            "drains": begin case_name = "drains"; pause_offset = 0; end
            "edges":  begin case_name = "edges";  pause_offset = 1; end
            "dense":  begin case_name = "dense";  pause_offset = 5; late_percent = 10; end
            "random": begin case_name = "random"; pause_offset = 2; late_percent = 40; end
            "reset":  begin case_name = "random"; pause_offset = 6; reset_mid = 1; end
            "workload": begin case_name = "workload"; pause_offset = 0; late_percent = 0; end
            default: begin
                $display("ERROR: unknown test %0s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        load_case;

        errors = 0;
        slot_count = 0;
        cycle = 0;
        in_reset = 1'b0;
        checking = 1'b0;
        for (j = 0; j < 7; j = j + 1)
            drain_count[j] = 0;
        restart_stream;
        next_random(draw);
        reset_ring = 50 + draw[7:0] % 60;
        reset_at = -1;
        reset_length = 8 + draw[13:12];

        rst_n = 1'b1;
        feed_valid = 4'd0;
        feed_first = 4'd0;
        feed_empty = 4'd0;
        feed_hold = 12'd0;
        feed_eta = 24'd0;
        feed_tag = 4'd0;
        feed_towers = 144'd0;

        // Power-on reset, then traffic; every input changes at a falling
        // edge and every output is judged there.
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;

        forever begin
            if (checking)
                check_outputs;

            if (reset_mid && reset_at < 0 && next_ring >= reset_ring) begin
                next_random(draw);
                reset_at = cycle + draw[1:0];
            end
            if (cycle == reset_at) begin
                rst_n = 1'b0;
                in_reset = 1'b1;
                reset_mid = 0;
                feed_valid = 4'd0;
                feed_first = 4'd0;
                $display("cycle %0d: reset asserted for %0d cycles after %0d rings", cycle, reset_length, next_ring);
                restart_stream;
            end
            if (in_reset) begin
                reset_length = reset_length - 1;
                if (reset_length == 0) begin
                    in_reset = 1'b0;
                    rst_n = 1'b1;
                end
            end
            if (!in_reset) begin
                drive_inputs;
                grid = grid + 1;
            end

            if (next_ring >= total_rings && tail == 7 && slot_group == 4 && grid > 0 && !window_pending(0))
                finish_run;
            if (cycle >= CYCLE_LIMIT) begin
                $display("ERROR: watchdog at cycle %0d, %0d of %0d rings issued", cycle, next_ring, total_rings);
                $display("BENCH FAIL");
                $finish;
            end
            cycle = cycle + 1;
            @(negedge clk);
        end
    end

    function window_pending;
        input dummy;
        integer i;
        begin
            window_pending = 1'b0;
            for (i = 0; i < 16; i = i + 1)
                if (window_on[i])
                    window_pending = 1'b1;
        end
    endfunction

    task finish_run;
        begin
            // A few idle cycles to see that nothing more leaves
            repeat (16) begin
                cycle = cycle + 1;
                @(negedge clk);
                check_outputs;
            end
            drain_total = 0;
            for (j = 0; j < 7; j = j + 1)
                drain_total = drain_total + drain_count[j];
            $display("test %0s: %0d cycles, %0d slots, %0d drains (hold 0..6: %0d %0d %0d %0d %0d %0d %0d), %0d of %0d jets, %0d centres",
                     test_name, cycle, slot_count, drain_total, drain_count[0], drain_count[1], drain_count[2],
                     drain_count[3], drain_count[4], drain_count[5], drain_count[6], jets_matched, total_jets, next_centre);
            if (next_centre != total_rings) begin
                $display("ERROR: %0d of %0d rings reached the centre", next_centre, total_rings);
                errors = errors + 1;
            end
            if (jets_matched != total_jets) begin
                $display("ERROR: %0d of %0d raw jets seen", jets_matched, total_jets);
                errors = errors + 1;
            end
            if (errors == 0)
                $display("BENCH PASS");
            else begin
                $display("%0d errors", errors);
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask

endmodule
