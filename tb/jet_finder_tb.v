// ---------------------------------------------------------------------------
// jet_finder_tb.v : self-checking top-level testbench of jet_finder
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module jet_finder_tb;

    localparam MAX_BEATS   = 2560;
    localparam ERROR_LIMIT = 20;
    localparam WAIT_LIMIT  = 12;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [13:0] STATUS        = 14'h2000;
    localparam [13:0] SCRATCH       = 14'h2004;
    localparam [13:0] EVENTS        = 14'h2010;
    localparam [13:0] RINGS         = 14'h2014;
    localparam [13:0] JETS_FOUND    = 14'h2018;
    localparam [13:0] JETS_WRITTEN  = 14'h201C;
    localparam [13:0] INPUT_STALLS  = 14'h2020;
    localparam [13:0] OUTPUT_STALLS = 14'h2024;
    localparam [13:0] FIFO_LEVEL    = 14'h2028;

    // Table layout in STATUS[1], 1 for energy bins counted from bit 1
    localparam [0:0]  TABLE_LAYOUT    = 1'b1;
    localparam [31:0] STATUS_RUNNING  = {30'd0, TABLE_LAYOUT, 1'b0};
    localparam [31:0] STATUS_IN_RESET = {30'd0, TABLE_LAYOUT, 1'b1};

    // ========================================================================
    // Clocks, resets, design
    // ========================================================================

    reg  clk;
    reg  aclk;
    reg  rst_n;
    reg  aresetn;
    reg  test_mode;
    real period;

    wire [143:0] tower_data;
    wire         tower_valid;
    wire         tower_ready;
    wire [63:0]  jet_data;
    wire         jet_valid;
    wire         jet_ready;

    wire [13:0]  s_axi_awaddr;
    wire         s_axi_awvalid;
    wire         s_axi_awready;
    wire [31:0]  s_axi_wdata;
    wire [3:0]   s_axi_wstrb;
    wire         s_axi_wvalid;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_bready;
    wire [13:0]  s_axi_araddr;
    wire         s_axi_arvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire         s_axi_rready;
    wire [19:0]  scan_out;

    // aclk toggles on every rising clk edge, so its rising edges line up with
    // clk's. The bench drives inputs at falling clk edges and samples outputs
    // at rising ones, because Verilator can let a nonblocking write from a
    // resumed task reach a flip-flop at the same rising edge.
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
        period = 7.142;
        if ($value$plusargs("period_ns=%f", period) && period <= 0.0)
            period = 7.142;
        forever begin
            #(period / 2.0);
            clk = 1'b1;
            aclk = !aclk;
            #(period / 2.0);
            clk = 1'b0;
        end
    end

    jet_finder dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .tower_data    (tower_data),
        .tower_valid   (tower_valid),
        .tower_ready   (tower_ready),
        .jet_data      (jet_data),
        .jet_valid     (jet_valid),
        .jet_ready     (jet_ready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    tower_source source (
        .clk         (clk),
        .tower_ready (tower_ready),
        .tower_data  (tower_data),
        .tower_valid (tower_valid)
    );

    jet_monitor monitor (
        .clk         (clk),
        .tower_valid (tower_valid),
        .tower_ready (tower_ready),
        .jet_data    (jet_data),
        .jet_valid   (jet_valid),
        .jet_ready   (jet_ready)
    );

    axi_master axi (
        .clk     (clk),
        .aclk    (aclk),
        .aresetn (aresetn),
        .awaddr  (s_axi_awaddr),
        .awvalid (s_axi_awvalid),
        .awready (s_axi_awready),
        .wdata   (s_axi_wdata),
        .wstrb   (s_axi_wstrb),
        .wvalid  (s_axi_wvalid),
        .wready  (s_axi_wready),
        .bresp   (s_axi_bresp),
        .bvalid  (s_axi_bvalid),
        .bready  (s_axi_bready),
        .araddr  (s_axi_araddr),
        .arvalid (s_axi_arvalid),
        .arready (s_axi_arready),
        .rdata   (s_axi_rdata),
        .rresp   (s_axi_rresp),
        .rvalid  (s_axi_rvalid),
        .rready  (s_axi_rready)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    reg [8*32-1:0]  test_name;
    reg [8*32-1:0]  case_name;
    reg [8*96-1:0]  case_folder;
    reg [8*128-1:0] path;
    integer         seed;
    integer         watchdog_cycles;
    integer         errors;
    reg             checking;
    reg             finishing;
    reg [31:0]      random_state;

    reg [31:0] counts [0:7];
    reg [15:0] case_table [0:2047];

    // Table contents as the bench knows them; a write answered in a reset
    // may or may not have taken effect, so an entry can have two values.
    reg [15:0] table_value [0:2047];
    reg [15:0] table_other [0:2047];
    reg        table_known [0:2047];
    reg        table_maybe [0:2047];

    reg [31:0] scratch_value;
    integer    idle_read_latency;
    integer    idle_write_latency;
    integer    scratch_latency;
    integer    wait_max;
    integer    wait_count;
    integer    access_count;

    reg [31:0] data;
    reg [31:0] read_data;
    reg [1:0]  response;
    reg [1:0]  read_response;
    integer    i;
    integer    k;
    integer    n;

    initial begin
        rst_n = 1'b1;
        aresetn = 1'b1;
        test_mode = 1'b0;
        errors = 0;
        checking = 1'b0;
        finishing = 1'b0;
        seed = 1;
        watchdog_cycles = 100000;
        scratch_value = 32'd0;
        idle_read_latency = 0;
        idle_write_latency = 0;
        scratch_latency = 0;
        wait_max = 0;
        wait_count = 0;
        access_count = 0;
        for (n = 0; n < 2048; n = n + 1) begin
            table_value[n] = 16'd0;
            table_other[n] = 16'd0;
            table_known[n] = 1'b0;
            table_maybe[n] = 1'b0;
        end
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

    function [15:0] random16;
        input integer unused;
        begin
            random16 = random_below(65536);
        end
    endfunction

    function [31:0] random32;
        input integer unused;
        begin
            random32 = {random16(0), random16(0)};
        end
    endfunction

    function [3:0] random_strobes;
        input integer unused;
        begin
            random_strobes = random_below(16);
        end
    endfunction

    function integer total_errors;
        input integer unused;
        begin
            total_errors = errors + monitor.errors + axi.errors;
        end
    endfunction

    // Other processes may still report in this time step, so the verdict
    // waits a quarter period to stay the last line.
    task finish_run;
        begin
            if (!finishing) begin
                finishing = 1'b1;
                #(period / 4.0);
                $display("summary: test %0s case %0s, %0d cycles, %0d words checked, %0d errors",
                         test_name, case_name, monitor.cycle, monitor.words, total_errors(0));
                if (total_errors(0) == 0)
                    $display("BENCH PASS");
                else
                    $display("BENCH FAIL");
                $finish;

                // The simulator runs the caller on to its next delay after $finish
                #(period);
            end
        end
    endtask

    task cycles;
        input integer count;
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    // ========================================================================
    // Port checks and watchdog
    // ========================================================================

    // Clk edges since rst_n rose; the core leaves reset at the fourth
    integer release_edges;
    reg     ready_seen;
    initial release_edges = 0;
    initial ready_seen = 1'b0;
    always @(posedge clk) begin
        if (!rst_n)
            release_edges <= 0;
        else if (release_edges < 100)
            release_edges <= release_edges + 1;
    end

    always @(posedge clk) begin
        if (rst_n && tower_ready === 1'b1 && release_edges < 8 && !ready_seen)
            $display("note: tower_ready rose %0d clk edges after rst_n rose", release_edges);
        ready_seen <= rst_n && (ready_seen || tower_ready === 1'b1);
        if (checking && rst_n && !test_mode && release_edges < 5 && tower_ready !== 1'b0) begin
            $display("ERROR cycle %0d: tower_ready high %0d clk edges after rst_n rose", monitor.cycle, release_edges);
            errors = errors + 1;
        end
        if (checking && !rst_n && (tower_ready !== 1'b0 || jet_valid !== 1'b0)) begin
            $display("ERROR cycle %0d: tower_ready %b jet_valid %b while rst_n is asserted",
                     monitor.cycle, tower_ready, jet_valid);
            errors = errors + 1;
        end
        if (checking && rst_n && ((^{tower_ready, jet_valid}) === 1'bx || (jet_valid && (^jet_data) === 1'bx))) begin
            $display("ERROR cycle %0d: unknown value on tower_ready, jet_valid or jet_data", monitor.cycle);
            errors = errors + 1;
        end
        if (monitor.cycle > watchdog_cycles) begin
            $display("ERROR cycle %0d: watchdog, run did not finish", monitor.cycle);
            errors = errors + 1;
            finish_run;
        end
        if (total_errors(0) >= ERROR_LIMIT) begin
            $display("ERROR: stopping after %0d errors", ERROR_LIMIT);
            finish_run;
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    task open_check;
        input [8*128-1:0] name;
        integer file;
        begin
            file = $fopen(name, "r");
            if (file == 0) begin
                $display("ERROR: cannot open %0s", name);
                errors = errors + 1;
                finish_run;
            end
            $fclose(file);
        end
    endtask

    task load_case;
        begin
            $sformat(path, "%0s/%0s/counts.hex", case_folder, case_name);
            open_check(path);
            for (i = 0; i < 8; i = i + 1)
                counts[i] = 32'hffff_ffff;
            $readmemh(path, counts);
            if (counts[0] != counts[1] || counts[0] != 160 * counts[2] || counts[3] != 40 * counts[2]
                    || counts[0] > MAX_BEATS || counts[0] == 0 || counts[7] != 0) begin
                $display("ERROR: counts of case %0s do not fit the bench: %h %h %h %h",
                         case_name, counts[0], counts[1], counts[2], counts[3]);
                errors = errors + 1;
                finish_run;
            end

            $sformat(path, "%0s/%0s/tables.hex", case_folder, case_name);
            open_check(path);
            $readmemh(path, case_table);

            $sformat(path, "%0s/%0s/towers.hex", case_folder, case_name);
            open_check(path);
            source.load(path, counts[0]);

            $sformat(path, "%0s/%0s/expected.hex", case_folder, case_name);
            open_check(path);
            monitor.load(path, counts[1]);

            // The stream numbers events itself, so the case's own numbering must agree
            for (i = 0; i < counts[1]; i = i + 1)
                if (monitor.expected[i][31:29] != (i / 160) % 8 || monitor.expected[i][63:61] != (i / 160) % 8) begin
                    $display("ERROR: case %0s word %0d has event field other than %0d", case_name, i, (i / 160) % 8);
                    errors = errors + 1;
                    finish_run;
                end
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task initial_reset;
        begin
            // The simulator models an asynchronous reset by its edge, so the first
            // pulse waits until the reset synchronizers have left their power-up
            // value (4 clk cycles); a reset net low from time 0 would never act.
            k = 4 + random_below(8);
            $display("note: first resets asserted after %0d clk cycles", k);
            cycles(k);
            rst_n = 1'b0;
            aresetn = 1'b0;
            checking = 1'b1;
            axi.checking = 1'b1;
            monitor.active = 1'b1;
            cycles(8);
            rst_n = 1'b1;
            aresetn = 1'b1;
            cycles(4);
        end
    endtask

    // Core reset of minimum length, then the whole case from beat 0
    task core_reset_pulse;
        input integer copies;
        begin
            rst_n = 1'b0;
            start_stream(copies, 1'b1);
            cycles(8);
            rst_n = 1'b1;
        end
    endtask

    // ========================================================================
    // Stream
    // ========================================================================

    task start_stream;
        input integer copies;
        input         hold_until_ready;
        begin
            source.restart(hold_until_ready);
            monitor.restart;
            source.total = copies * counts[0];
            source.stop_at = source.total;
            monitor.total = copies * counts[1];
        end
    endtask

    // Ends an open-ended stream after the case copy now being sent
    task end_stream_after_copy;
        integer copies;
        begin
            copies = source.index / counts[0] + 1;
            source.total = copies * counts[0];
            source.stop_at = source.total;
            monitor.total = copies * counts[1];
        end
    endtask

    task wait_beats;
        input integer count;
        begin
            while (source.index < count)
                @(negedge clk);
        end
    endtask

    task wait_words;
        input integer count;
        begin
            while (monitor.words < count)
                @(negedge clk);
        end
    endtask

    task wait_stream_end;
        begin
            while (monitor.words < monitor.total || source.index < source.total)
                @(negedge clk);
            cycles(40);
            if (jet_valid) begin
                $display("ERROR cycle %0d: jet_valid high after the last word", monitor.cycle);
                errors = errors + 1;
            end
        end
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    task expect_okay;
        input [13:0] address;
        input [1:0]  seen;
        begin
            if (axi.aborted || seen !== OKAY) begin
                $display("ERROR %t: access to 0x%h answered %b (aborted %b), expected OKAY",
                         $realtime, address, seen, axi.aborted);
                errors = errors + 1;
            end
        end
    endtask

    task expect_slverr;
        input [13:0] address;
        input [1:0]  seen;
        begin
            if (axi.aborted || seen !== SLVERR) begin
                $display("ERROR %t: access to 0x%h answered %b (aborted %b), expected SLVERR",
                         $realtime, address, seen, axi.aborted);
                errors = errors + 1;
            end
        end
    endtask

    task register_read;
        input  [13:0] address;
        output [31:0] value;
        begin
            axi.read(address, value, response);
            expect_okay(address, response);
        end
    endtask

    task register_expect;
        input [13:0] address;
        input [31:0] want;
        begin
            axi.read(address, data, response);
            expect_okay(address, response);
            if (response === OKAY && data !== want) begin
                $display("ERROR %t: register 0x%h read %h, expected %h", $realtime, address, data, want);
                errors = errors + 1;
            end
        end
    endtask

    task register_write;
        input [13:0] address;
        input [31:0] value;
        input [3:0]  strobes;
        begin
            axi.write(address, value, strobes, response);
            expect_okay(address, response);
        end
    endtask

    // ========================================================================
    // Tables
    // ========================================================================

    function [15:0] merge;
        input [15:0] old;
        input [15:0] value;
        input [3:0]  strobes;
        reg   [15:0] mask;
        begin
            mask = {{8{strobes[1]}}, {8{strobes[0]}}};
            merge = (old & ~mask) | (value & mask);
        end
    endfunction

    task table_note_write;
        input integer entry;
        input [15:0]  value;
        input [3:0]   strobes;
        begin
            if (strobes[1:0] == 2'b11)
                table_known[entry] = 1'b1;
            table_value[entry] = merge(table_value[entry], value, strobes);
            table_other[entry] = merge(table_other[entry], value, strobes);
            if (strobes[1:0] == 2'b11)
                table_maybe[entry] = 1'b0;
        end
    endtask

    // A write whose outcome is open: the entry holds the old or the new value
    task table_note_maybe;
        input integer entry;
        input [15:0]  value;
        input [3:0]   strobes;
        begin
            if (!table_maybe[entry]) begin
                table_other[entry] = merge(table_value[entry], value, strobes);
                table_maybe[entry] = table_other[entry] != table_value[entry];
            end else if (table_value[entry] == table_other[entry]) begin
                table_other[entry] = merge(table_value[entry], value, strobes);
                table_maybe[entry] = table_other[entry] != table_value[entry];
            end else begin
                $display("ERROR: bench cannot follow two open writes to table entry %0d", entry);
                errors = errors + 1;
            end
        end
    endtask

    task table_judge_read;
        input integer entry;
        input [31:0]  seen;
        begin
            if (seen[31:16] !== 16'd0) begin
                $display("ERROR %t: table %0d entry %0d read %h, bits 31:16 must be 0",
                         $realtime, entry / 256, entry % 256, seen);
                errors = errors + 1;
            end
            if (table_known[entry]) begin
                if (table_maybe[entry] && seen[15:0] === table_other[entry])
                    table_value[entry] = table_other[entry];
                else if (seen[15:0] !== table_value[entry]) begin
                    $display("ERROR %t: table %0d entry %0d read %h, expected %h",
                             $realtime, entry / 256, entry % 256, seen[15:0], table_value[entry]);
                    errors = errors + 1;
                end
                table_maybe[entry] = 1'b0;
            end
        end
    endtask

    task table_write;
        input integer entry;
        input [15:0]  value;
        input [3:0]   strobes;
        begin
            axi.write(entry * 4, {random16(0), value}, strobes, response);
            expect_okay(entry * 4, response);
            table_note_write(entry, value, strobes);
        end
    endtask

    task table_read;
        input integer entry;
        begin
            axi.read(entry * 4, data, response);
            expect_okay(entry * 4, response);
            if (response === OKAY)
                table_judge_read(entry, data);
        end
    endtask

    // Entries 0 to count-1 of every table from the case; wstrb[3:2] and
    // wdata[31:16] are random because the tables must ignore them.
    task load_tables;
        input integer count;
        integer t;
        integer a;
        begin
            for (t = 0; t < 8; t = t + 1)
                for (a = 0; a < count; a = a + 1)
                    table_write(t * 256 + a, case_table[t * 256 + a], random_strobes(0) | 4'b0011);
        end
    endtask

    // Access cost on idle tables and on an aclk register
    task measure_idle;
        integer count;
        begin
            idle_read_latency = 0;
            idle_write_latency = 0;
            for (count = 0; count < 8; count = count + 1) begin
                k = random_below(8) * 256 + random_below(160);
                table_read(k);
                if (count > 0 && axi.latency != idle_read_latency) begin
                    $display("ERROR %t: idle table read took %0d aclk cycles, before %0d",
                             $realtime, axi.latency, idle_read_latency);
                    errors = errors + 1;
                end
                idle_read_latency = axi.latency;
                table_write(k, table_value[k], 4'b0011);
                if (count > 0 && axi.latency != idle_write_latency) begin
                    $display("ERROR %t: idle table write took %0d aclk cycles, before %0d",
                             $realtime, axi.latency, idle_write_latency);
                    errors = errors + 1;
                end
                idle_write_latency = axi.latency;
            end
            axi.read(SCRATCH, data, response);
            scratch_latency = axi.latency;
            $display("note: idle access cost in aclk cycles: table read %0d, table write %0d, SCRATCH read %0d",
                     idle_read_latency, idle_write_latency, scratch_latency);
        end
    endtask

    // A table access in traffic waits at most WAIT_LIMIT clk cycles more than on an idle table
    task check_wait;
        input integer idle;
        input integer entry;
        integer extra;
        begin
            extra = 2 * (axi.latency - idle);
            access_count = access_count + 1;
            if (extra > 0)
                wait_count = wait_count + 1;
            if (extra > wait_max)
                wait_max = extra;
            if (extra > WAIT_LIMIT) begin
                $display("ERROR %t: access to table %0d entry %0d waited %0d clk cycles, limit %0d",
                         $realtime, entry / 256, entry % 256, extra, WAIT_LIMIT);
                errors = errors + 1;
            end
        end
    endtask

    // ========================================================================
    // Counters
    // ========================================================================

    task check_counters;
        input integer copies;
        begin
            register_expect(EVENTS, copies * counts[2]);
            register_expect(RINGS, copies * counts[3]);
            register_expect(JETS_FOUND, copies * counts[4]);
            register_expect(JETS_WRITTEN, copies * counts[5]);
            register_expect(INPUT_STALLS, monitor.input_stalls);
            register_expect(OUTPUT_STALLS, monitor.output_stalls);
            register_expect(FIFO_LEVEL, 0);
            register_expect(STATUS, STATUS_RUNNING);
            if (monitor.valid_records != copies * counts[5]) begin
                $display("ERROR: %0d valid records left, case gives %0d", monitor.valid_records, copies * counts[5]);
                errors = errors + 1;
            end
        end
    endtask

    // Counters read in traffic lie between the stream's state before and after the read
    task check_counters_in_traffic;
        integer beats_before;
        integer words_before;
        integer records_before;
        begin
            beats_before = monitor.beats;
            words_before = monitor.words;
            records_before = monitor.valid_records;
            case (random_below(5))
                0: begin
                    register_read(EVENTS, data);
                    if (data + 1 < beats_before / 160 || data > monitor.beats / 160)
                        counter_error(EVENTS, beats_before / 160 - 1, monitor.beats / 160);
                end
                1: begin
                    register_read(RINGS, data);
                    if (data + 1 < words_before / 4 || data > monitor.beats / 4)
                        counter_error(RINGS, words_before / 4 - 1, monitor.beats / 4);
                end
                2: begin
                    register_read(JETS_WRITTEN, data);
                    if (data + 8 < records_before || data > records_before + 8 * (monitor.beats / 4 - words_before / 4 + 1))
                        counter_error(JETS_WRITTEN, records_before - 8, monitor.valid_records + 512);
                end
                3: begin
                    register_read(FIFO_LEVEL, data);
                    if (data > 256)
                        counter_error(FIFO_LEVEL, 0, 256);
                end
                default: begin
                    register_read(JETS_FOUND, data);
                    if (data > counts[4] * (monitor.beats / counts[0] + 1))
                        counter_error(JETS_FOUND, 0, counts[4] * (monitor.beats / counts[0] + 1));
                end
            endcase
        end
    endtask

    task counter_error;
        input [13:0]  address;
        input integer low;
        input integer high;
        begin
            $display("ERROR %t: register 0x%h read %0d in traffic, expected %0d to %0d",
                     $realtime, address, data, low, high);
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Register map
    // ========================================================================

    // 160 and the entries one address bit away from it above 159
    function integer spare_entry;
        input integer n;
        begin
            case (n)
                0: spare_entry = 160;
                1: spare_entry = 161;
                2: spare_entry = 162;
                3: spare_entry = 164;
                4: spare_entry = 168;
                5: spare_entry = 176;
                6: spare_entry = 224;
                default: spare_entry = 255;
            endcase
        end
    endfunction

    task write_with_read;
        input [13:0] address;
        input [31:0] value;
        begin
            axi.write_and_read(address, value, 4'b1111, address, response, read_data, read_response);
            expect_okay(address, response);
            expect_okay(address, read_response);
            if (read_data !== value) begin
                $display("ERROR %t: read presented with a write to 0x%h returned %h, expected %h",
                         $realtime, address, read_data, value);
                errors = errors + 1;
            end
        end
    endtask

    task check_register_map;
        integer t;
        reg [31:0] value;
        begin
            register_expect(STATUS, STATUS_RUNNING);
            register_expect(SCRATCH, 0);
            register_write(SCRATCH, 32'ha5c3_0f96, 4'b1111);
            register_expect(SCRATCH, 32'ha5c3_0f96);
            value = 32'ha5c3_0f96;
            for (t = 0; t < 4; t = t + 1) begin
                register_write(SCRATCH, 32'h1122_3344 << t, 4'b0001 << t);
                value[8 * t +: 8] = (32'h1122_3344 << t) >> (8 * t);
                register_expect(SCRATCH, value);
            end
            register_write(SCRATCH, 32'hffff_ffff, 4'b0000);
            register_expect(SCRATCH, value);
            register_write(SCRATCH, 32'h5a5a_0ff0, 4'b0101);
            value = {value[31:24], 8'h5a, value[15:8], 8'hf0};
            register_expect(SCRATCH, value);

            // Unaligned, unmapped and read-only addresses
            table_write(2047, 16'h7ff7, 4'b0011);
            for (t = 0; t < 13; t = t + 1) begin
                case (t)
                    0: k = SCRATCH + 1;
                    1: k = SCRATCH + 2;
                    2: k = SCRATCH + 3;
                    3: k = 14'h2008;
                    4: k = 14'h200c;
                    5: k = 14'h202c;
                    6: k = 14'h2030;
                    7: k = 14'h2400;
                    8: k = 14'h3ffc;
                    9: k = 14'h2044;
                    10: k = 14'h0401;
                    11: k = 14'h1ffe;
                    default: k = 14'h2803;
                endcase
                axi.read(k, data, response);
                expect_slverr(k, response);
                axi.write(k, 32'hdead_beef, 4'b1111, response);
                expect_slverr(k, response);
            end
            register_expect(SCRATCH, value);
            table_read(256);
            table_read(2047);
            for (t = 0; t < 8; t = t + 1) begin
                k = (t == 0) ? STATUS : EVENTS + 4 * (t - 1);
                axi.read(k, data, response);
                expect_okay(k, response);
                axi.write(k, ~data, 4'b1111, response);
                expect_slverr(k, response);
                register_expect(k, data);
            end

            // Table select and address bits, on entries calibration never reads
            for (t = 0; t < 8; t = t + 1)
                table_write(t * 256 + 200, 16'h1111 * (t + 1) ^ 16'h0f0f, 4'b1111);
            for (t = 0; t < 8; t = t + 1)
                for (k = 0; k < 8; k = k + 1)
                    table_write(t * 256 + spare_entry(k), random16(0), 4'b0011);
            for (t = 0; t < 8; t = t + 1) begin
                table_read(t * 256 + 200);
                for (k = 0; k < 8; k = k + 1)
                    table_read(t * 256 + spare_entry(k));
            end

            // Table strobes and unaligned table addresses
            k = 3 * 256 + 201;
            table_write(k, 16'hffff, 4'b0011);
            table_write(k, 16'h1234, 4'b0001);
            table_read(k);
            table_write(k, 16'hab00, 4'b1110);
            table_read(k);
            table_write(k, 16'h0000, 4'b1100);
            table_read(k);
            table_write(k, 16'h0000, 4'b0000);
            table_read(k);
            axi.write(k * 4 + 1, 32'h0000_5555, 4'b1111, response);
            expect_slverr(k * 4 + 1, response);
            axi.write(k * 4 + 2, 32'h5555_5555, 4'b1111, response);
            expect_slverr(k * 4 + 2, response);
            axi.read(k * 4 + 3, data, response);
            expect_slverr(k * 4 + 3, response);
            table_read(k);

            // Write and read presented together: the write goes first
            write_with_read(SCRATCH, 32'h0f1e_2d3c);
            k = 6 * 256 + 222;
            table_write(k, 16'h0101, 4'b0011);
            axi.write_and_read(k * 4, 32'h0000_7e57, 4'b0011, k * 4, response, read_data, read_response);
            expect_okay(k * 4, response);
            expect_okay(k * 4, read_response);
            table_note_write(k, 16'h7e57, 4'b0011);
            table_judge_read(k, read_data);
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // With jet_ready high and no gaps the input stalls only while the first
    // rings line up with the four-cycle slot grid, at most 3 cycles.
    task check_no_stalls;
        begin
            if (monitor.input_stalls > 3 || monitor.late_stalls != 0) begin
                $display("ERROR: %0d input stall cycles with jet_ready high, %0d after ring 3",
                         monitor.input_stalls, monitor.late_stalls);
                errors = errors + 1;
            end
        end
    endtask

    task run_workload;
        integer events;
        integer span;
        realtime start_time;
        begin
            load_tables(256);
            for (i = 0; i < 32; i = i + 1)
                table_read(random_below(2048));
            monitor.check_latency = 1'b1;
            start_time = $realtime;
            start_stream(1, 1'b0);
            wait_stream_end;
            $display("FIGURE traffic_start_ns %0d", $rtoi(start_time));
            $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));

            events = counts[2];
            span = monitor.event_time[events - 1] - monitor.event_time[1];
            $display("FIGURE event_cycles %0d", (span + events - 3) / (events - 2));
            $display("FIGURE ring_latency %0d", monitor.max_latency);
            if (span != 160 * (events - 2)) begin
                $display("ERROR: events %0d to %0d left in %0d cycles, expected %0d",
                         1, events - 1, span, 160 * (events - 2));
                errors = errors + 1;
            end
            check_no_stalls;
            check_counters(1);
        end
    endtask

    // Random gaps, and at event boundaries k rings of the next event then a pause
    task run_gaps;
        integer boundary;
        integer rings;
        integer pause;
        begin
            load_tables(160);
            monitor.check_latency = 1'b1;
            source.gap_percent = 30;
            source.ring_gap_percent = 25;
            source.ring_gap_max = 12;
            source.late_ring = 11;
            start_stream(1, 1'b0);
            for (boundary = 0; boundary + 1 < counts[2]; boundary = boundary + 1) begin
                source.stop_at = 160 * boundary + 156;
                wait_beats(160 * boundary + 156);
                source.gap_percent = 0;
                source.ring_gap_percent = 0;
                // The next event's rings before the pause set the drains' hold, 1 to 6
                rings = (boundary == 0) ? 1 : 1 + boundary % 6;
                pause = (boundary == 0) ? 1000 : 30 + random_below(60);
                source.stop_at = 160 * (boundary + 1) + 4 * rings;
                wait_beats(160 * (boundary + 1) + 4 * rings);
                cycles(pause);
                if (boundary == 0 && monitor.words < 160) begin
                    $display("ERROR cycle %0d: event 0 not finished after a pause of %0d cycles (%0d words)",
                             monitor.cycle, pause, monitor.words);
                    errors = errors + 1;
                end
                source.gap_percent = 30;
                source.ring_gap_percent = 25;
            end
            source.stop_at = source.total;
            wait_stream_end;
            $display("note: largest ring latency %0d cycles", monitor.max_latency);
            check_counters(1);
        end
    endtask

    task run_backpressure;
        integer level;
        integer tries;
        integer index_before;
        begin
            load_tables(160);
            source.gap_percent = 5;
            source.boundary_pause_max = 30;
            monitor.ready_percent = 50;
            start_stream(1, 1'b0);
            wait_beats(160);

            // FIFO fills and the input stops. Credit comes back a word at a
            // time but is taken four at a time, and words in the read pipeline
            // are outside the FIFO, so the level stops a few words short of 256.
            monitor.ready_low = 1'b1;
            level = 0;
            tries = 0;
            data = 1;
            while ((level < 248 || data != level) && tries < 200) begin
                level = data;
                register_read(FIFO_LEVEL, data);
                if (data > 256) begin
                    $display("ERROR %t: FIFO_LEVEL read %0d", $realtime, data);
                    errors = errors + 1;
                end
                tries = tries + 1;
            end
            if (level < 248 || data != level) begin
                $display("ERROR cycle %0d: FIFO_LEVEL reached %0d with jet_ready low", monitor.cycle, data);
                errors = errors + 1;
            end
            index_before = source.index;
            cycles(64);
            if (source.index != index_before || tower_ready || !jet_valid) begin
                $display("ERROR cycle %0d: with the FIFO full, %0d beats taken, tower_ready %b, jet_valid %b",
                         monitor.cycle, source.index - index_before, tower_ready, jet_valid);
                errors = errors + 1;
            end
            register_expect(FIFO_LEVEL, level);
            $display("note: FIFO_LEVEL stopped at %0d with jet_ready low", level);

            monitor.ready_low = 1'b0;
            monitor.ready_percent = 20;
            wait_beats(counts[0] / 2);
            monitor.ready_percent = 85;
            wait_beats(3 * counts[0] / 4);
            monitor.ready_percent = 100;
            wait_stream_end;
            if (monitor.input_stalls == 0) begin
                $display("ERROR: tower_ready never fell under back-pressure");
                errors = errors + 1;
            end
            check_counters(1);
        end
    endtask

    // Table reads and writes against the densest calibration traffic
    task run_axi_dense;
        integer entry;
        begin
            if (counts[6] != 1) begin
                $display("ERROR: case %0s is not marked as the densest pattern", case_name);
                errors = errors + 1;
            end
            load_tables(160);
            measure_idle;
            monitor.check_latency = 1'b1;
            start_stream(3, 1'b0);
            while (source.index < source.total) begin
                entry = random_below(8) * 256;
                case (random_below(8))
                    0, 1, 2, 3: begin
                        entry = entry + random_below(160);
                        table_read(entry);
                        check_wait(idle_read_latency, entry);
                    end
                    4, 5: begin
                        entry = entry + random_below(160);
                        table_write(entry, table_value[entry], random_strobes(0));
                        check_wait(idle_write_latency, entry);
                    end
                    6: begin
                        entry = entry + 160 + random_below(96);
                        table_write(entry, random16(0), 4'b0011);
                        check_wait(idle_write_latency, entry);
                        table_read(entry);
                        check_wait(idle_read_latency, entry);
                    end
                    default:
                        check_counters_in_traffic;
                endcase
                cycles(random_below(4));
            end
            $display("note: %0d table accesses in traffic, %0d waited, longest wait %0d clk cycles",
                     access_count, wait_count, wait_max);
            wait_stream_end;
            check_no_stalls;
            for (i = 2; i < 3 * counts[2]; i = i + 1)
                if (monitor.event_time[i] - monitor.event_time[i - 1] != 160) begin
                    $display("ERROR: event %0d left %0d cycles after event %0d", i,
                             monitor.event_time[i] - monitor.event_time[i - 1], i - 1);
                    errors = errors + 1;
                end
            check_counters(3);
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets during a table access
    // ------------------------------------------------------------------------

    reg      access_done;
    reg      access_write;
    integer  access_entry;
    reg [15:0] access_value;
    reg [3:0]  access_strobes;
    reg [31:0] access_data;
    reg [1:0]  access_response;
    reg      access_aborted;
    realtime access_accept;
    realtime access_answer;
    realtime reset_time;
    integer  reset_offset;

    // Read, write of the value held, or write of a new value to an entry
    // that calibration never reads
    task start_access;
        input integer kind;
        begin
            access_write = kind != 0;
            access_entry = random_below(8) * 256 + ((kind == 2) ? 160 + random_below(96) : random_below(160));
            access_value = (kind == 2) ? random16(0) : table_value[access_entry];
            access_strobes = (kind == 2) ? 4'b0011 : random_strobes(0);
            if (kind == 2 && !table_known[access_entry])
                table_write(access_entry, random16(0), 4'b0011);
        end
    endtask

    task do_access;
        begin
            access_done = 1'b0;
            access_answer = 0.0;
            if (access_write)
                axi.write(access_entry * 4, {16'hffff, access_value}, access_strobes, access_response);
            else
                axi.read(access_entry * 4, access_data, access_response);
            access_aborted = axi.aborted;
            access_accept = axi.accept_time;
            if (!axi.aborted)
                access_answer = axi.response_time;
            access_done = 1'b1;
        end
    endtask

    // Judges an access that met a reset at reset_time. A response first
    // seen at an aclk edge was decided at the edge before.
    task judge_access;
        input core;
        begin
            // The AXI side sees the core reset from the second aclk edge after
            // rst_n falls, so a response decided at the first one may be OKAY.
            if (!access_aborted && access_answer - 4.0 * period < reset_time) begin
                expect_okay(access_entry * 4, access_response);
                if (access_write)
                    table_note_write(access_entry, access_value, access_strobes);
                else
                    table_judge_read(access_entry, access_data);
            end else if (core && !access_aborted && access_response !== SLVERR) begin
                if (!access_write && access_response === OKAY)
                    table_judge_read(access_entry, access_data);
                $display("ERROR %t: table %0s answered %b at %t, rst_n fell at %t (offset %0d, accepted %t), expected SLVERR",
                         $realtime, access_write ? "write" : "read", access_response, access_answer, reset_time,
                         reset_offset, access_accept);
                errors = errors + 1;
            end else if (access_write && access_accept > 0.0 && access_accept < reset_time) begin
                table_note_maybe(access_entry, access_value, access_strobes);
                table_read(access_entry);
            end
        end
    endtask

    // First access after a reset ends: SLVERR while the AXI side still sees
    // the core reset, then OKAY within a few tries
    task access_after_reset;
        input core;
        integer tries;
        integer entry;
        begin
            entry = random_below(8) * 256 + random_below(160);
            tries = 0;
            response = SLVERR;
            while (response === SLVERR && tries < 3) begin
                axi.read(entry * 4, data, response);
                tries = tries + 1;
                if (response === SLVERR && (!core || axi.latency > scratch_latency)) begin
                    $display("ERROR %t: table read after reset answered SLVERR (core reset %b, %0d aclk cycles)",
                             $realtime, core, axi.latency);
                    errors = errors + 1;
                end
            end
            expect_okay(entry * 4, response);
            if (response === OKAY)
                table_judge_read(entry, data);
        end
    endtask

    // One sweep step: the access starts, and after offset clk cycles rst_n,
    // aresetn or both fall for their minimum length
    task reset_during_access;
        input integer offset;
        input integer kind;
        input         core;
        input         axi_side;
        begin
            start_access(kind);
            reset_offset = offset;
            reset_time = 0.0;
            fork
                do_access;
                begin
                    cycles(offset);
                    reset_time = $realtime;
                    if (core) begin
                        rst_n = 1'b0;
                        source.restart(offset % 2);
                        monitor.restart;
                    end
                    if (axi_side)
                        aresetn = 1'b0;
                    cycles(8);
                    rst_n = 1'b1;
                    aresetn = 1'b1;
                    if (!access_done) begin
                        $display("note: access still open when the reset ended (offset %0d)", offset);
                        wait (access_done);
                    end
                    access_after_reset(core);
                end
            join
            judge_access(core);
        end
    endtask

    task run_reset_sweep;
        input core;
        input axi_side;
        integer pass;
        integer offset;
        integer span;
        begin
            if (counts[6] != 1) begin
                $display("ERROR: case %0s is not marked as the densest pattern", case_name);
                errors = errors + 1;
            end
            load_tables(160);
            measure_idle;
            scratch_value = random32(0) | 32'h1;
            register_write(SCRATCH, scratch_value, 4'b1111);
            monitor.check_latency = 1'b1;
            start_stream(core ? 1 : 1000, 1'b0);

            // Offsets cover the whole access, longest wait included
            span = 2 * (idle_write_latency + 6 + 3);
            for (pass = 0; pass < 2; pass = pass + 1)
                for (offset = 0; offset < span; offset = offset + 1) begin
                    if (core)
                        wait_beats(64 + random_below(32));
                    else
                        cycles(random_below(8));
                    reset_during_access(offset, pass == 0 ? 0 : 1 + offset % 2, core, axi_side);
                    if (axi_side) begin
                        register_expect(SCRATCH, 0);
                        scratch_value = random32(0) | 32'h1;
                        register_write(SCRATCH, scratch_value, 4'b1111);
                    end
                    register_expect(STATUS, STATUS_RUNNING);
                end
            register_expect(SCRATCH, scratch_value);
        end
    endtask

    // rst_n held long enough for accesses inside it
    task long_core_reset;
        integer entry;
        begin
            entry = random_below(8) * 256 + 160 + random_below(96);
            table_write(entry, 16'h3c3c, 4'b0011);
            rst_n = 1'b0;
            source.restart(1'b1);
            monitor.restart;
            cycles(2);
            register_expect(STATUS, STATUS_IN_RESET);
            axi.read(entry * 4, data, response);
            expect_slverr(entry * 4, response);
            if (axi.latency > scratch_latency) begin
                $display("ERROR %t: SLVERR in core reset took %0d aclk cycles, an aclk register takes %0d",
                         $realtime, axi.latency, scratch_latency);
                errors = errors + 1;
            end
            axi.write(entry * 4, 32'h0000_c3c3, 4'b0011, response);
            expect_slverr(entry * 4, response);
            axi.read(EVENTS, data, response);
            expect_slverr(EVENTS, response);
            axi.read(FIFO_LEVEL, data, response);
            expect_slverr(FIFO_LEVEL, response);
            register_write(SCRATCH, scratch_value ^ 32'h00ff_ff00, 4'b0110);
            scratch_value = scratch_value ^ 32'h00ff_ff00;
            register_expect(SCRATCH, scratch_value);
            register_expect(STATUS, STATUS_IN_RESET);
            rst_n = 1'b1;
            cycles(8);
            register_expect(STATUS, STATUS_RUNNING);
            table_read(entry);
        end
    endtask

    task run_reset_core;
        begin
            run_reset_sweep(1'b1, 1'b0);

            // One whole event out, so the reset below must clear event numbers and counters
            wait_words(168);
            long_core_reset;
            monitor.check_latency = 1'b1;
            core_reset_pulse(1);
            wait_stream_end;
            check_counters(1);
            register_expect(SCRATCH, scratch_value);
        end
    endtask

    task run_reset_axi;
        begin
            run_reset_sweep(1'b0, 1'b1);
            end_stream_after_copy;
            wait_stream_end;
            check_no_stalls;
            check_counters(monitor.total / counts[1]);
        end
    endtask

    task run_reset_both;
        integer offset;
        integer lead;
        begin
            run_reset_sweep(1'b1, 1'b1);

            // Overlapping resets in either order
            for (offset = -4; offset <= 4; offset = offset + 2) begin
                wait_beats(64 + random_below(32));
                lead = (offset < 0) ? -offset : offset;
                if (offset >= 0) begin
                    rst_n = 1'b0;
                    source.restart(1'b0);
                    monitor.restart;
                end else
                    aresetn = 1'b0;
                cycles(lead);
                if (offset >= 0)
                    aresetn = 1'b0;
                else begin
                    rst_n = 1'b0;
                    source.restart(1'b0);
                    monitor.restart;
                end
                cycles(8 - lead);
                if (offset >= 0)
                    rst_n = 1'b1;
                else
                    aresetn = 1'b1;
                cycles(lead);
                rst_n = 1'b1;
                aresetn = 1'b1;
                access_after_reset(1'b1);
                register_expect(SCRATCH, 0);
            end

            wait_words(168);
            monitor.check_latency = 1'b1;
            core_reset_pulse(1);
            wait_stream_end;
            check_counters(1);
        end
    endtask

    task run_edges;
        begin
            load_tables(160);
            check_register_map;
            monitor.check_latency = 1'b1;
            start_stream(1, 1'b0);
            wait_stream_end;
            check_counters(1);
            for (i = 0; i < 6; i = i + 1) begin
                k = EVENTS + 4 * i;
                axi.write(k, 32'h0, 4'b1111, response);
                expect_slverr(k, response);
            end
            check_counters(1);
            run_after_reset("bins");
            run_after_reset("bin_edges");
            run_after_reset("halo");
        end
    endtask

    // A further case after a core reset, with its own tables. In the bin
    // cases every bin of a row has its own factor, and jets sit on both sides
    // of every bin edge. In the halo case a jet beside each seam beats its
    // neighbour column by 1 while halo towers of 511 cross that seam.
    task run_after_reset;
        input [8*32-1:0] name;
        begin
            case_name = name;
            load_case;
            rst_n = 1'b0;
            cycles(8);
            rst_n = 1'b1;
            cycles(8);
            register_expect(STATUS, STATUS_RUNNING);
            load_tables(160);
            start_stream(1, 1'b0);
            wait_stream_end;
            check_counters(1);
        end
    endtask

    // aresetn of minimum length, then a SCRATCH read presented at once; the
    // delay runs from the release to the read's acceptance
    task axi_reset_delay;
        output realtime delay;
        realtime released;
        begin
            aresetn = 1'b0;
            cycles(8);
            aresetn = 1'b1;
            released = $realtime;
            register_expect(SCRATCH, 0);
            delay = axi.accept_time - released;
        end
    endtask

    // Capture mode, test_mode high and scan_en low: every reset comes straight
    // from its pin, so the core leaves reset at the first clk edge instead of
    // after the two synchronizer and two distribution stages.
    task run_test_mode;
        integer  edges;
        realtime func_delay;
        realtime test_delay;
        begin
            load_tables(160);
            register_write(SCRATCH, random32(0) | 32'h1, 4'b1111);
            axi_reset_delay(func_delay);
            scratch_value = random32(0) | 32'h1;
            register_write(SCRATCH, scratch_value, 4'b1111);
            test_mode = 1'b1;
            monitor.check_latency = 1'b1;

            // Core reset alone
            core_reset_pulse(1);
            edges = 0;
            while (tower_ready !== 1'b1 && edges < 8) begin
                @(negedge clk);
                edges = edges + 1;
            end
            if (edges >= 4) begin
                $display("ERROR cycle %0d: in test mode tower_ready rose %0d clk edges after rst_n, expected fewer than 4",
                         monitor.cycle, edges);
                errors = errors + 1;
            end
            wait_stream_end;
            check_counters(1);
            register_expect(SCRATCH, scratch_value);

            // AXI reset alone, released without its synchronizer
            axi_reset_delay(test_delay);
            $display("note: SCRATCH read accepted %0.1f ns after aresetn rose in func mode, %0.1f ns in test mode",
                     func_delay, test_delay);
            // The bypass skips two aclk synchronizer stages, four clk periods
            if (test_delay > func_delay - 2.0 * period) begin
                $display("ERROR %t: in test mode an access waited %0.1f ns after aresetn, in func mode %0.1f ns",
                         $realtime, test_delay, func_delay);
                errors = errors + 1;
            end
            access_after_reset(1'b0);
            check_counters(1);
            test_mode = 1'b0;
        end
    endtask

    task run_random;
        integer entry;
        begin
            load_tables(160);
            axi.response_delay = 3;
            source.gap_percent = 15;
            source.ring_gap_percent = 10;
            source.ring_gap_max = 20;
            source.boundary_pause_max = 40;
            monitor.ready_percent = 70;
            start_stream(2, 1'b0);
            while (source.index < source.total) begin
                entry = random_below(8) * 256;
                case (random_below(10))
                    0, 1: begin
                        entry = entry + random_below(160);
                        table_read(entry);
                    end
                    2: begin
                        entry = entry + random_below(160);
                        table_write(entry, table_value[entry], random_strobes(0));
                    end
                    3: begin
                        entry = entry + 160 + random_below(96);
                        table_write(entry, random16(0), random_strobes(0));
                    end
                    4: begin
                        register_write(SCRATCH, random32(0), random_strobes(0));
                    end
                    5:
                        register_read(SCRATCH, data);
                    6: begin
                        k = 14'h2008 + 4 * random_below(2) + random_below(4);
                        axi.read(k, data, response);
                        expect_slverr(k, response);
                    end
                    7:
                        check_counters_in_traffic;
                    default:
                        write_with_read(SCRATCH, random32(0));
                endcase
                cycles(random_below(20));
            end
            wait_stream_end;
            check_counters(2);
        end
    endtask

    // STATUS read whole with the core running and with it held in reset,
    // then random traffic on the random case
    task run_status;
        begin
            register_expect(STATUS, STATUS_RUNNING);
            rst_n = 1'b0;
            cycles(2);
            register_expect(STATUS, STATUS_IN_RESET);
            rst_n = 1'b1;
            cycles(8);
            register_expect(STATUS, STATUS_RUNNING);
            run_random;
            register_expect(STATUS, STATUS_RUNNING);
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        $timeformat(-9, 1, " ns", 1);
        test_name = "workload";
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        $display("note: cases from %0s", case_folder);

        case (test_name)
            "workload":     case_name = "workload";
            "gaps":         case_name = (seed == 2) ? "r1" : "drains";
            "backpressure": case_name = "random";
            "axi_dense":    case_name = "dense";
            "reset_core":   case_name = "dense";
            "reset_axi":    case_name = "dense";
            "reset_both":   case_name = "dense";
            "edges":        case_name = "edges";
            "random":       case_name = "random";
            "status":       case_name = "random";
            "bin_edges":    case_name = "bin_edges";
            "halo":         case_name = "halo";
            "test_mode":    case_name = "r1";
            default: begin
                $display("ERROR: unknown test %0s", test_name);
                errors = errors + 1;
                finish_run;
            end
        endcase

        // Every run draws its own random numbers, start of reset included
        k = test_name[31:0] ^ test_name[63:32] ^ test_name[95:64];
        random_state = 32'h2545_f491 ^ seed ^ k;
        source.random_state = 32'h1234_5678 ^ (seed * 7) ^ k;
        monitor.random_state = 32'h8765_4321 ^ (seed * 13) ^ k;
        axi.random_state = 32'h0bad_cafe ^ (seed * 31) ^ k;

        load_case;
        initial_reset;

        case (test_name)
            "workload":     run_workload;
            "gaps":         run_gaps;
            "backpressure": run_backpressure;
            "axi_dense":    run_axi_dense;
            "reset_core":   run_reset_core;
            "reset_axi":    run_reset_axi;
            "reset_both":   run_reset_both;
            "edges":        run_edges;
            "test_mode":    run_test_mode;
            "status":       run_status;
            "bin_edges":    run_after_reset("bin_edges");
            "halo":         run_after_reset("halo");
            default:        run_random;
        endcase
        finish_run;
    end

endmodule
