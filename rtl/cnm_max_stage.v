// First maximum stage: the three largest eligible counters of a group of eight
//
// Every pair of slots is compared once, each slot counts the slots that beat
// it, and the slots beaten by none, one and two are selected. Ties go to the
// lower slot, and an ineligible slot never ranks above an eligible one.

module cnm_max_stage (
    input  wire [7:0]   valid,
    input  wire [7:0]   requested,
    input  wire [143:0] slot_record,
    output wire [65:0]  best,
    output wire [2:0]   best_requested
);

    // A slot record is {above_high, vc[2:0], group code[1:0], count[11:0]},
    // and an output entry is {valid, slot[2:0], slot record}, best first.
    // best_requested marks the entries whose slot holds the presented request.

    integer a;
    integer b;

    // Compare matrix, upper triangle only
    reg [63:0] at_least;

    always @(*) begin
        at_least = 64'd0;
        for (a = 0; a < 8; a = a + 1) begin
            for (b = a + 1; b < 8; b = b + 1) begin
                at_least[8*a+b] = slot_record[18*a +: 12] >= slot_record[18*b +: 12];
            end
        end
    end

    // Slot b beats slot a
    reg [63:0] beaten;

    always @(*) begin
        for (a = 0; a < 8; a = a + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                if (b < a) begin
                    beaten[8*a+b] = valid[b] & (~valid[a] | at_least[8*b+a]);
                end else if (b > a) begin
                    beaten[8*a+b] = valid[b] & (~valid[a] | ~at_least[8*a+b]);
                end else begin
                    beaten[8*a+b] = 1'b0;
                end
            end
        end
    end

    // Rank of each slot
    reg [2:0] beaten_count;
    reg [7:0] rank_first;
    reg [7:0] rank_second;
    reg [7:0] rank_third;

    always @(*) begin
        for (a = 0; a < 8; a = a + 1) begin
            beaten_count = 3'd0;
            for (b = 0; b < 8; b = b + 1) begin
                beaten_count = beaten_count + {2'b00, beaten[8*a+b]};
            end
            rank_first[a]  = valid[a] & (beaten[8*a +: 8] == 8'd0);
            rank_second[a] = valid[a] & (beaten_count == 3'd1);
            rank_third[a]  = valid[a] & (beaten_count == 3'd2);
        end
    end

    // Sorted list of three
    reg [21:0] first;
    reg [21:0] second;
    reg [21:0] third;

    always @(*) begin
        first  = 22'd0;
        second = 22'd0;
        third  = 22'd0;
        for (a = 0; a < 8; a = a + 1) begin
            first  = first  | ({22{rank_first[a]}}  & {1'b1, a[2:0], slot_record[18*a +: 18]});
            second = second | ({22{rank_second[a]}} & {1'b1, a[2:0], slot_record[18*a +: 18]});
            third  = third  | ({22{rank_third[a]}}  & {1'b1, a[2:0], slot_record[18*a +: 18]});
        end
    end

    assign best           = {third, second, first};
    assign best_requested = {|(rank_third & requested), |(rank_second & requested), |(rank_first & requested)};

endmodule
