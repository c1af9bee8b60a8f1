// ---------------------------------------------------------------------------
// sort_level.v : one bitonic level over eight records
// ---------------------------------------------------------------------------

module sort_level #(
    parameter BLOCK    = 2,
    parameter DISTANCE = 1
) (
    input  wire [183:0] records_in,
    output wire [183:0] records_out
);

    // Record i pairs with record i + DISTANCE. Within a block whose BLOCK bit
    // is clear the larger record goes to the lower index, elsewhere it goes up.
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : pair
            if ((i & DISTANCE) == 0) begin : exchange
                if ((i & BLOCK) == 0) begin : descending
                    sort_exchange u_exchange (
                        .first   (records_in[23*i +: 23]),
                        .second  (records_in[23*(i+DISTANCE) +: 23]),
                        .larger  (records_out[23*i +: 23]),
                        .smaller (records_out[23*(i+DISTANCE) +: 23])
                    );
                end else begin : ascending
                    sort_exchange u_exchange (
                        .first   (records_in[23*i +: 23]),
                        .second  (records_in[23*(i+DISTANCE) +: 23]),
                        .larger  (records_out[23*(i+DISTANCE) +: 23]),
                        .smaller (records_out[23*i +: 23])
                    );
                end
            end
        end
    endgenerate

endmodule
