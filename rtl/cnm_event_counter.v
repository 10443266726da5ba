// Clearable 32-bit event counter behind a clock gate

module cnm_event_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [STEP_WIDTH-1:0] step,
    input  wire                  clear,
    output wire [31:0]           count
);

    wire gated_clk;

    cnm_clock_gate u_gate (
        .clk      (clk),
        .enable   ((|step) | clear | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // A clear wins over a step in the same cycle
    reg [31:0] value;

    always @(posedge gated_clk) begin
        if (!rst_n || clear) begin
            value <= 32'd0;
        end else begin
            value <= value + {{(32-STEP_WIDTH){1'b0}}, step};
        end
    end

    assign count = value;

endmodule
