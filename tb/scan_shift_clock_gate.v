// Simulation model of the kit's integrated clock gate
//
// The enable latch is transparent while CLK is low, so the gated clock has
// no glitch, and SE forces the gate open for scan shift.

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
