// ---------------------------------------------------------------------------
// event_counters.v : event, ring, jet and stall counters
// ---------------------------------------------------------------------------

module event_counters (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        event_done,
    input  wire        ring_written,
    input  wire [7:0]  raw_valid_all,
    input  wire [1:0]  jets_written,
    input  wire        input_stall,
    input  wire        output_stall,
    output reg  [31:0] events,
    output reg  [31:0] rings,
    output reg  [31:0] jets_found,
    output reg  [31:0] jets_written_total,
    output reg  [31:0] input_stalls,
    output reg  [31:0] output_stalls
);

    // Raw jets in this cycle
    reg [3:0] raw_count;
    integer   i;

    always @(*) begin
        raw_count = 4'd0;
        for (i = 0; i < 8; i = i + 1)
            raw_count = raw_count + {3'b0, raw_valid_all[i]};
    end

    // Inputs are registered before the adders because they come from all over the band.
    reg       event_step;
    reg       ring_step;
    reg [3:0] jets_found_step;
    reg [1:0] jets_written_step;
    reg       input_stall_step;
    reg       output_stall_step;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_step         <= 1'b0;
            ring_step          <= 1'b0;
            jets_found_step    <= 4'b0;
            jets_written_step  <= 2'b0;
            input_stall_step   <= 1'b0;
            output_stall_step  <= 1'b0;
            events             <= 32'b0;
            rings              <= 32'b0;
            jets_found         <= 32'b0;
            jets_written_total <= 32'b0;
            input_stalls       <= 32'b0;
            output_stalls      <= 32'b0;
        end else begin
            event_step         <= event_done;
            ring_step          <= ring_written;
            jets_found_step    <= raw_count;
            jets_written_step  <= jets_written;
            input_stall_step   <= input_stall;
            output_stall_step  <= output_stall;
            events             <= events + event_step;
            rings              <= rings + ring_step;
            jets_found         <= jets_found + {28'b0, jets_found_step};
            jets_written_total <= jets_written_total + {30'b0, jets_written_step};
            input_stalls       <= input_stalls + input_stall_step;
            output_stalls      <= output_stalls + output_stall_step;
        end
    end

endmodule
