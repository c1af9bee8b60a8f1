// ---------------------------------------------------------------------------
// jet_finder.v : top level, tiles, feeders, calibration, sort, FIFO
// ---------------------------------------------------------------------------

module jet_finder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         aclk,
    input  wire         aresetn,

    input  wire [143:0] tower_data,
    input  wire         tower_valid,
    output wire         tower_ready,

    output wire [63:0]  jet_data,
    output wire         jet_valid,
    input  wire         jet_ready,

    input  wire [13:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [13:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // Resets
    wire [3:0]   tile_rst_n;
    wire         core_rst_n;
    wire         axi_rst_n;
    wire         core_reset_seen;

    // Towers to feeders
    wire [1:0]   set_free;
    wire         beat_valid;
    wire [143:0] beat_data;
    wire [1:0]   beat_index;
    wire         beat_set;
    wire         ring_done;
    wire         event_done;
    wire         input_stall;

    // Slots
    wire         slot_first;
    wire         slot_valid;
    wire [1:0]   slot_group;
    wire         slot_empty;
    wire [2:0]   slot_hold;
    wire [5:0]   slot_eta;
    wire         slot_tag;
    wire         slot_set;

    // Feed of tile k
    wire [3:0]   feed_valid;
    wire [3:0]   feed_first;
    wire [3:0]   feed_empty;
    wire [11:0]  feed_hold;
    wire [23:0]  feed_eta;
    wire [3:0]   feed_tag;
    wire [143:0] feed_towers;

    // Raw jets of tile k, slot s at table 2k+s
    wire [3:0]   raw_start;
    wire [23:0]  raw_eta;
    wire [7:0]   raw_valid;
    wire [95:0]  raw_et;
    wire [39:0]  raw_phi;

    // Exchange between tiles
    wire [191:0] west_out;
    wire [191:0] east_out;
    wire [191:0] eastward_out;
    wire [191:0] westward_out;

    // Calibrated jets of table t
    wire [7:0]   cal_start;
    wire [47:0]  cal_eta;
    wire [7:0]   cal_valid;
    wire [127:0] cal_et;
    wire [47:0]  cal_phi;

    // Sorted ring
    wire         ring_valid;
    wire [5:0]   ring_eta;
    wire [7:0]   ring_valid_bits;
    wire [127:0] ring_et;
    wire [47:0]  ring_phi;

    // FIFO status
    wire         word_read;
    wire [8:0]   fifo_level;
    wire         ring_written;
    wire [1:0]   word_jets;
    wire         output_stall;

    // AXI requests and table access
    wire         request;
    wire         request_write;
    wire [13:2]  request_addr;
    wire [31:0]  request_data;
    wire [3:0]   request_strb;
    wire         acknowledge;
    wire [31:0]  response_data;
    wire [7:0]   access_request;
    wire         access_write;
    wire [7:0]   access_addr;
    wire [15:0]  access_data;
    wire [15:0]  access_mask;
    wire [7:0]   access_done;
    wire [127:0] access_rdata;

    // Counters
    wire [31:0]  events;
    wire [31:0]  rings;
    wire [31:0]  jets_found;
    wire [31:0]  jets_written;
    wire [31:0]  input_stalls;
    wire [31:0]  output_stalls;

    // The top's own chains are stitched in the flow.
    assign scan_out[19:16] = 4'b0000;

    reset_tree u_reset_tree (
        .clk             (clk),
        .aclk            (aclk),
        .rst_n           (rst_n),
        .aresetn         (aresetn),
        .test_mode       (test_mode),
        .tile_rst_n      (tile_rst_n),
        .core_rst_n      (core_rst_n),
        .axi_rst_n       (axi_rst_n),
        .core_reset_seen (core_reset_seen)
    );

    tower_input u_tower_input (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .tower_data  (tower_data),
        .tower_valid (tower_valid),
        .set_free    (set_free),
        .tower_ready (tower_ready),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_index  (beat_index),
        .beat_set    (beat_set),
        .ring_done   (ring_done),
        .event_done  (event_done),
        .input_stall (input_stall)
    );

    slot_control u_slot_control (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .ring_done  (ring_done),
        .word_read  (word_read),
        .slot_first (slot_first),
        .slot_valid (slot_valid),
        .slot_group (slot_group),
        .slot_empty (slot_empty),
        .slot_hold  (slot_hold),
        .slot_eta   (slot_eta),
        .slot_tag   (slot_tag),
        .slot_set   (slot_set),
        .set_free   (set_free)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : feeder
            ring_feeder #(
                .SECTOR (k)
            ) u_feeder (
                .clk         (clk),
                .core_rst_n  (core_rst_n),
                .beat_valid  (beat_valid),
                .beat_data   (beat_data),
                .beat_index  (beat_index),
                .beat_set    (beat_set),
                .slot_first  (slot_first),
                .slot_valid  (slot_valid),
                .slot_group  (slot_group),
                .slot_empty  (slot_empty),
                .slot_hold   (slot_hold),
                .slot_eta    (slot_eta),
                .slot_tag    (slot_tag),
                .slot_set    (slot_set),
                .feed_valid  (feed_valid[k]),
                .feed_first  (feed_first[k]),
                .feed_empty  (feed_empty[k]),
                .feed_hold   (feed_hold[3 * k +: 3]),
                .feed_eta    (feed_eta[6 * k +: 6]),
                .feed_tag    (feed_tag[k]),
                .feed_towers (feed_towers[36 * k +: 36])
            );
        end
    endgenerate

    // Tiles, west to east
    // The wrap runs through the lanes, so the outer neighbour pins are tied off.
    jet_tile u_tile0 (
        .clk          (clk),
        .rst_n        (tile_rst_n[0]),
        .tile_id      (2'd0),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0]),
        .feed_valid   (feed_valid[0]),
        .feed_first   (feed_first[0]),
        .feed_empty   (feed_empty[0]),
        .feed_hold    (feed_hold[2:0]),
        .feed_eta     (feed_eta[5:0]),
        .feed_tag     (feed_tag[0]),
        .feed_towers  (feed_towers[35:0]),
        .raw_start    (raw_start[0]),
        .raw_eta      (raw_eta[5:0]),
        .raw_valid    (raw_valid[1:0]),
        .raw_et       (raw_et[23:0]),
        .raw_phi      (raw_phi[9:0]),
        .west_in      (48'd0),
        .west_out     (west_out[47:0]),
        .east_in      (west_out[95:48]),
        .east_out     (east_out[47:0]),
        .eastward_in  (48'd0),
        .eastward_out (eastward_out[47:0]),
        .westward_in  (westward_out[95:48]),
        .westward_out (westward_out[47:0])
    );

    jet_tile u_tile1 (
        .clk          (clk),
        .rst_n        (tile_rst_n[1]),
        .tile_id      (2'd1),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4]),
        .feed_valid   (feed_valid[1]),
        .feed_first   (feed_first[1]),
        .feed_empty   (feed_empty[1]),
        .feed_hold    (feed_hold[5:3]),
        .feed_eta     (feed_eta[11:6]),
        .feed_tag     (feed_tag[1]),
        .feed_towers  (feed_towers[71:36]),
        .raw_start    (raw_start[1]),
        .raw_eta      (raw_eta[11:6]),
        .raw_valid    (raw_valid[3:2]),
        .raw_et       (raw_et[47:24]),
        .raw_phi      (raw_phi[19:10]),
        .west_in      (east_out[47:0]),
        .west_out     (west_out[95:48]),
        .east_in      (west_out[143:96]),
        .east_out     (east_out[95:48]),
        .eastward_in  (eastward_out[47:0]),
        .eastward_out (eastward_out[95:48]),
        .westward_in  (westward_out[143:96]),
        .westward_out (westward_out[95:48])
    );

    jet_tile u_tile2 (
        .clk          (clk),
        .rst_n        (tile_rst_n[2]),
        .tile_id      (2'd2),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8]),
        .feed_valid   (feed_valid[2]),
        .feed_first   (feed_first[2]),
        .feed_empty   (feed_empty[2]),
        .feed_hold    (feed_hold[8:6]),
        .feed_eta     (feed_eta[17:12]),
        .feed_tag     (feed_tag[2]),
        .feed_towers  (feed_towers[107:72]),
        .raw_start    (raw_start[2]),
        .raw_eta      (raw_eta[17:12]),
        .raw_valid    (raw_valid[5:4]),
        .raw_et       (raw_et[71:48]),
        .raw_phi      (raw_phi[29:20]),
        .west_in      (east_out[95:48]),
        .west_out     (west_out[143:96]),
        .east_in      (west_out[191:144]),
        .east_out     (east_out[143:96]),
        .eastward_in  (eastward_out[95:48]),
        .eastward_out (eastward_out[143:96]),
        .westward_in  (westward_out[191:144]),
        .westward_out (westward_out[143:96])
    );

    jet_tile u_tile3 (
        .clk          (clk),
        .rst_n        (tile_rst_n[3]),
        .tile_id      (2'd3),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12]),
        .feed_valid   (feed_valid[3]),
        .feed_first   (feed_first[3]),
        .feed_empty   (feed_empty[3]),
        .feed_hold    (feed_hold[11:9]),
        .feed_eta     (feed_eta[23:18]),
        .feed_tag     (feed_tag[3]),
        .feed_towers  (feed_towers[143:108]),
        .raw_start    (raw_start[3]),
        .raw_eta      (raw_eta[23:18]),
        .raw_valid    (raw_valid[7:6]),
        .raw_et       (raw_et[95:72]),
        .raw_phi      (raw_phi[39:30]),
        .west_in      (east_out[143:96]),
        .west_out     (west_out[191:144]),
        .east_in      (48'd0),
        .east_out     (east_out[191:144]),
        .eastward_in  (eastward_out[143:96]),
        .eastward_out (eastward_out[191:144]),
        .westward_in  (48'd0),
        .westward_out (westward_out[191:144])
    );

    // Calibration, table t serves tile t/2 slot t%2
    // Phi bit 1 of a raw jet is its slot number, so the tile does not send it.
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : lane
            calib_lane u_calib (
                .clk            (clk),
                .core_rst_n     (core_rst_n),
                .raw_start      (raw_start[t / 2]),
                .raw_eta        (raw_eta[6 * (t / 2) +: 6]),
                .raw_valid      (raw_valid[t]),
                .raw_et         (raw_et[12 * t +: 12]),
                .raw_phi        ({raw_phi[5 * t + 1 +: 4], t % 2 == 1, raw_phi[5 * t]}),
                .access_request (access_request[t]),
                .access_write   (access_write),
                .access_addr    (access_addr),
                .access_data    (access_data),
                .access_mask    (access_mask),
                .cal_start      (cal_start[t]),
                .cal_eta        (cal_eta[6 * t +: 6]),
                .cal_valid      (cal_valid[t]),
                .cal_et         (cal_et[16 * t +: 16]),
                .cal_phi        (cal_phi[6 * t +: 6]),
                .access_done    (access_done[t]),
                .access_rdata   (access_rdata[16 * t +: 16])
            );
        end
    endgenerate

    jet_sort u_jet_sort (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .batch_start     (cal_start[0]),
        .batch_eta       (cal_eta[5:0]),
        .batch_valid     (cal_valid),
        .batch_et        (cal_et),
        .batch_phi       (cal_phi),
        .ring_valid      (ring_valid),
        .ring_eta        (ring_eta),
        .ring_valid_bits (ring_valid_bits),
        .ring_et         (ring_et),
        .ring_phi        (ring_phi)
    );

    jet_fifo u_jet_fifo (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .ring_valid      (ring_valid),
        .ring_eta        (ring_eta),
        .ring_valid_bits (ring_valid_bits),
        .ring_et         (ring_et),
        .ring_phi        (ring_phi),
        .jet_ready       (jet_ready),
        .jet_data        (jet_data),
        .jet_valid       (jet_valid),
        .word_read       (word_read),
        .fifo_level      (fifo_level),
        .ring_written    (ring_written),
        .jets_written    (word_jets),
        .output_stall    (output_stall)
    );

    // Registers and counters
    axi_slave u_axi_slave (
        .aclk            (aclk),
        .axi_rst_n       (axi_rst_n),
        .core_reset_seen (core_reset_seen),
        .scan_en         (scan_en),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .request         (request),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_data    (request_data),
        .request_strb    (request_strb)
    );

    core_access u_core_access (
        .clk            (clk),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_data   (request_data),
        .request_strb   (request_strb),
        .acknowledge    (acknowledge),
        .response_data  (response_data),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_request (access_request),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_data    (access_data),
        .access_mask    (access_mask),
        .events         (events),
        .rings          (rings),
        .jets_found     (jets_found),
        .jets_written   (jets_written),
        .input_stalls   (input_stalls),
        .output_stalls  (output_stalls),
        .fifo_level     (fifo_level)
    );

    event_counters u_event_counters (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .event_done         (event_done),
        .ring_written       (ring_written),
        .raw_valid_all      (raw_valid),
        .jets_written       (word_jets),
        .input_stall        (input_stall),
        .output_stall       (output_stall),
        .events             (events),
        .rings              (rings),
        .jets_found         (jets_found),
        .jets_written_total (jets_written),
        .input_stalls       (input_stalls),
        .output_stalls      (output_stalls)
    );

endmodule
