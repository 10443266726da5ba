// Core reset synchronizer and its distribution stages

module cnm_reset_pipeline (
    input  wire       clk,
    input  wire       rst_n,
    output wire [3:0] column_rst_n,
    output wire       top_rst_n
);

    // Every core register must leave reset at the same edge. A partition
    // registers its column's reset once more inside, so the top's own logic
    // gets a spine stage and a top stage to match that depth.
    wire synced_rst_n;

    cnm_reset_sync u_reset_sync (
        .clk        (clk),
        .reset_pin_n(rst_n),
        .rst_n_out  (synced_rst_n)
    );

    // Spine stages, one per partition column and one for the top
    wire top_spine_rst_n;

    cnm_reset_stage u_column0_stage (
        .clk      (clk),
        .rst_n_in (synced_rst_n),
        .rst_n_out(column_rst_n[0])
    );

    cnm_reset_stage u_column1_stage (
        .clk      (clk),
        .rst_n_in (synced_rst_n),
        .rst_n_out(column_rst_n[1])
    );

    cnm_reset_stage u_column2_stage (
        .clk      (clk),
        .rst_n_in (synced_rst_n),
        .rst_n_out(column_rst_n[2])
    );

    cnm_reset_stage u_column3_stage (
        .clk      (clk),
        .rst_n_in (synced_rst_n),
        .rst_n_out(column_rst_n[3])
    );

    cnm_reset_stage u_top_spine_stage (
        .clk      (clk),
        .rst_n_in (synced_rst_n),
        .rst_n_out(top_spine_rst_n)
    );

    // Top stage
    cnm_reset_stage u_top_stage (
        .clk      (clk),
        .rst_n_in (top_spine_rst_n),
        .rst_n_out(top_rst_n)
    );

endmodule
