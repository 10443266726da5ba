// Hottest-group detector of one port partition
//
// A group counter is a candidate while it is congested and not yet notified.
// The first maximum stage keeps the three best candidates of each group of
// eight counters, and the second stage picks the best of those into the
// request flop. The notified bits and the first stage lag a grant by one or
// two cycles, so the second stage skips the counter granted in the previous
// cycle, and also the one granted in this cycle, which req_grant selects late
// by a final multiplexer. That way the request after a grant is already the
// best remaining candidate. The request flops also carry the suppressed bit
// of the request's group, out of a copy of the top's suppressed bits that the
// sent and expiry broadcasts keep up to date.

`include "cnm_defines.vh"

module cnm_detector #(
    parameter GROUP_COUNTERS = `CNM_GROUP_COUNTERS
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,

    input  wire [12*GROUP_COUNTERS-1:0] group_count,
    input  wire [GROUP_COUNTERS-1:0]    group_congested,
    input  wire [GROUP_COUNTERS-1:0]    group_above_high,
    input  wire [2*GROUP_COUNTERS-1:0]  group_latest_code,
    input  wire [3*GROUP_COUNTERS-1:0]  group_latest_vc,
    input  wire                         group_changed,
    input  wire [127:0]                 vc_count,
    input  wire [7:0]                   vc_congested,

    input  wire                         req_grant,
    input  wire                         expire_valid,
    input  wire [6:0]                   expire_group,
    input  wire                         sent_valid,
    input  wire [6:0]                   sent_group,

    output wire                         req_pending,
    output wire [31:0]                  req_info,
    output wire                         req_suppressed,
    output wire [GROUP_COUNTERS-1:0]    notified,
    output wire                         grant_event
);

    localparam STAGE_GROUPS = (GROUP_COUNTERS + 7) / 8;
    localparam SLOTS        = 8 * STAGE_GROUPS;
    localparam CHOICE_WIDTH = 34 + STAGE_GROUPS;

    integer i;
    integer g;
    integer k;

    // Counter index and code of the expiring group, as in the tracker
    function [8:0] counter_of_group;
        input [6:0] group;
        reg   [7:0] wide;
        reg   [1:0] code;
        begin
            wide = {1'b0, group};
            code = 2'd1;
            if (wide >= 2 * GROUP_COUNTERS) begin
                wide = wide - 2 * GROUP_COUNTERS;
                code = 2'd3;
            end else if (wide >= GROUP_COUNTERS) begin
                wide = wide - GROUP_COUNTERS;
                code = 2'd2;
            end
            counter_of_group = {code, wide[6:0]};
        end
    endfunction

    wire [8:0] expire_counter = counter_of_group(expire_group);

    // Expiry input register, with the counter select decoded as in the tracker
    reg                    expire_valid_r;
    reg [7:0]              expire_low_r;
    reg [STAGE_GROUPS-1:0] expire_high_r;
    reg [1:0]              expire_code_r;
    reg                    expire_applied;

    always @(posedge clk) begin
        if (!rst_n) begin
            expire_valid_r <= 1'b0;
            expire_low_r   <= 8'd0;
            expire_applied <= 1'b0;
        end else begin
            expire_valid_r <= expire_valid;
            expire_low_r   <= {8{expire_valid}} & (8'd1 << expire_counter[2:0]);
            expire_applied <= expire_valid_r;
        end
    end

    always @(posedge clk) begin
        expire_high_r <= {{STAGE_GROUPS-1{1'b0}}, 1'b1} << expire_counter[6:3];
        expire_code_r <= expire_counter[8:7];
    end

    // Presented request. Its stage group one-hot is zero while no request is
    // pending, so it needs no qualification by req_pending.
    wire [CHOICE_WIDTH-2:0] request;
    wire [STAGE_GROUPS-1:0] req_stage_group = request[CHOICE_WIDTH-2 -: STAGE_GROUPS];
    wire [2:0]              req_slot        = request[32:30];

    // Presented request's group code
    wire [8:0] req_counter = counter_of_group(request[25:19]);
    wire [1:0] req_code    = req_counter[8:7];

    // Registered grant's counter and group code. An expiry of its group
    // applied at the grant edge is kept with it, since it must cancel the set
    // at the next edge.
    reg [GROUP_COUNTERS-1:0] expire_counter_hit;
    reg [GROUP_COUNTERS-1:0] request_select;
    reg [GROUP_COUNTERS-1:0] granted_select;
    reg [1:0]                granted_code;
    reg                      grant_cancel;

    always @(*) begin
        for (i = 0; i < GROUP_COUNTERS; i = i + 1) begin
            expire_counter_hit[i] = expire_high_r[i / 8] & expire_low_r[i % 8];
            request_select[i]     = req_stage_group[i / 8] & (req_slot == i[2:0]);
        end
    end

    always @(posedge clk) begin
        granted_select <= request_select;
        granted_code   <= req_code;
        grant_cancel   <= |(expire_counter_hit & request_select) & (req_code == expire_code_r);
    end

    wire [GROUP_COUNTERS-1:0] grant_setting = {GROUP_COUNTERS{grant_event & ~grant_cancel}} & granted_select;

    // Counters cleared by the expiry applied at this edge. A notified counter
    // is matched on the code of the group that it was notified for, because
    // its latest group may have changed since.
    reg [2*GROUP_COUNTERS-1:0] notified_code;
    reg [GROUP_COUNTERS-1:0]   expire_hit;
    wire                       expire_granted = granted_code == expire_code_r;

    always @(*) begin
        for (i = 0; i < GROUP_COUNTERS; i = i + 1) begin
            expire_hit[i] = expire_counter_hit[i] & (grant_setting[i] ? expire_granted : (notified_code[2*i +: 2] == expire_code_r));
        end
    end

    // Notified bits, set one edge after the grant edge. An expiry applied at
    // this edge clears the bit and so cancels a set at the same edge.
    reg [GROUP_COUNTERS-1:0] notified_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            notified_r <= {GROUP_COUNTERS{1'b0}};
        end else begin
            notified_r <= group_congested & ~expire_hit & (notified_r | grant_setting);
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < GROUP_COUNTERS; i = i + 1) begin
            if (grant_setting[i]) begin
                notified_code[2*i +: 2] <= granted_code;
            end
        end
    end

    assign notified = notified_r;

    // Slot records of the first stage, padded to whole groups of eight
    reg [SLOTS-1:0]    slot_valid;
    reg [SLOTS-1:0]    slot_requested;
    reg [18*SLOTS-1:0] slot_record;

    always @(*) begin
        slot_valid     = {SLOTS{1'b0}};
        slot_requested = {SLOTS{1'b0}};
        slot_record    = {18*SLOTS{1'b0}};
        for (i = 0; i < GROUP_COUNTERS; i = i + 1) begin
            slot_valid[i]           = group_congested[i] & ~notified_r[i] & ~(grant_event & granted_select[i]);
            slot_requested[i]       = request_select[i];
            slot_record[18*i +: 18] = {group_above_high[i], group_latest_vc[3*i +: 3], group_latest_code[2*i +: 2], group_count[12*i +: 12]};
        end
    end

    // First stage
    wire [66*STAGE_GROUPS-1:0] stage1_best;
    wire [3*STAGE_GROUPS-1:0]  stage1_best_requested;

    genvar s;
    generate
        for (s = 0; s < STAGE_GROUPS; s = s + 1) begin : g_stage1
            cnm_max_stage u_max_stage (
                .valid         (slot_valid[8*s +: 8]),
                .requested     (slot_requested[8*s +: 8]),
                .slot_record   (slot_record[144*s +: 144]),
                .best          (stage1_best[66*s +: 66]),
                .best_requested(stage1_best_requested[3*s +: 3])
            );
        end
    endgenerate

    // The first stage is clocked only when a counter, flag or notified bit
    // may have changed at the previous edge, or the registered grant's mask
    // came or went. A cancelled set leaves the counter a candidate again.
    reg cancel_applied;

    always @(posedge clk) begin
        if (!rst_n) begin
            cancel_applied <= 1'b0;
        end else begin
            cancel_applied <= grant_event & grant_cancel;
        end
    end

    reg  [66*STAGE_GROUPS-1:0] stage1;
    wire                       stage1_clk;

    cnm_clock_gate u_stage1_gate (
        .clk      (clk),
        .enable   (group_changed | grant_event | cancel_applied | expire_applied | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1 <= stage1_best;
        if (!rst_n) begin
            for (g = 0; g < 3 * STAGE_GROUPS; g = g + 1) begin
                stage1[22*g+21] <= 1'b0;
            end
        end
    end

    // Entries that held the request presented in the previous cycle, which a
    // grant at the last edge makes notified. These flops are not gated, because
    // the request moves while the first stage is idle. The first stage's
    // output then equals its held entries, so the marks stay consistent.
    reg [3*STAGE_GROUPS-1:0] stage1_requested;

    always @(posedge clk) begin
        stage1_requested <= stage1_best_requested;
    end

    // Candidates without the counters granted in the previous and this cycle
    reg [22*STAGE_GROUPS-1:0] keep_candidate;
    reg [22*STAGE_GROUPS-1:0] grant_candidate;
    reg [21:0]                entry [0:2];
    reg [1:0]                 skip_previous;
    reg [1:0]                 skip_current;

    always @(*) begin
        for (g = 0; g < STAGE_GROUPS; g = g + 1) begin
            for (k = 0; k < 3; k = k + 1) begin
                entry[k] = stage1[66*g+22*k +: 22];
            end
            for (k = 0; k < 2; k = k + 1) begin
                skip_previous[k] = grant_event & stage1_requested[3*g+k];
                skip_current[k]  = req_stage_group[g] & (entry[k][20:18] == req_slot);
            end
            keep_candidate[22*g +: 22] = skip_previous[0] ? entry[1] : entry[0];
            if (!(skip_previous[0] | skip_current[0])) begin
                grant_candidate[22*g +: 22] = entry[0];
            end else if (!(skip_previous[1] | skip_current[1])) begin
                grant_candidate[22*g +: 22] = entry[1];
            end else begin
                grant_candidate[22*g +: 22] = entry[2];
            end
        end
    end

    // Copy of the top's suppressed bits, set and cleared from the broadcast
    // pins. It lags the table by one cycle, which the top makes up.
    reg  [127:0] suppressed_copy;
    reg  [127:0] sent_onehot;
    reg  [127:0] expire_onehot;
    wire         copy_clk;

    always @(*) begin
        for (i = 0; i < 128; i = i + 1) begin
            sent_onehot[i]   = sent_valid & (sent_group == i[6:0]);
            expire_onehot[i] = expire_valid & (expire_group == i[6:0]);
        end
    end

    cnm_clock_gate u_copy_gate (
        .clk      (clk),
        .enable   (sent_valid | expire_valid | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            suppressed_copy <= 128'd0;
        end else begin
            suppressed_copy <= (suppressed_copy & ~expire_onehot) | sent_onehot;
        end
    end

    // Copy's bits of the 32 groups that a stage group's candidate can name,
    // indexed by {group code, slot}, as the second stage rebuilds the group
    wire [32*STAGE_GROUPS-1:0] reachable_suppressed;

    genvar r;
    generate
        for (s = 0; s < STAGE_GROUPS; s = s + 1) begin : g_reachable
            for (r = 0; r < 32; r = r + 1) begin : g_index
                localparam integer COUNTER = 8 * s + r % 8;
                localparam integer GROUP   = (r / 8 == 0) ? 0 : (COUNTER + GROUP_COUNTERS * (r / 8 - 1)) % 128;

                assign reachable_suppressed[32*s+r] = suppressed_copy[GROUP];
            end
        end
    endgenerate

    // Each candidate looks up its own bit alongside the second stage
    reg [STAGE_GROUPS-1:0] keep_candidate_suppressed;
    reg [STAGE_GROUPS-1:0] grant_candidate_suppressed;
    reg [31:0]             reachable;

    always @(*) begin
        for (g = 0; g < STAGE_GROUPS; g = g + 1) begin
            reachable                     = reachable_suppressed[32*g +: 32];
            keep_candidate_suppressed[g]  = reachable[{keep_candidate[22*g+12 +: 2], keep_candidate[22*g+18 +: 3]}];
            grant_candidate_suppressed[g] = reachable[{grant_candidate[22*g+12 +: 2], grant_candidate[22*g+18 +: 3]}];
        end
    end

    // Second stage, one for each outcome of the grant
    wire [CHOICE_WIDTH-1:0] keep_choice;
    wire [CHOICE_WIDTH-1:0] grant_choice;

    cnm_request_select #(
        .GROUP_COUNTERS(GROUP_COUNTERS),
        .STAGE_GROUPS  (STAGE_GROUPS)
    ) u_keep_select (
        .candidate   (keep_candidate),
        .vc_count    (vc_count),
        .vc_congested(vc_congested),
        .choice      (keep_choice)
    );

    cnm_request_select #(
        .GROUP_COUNTERS(GROUP_COUNTERS),
        .STAGE_GROUPS  (STAGE_GROUPS)
    ) u_grant_select (
        .candidate   (grant_candidate),
        .vc_count    (vc_count),
        .vc_congested(vc_congested),
        .choice      (grant_choice)
    );

    // The chosen stage group's bit goes with each choice
    wire keep_suppressed  = |(keep_choice[CHOICE_WIDTH-2 -: STAGE_GROUPS] & keep_candidate_suppressed);
    wire grant_suppressed = |(grant_choice[CHOICE_WIDTH-2 -: STAGE_GROUPS] & grant_candidate_suppressed);

    // Request flops
    cnm_request_register #(
        .WIDTH(CHOICE_WIDTH)
    ) u_request_register (
        .clk             (clk),
        .rst_n           (rst_n),
        .req_grant       (req_grant),
        .keep_choice     (keep_choice),
        .grant_choice    (grant_choice),
        .keep_suppressed (keep_suppressed),
        .grant_suppressed(grant_suppressed),
        .req_pending     (req_pending),
        .request         (request),
        .req_suppressed  (req_suppressed),
        .grant_event     (grant_event)
    );

    // Fields below the stage group and slots
    wire        req_above_high   = request[29];
    wire [2:0]  req_vc           = request[28:26];
    wire [6:0]  req_group        = request[25:19];
    wire [11:0] req_count        = request[18:7];
    wire        req_vc_congested = request[6];
    wire [5:0]  req_vc_level     = request[5:0];

    assign req_info = {req_vc_level, req_count, req_vc, req_vc_congested, req_above_high, req_vc[2:1], req_group};

endmodule
