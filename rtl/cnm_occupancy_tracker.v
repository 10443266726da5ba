// Occupancy tracker of one port partition
//
// Enqueue and dequeue events are registered on entry, with the group counter
// index (group mod GROUP_COUNTERS) worked out and decoded ahead of that
// register. In the next cycle every VC and group counter adds its net flit
// count with saturation, and its congested flag is computed from that next
// value against the thresholds with hysteresis, so flag and count are
// registered together. Each group counter also keeps the group and VC of its
// latest enqueue, the group as a two-bit code.

`include "cnm_defines.vh"

module cnm_occupancy_tracker #(
    parameter GROUP_COUNTERS = `CNM_GROUP_COUNTERS
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,

    input  wire                         enq_valid,
    input  wire [13:0]                  enq_event,
    input  wire                         deq_valid,
    input  wire [13:0]                  deq_event,

    input  wire [15:0]                  vc_high,
    input  wire [15:0]                  vc_low,
    input  wire [11:0]                  group_high,
    input  wire [11:0]                  group_low,
    input  wire                         vc_threshold_update,
    input  wire                         group_threshold_update,

    output wire [127:0]                 vc_count,
    output wire [7:0]                   vc_congested,
    output wire [12*GROUP_COUNTERS-1:0] group_count,
    output wire [GROUP_COUNTERS-1:0]    group_congested,
    output wire [GROUP_COUNTERS-1:0]    group_above_high,
    output wire [2*GROUP_COUNTERS-1:0]  group_latest_code,
    output wire [3*GROUP_COUNTERS-1:0]  group_latest_vc,
    output reg                          group_changed,
    output reg  [1:0]                   vc_saturation,
    output reg  [1:0]                   group_saturation
);

    // Counter index and code of a group. Counter i only ever holds groups i,
    // i + GROUP_COUNTERS and i + 2 GROUP_COUNTERS, so its latest group is kept
    // as a code: 0 before any enqueue (group reads 0), else 1 + group div
    // GROUP_COUNTERS.
    function [6:0] counter_index;
        input [6:0] group;
        begin
            if (group >= 2 * GROUP_COUNTERS) begin
                counter_index = group - 2 * GROUP_COUNTERS;
            end else if (group >= GROUP_COUNTERS) begin
                counter_index = group - GROUP_COUNTERS;
            end else begin
                counter_index = group;
            end
        end
    endfunction

    function [1:0] counter_code;
        input [6:0] group;
        begin
            if (group >= 2 * GROUP_COUNTERS) begin
                counter_code = 2'd3;
            end else if (group >= GROUP_COUNTERS) begin
                counter_code = 2'd2;
            end else begin
                counter_code = 2'd1;
            end
        end
    endfunction

    localparam STAGE_GROUPS = (GROUP_COUNTERS + 7) / 8;

    wire [6:0] enq_index = counter_index(enq_event[10:4]);
    wire [6:0] deq_index = counter_index(deq_event[10:4]);

    // Input stage, with counter and VC selects decoded. A counter is selected
    // by one bit of each of two one-hot fields, index[6:3] and index[2:0], and
    // the valid is folded into the low field.
    reg                    enq_valid_r;
    reg [7:0]              enq_low_r;
    reg [STAGE_GROUPS-1:0] enq_high_r;
    reg [7:0]              enq_vc_select_r;
    reg [2:0]              enq_vc_r;
    reg [1:0]              enq_code_r;
    reg                    deq_valid_r;
    reg [7:0]              deq_low_r;
    reg [STAGE_GROUPS-1:0] deq_high_r;
    reg [7:0]              deq_vc_select_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            enq_valid_r     <= 1'b0;
            enq_low_r       <= 8'd0;
            enq_vc_select_r <= 8'd0;
            deq_valid_r     <= 1'b0;
            deq_low_r       <= 8'd0;
            deq_vc_select_r <= 8'd0;
        end else begin
            enq_valid_r     <= enq_valid;
            enq_low_r       <= {8{enq_valid}} & (8'd1 << enq_index[2:0]);
            enq_vc_select_r <= {8{enq_valid}} & (8'd1 << enq_event[13:11]);
            deq_valid_r     <= deq_valid;
            deq_low_r       <= {8{deq_valid}} & (8'd1 << deq_index[2:0]);
            deq_vc_select_r <= {8{deq_valid}} & (8'd1 << deq_event[13:11]);
        end
    end

    always @(posedge clk) begin
        enq_high_r <= {{STAGE_GROUPS-1{1'b0}}, 1'b1} << enq_index[6:3];
        enq_vc_r   <= enq_event[13:11];
        enq_code_r <= counter_code(enq_event[10:4]);
        deq_high_r <= {{STAGE_GROUPS-1{1'b0}}, 1'b1} << deq_index[6:3];
    end

    // Increments, five bits signed, for the case of an enqueue alone, a
    // dequeue alone, and both on one counter. Each group of eight counters
    // gets its own copy, zero unless an event is for that group, which keeps
    // the fanout of these flops low.
    wire [4:0] enq_flits  = {1'b0, enq_event[3:0]};
    wire [4:0] deq_flits  = 5'd0 - {1'b0, deq_event[3:0]};
    wire [4:0] both_flits = {1'b0, enq_event[3:0]} - {1'b0, deq_event[3:0]};

    reg [4:0]                vc_enq_delta;
    reg [4:0]                vc_deq_delta;
    reg [4:0]                vc_both_delta;
    reg [5*STAGE_GROUPS-1:0] group_enq_delta;
    reg [5*STAGE_GROUPS-1:0] group_deq_delta;
    reg [5*STAGE_GROUPS-1:0] group_both_delta;

    integer g;

    always @(posedge clk) begin
        vc_enq_delta  <= enq_flits;
        vc_deq_delta  <= deq_flits;
        vc_both_delta <= both_flits;
        for (g = 0; g < STAGE_GROUPS; g = g + 1) begin
            group_enq_delta[5*g +: 5]  <= (enq_index[6:3] == g[3:0]) ? enq_flits : 5'd0;
            group_deq_delta[5*g +: 5]  <= (deq_index[6:3] == g[3:0]) ? deq_flits : 5'd0;
            group_both_delta[5*g +: 5] <= (enq_index[6:3] == g[3:0]) ? both_flits : 5'd0;
        end
    end

    // The flags compare the sum before its clamp, so they need not wait for
    // it. A sum below zero clamps to zero, which only a zero threshold meets.
    wire vc_high_zero    = (vc_high == 16'd0);
    wire vc_low_zero     = (vc_low == 16'd0);
    wire group_high_zero = (group_high == 12'd0);
    wire group_low_zero  = (group_low == 12'd0);

    // Bank clock gates
    wire any_event         = enq_valid_r | deq_valid_r;
    wire vc_bank_enable    = any_event | vc_threshold_update | ~rst_n;
    wire group_bank_enable = any_event | group_threshold_update | ~rst_n;
    wire vc_bank_clk;
    wire group_bank_clk;

    cnm_clock_gate u_vc_bank_gate (
        .clk      (clk),
        .enable   (vc_bank_enable),
        .scan_en  (scan_en),
        .gated_clk(vc_bank_clk)
    );

    cnm_clock_gate u_group_bank_gate (
        .clk      (clk),
        .enable   (group_bank_enable),
        .scan_en  (scan_en),
        .gated_clk(group_bank_clk)
    );

    // VC counters
    wire [7:0] vc_overflow;
    wire [7:0] vc_underflow;

    genvar v;
    generate
        for (v = 0; v < 8; v = v + 1) begin : g_vc
            wire enq_hit = enq_vc_select_r[v];
            wire deq_hit = deq_vc_select_r[v];

            reg [4:0] delta;

            always @(*) begin
                case ({enq_hit, deq_hit})
                    2'b11:   delta = vc_both_delta;
                    2'b10:   delta = vc_enq_delta;
                    2'b01:   delta = vc_deq_delta;
                    default: delta = 5'd0;
                endcase
            end

            reg  [15:0] count;
            reg         congested;
            wire [17:0] sum = {2'b00, count} + {{13{delta[4]}}, delta};

            assign vc_overflow[v]  = ~sum[17] & sum[16];
            assign vc_underflow[v] = sum[17];

            wire [15:0] count_next = vc_overflow[v] ? 16'hFFFF : vc_underflow[v] ? 16'h0000 : sum[15:0];

            wire at_or_above_high = vc_underflow[v] ? vc_high_zero : (sum[16:0] >= {1'b0, vc_high});
            wire below_low        = vc_underflow[v] ? ~vc_low_zero : (sum[16:0] < {1'b0, vc_low});

            always @(posedge vc_bank_clk) begin
                if (!rst_n) begin
                    count     <= 16'd0;
                    congested <= 1'b0;
                end else begin
                    count     <= count_next;
                    congested <= at_or_above_high | (congested & ~below_low);
                end
            end

            assign vc_count[16*v +: 16] = count;
            assign vc_congested[v]      = congested;
        end
    endgenerate

    // Group counters
    wire [GROUP_COUNTERS-1:0] group_overflow;
    wire [GROUP_COUNTERS-1:0] group_underflow;
    reg  [8*STAGE_GROUPS-1:0] group_overflow_padded;
    reg  [8*STAGE_GROUPS-1:0] group_underflow_padded;

    always @(*) begin
        group_overflow_padded                       = {8*STAGE_GROUPS{1'b0}};
        group_underflow_padded                      = {8*STAGE_GROUPS{1'b0}};
        group_overflow_padded[GROUP_COUNTERS-1:0]  = group_overflow;
        group_underflow_padded[GROUP_COUNTERS-1:0] = group_underflow;
    end

    genvar i;
    generate
        for (i = 0; i < GROUP_COUNTERS; i = i + 1) begin : g_group
            wire enq_hit = enq_high_r[i / 8] & enq_low_r[i % 8];
            wire deq_hit = deq_high_r[i / 8] & deq_low_r[i % 8];

            reg [4:0] delta;

            always @(*) begin
                case ({enq_hit, deq_hit})
                    2'b11:   delta = group_both_delta[5*(i/8) +: 5];
                    2'b10:   delta = group_enq_delta[5*(i/8) +: 5];
                    2'b01:   delta = group_deq_delta[5*(i/8) +: 5];
                    default: delta = 5'd0;
                endcase
            end

            reg  [11:0] count;
            reg         congested;
            reg         above_high;
            wire [13:0] sum = {2'b00, count} + {{9{delta[4]}}, delta};

            assign group_overflow[i]  = ~sum[13] & sum[12];
            assign group_underflow[i] = sum[13];

            wire [11:0] count_next = group_overflow[i] ? 12'hFFF : group_underflow[i] ? 12'h000 : sum[11:0];

            wire at_or_above_high = group_underflow[i] ? group_high_zero : (sum[12:0] >= {1'b0, group_high});
            wire below_low        = group_underflow[i] ? ~group_low_zero : (sum[12:0] < {1'b0, group_low});

            always @(posedge group_bank_clk) begin
                if (!rst_n) begin
                    count      <= 12'd0;
                    congested  <= 1'b0;
                    above_high <= 1'b0;
                end else begin
                    count      <= count_next;
                    congested  <= at_or_above_high | (congested & ~below_low);
                    above_high <= at_or_above_high;
                end
            end

            // Latest enqueue, gated per counter
            wire latest_clk;

            cnm_clock_gate u_latest_gate (
                .clk      (clk),
                .enable   (enq_hit | ~rst_n),
                .scan_en  (scan_en),
                .gated_clk(latest_clk)
            );

            reg [1:0] latest_code;
            reg [2:0] latest_vc;

            always @(posedge latest_clk) begin
                if (!rst_n) begin
                    latest_code <= 2'd0;
                    latest_vc   <= 3'd0;
                end else begin
                    latest_code <= enq_code_r;
                    latest_vc   <= enq_vc_r;
                end
            end

            assign group_count[12*i +: 12]     = count;
            assign group_congested[i]          = congested;
            assign group_above_high[i]         = above_high;
            assign group_latest_code[2*i +: 2] = latest_code;
            assign group_latest_vc[3*i +: 3]   = latest_vc;
        end
    endgenerate

    // Saturation flags, collected over two cycles to keep the OR trees off
    // the counter path
    reg [STAGE_GROUPS-1:0] group_overflow_part;
    reg [STAGE_GROUPS-1:0] group_underflow_part;
    reg [1:0]              vc_saturation_part;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_changed        <= 1'b0;
            group_overflow_part  <= {STAGE_GROUPS{1'b0}};
            group_underflow_part <= {STAGE_GROUPS{1'b0}};
            vc_saturation_part   <= 2'b00;
            vc_saturation        <= 2'b00;
            group_saturation     <= 2'b00;
        end else begin
            group_changed <= group_bank_enable;
            for (g = 0; g < STAGE_GROUPS; g = g + 1) begin
                group_overflow_part[g]  <= |group_overflow_padded[8*g +: 8];
                group_underflow_part[g] <= |group_underflow_padded[8*g +: 8];
            end
            vc_saturation_part <= {|vc_underflow, |vc_overflow};
            vc_saturation      <= vc_saturation_part;
            group_saturation   <= {|group_underflow_part, |group_overflow_part};
        end
    end

endmodule
