// ---------------------------------------------------------------------------
// axi_slave.v : AXI4-Lite slave, aclk registers, request to clk side
// ---------------------------------------------------------------------------

module axi_slave (
    input  wire        aclk,
    input  wire        axi_rst_n,
    input  wire        core_reset_seen,
    input  wire        scan_en,

    input  wire [13:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [13:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        acknowledge,
    input  wire [31:0] response_data,
    output reg         request,
    output reg         request_write,
    output reg  [13:2] request_addr,
    output reg  [31:0] request_data,
    output reg  [3:0]  request_strb
);

    reg        misaligned;
    reg        response_error;
    reg        core_in_reset;
    reg [31:0] scratch;

    // core_reset_seen asserts asynchronously, so it is registered once and every decision
    // below sees the same value. A split decision could drop a response or give two.
    always @(posedge aclk)
        core_in_reset <= core_reset_seen;

    // Start of an access
    wire idle        = ~(s_axi_awready | s_axi_arready | request | s_axi_bvalid | s_axi_rvalid);
    wire start_write = idle & s_axi_awvalid & s_axi_wvalid;
    wire start_read  = idle & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
    wire accepting   = s_axi_awready | s_axi_arready;

    // Address decode
    wire table_selected   = ~request_addr[13];
    wire status_selected  = request_addr[13:2] == 12'h800;
    wire scratch_selected = request_addr[13:2] == 12'h801;
    wire counter_selected = request_addr[13:6] == 8'h80 && request_addr[5:2] >= 4'd4 && request_addr[5:2] <= 4'd10;

    wire core_target   = ~misaligned & (table_selected | counter_selected & ~request_write);
    wire local_target  = ~misaligned & (scratch_selected | status_selected & ~request_write);
    wire forward       = core_target & ~core_in_reset;
    wire scratch_write = accepting & request_write & scratch_selected & ~misaligned;

    // An outstanding access ends on acknowledge, or with SLVERR once the core reset is seen.
    wire finish  = request & (acknowledge | core_in_reset);
    wire respond = accepting & ~forward | finish;

    // Crossing registers have no reset, so the clk side never copies a half-cleared access.
    always @(posedge aclk) begin
        if (start_write | start_read) begin
            request_write <= start_write;
            request_addr  <= start_write ? s_axi_awaddr[13:2] : s_axi_araddr[13:2];
            misaligned    <= start_write ? |s_axi_awaddr[1:0] : |s_axi_araddr[1:0];
        end
        if (start_write) begin
            request_data <= s_axi_wdata;
            request_strb <= s_axi_wstrb;
        end
    end

    // Handshake and response
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_awready  <= 1'b0;
            s_axi_wready   <= 1'b0;
            s_axi_arready  <= 1'b0;
            s_axi_bvalid   <= 1'b0;
            s_axi_rvalid   <= 1'b0;
            response_error <= 1'b0;
            request        <= 1'b0;
        end else begin
            s_axi_awready <= start_write;
            s_axi_wready  <= start_write;
            s_axi_arready <= start_read;

            // The clk side drops acknowledge one clk cycle after request falls, which is
            // before the earliest next request because a response lasts an aclk cycle.
            if (accepting & forward)
                request <= 1'b1;
            else if (finish)
                request <= 1'b0;

            if (respond)
                response_error <= accepting ? ~local_target : core_in_reset;

            if (respond & request_write)
                s_axi_bvalid <= 1'b1;
            else if (s_axi_bready)
                s_axi_bvalid <= 1'b0;

            if (respond & ~request_write)
                s_axi_rvalid <= 1'b1;
            else if (s_axi_rready)
                s_axi_rvalid <= 1'b0;
        end
    end

    assign s_axi_bresp = {response_error, 1'b0};
    assign s_axi_rresp = {response_error, 1'b0};

    // Read data
    always @(posedge aclk) begin
        if (accepting)
            s_axi_rdata <= status_selected ? {30'b0, 1'b1, core_in_reset} : scratch;
        else if (request & acknowledge)
            s_axi_rdata <= response_data;
    end

    // SCRATCH
    wire scratch_clk;

    clock_gate u_scratch_gate (
        .clk         (aclk),
        .enable      (scratch_write),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            scratch <= 32'b0;
        end else begin
            if (request_strb[0])
                scratch[7:0] <= request_data[7:0];
            if (request_strb[1])
                scratch[15:8] <= request_data[15:8];
            if (request_strb[2])
                scratch[23:16] <= request_data[23:16];
            if (request_strb[3])
                scratch[31:24] <= request_data[31:24];
        end
    end

endmodule
