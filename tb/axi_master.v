// ---------------------------------------------------------------------------
// axi_master.v : AXI4-Lite master tasks and port checks
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module axi_master (
    input  wire        clk,
    input  wire        aclk,
    input  wire        aresetn,
    output reg  [13:0] awaddr,
    output reg         awvalid,
    input  wire        awready,
    output reg  [31:0] wdata,
    output reg  [3:0]  wstrb,
    output reg         wvalid,
    input  wire        wready,
    input  wire [1:0]  bresp,
    input  wire        bvalid,
    output reg         bready,
    output reg  [13:0] araddr,
    output reg         arvalid,
    input  wire        arready,
    input  wire [31:0] rdata,
    input  wire [1:0]  rresp,
    input  wire        rvalid,
    output reg         rready
);

    localparam TIMEOUT = 400;

    // Results of the last access
    reg        aborted;
    integer    latency;
    realtime   accept_time;
    realtime   response_time;

    integer    response_delay;
    reg        checking;
    integer    errors;
    reg [31:0] random_state;

    reg        write_open;
    reg        read_open;
    reg        last_awready;
    reg        last_bvalid;
    reg        last_bready;
    reg [1:0]  last_bresp;
    reg        last_rvalid;
    reg        last_rready;
    reg [1:0]  last_rresp;
    reg [31:0] last_rdata;

    integer    waited;
    integer    delay;
    reg        accepted;
    reg        done;
    reg        read_accepted;
    reg        read_done;
    reg        seen;

    initial begin
        awaddr = 14'd0;
        awvalid = 1'b0;
        wdata = 32'd0;
        wstrb = 4'd0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = 14'd0;
        arvalid = 1'b0;
        rready = 1'b0;
        aborted = 1'b0;
        latency = 0;
        accept_time = 0.0;
        response_time = 0.0;
        response_delay = 0;
        checking = 1'b0;
        errors = 0;
        random_state = 32'h0bad_cafe;
        write_open = 1'b0;
        read_open = 1'b0;
        last_awready = 1'b0;
        last_bvalid = 1'b0;
        last_bready = 1'b0;
        last_bresp = 2'd0;
        last_rvalid = 1'b0;
        last_rready = 1'b0;
        last_rresp = 2'd0;
        last_rdata = 32'd0;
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

    // A master drives every valid low while aresetn is asserted
    always @(negedge aresetn) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b0;
        rready = 1'b0;
        aborted = 1'b1;
    end

    // Port checks
    always @(posedge aclk) begin
        if (checking && !aresetn) begin
            if (awready || wready || arready || bvalid || rvalid) begin
                $display("ERROR %t: AXI ready or response valid high while aresetn is asserted", $realtime);
                errors = errors + 1;
            end
            write_open = 1'b0;
            read_open = 1'b0;
        end else if (checking) begin
            if ((^{awready, wready, arready, bvalid, rvalid}) === 1'bx
                    || (bvalid && (^bresp) === 1'bx) || (rvalid && (^{rresp, rdata}) === 1'bx)) begin
                $display("ERROR %t: unknown value on an AXI output", $realtime);
                errors = errors + 1;
            end
            if (awready != wready) begin
                $display("ERROR %t: awready %b and wready %b differ", $realtime, awready, wready);
                errors = errors + 1;
            end
            if (awready && !(awvalid && wvalid)) begin
                $display("ERROR %t: awready without both awvalid and wvalid", $realtime);
                errors = errors + 1;
            end
            if (arready && !arvalid) begin
                $display("ERROR %t: arready without arvalid", $realtime);
                errors = errors + 1;
            end
            if ((awready || arready) && (write_open || read_open || (awready && arready))) begin
                $display("ERROR %t: access accepted while another is open", $realtime);
                errors = errors + 1;
            end
            if (last_bvalid && !last_bready && (!bvalid || bresp !== last_bresp)) begin
                $display("ERROR %t: write response dropped or changed before bready", $realtime);
                errors = errors + 1;
            end
            if (last_rvalid && !last_rready && (!rvalid || rresp !== last_rresp || rdata !== last_rdata)) begin
                $display("ERROR %t: read response dropped or changed before rready", $realtime);
                errors = errors + 1;
            end
            if (bvalid && !write_open) begin
                $display("ERROR %t: bvalid with no write open", $realtime);
                errors = errors + 1;
            end
            if (rvalid && !read_open) begin
                $display("ERROR %t: rvalid with no read open", $realtime);
                errors = errors + 1;
            end
            if (bvalid && bready)
                write_open = 1'b0;
            if (rvalid && rready)
                read_open = 1'b0;
            if (awvalid && awready)
                write_open = 1'b1;
            if (arvalid && arready)
                read_open = 1'b1;
        end
        last_bvalid = bvalid;
        last_bready = bready;
        last_bresp = bresp;
        last_rvalid = rvalid;
        last_rready = rready;
        last_rresp = rresp;
        last_rdata = rdata;
    end

    // Every task starts at a falling clk edge and returns at one.
    // latency counts aclk edges from acceptance to the first response valid.
    task write;
        input  [13:0] address;
        input  [31:0] data;
        input  [3:0]  strobes;
        output [1:0]  response;
        begin
            aborted = !aresetn;
            accept_time = 0.0;
            response_time = 0.0;
            response = 2'bxx;
            awaddr = address;
            wdata = data;
            wstrb = strobes;
            awvalid = aresetn;
            wvalid = aresetn;
            accepted = 1'b0;
            waited = 0;
            while (!accepted && !aborted) begin
                @(posedge aclk);
                waited = waited + 1;
                if (!aresetn)
                    aborted = 1'b1;
                else if (awvalid && awready && wvalid && wready)
                    accepted = 1'b1;
                else if (waited == TIMEOUT) begin
                    $display("ERROR %t: write to 0x%h not accepted in %0d aclk cycles", $realtime, address, TIMEOUT);
                    errors = errors + 1;
                    aborted = 1'b1;
                end
            end
            if (accepted)
                accept_time = $realtime;
            @(negedge clk);
            awvalid = 1'b0;
            wvalid = 1'b0;
            awaddr = ~awaddr;
            wdata = ~wdata;
            wstrb = ~wstrb;
            delay = (response_delay > 0) ? random_below(response_delay + 1) : 0;
            bready = aresetn && !aborted && delay == 0;
            seen = 1'b0;
            done = 1'b0;
            latency = 0;
            while (!done && !aborted) begin
                @(posedge aclk);
                if (!seen)
                    latency = latency + 1;
                if (!aresetn)
                    aborted = 1'b1;
                else begin
                    if (bvalid && !seen) begin
                        seen = 1'b1;
                        response_time = $realtime;
                    end
                    if (bvalid && bready) begin
                        response = bresp;
                        done = 1'b1;
                    end else if (latency == TIMEOUT) begin
                        $display("ERROR %t: no write response from 0x%h in %0d aclk cycles", $realtime, address, TIMEOUT);
                        errors = errors + 1;
                        aborted = 1'b1;
                    end
                end
                @(negedge clk);
                if (seen && delay > 0)
                    delay = delay - 1;
                bready = aresetn && !aborted && !done && delay == 0;
            end
            bready = 1'b0;
        end
    endtask

    task read;
        input  [13:0] address;
        output [31:0] data;
        output [1:0]  response;
        begin
            aborted = !aresetn;
            accept_time = 0.0;
            response_time = 0.0;
            data = 32'hxxxx_xxxx;
            response = 2'bxx;
            araddr = address;
            arvalid = aresetn;
            accepted = 1'b0;
            waited = 0;
            while (!accepted && !aborted) begin
                @(posedge aclk);
                waited = waited + 1;
                if (!aresetn)
                    aborted = 1'b1;
                else if (arvalid && arready)
                    accepted = 1'b1;
                else if (waited == TIMEOUT) begin
                    $display("ERROR %t: read of 0x%h not accepted in %0d aclk cycles", $realtime, address, TIMEOUT);
                    errors = errors + 1;
                    aborted = 1'b1;
                end
            end
            if (accepted)
                accept_time = $realtime;
            @(negedge clk);
            arvalid = 1'b0;
            araddr = ~araddr;
            delay = (response_delay > 0) ? random_below(response_delay + 1) : 0;
            rready = aresetn && !aborted && delay == 0;
            seen = 1'b0;
            done = 1'b0;
            latency = 0;
            while (!done && !aborted) begin
                @(posedge aclk);
                if (!seen)
                    latency = latency + 1;
                if (!aresetn)
                    aborted = 1'b1;
                else begin
                    if (rvalid && !seen) begin
                        seen = 1'b1;
                        response_time = $realtime;
                    end
                    if (rvalid && rready) begin
                        data = rdata;
                        response = rresp;
                        done = 1'b1;
                    end else if (latency == TIMEOUT) begin
                        $display("ERROR %t: no read response from 0x%h in %0d aclk cycles", $realtime, address, TIMEOUT);
                        errors = errors + 1;
                        aborted = 1'b1;
                    end
                end
                @(negedge clk);
                if (seen && delay > 0)
                    delay = delay - 1;
                rready = aresetn && !aborted && !done && delay == 0;
            end
            rready = 1'b0;
        end
    endtask

    // Write and read presented in the same cycle; the write must be served first
    task write_and_read;
        input  [13:0] write_address;
        input  [31:0] data;
        input  [3:0]  strobes;
        input  [13:0] read_address;
        output [1:0]  write_response;
        output [31:0] read_data;
        output [1:0]  read_response;
        begin
            aborted = 1'b0;
            write_response = 2'bxx;
            read_data = 32'hxxxx_xxxx;
            read_response = 2'bxx;
            awaddr = write_address;
            wdata = data;
            wstrb = strobes;
            araddr = read_address;
            awvalid = 1'b1;
            wvalid = 1'b1;
            arvalid = 1'b1;
            bready = 1'b1;
            rready = 1'b1;
            accepted = 1'b0;
            done = 1'b0;
            read_accepted = 1'b0;
            read_done = 1'b0;
            waited = 0;
            while (!(done && read_done) && !aborted) begin
                @(posedge aclk);
                waited = waited + 1;
                if (arvalid && arready) begin
                    read_accepted = 1'b1;
                    if (!done) begin
                        $display("ERROR %t: read accepted before the write presented with it was answered", $realtime);
                        errors = errors + 1;
                    end
                end
                if (awvalid && awready)
                    accepted = 1'b1;
                if (bvalid && bready) begin
                    write_response = bresp;
                    done = 1'b1;
                end
                if (rvalid && rready) begin
                    read_data = rdata;
                    read_response = rresp;
                    read_done = 1'b1;
                end
                if (waited == TIMEOUT || !aresetn) begin
                    $display("ERROR %t: write and read pair not finished in %0d aclk cycles", $realtime, TIMEOUT);
                    errors = errors + 1;
                    aborted = 1'b1;
                end
                @(negedge clk);
                awvalid = awvalid && !accepted;
                wvalid = wvalid && !accepted;
                arvalid = arvalid && !read_accepted;
                bready = !done && !aborted;
                rready = !read_done && !aborted;
            end
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
            bready = 1'b0;
            rready = 1'b0;
        end
    endtask

endmodule
