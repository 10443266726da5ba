// Notification arbiter of the one-cycle grant loop
//
// Each port's pending request is qualified by the suppressed bit of its group
// as the table holds it in this cycle. The port sends that bit two cycles
// late on req_suppressed, and the arbiter corrects it with the groups sent
// and broadcast as expired in the last two cycles, held in registers here.
// A round-robin pick among the eligible ports returns req_grant in the same
// cycle, and a pending request whose group is suppressed gets a grant as
// well, which clears it without using an output slot.

module cnm_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   req_pending,
    input  wire [55:0]  req_group,
    input  wire [7:0]   req_suppressed,
    input  wire         expire_valid,
    input  wire [6:0]   expire_group,
    input  wire         send_enable,
    output wire [7:0]   req_grant,
    output wire [7:0]   send,
    output wire [7:0]   drop,
    output wire         send_any,
    output reg          sent_valid,
    output reg  [6:0]   sent_group
);

    integer i;
    integer j;

    // Sent and expired groups of two cycles ago
    reg       sent_before_valid;
    reg [6:0] sent_before_group;
    reg       expire_before_valid;
    reg [6:0] expire_before_group;

    // Qualification, the latest cycle first and a set before a clear
    reg [7:0] sent_match;
    reg [7:0] expire_match;
    reg [7:0] sent_before_match;
    reg [7:0] expire_before_match;
    reg [7:0] request_suppressed;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            sent_match[i]          = sent_valid & (req_group[7*i +: 7] == sent_group);
            expire_match[i]        = expire_valid & (req_group[7*i +: 7] == expire_group);
            sent_before_match[i]   = sent_before_valid & (req_group[7*i +: 7] == sent_before_group);
            expire_before_match[i] = expire_before_valid & (req_group[7*i +: 7] == expire_before_group);
            request_suppressed[i]  = sent_match[i] | (~expire_match[i] & (sent_before_match[i] | (~expire_before_match[i] & req_suppressed[i])));
        end
    end

    wire [7:0] eligible = req_pending & ~request_suppressed;

    // Round robin, ports at or above the pointer first. The ports that come
    // ahead of each port depend on the pointer alone, so they are decoded
    // from the register, and each winner is a single wide AND after the
    // requests.
    reg [7:0]  priority_mask;
    reg [63:0] ahead;
    reg [7:0]  winner;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                if (j < i) begin
                    ahead[8*i+j] = priority_mask[j] | ~priority_mask[i];
                end else if (j > i) begin
                    ahead[8*i+j] = priority_mask[j] & ~priority_mask[i];
                end else begin
                    ahead[8*i+j] = 1'b0;
                end
            end
            winner[i] = eligible[i] & ~|(eligible & ahead[8*i +: 8]);
        end
    end

    assign send      = winner & {8{send_enable}};
    assign drop      = req_pending & request_suppressed;
    assign req_grant = send | drop;
    assign send_any  = send_enable & (|eligible);

    // Winner's group for the broadcast, which the suppression table also takes
    // as its set once registered, so that no decode to 128 groups follows
    // req_grant in the grant cycle.
    reg [6:0] winner_group;

    always @(*) begin
        winner_group = 7'd0;
        for (i = 0; i < 8; i = i + 1) begin
            winner_group = winner_group | ({7{send[i]}} & req_group[7*i +: 7]);
        end
    end

    // Broadcast of the sent group, and the second stage of both broadcasts
    always @(posedge clk) begin
        if (!rst_n) begin
            sent_valid          <= 1'b0;
            sent_before_valid   <= 1'b0;
            expire_before_valid <= 1'b0;
        end else begin
            sent_valid          <= send_any;
            sent_before_valid   <= sent_valid;
            expire_before_valid <= expire_valid;
        end
    end

    always @(posedge clk) begin
        sent_group          <= winner_group;
        sent_before_group   <= sent_group;
        expire_before_group <= expire_group;
    end

    // Pointer moves past the winner
    reg [7:0] next_mask;

    always @(*) begin
        next_mask[0] = 1'b0;
        for (i = 1; i < 8; i = i + 1) begin
            next_mask[i] = next_mask[i-1] | winner[i-1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= 8'd0;
        end else if (send_any) begin
            priority_mask <= next_mask;
        end
    end

endmodule
