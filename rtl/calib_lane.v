// ---------------------------------------------------------------------------
// calib_lane.v : raw jet calibration through one factor table
// ---------------------------------------------------------------------------

module calib_lane (
    input  wire        clk,
    input  wire        core_rst_n,

    input  wire        raw_start,
    input  wire [5:0]  raw_eta,
    input  wire        raw_valid,
    input  wire [11:0] raw_et,
    input  wire [5:0]  raw_phi,

    input  wire        access_request,
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [15:0] access_data,
    input  wire [15:0] access_mask,

    output reg         cal_start,
    output reg  [5:0]  cal_eta,
    output reg         cal_valid,
    output reg  [15:0] cal_et,
    output reg  [5:0]  cal_phi,

    output reg         access_done,
    output wire [15:0] access_rdata
);

    reg         core_run;
    reg         table_enable;
    reg         table_write;
    reg         table_read;
    reg  [7:0]  table_addr;
    reg  [15:0] table_data;
    reg  [15:0] table_mask;
    wire [15:0] table_rdata;

    reg         access_issued;
    reg         access_reading;

    reg  [4:1]  start_line;
    reg  [4:1]  valid_line;
    reg  [11:0] position_1;
    reg  [11:0] position_2;
    reg  [11:0] position_3;
    reg  [11:0] position_4;
    reg  [11:0] raw_et_1;
    reg  [11:0] raw_et_2;
    reg  [11:0] raw_et_3;
    reg  [15:0] factor;
    reg  [17:0] low_product;
    reg  [17:0] middle_product;
    reg  [15:0] high_product;

    // Folded ring
    wire [4:0] folded = (raw_eta < 6'd20) ? 5'd19 - raw_eta[4:0] : raw_eta[4:0] - 5'd20;

    // Energy bin, leading one of the raw ET counted from 1, less 5
    reg [2:0] bin;
    always @(*) begin
        casez (raw_et[11:5])
            7'b1??????: bin = 3'd7;
            7'b01?????: bin = 3'd6;
            7'b001????: bin = 3'd5;
            7'b0001???: bin = 3'd4;
            7'b00001??: bin = 3'd3;
            7'b000001?: bin = 3'd2;
            7'b0000001: bin = 3'd1;
            default:    bin = 3'd0;
        endcase
    end

    // Port arbitration, calibration reads first
    // access_request falls only in the cycle after access_done, so the access
    // counts as busy until then to avoid taking it a second time.
    wire access_busy  = access_issued | access_reading | access_done;
    wire take_access  = access_request & ~access_busy & ~raw_valid;
    wire write_access = take_access & access_write;

    // Table port registers
    // No asynchronous reset here, so a table pin only ever changes on a clock
    // edge. While the core is in reset core_run holds the table disabled.
    always @(posedge clk) begin
        core_run     <= core_rst_n;
        table_enable <= core_run & (raw_valid | take_access);
        table_write  <= write_access;
        table_read   <= ~write_access;
        table_addr   <= raw_valid ? {folded, bin} : access_addr;
        table_data   <= access_data;
        table_mask   <= access_mask;
    end

    sram_table u_table (
        .clk          (clk),
        .enable       (table_enable),
        .write_enable (table_write),
        .read_enable  (table_read),
        .addr         (table_addr),
        .write_data   (table_data),
        .write_mask   (table_mask),
        .read_data    (table_rdata)
    );

    // Access progress
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_issued  <= 1'b0;
            access_reading <= 1'b0;
            access_done    <= 1'b0;
        end else begin
            access_issued  <= core_run & take_access;
            access_reading <= access_issued;
            access_done    <= access_reading;
        end
    end

    assign access_rdata = factor;

    // Jet control alongside the read
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_line <= 4'd0;
            valid_line <= 4'd0;
            cal_start  <= 1'b0;
            cal_valid  <= 1'b0;
        end else begin
            start_line <= {start_line[3:1], raw_start};
            valid_line <= {valid_line[3:1], raw_valid};
            cal_start  <= start_line[4];
            cal_valid  <= valid_line[4];
        end
    end

    // Jet data alongside the read
    always @(posedge clk) begin
        position_1 <= {raw_eta, raw_phi};
        position_2 <= position_1;
        position_3 <= position_2;
        position_4 <= position_3;
        raw_et_1   <= raw_et;
        raw_et_2   <= raw_et_1;
        raw_et_3   <= raw_et_2;
    end

    // Read data straight from the macro
    always @(posedge clk) begin
        factor <= table_rdata;
    end

    // Multiply in three slices of the factor, rounding constant in the low slice
    wire [27:0] product = {high_product, 12'd0} + {4'd0, middle_product, 6'd0} + {10'd0, low_product};

    always @(posedge clk) begin
        low_product    <= raw_et_3 * factor[5:0] + 18'd2048;
        middle_product <= raw_et_3 * factor[11:6];
        high_product   <= raw_et_3 * factor[15:12];
        cal_eta        <= position_4[11:6];
        cal_phi        <= valid_line[4] ? position_4[5:0] : 6'd0;
        cal_et         <= valid_line[4] ? product[27:12] : 16'd0;
    end

endmodule
