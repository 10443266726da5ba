// Below-full and ageing maps of the 512 window entries

// A marked entry holds a window below full, and an unmarked one reads as full whatever its word.
// At each quarter boundary of the timestamp, an entry that was already marked at the previous
// boundary and has not been written since is at least 4096 ticks old, so it is unmarked.
// Writes set the mark from their window and clear the age bit, which a new cut also clears.

module cnm_window_map (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    input  wire       boundary,
    input  wire       write_valid,
    input  wire [8:0] write_entry,
    input  wire       write_marked,
    input  wire       insert_valid,
    input  wire [8:0] insert_entry,
    input  wire       unmark0_valid,
    input  wire [8:0] unmark0_entry,
    input  wire       unmark1_valid,
    input  wire [8:0] unmark1_entry,

    input  wire [8:0] lookup_entry,
    output wire       lookup_marked,
    input  wire [8:0] aux_entry,
    output wire       aux_marked,
    output wire       aged_any
);

    wire [511:0] marked;
    wire [511:0] old;
    wire [31:0]  write_bit;
    wire [31:0]  insert_bit;
    wire [31:0]  unmark0_bit;
    wire [31:0]  unmark1_bit;

    assign write_bit = 32'd1 << write_entry[4:0];
    assign insert_bit = 32'd1 << insert_entry[4:0];
    assign unmark0_bit = 32'd1 << unmark0_entry[4:0];
    assign unmark1_bit = 32'd1 << unmark1_entry[4:0];

    // Map words
    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_word
            wire        write_hit;
            wire        insert_hit;
            wire        unmark0_hit;
            wire        unmark1_hit;
            wire [31:0] write_bits;
            wire [31:0] clear_bits;
            wire [31:0] unmark_bits;
            wire [31:0] aged_bits;
            wire        word_clock;
            reg  [31:0] marked_word;
            reg  [31:0] old_word;

            assign write_hit = write_valid & (write_entry[8:5] == w);
            assign insert_hit = insert_valid & (insert_entry[8:5] == w);
            assign unmark0_hit = unmark0_valid & (unmark0_entry[8:5] == w);
            assign unmark1_hit = unmark1_valid & (unmark1_entry[8:5] == w);

            assign write_bits = write_hit ? write_bit : 32'd0;
            assign clear_bits = write_bits | (insert_hit ? insert_bit : 32'd0);
            assign unmark_bits = (unmark0_hit ? unmark0_bit : 32'd0) | (unmark1_hit ? unmark1_bit : 32'd0);
            assign aged_bits = boundary ? (marked_word & old_word) : 32'd0;

            cnm_clock_gate u_gate (
                .clk      (clk),
                .enable   (~rst_n | boundary | write_hit | insert_hit | unmark0_hit | unmark1_hit),
                .scan_en  (scan_en),
                .gated_clk(word_clock)
            );

            always @(posedge word_clock) begin
                if (!rst_n) begin
                    marked_word <= 32'd0;
                end else begin
                    marked_word <= (marked_word & ~aged_bits & ~unmark_bits & ~write_bits) | (write_bits & {32{write_marked}});
                end
            end

            // Age bits need no reset: with nothing marked, the first boundary clears them
            always @(posedge word_clock) begin
                old_word <= (boundary ? (marked_word & ~old_word) : old_word) & ~clear_bits;
            end

            assign marked[32*w +: 32] = marked_word;
            assign old[32*w +: 32] = old_word;
        end
    endgenerate

    // Read ports
    assign lookup_marked = marked[lookup_entry];
    assign aux_marked = marked[aux_entry];
    assign aged_any = |(marked & old);

endmodule
