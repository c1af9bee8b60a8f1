// ---------------------------------------------------------------------------
// core_access.v : clk side of AXI accesses, tables and counters
// ---------------------------------------------------------------------------

module core_access (
    input  wire         clk,

    input  wire         request,
    input  wire         request_write,
    input  wire [13:2]  request_addr,
    input  wire [31:0]  request_data,
    input  wire [3:0]   request_strb,
    output reg          acknowledge,
    output reg  [31:0]  response_data,

    input  wire [7:0]   access_done,
    input  wire [127:0] access_rdata,
    output reg  [7:0]   access_request,
    output reg          access_write,
    output reg  [7:0]   access_addr,
    output reg  [15:0]  access_data,
    output wire [15:0]  access_mask,

    input  wire [31:0]  events,
    input  wire [31:0]  rings,
    input  wire [31:0]  jets_found,
    input  wire [31:0]  jets_written,
    input  wire [31:0]  input_stalls,
    input  wire [31:0]  output_stalls,
    input  wire [8:0]   fifo_level
);

    reg [1:0] access_bytes;

    wire waiting = |access_request;
    wire take    = request & ~acknowledge & ~waiting;
    wire done    = |(access_done & access_request);

    // Counter select
    reg [31:0] counter_value;

    always @(*) begin
        case (request_addr[5:2])
            4'd4:    counter_value = events;
            4'd5:    counter_value = rings;
            4'd6:    counter_value = jets_found;
            4'd7:    counter_value = jets_written;
            4'd8:    counter_value = input_stalls;
            4'd9:    counter_value = output_stalls;
            default: counter_value = {23'b0, fifo_level};
        endcase
    end

    // Read data of the waiting table
    reg [15:0] table_rdata;
    integer    t;

    always @(*) begin
        table_rdata = 16'b0;
        for (t = 0; t < 8; t = t + 1)
            if (access_request[t])
                table_rdata = table_rdata | access_rdata[16*t +: 16];
    end

    // Table request
    // No reset: request falls during either reset (aresetn directly, the core reset through
    // the AXI side), and the table lanes keep their own SRAM controls off in a core reset.
    always @(posedge clk) begin
        if (take)
            access_request <= request_addr[13] ? 8'b0 : 8'b1 << request_addr[12:10];
        else if (done | ~request)
            access_request <= 8'b0;
    end

    // Copies of the access
    // They load in every cycle without a waiting table, not only on take, so a request that
    // falls at the edge where it is taken can never start a table access with a stale copy.
    always @(posedge clk) begin
        if (~waiting) begin
            access_write <= request_write;
            access_addr  <= request_addr[9:2];
            access_data  <= request_data[15:0];
            access_bytes <= request_strb[1:0];
        end
    end

    assign access_mask = {{8{access_bytes[1]}}, {8{access_bytes[0]}}};

    // Response data
    always @(posedge clk) begin
        if (take)
            response_data <= counter_value;
        else if (done)
            response_data <= {16'b0, table_rdata};
    end

    // Acknowledge
    // A plain register, so it only changes at clk edges where the AXI side samples it as timed
    // data. A table access whose request falls before its table answers ends without it.
    always @(posedge clk) begin
        if (take & request_addr[13] | done & request)
            acknowledge <= 1'b1;
        else if (~request)
            acknowledge <= 1'b0;
    end

endmodule
