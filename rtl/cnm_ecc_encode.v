// Extended Hamming (32,26) encoder for one window word

module cnm_ecc_encode (
    input  wire [25:0] data,
    output wire [31:0] code
);

    // Data bits sit at the Hamming positions that are not powers of two
    localparam [25:0] PARITY0_MASK = 26'h2aaad5b;
    localparam [25:0] PARITY1_MASK = 26'h333366d;
    localparam [25:0] PARITY2_MASK = 26'h3c3c78e;
    localparam [25:0] PARITY3_MASK = 26'h3fc07f0;
    localparam [25:0] PARITY4_MASK = 26'h3fff800;

    wire [4:0] parity;
    wire       overall;

    assign parity[0] = ^(data & PARITY0_MASK);
    assign parity[1] = ^(data & PARITY1_MASK);
    assign parity[2] = ^(data & PARITY2_MASK);
    assign parity[3] = ^(data & PARITY3_MASK);
    assign parity[4] = ^(data & PARITY4_MASK);
    assign overall = (^data) ^ (^parity);

    assign code = {overall, parity, data};

endmodule
