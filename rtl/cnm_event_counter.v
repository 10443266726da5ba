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

    // A one-bit step is always 1 when the gate opens for a count (scan shift
    // opens it too, but then the flops take their scan input). The step is
    // therefore left out of the adder and only opens the gate, which keeps a
    // late event off the 32-bit carry.
    wire [31:0] increment = (STEP_WIDTH == 1) ? 32'd1 : {{(32-STEP_WIDTH){1'b0}}, step};

    // A clear wins over a step in the same cycle
    reg [31:0] value;

    always @(posedge gated_clk) begin
        if (!rst_n || clear) begin
            value <= 32'd0;
        end else begin
            value <= value + increment;
        end
    end

    assign count = value;

endmodule
