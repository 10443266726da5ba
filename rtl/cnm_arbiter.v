// Notification arbiter of the one-cycle grant loop
//
// Each port's pending request is qualified by the suppressed bit of its group,
// and a round-robin pick among the eligible ports returns req_grant in the same
// cycle. A pending request whose group is suppressed gets a grant as well, which
// clears it without using an output slot. Only the pointer is registered here,
// everything that the grant writes is registered by the units that take it.

module cnm_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   req_pending,
    input  wire [55:0]  req_group,
    input  wire [127:0] suppressed,
    input  wire         send_enable,
    output wire [7:0]   req_grant,
    output wire [7:0]   send,
    output wire [7:0]   drop,
    output wire         send_any,
    output wire [127:0] send_select
);

    integer i;
    integer j;

    // Group decode of each request, shared by the suppressed-bit select and
    // by the suppression set of the winner
    reg [1023:0] group_decode;
    reg [7:0]    request_suppressed;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 128; j = j + 1) begin
                group_decode[128*i+j] = (req_group[7*i +: 7] == j[6:0]);
            end
            request_suppressed[i] = |(group_decode[128*i +: 128] & suppressed);
        end
    end

    wire [7:0] eligible = req_pending & ~request_suppressed;

    // Round robin, ports at or above the pointer first
    reg  [7:0] priority_mask;
    wire [7:0] masked = eligible & priority_mask;
    wire       masked_any = |masked;

    // Each port gets its own OR of the ports ahead of it, so that synthesis
    // can build flat trees instead of one ripple chain.
    reg [7:0] first_masked;
    reg [7:0] first_eligible;
    reg [7:0] masked_lower;
    reg [7:0] eligible_lower;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            masked_lower[i]   = 1'b0;
            eligible_lower[i] = 1'b0;
            for (j = 0; j < i; j = j + 1) begin
                masked_lower[i]   = masked_lower[i] | masked[j];
                eligible_lower[i] = eligible_lower[i] | eligible[j];
            end
            first_masked[i]   = masked[i] & ~masked_lower[i];
            first_eligible[i] = eligible[i] & ~eligible_lower[i];
        end
    end

    wire [7:0] winner = masked_any ? first_masked : first_eligible;

    assign send      = winner & {8{send_enable}};
    assign drop      = req_pending & request_suppressed;
    assign req_grant = send | drop;
    assign send_any  = send_enable & (|eligible);

    // Winner's group, decoded
    reg [127:0] group_select;

    always @(*) begin
        group_select = 128'd0;
        for (i = 0; i < 8; i = i + 1) begin
            group_select = group_select | (group_decode[128*i +: 128] & {128{send[i]}});
        end
    end

    assign send_select = group_select;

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
