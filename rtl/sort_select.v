// ---------------------------------------------------------------------------
// sort_select.v : top eight of two sorted lists, bitonic
// ---------------------------------------------------------------------------

module sort_select (
    input  wire [183:0] first_records,
    input  wire [183:0] second_records,
    output wire [183:0] records_out
);

    // Both lists are ranked largest first. Pairing rank i with rank 7 - i keeps
    // the eight largest records, in an order that falls and then rises.
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : pair
            sort_exchange u_exchange (
                .first   (first_records[23*i +: 23]),
                .second  (second_records[23*(7-i) +: 23]),
                .larger  (records_out[23*i +: 23]),
                .smaller ()
            );
        end
    endgenerate

endmodule
