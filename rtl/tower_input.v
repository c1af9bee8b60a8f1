// ---------------------------------------------------------------------------
// tower_input.v : tower input register, beat framing, tower_ready
// ---------------------------------------------------------------------------

module tower_input (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire [143:0] tower_data,
    input  wire         tower_valid,
    input  wire [1:0]   set_free,
    output reg          tower_ready,
    output reg          beat_valid,
    output reg  [143:0] beat_data,
    output reg  [1:0]   beat_index,
    output reg          beat_set,
    output reg          ring_done,
    output reg          event_done,
    output reg          input_stall
);

    reg [143:0] input_data;
    reg         input_valid;
    reg [1:0]   input_index;
    reg         input_set;
    reg [1:0]   beat;
    reg [5:0]   ring;
    reg         write_set;
    reg [1:0]   set_busy;

    // Framing
    wire       accept    = tower_valid & tower_ready;
    wire       ring_end  = accept & (beat == 2'd3);
    wire [1:0] beat_next = accept ? beat + 2'd1 : beat;
    wire       set_next  = ring_end ? ~write_set : write_set;

    // Buffer sets, taken at beat 0 and freed by the slot control
    wire [1:0] set_taken = (accept & (beat == 2'd0)) ? {write_set, ~write_set} : 2'b00;
    wire [1:0] busy_next = (set_busy | set_taken) & ~set_free;

    // tower_ready is registered, so it is computed from the state after this edge.
    wire ready_next = ~((beat_next == 2'd0) & busy_next[set_next]);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat        <= 2'd0;
            ring        <= 6'd0;
            write_set   <= 1'b0;
            set_busy    <= 2'b00;
            tower_ready <= 1'b0;
            input_stall <= 1'b0;
            event_done  <= 1'b0;
        end else begin
            beat        <= beat_next;
            write_set   <= set_next;
            set_busy    <= busy_next;
            tower_ready <= ready_next;
            input_stall <= tower_valid & ~tower_ready;
            event_done  <= ring_end & (ring == 6'd39);
            if (ring_end)
                ring <= (ring == 6'd39) ? 6'd0 : ring + 6'd1;
        end
    end

    // Input register and eastward pipeline
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            input_valid <= 1'b0;
            input_index <= 2'd0;
            input_set   <= 1'b0;
            beat_valid  <= 1'b0;
            beat_index  <= 2'd0;
            beat_set    <= 1'b0;
            ring_done   <= 1'b0;
        end else begin
            input_valid <= accept;
            input_index <= beat;
            input_set   <= write_set;
            beat_valid  <= input_valid;
            beat_index  <= input_index;
            beat_set    <= input_set;
            ring_done   <= input_valid & (input_index == 2'd3);
        end
    end

    always @(posedge clk) begin
        input_data <= tower_data;
        beat_data  <= input_data;
    end

endmodule
