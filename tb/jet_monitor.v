// ---------------------------------------------------------------------------
// jet_monitor.v : jet sink, word scoreboard and ring latency
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module jet_monitor (
    input  wire        clk,
    input  wire        tower_valid,
    input  wire        tower_ready,
    input  wire [63:0] jet_data,
    input  wire        jet_valid,
    output reg         jet_ready
);

    localparam MAX_WORDS = 2560;
    localparam MAX_RINGS = 4096;
    localparam LATENCY_LIMIT = 48;

    reg [63:0] expected [0:MAX_WORDS-1];
    integer    ring_time [0:MAX_RINGS-1];

    integer cycle;
    integer case_words;
    integer total;
    integer words;
    integer beats;
    integer input_stalls;
    integer late_stalls;
    integer output_stalls;
    integer valid_records;
    integer last_word_cycle;
    integer ready_percent;
    reg     ready_low;
    reg     check_latency;
    reg     active;
    integer event_time [0:63];
    integer max_latency;
    integer errors;
    reg [31:0] random_state;

    reg [63:0] want;
    integer    ring;
    integer    eta;
    integer    reference;
    integer    latency;

    initial begin
        jet_ready = 1'b0;
        cycle = 0;
        case_words = 1;
        total = 0;
        words = 0;
        beats = 0;
        input_stalls = 0;
        late_stalls = 0;
        output_stalls = 0;
        valid_records = 0;
        last_word_cycle = 0;
        ready_percent = 100;
        ready_low = 1'b0;
        check_latency = 1'b0;
        active = 1'b0;
        max_latency = 0;
        errors = 0;
        random_state = 32'h8765_4321;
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
            $readmemh(path, expected);
            case_words = count;
        end
    endtask

    task restart;
        begin
            words = 0;
            beats = 0;
            input_stalls = 0;
            late_stalls = 0;
            output_stalls = 0;
            valid_records = 0;
        end
    endtask

    // Expected word of the stream: the case word with the stream's event number
    function [63:0] stream_word;
        input integer word;
        reg [63:0] value;
        reg [2:0]  event_number;
        begin
            value = expected[word % case_words];
            event_number = (word / 160) % 8;
            value[31:29] = event_number;
            value[63:61] = event_number;
            stream_word = value;
        end
    endfunction

    // Tower side, then jet side
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (active && tower_valid && !tower_ready) begin
            input_stalls = input_stalls + 1;
            if (beats >= 16)
                late_stalls = late_stalls + 1;
        end
        if (active && tower_valid && tower_ready) begin
            if (beats % 4 == 3 && beats / 4 < MAX_RINGS)
                ring_time[beats / 4] = cycle;
            beats = beats + 1;
        end

        if (active && jet_valid && !jet_ready)
            output_stalls = output_stalls + 1;
        if (active && jet_valid && jet_ready) begin
            if (words >= total) begin
                $display("ERROR cycle %0d: word %0d leaves after the last expected word (%0d), seen %h",
                         cycle, words, total, jet_data);
                errors = errors + 1;
            end else begin
                want = stream_word(words);
                if (jet_data !== want) begin
                    $display("ERROR cycle %0d: word %0d (event %0d eta %0d word %0d) expected %h seen %h",
                             cycle, words, words / 160, (words / 4) % 40, words % 4, want, jet_data);
                    errors = errors + 1;
                end
                valid_records = valid_records + jet_data[28] + jet_data[60];
                if (words % 4 == 3)
                    measure_latency;
                if (words % 160 == 159 && words / 160 < 64)
                    event_time[words / 160] = cycle;
            end
            words = words + 1;
            last_word_cycle = cycle;
        end
    end

    // Last beat of ring c+7 to last word of ring c; past ring 39 the
    // missing rings count as entering one slot (4 cycles) apart.
    task measure_latency;
        begin
            ring = words / 4;
            eta = ring % 40;
            if (eta <= 32) begin
                reference = ring + 7;
                latency = 0;
            end else begin
                reference = ring - eta + 39;
                latency = -4 * (eta + 7 - 39);
            end
            if (reference >= beats / 4 || reference >= MAX_RINGS) begin
                $display("ERROR cycle %0d: ring %0d left before the last beat of ring %0d was taken",
                         cycle, ring, reference);
                errors = errors + 1;
            end else begin
                latency = latency + cycle - ring_time[reference];
                if (latency > max_latency)
                    max_latency = latency;
                if (check_latency && latency > LATENCY_LIMIT) begin
                    $display("ERROR cycle %0d: ring %0d (eta %0d) latency %0d above %0d",
                             cycle, ring, eta, latency, LATENCY_LIMIT);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Ready pattern
    always @(negedge clk) begin
        if (ready_low)
            jet_ready = 1'b0;
        else if (ready_percent >= 100)
            jet_ready = 1'b1;
        else
            jet_ready = random_below(100) < ready_percent;
    end

endmodule
