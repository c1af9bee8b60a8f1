// ---------------------------------------------------------------------------
// slot_control.v : ring slot grid, drain slots, FIFO credit
// ---------------------------------------------------------------------------

module slot_control (
    input  wire       clk,
    input  wire       core_rst_n,
    input  wire       ring_done,
    input  wire       word_read,
    output reg        slot_first,
    output reg        slot_valid,
    output reg  [1:0] slot_group,
    output reg        slot_empty,
    output reg  [2:0] slot_hold,
    output reg  [5:0] slot_eta,
    output reg        slot_tag,
    output reg        slot_set,
    output reg  [1:0] set_free
);

    reg [1:0] phase;
    reg [5:0] next_eta;
    reg       tag;
    reg [2:0] tail;
    reg [1:0] rings_waiting;
    reg       read_set;
    reg [6:0] stage_empty;
    reg [8:0] credit;

    // Slot decision, in the last cycle of the grid
    // A complete ring gets a normal slot. Without one, a drain slot is issued while
    // fewer than seven slots have followed ring 39, so the last rings of an event
    // finish even when the next event has begun and then pauses. A ring whose last
    // beat reaches its buffer at this edge (ring_done) already counts.
    wire decide      = (phase == 2'd3);
    wire ring_ready  = (rings_waiting != 2'd0) | ring_done;
    wire centre_real = ~stage_empty[6];
    wire credit_ok   = ~centre_real | (credit >= 9'd4);
    wire normal      = decide & credit_ok & ring_ready;
    wire drain       = decide & credit_ok & ~ring_ready & (tail != 3'd7);
    wire start       = normal | drain;

    // A drain keeps the next_eta newest stages, which hold the new event's first rings.
    wire [2:0] hold = normal ? 3'd0 : next_eta[2:0];

    wire [8:0] credit_taken = (start & centre_real) ? 9'd4 : 9'd0;

    // Group order 0, 3, 1, 2 over phases 0 to 3
    reg [1:0] group_next;
    always @(*) begin
        case (phase)
            2'd3:    group_next = 2'd0;
            2'd0:    group_next = 2'd3;
            2'd1:    group_next = 2'd1;
            default: group_next = 2'd2;
        endcase
    end

    // Slot outputs
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase      <= 2'd0;
            slot_first <= 1'b0;
            slot_valid <= 1'b0;
            slot_group <= 2'd0;
            slot_empty <= 1'b0;
            slot_hold  <= 3'd0;
            slot_eta   <= 6'd0;
            slot_tag   <= 1'b0;
            slot_set   <= 1'b0;
            set_free   <= 2'b00;
        end else begin
            phase      <= phase + 2'd1;
            slot_first <= start;
            slot_group <= group_next;
            set_free   <= normal ? {read_set, ~read_set} : 2'b00;
            if (decide)
                slot_valid <= start;
            if (start) begin
                slot_empty <= drain;
                slot_hold  <= hold;
                slot_eta   <= next_eta;
                slot_tag   <= tag;
                slot_set   <= read_set;
            end
        end
    end

    // Ring order and tail since ring 39
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            next_eta      <= 6'd0;
            tag           <= 1'b0;
            tail          <= 3'd7;
            rings_waiting <= 2'd0;
            read_set      <= 1'b0;
        end else begin
            rings_waiting <= rings_waiting + {1'b0, ring_done} - {1'b0, normal};
            if (normal) begin
                read_set <= ~read_set;
                if (next_eta == 6'd39) begin
                    next_eta <= 6'd0;
                    tag      <= ~tag;
                    tail     <= 3'd0;
                end else begin
                    next_eta <= next_eta + 6'd1;
                    if (tail != 3'd7)
                        tail <= tail + 3'd1;
                end
            end
            if (drain)
                tail <= tail + 3'd1;
        end
    end

    // History shadow
    // Only the empty flags of stages 0 to 6 are kept, because a stage above 6 never
    // comes back to the centre (tap 7, which is stage 6 before the slot).
    wire [6:0] stage_kept    = (7'd1 << hold) - 7'd1;
    wire [6:0] stage_entered = 7'd1 << hold;
    wire [6:0] stage_shifted = ~(stage_kept | stage_entered);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            stage_empty <= 7'b1111111;
        else if (start)
            stage_empty <= (stage_empty & stage_kept) | (stage_entered & {7{drain}}) | ({stage_empty[5:0], 1'b0} & stage_shifted);
    end

    // FIFO credit in words
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            credit <= 9'd256;
        else
            credit <= credit + {8'd0, word_read} - credit_taken;
    end

endmodule
