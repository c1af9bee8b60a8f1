// ---------------------------------------------------------------------------
// sort_exchange.v : compare-exchange of two jet records
// ---------------------------------------------------------------------------

module sort_exchange (
    input  wire [22:0] first,
    input  wire [22:0] second,
    output wire [22:0] larger,
    output wire [22:0] smaller
);

    // Record is {valid, et, phi}; equal ET ranks the lower phi higher
    wire [22:0] first_key  = {first[22:6], ~first[5:0]};
    wire [22:0] second_key = {second[22:6], ~second[5:0]};
    wire        first_wins = first_key > second_key;

    assign larger  = first_wins ? first : second;
    assign smaller = first_wins ? second : first;

endmodule
