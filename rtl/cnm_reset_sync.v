// Reset synchronizer for an asynchronous reset pin

module cnm_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    output wire rst_n_out
);

    // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like
    // any other asynchronous input and the reset is held for the two stages.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= reset_pin_n;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
