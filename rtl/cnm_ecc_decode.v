// Extended Hamming (32,26) decoder with single-error correction

module cnm_ecc_decode (
    input  wire [31:0] code,
    output wire [25:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    localparam [25:0] PARITY0_MASK = 26'h2aaad5b;
    localparam [25:0] PARITY1_MASK = 26'h333366d;
    localparam [25:0] PARITY2_MASK = 26'h3c3c78e;
    localparam [25:0] PARITY3_MASK = 26'h3fc07f0;
    localparam [25:0] PARITY4_MASK = 26'h3fff800;

    wire [25:0] stored_data;
    wire [4:0]  stored_parity;
    wire [4:0]  syndrome;
    wire        parity_odd;

    assign stored_data = code[25:0];
    assign stored_parity = code[30:26];

    // Syndrome and overall parity
    assign syndrome[0] = stored_parity[0] ^ (^(stored_data & PARITY0_MASK));
    assign syndrome[1] = stored_parity[1] ^ (^(stored_data & PARITY1_MASK));
    assign syndrome[2] = stored_parity[2] ^ (^(stored_data & PARITY2_MASK));
    assign syndrome[3] = stored_parity[3] ^ (^(stored_data & PARITY3_MASK));
    assign syndrome[4] = stored_parity[4] ^ (^(stored_data & PARITY4_MASK));
    assign parity_odd = ^code;

    // Odd parity is one flipped bit at Hamming position syndrome (0 is the overall bit)
    genvar i;
    generate
        for (i = 0; i < 26; i = i + 1) begin : g_correct
            localparam [4:0] POSITION = i + 3 + (i >= 1) + (i >= 4) + (i >= 11);

            assign data[i] = stored_data[i] ^ (parity_odd & (syndrome == POSITION));
        end
    endgenerate

    assign corrected = parity_odd;
    assign uncorrectable = ~parity_odd & (syndrome != 5'd0);

endmodule
