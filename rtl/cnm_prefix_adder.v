// Kogge-Stone adder for the window arithmetic

module cnm_prefix_adder #(
    parameter WIDTH = 21,
    parameter LEVELS = 5
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    wire [WIDTH-1:0] generate_level [0:LEVELS];
    wire [WIDTH-1:0] propagate_level [0:LEVELS];

    assign generate_level[0] = a & b;
    assign propagate_level[0] = a ^ b;

    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if (i >= (1 << level)) begin : g_combine
                    assign generate_level[level + 1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][i - (1 << level)]);
                    assign propagate_level[level + 1][i] = propagate_level[level][i] & propagate_level[level][i - (1 << level)];
                end else begin : g_pass
                    assign generate_level[level + 1][i] = generate_level[level][i];
                    assign propagate_level[level + 1][i] = propagate_level[level][i];
                end
            end
        end
    endgenerate

    assign sum = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
