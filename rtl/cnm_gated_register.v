// Register without reset behind a clock gate

module cnm_gated_register #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             enable,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire gated_clk;

    cnm_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    reg [WIDTH-1:0] data;

    always @(posedge gated_clk) begin
        data <= data_in;
    end

    assign data_out = data;

endmodule
