// Lowest set bit of a 128-bit vector, found as sixteen rows of eight

module cnm_first_set (
    input  wire [127:0] bits,
    output wire         found,
    output wire [6:0]   index,
    output wire [127:0] first
);

    integer r;
    integer c;
    integer k;

    // Each position gets its own OR of the lower positions, so that synthesis
    // can build balanced trees instead of one ripple chain.
    reg [15:0] row_any;
    reg [15:0] row_first;
    reg [15:0] row_lower;

    always @(*) begin
        for (r = 0; r < 16; r = r + 1) begin
            row_any[r] = |bits[8*r +: 8];
        end
        for (r = 0; r < 16; r = r + 1) begin
            row_lower[r] = 1'b0;
            for (k = 0; k < r; k = k + 1) begin
                row_lower[r] = row_lower[r] | row_any[k];
            end
            row_first[r] = row_any[r] & ~row_lower[r];
        end
    end

    // Bits of the first row
    reg [7:0] row_bits;
    reg [3:0] row_index;

    always @(*) begin
        row_bits  = 8'd0;
        row_index = 4'd0;
        for (r = 0; r < 16; r = r + 1) begin
            row_bits  = row_bits | (bits[8*r +: 8] & {8{row_first[r]}});
            row_index = row_index | (r[3:0] & {4{row_first[r]}});
        end
    end

    reg [7:0] column_first;
    reg [7:0] column_lower;
    reg [2:0] column_index;

    always @(*) begin
        column_index = 3'd0;
        for (c = 0; c < 8; c = c + 1) begin
            column_lower[c] = 1'b0;
            for (k = 0; k < c; k = k + 1) begin
                column_lower[c] = column_lower[c] | row_bits[k];
            end
            column_first[c] = row_bits[c] & ~column_lower[c];
            column_index    = column_index | (c[2:0] & {3{column_first[c]}});
        end
    end

    reg [127:0] first_bit;

    always @(*) begin
        for (r = 0; r < 16; r = r + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                first_bit[8*r+c] = row_first[r] & column_first[c];
            end
        end
    end

    assign found = |row_any;
    assign index = {row_index, column_index};
    assign first = first_bit;

endmodule
