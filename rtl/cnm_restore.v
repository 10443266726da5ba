// Catch-up restore, min(4095, window + step * age)

// The eight partial products and the window are reduced in carry-save form and summed by a
// prefix adder, because a ripple carry at the end of the multiply does not fit the cycle.

module cnm_restore (
    input  wire [11:0] window,
    input  wire [7:0]  step,
    input  wire [11:0] age,
    output wire [11:0] restored
);

    // Partial products
    wire [20:0] row0;
    wire [20:0] row1;
    wire [20:0] row2;
    wire [20:0] row3;
    wire [20:0] row4;
    wire [20:0] row5;
    wire [20:0] row6;
    wire [20:0] row7;
    wire [20:0] row8;

    assign row0 = step[0] ? {9'd0, age} : 21'd0;
    assign row1 = step[1] ? {8'd0, age, 1'd0} : 21'd0;
    assign row2 = step[2] ? {7'd0, age, 2'd0} : 21'd0;
    assign row3 = step[3] ? {6'd0, age, 3'd0} : 21'd0;
    assign row4 = step[4] ? {5'd0, age, 4'd0} : 21'd0;
    assign row5 = step[5] ? {4'd0, age, 5'd0} : 21'd0;
    assign row6 = step[6] ? {3'd0, age, 6'd0} : 21'd0;
    assign row7 = step[7] ? {2'd0, age, 7'd0} : 21'd0;
    assign row8 = {9'd0, window};

    // Carry-save reduction, nine rows to two
    wire [20:0] sum10;
    wire [20:0] carry10;
    wire [20:0] sum11;
    wire [20:0] carry11;
    wire [20:0] sum12;
    wire [20:0] carry12;
    wire [20:0] sum20;
    wire [20:0] carry20;
    wire [20:0] sum21;
    wire [20:0] carry21;
    wire [20:0] sum30;
    wire [20:0] carry30;
    wire [20:0] sum40;
    wire [20:0] carry40;

    assign sum10 = row0 ^ row1 ^ row2;
    assign carry10 = {(row0[19:0] & row1[19:0]) | (row0[19:0] & row2[19:0]) | (row1[19:0] & row2[19:0]), 1'b0};
    assign sum11 = row3 ^ row4 ^ row5;
    assign carry11 = {(row3[19:0] & row4[19:0]) | (row3[19:0] & row5[19:0]) | (row4[19:0] & row5[19:0]), 1'b0};
    assign sum12 = row6 ^ row7 ^ row8;
    assign carry12 = {(row6[19:0] & row7[19:0]) | (row6[19:0] & row8[19:0]) | (row7[19:0] & row8[19:0]), 1'b0};

    assign sum20 = sum10 ^ carry10 ^ sum11;
    assign carry20 = {(sum10[19:0] & carry10[19:0]) | (sum10[19:0] & sum11[19:0]) | (carry10[19:0] & sum11[19:0]), 1'b0};
    assign sum21 = carry11 ^ sum12 ^ carry12;
    assign carry21 = {(carry11[19:0] & sum12[19:0]) | (carry11[19:0] & carry12[19:0]) | (sum12[19:0] & carry12[19:0]), 1'b0};

    assign sum30 = sum20 ^ carry20 ^ sum21;
    assign carry30 = {(sum20[19:0] & carry20[19:0]) | (sum20[19:0] & sum21[19:0]) | (carry20[19:0] & sum21[19:0]), 1'b0};

    assign sum40 = sum30 ^ carry30 ^ carry21;
    assign carry40 = {(sum30[19:0] & carry30[19:0]) | (sum30[19:0] & carry21[19:0]) | (carry30[19:0] & carry21[19:0]), 1'b0};

    // Sum and saturation
    wire [20:0] total;

    cnm_prefix_adder #(
        .WIDTH (21),
        .LEVELS(5)
    ) u_adder (
        .a  (sum40),
        .b  (carry40),
        .sum(total)
    );

    assign restored = (total[20:12] != 9'd0) ? 12'hfff : total[11:0];

endmodule
