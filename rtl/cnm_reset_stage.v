// One register stage of the core reset tree

// The stages of one tree level see the same input, so the hierarchy is kept
// to stop synthesis from merging them into one flop.
(* keep_hierarchy *)
module cnm_reset_stage (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage_n;

    always @(posedge clk) begin
        stage_n <= rst_n_in;
    end

    assign rst_n_out = stage_n;

endmodule
