// Second maximum stage: the best of the first stage's candidates
//
// A full compare matrix finds the candidate with the largest count, ties going
// to the lower group of counters. The selected counter's group is rebuilt
// from its index and group code, and the VC state of its latest enqueue is
// selected for the severity and level fields.

module cnm_request_select #(
    parameter GROUP_COUNTERS = 64,
    parameter STAGE_GROUPS   = 8
) (
    input  wire [22*STAGE_GROUPS-1:0] candidate,
    input  wire [127:0]               vc_count,
    input  wire [7:0]                 vc_congested,
    output wire [34+STAGE_GROUPS-1:0] choice
);

    // A candidate is {valid, slot[2:0], above_high, vc[2:0], group code[1:0],
    // count[11:0]}. The choice is {valid, stage group one-hot, slot[2:0],
    // above_high, vc[2:0], group[6:0], count[11:0], vc congested,
    // vc level[5:0]}.

    localparam [31:0] FIRST_OFFSET  = GROUP_COUNTERS;
    localparam [31:0] SECOND_OFFSET = 2 * GROUP_COUNTERS;

    integer a;
    integer b;

    // Compare matrix, upper triangle only
    reg [STAGE_GROUPS*STAGE_GROUPS-1:0] at_least;

    always @(*) begin
        at_least = {STAGE_GROUPS*STAGE_GROUPS{1'b0}};
        for (a = 0; a < STAGE_GROUPS; a = a + 1) begin
            for (b = a + 1; b < STAGE_GROUPS; b = b + 1) begin
                at_least[STAGE_GROUPS*a+b] = candidate[22*a +: 12] >= candidate[22*b +: 12];
            end
        end
    end

    // Winner beats every other candidate
    reg [STAGE_GROUPS-1:0] wins;

    always @(*) begin
        for (a = 0; a < STAGE_GROUPS; a = a + 1) begin
            wins[a] = candidate[22*a+21];
            for (b = 0; b < STAGE_GROUPS; b = b + 1) begin
                if (b > a) begin
                    wins[a] = wins[a] & (~candidate[22*b+21] | at_least[STAGE_GROUPS*a+b]);
                end else if (b < a) begin
                    wins[a] = wins[a] & (~candidate[22*b+21] | ~at_least[STAGE_GROUPS*b+a]);
                end
            end
        end
    end

    // Group and VC state of each candidate's latest enqueue, worked out
    // alongside the compares
    reg [14*STAGE_GROUPS-1:0] latest;
    reg [2:0]                 candidate_vc;
    reg [6:0]                 candidate_index;
    reg [6:0]                 candidate_group;

    always @(*) begin
        for (a = 0; a < STAGE_GROUPS; a = a + 1) begin
            candidate_vc    = candidate[22*a+14 +: 3];
            candidate_index = {a[3:0], candidate[22*a+18 +: 3]};
            case (candidate[22*a+12 +: 2])
                2'd1:    candidate_group = candidate_index;
                2'd2:    candidate_group = candidate_index + FIRST_OFFSET[6:0];
                2'd3:    candidate_group = candidate_index + SECOND_OFFSET[6:0];
                default: candidate_group = 7'd0;
            endcase
            latest[14*a +: 14] = {candidate_group, vc_congested[candidate_vc], vc_count[16*candidate_vc+10 +: 6]};
        end
    end

    // Winner's fields
    reg [17:0] selected;
    reg [13:0] selected_latest;
    reg [2:0]  selected_slot;

    always @(*) begin
        selected        = 18'd0;
        selected_latest = 14'd0;
        selected_slot   = 3'd0;
        for (a = 0; a < STAGE_GROUPS; a = a + 1) begin
            selected        = selected | ({18{wins[a]}} & candidate[22*a +: 18]);
            selected_latest = selected_latest | ({14{wins[a]}} & latest[14*a +: 14]);
            selected_slot   = selected_slot | ({3{wins[a]}} & candidate[22*a+18 +: 3]);
        end
    end

    // A winner exists whenever any candidate is valid
    reg any_valid;

    always @(*) begin
        any_valid = 1'b0;
        for (a = 0; a < STAGE_GROUPS; a = a + 1) begin
            any_valid = any_valid | candidate[22*a+21];
        end
    end

    assign choice = {any_valid, wins, selected_slot, selected[17:14], selected_latest[13:7], selected[11:0], selected_latest[6:0]};

endmodule
