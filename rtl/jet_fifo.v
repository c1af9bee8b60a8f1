// ---------------------------------------------------------------------------
// jet_fifo.v : ring writer, output FIFO and jet stream
// ---------------------------------------------------------------------------

module jet_fifo (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         ring_valid,
    input  wire [5:0]   ring_eta,
    input  wire [7:0]   ring_valid_bits,
    input  wire [127:0] ring_et,
    input  wire [47:0]  ring_phi,
    input  wire         jet_ready,
    output reg  [63:0]  jet_data,
    output reg          jet_valid,
    output reg          word_read,
    output reg  [8:0]   fifo_level,
    output reg          ring_written,
    output reg  [1:0]   jets_written,
    output reg          output_stall
);

    reg         core_run;

    reg [137:0] pending_fields;
    reg [5:0]   pending_eta;
    reg [2:0]   pending_event;
    reg [1:0]   pending_words;
    reg [2:0]   event_number;

    reg         write_enable;
    reg [7:0]   write_addr;
    reg [31:0]  write_low;
    reg [31:0]  write_high;
    reg         read_enable;
    reg [7:0]   read_addr;

    reg [8:0]   unread;
    reg [2:0]   outstanding;
    reg         sram_valid;
    reg         data_valid;
    reg [63:0]  read_data;
    reg [63:0]  queue [0:2];
    reg [1:0]   queue_head;
    reg [1:0]   queue_tail;
    reg [1:0]   queue_count;

    wire [31:0] low_dout;
    wire [31:0] high_dout;

    // Ranks as {valid, phi, et}, eta and event added per word
    wire [183:0] ring_fields;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : rank
            assign ring_fields[23 * r +: 23] = {ring_valid_bits[r], ring_phi[6 * r +: 6], ring_et[16 * r +: 16]};
        end
    endgenerate

    // Word to write, word 0 straight from the sort, words 1 to 3 from the pending register
    wire        word_load   = ring_valid | (pending_words != 2'd0);
    wire [45:0] word_fields = ring_valid ? ring_fields[45:0] : pending_fields[45:0];
    wire [5:0]  word_eta    = ring_valid ? ring_eta : pending_eta;
    wire [2:0]  word_event  = ring_valid ? event_number : pending_event;
    wire [1:0]  word_jets   = {1'b0, word_fields[22]} + {1'b0, word_fields[45]};

    // Read issue
    // A word is read at the earliest one edge after the edge that writes it, so the
    // write in progress (write_enable) already counts as stored.
    wire leave  = jet_valid & jet_ready;
    wire stored = (unread != 9'd0) | write_enable;
    wire room   = (outstanding != 3'd4) | leave;
    wire issue  = stored & room;

    // Both next counts are formed ahead, so jet_ready only drives the select
    wire [8:0] unread_keep = unread + {8'd0, write_enable};
    wire [8:0] unread_take = unread + {8'd0, write_enable} - 9'd1;

    // Output queue
    wire       out_free   = ~jet_valid | jet_ready;
    wire       queue_used = (queue_count != 2'd0);
    wire       push       = data_valid & ~(out_free & ~queue_used);
    wire [1:0] head_next  = (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
    wire [1:0] tail_next  = (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;

    // Data registers, no reset
    always @(posedge clk) begin
        core_run   <= core_rst_n;
        write_low  <= {word_event, word_fields[22], word_eta, word_fields[21:0]};
        write_high <= {word_event, word_fields[45], word_eta, word_fields[44:23]};
        read_data  <= {high_dout, low_dout};
        if (ring_valid) begin
            pending_fields <= ring_fields[183:46];
            pending_eta    <= ring_eta;
            pending_event  <= event_number;
        end else begin
            pending_fields <= {46'd0, pending_fields[137:46]};
        end
        if (push)
            queue[queue_tail] <= read_data;
        if (out_free)
            jet_data <= queue_used ? queue[queue_head] : read_data;
    end

    // Control
    // Registers here reach SRAM pins or must stay in step with those that do, so they
    // have no asynchronous reset and are cleared by core_run at a clock edge.
    always @(posedge clk) begin
        if (!core_run) begin
            pending_words <= 2'd0;
            event_number  <= 3'd0;
            write_enable  <= 1'b0;
            write_addr    <= 8'd0;
            read_enable   <= 1'b0;
            read_addr     <= 8'd0;
            unread        <= 9'd0;
            outstanding   <= 3'd0;
            sram_valid    <= 1'b0;
            data_valid    <= 1'b0;
            queue_head    <= 2'd0;
            queue_tail    <= 2'd0;
            queue_count   <= 2'd0;
            fifo_level    <= 9'd0;
            ring_written  <= 1'b0;
            jets_written  <= 2'd0;
            word_read     <= 1'b0;
            output_stall  <= 1'b0;
        end else begin
            if (ring_valid)
                pending_words <= 2'd3;
            else if (pending_words != 2'd0)
                pending_words <= pending_words - 2'd1;
            if (ring_valid & (ring_eta == 6'd39))
                event_number <= event_number + 3'd1;

            write_enable <= word_load;
            if (write_enable)
                write_addr <= write_addr + 8'd1;
            read_enable <= issue;
            if (read_enable)
                read_addr <= read_addr + 8'd1;

            unread      <= issue ? unread_take : unread_keep;
            outstanding <= outstanding + {2'd0, issue} - {2'd0, leave};
            sram_valid  <= read_enable;
            data_valid  <= sram_valid;

            if (push)
                queue_tail <= tail_next;
            if (out_free & queue_used)
                queue_head <= head_next;
            queue_count <= queue_count + {1'b0, push} - {1'b0, out_free & queue_used};

            fifo_level   <= fifo_level + {8'd0, write_enable} - {8'd0, word_read};
            ring_written <= ring_valid;
            jets_written <= word_load ? word_jets : 2'd0;
            word_read    <= leave;
            output_stall <= jet_valid & ~jet_ready;
        end
    end

    // jet_valid also clears at once when the core reset asserts.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            jet_valid <= 1'b0;
        else if (!core_run)
            jet_valid <= 1'b0;
        else if (out_free)
            jet_valid <= queue_used | data_valid;
    end

    // FIFO halves, even ranks in half 0
    sram_fifo u_low_half (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_low),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (low_dout)
    );

    sram_fifo u_high_half (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_high),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (high_dout)
    );

endmodule
