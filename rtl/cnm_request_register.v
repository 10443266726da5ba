// Registers loaded by req_grant: the request flop and the notified bits
//
// req_grant arrives late in the cycle, so each of these flops is loaded
// through one multiplexer that req_grant selects, between a next value worked
// out for a grant and one worked out for no grant. The module is kept as a
// unit in synthesis so that req_grant is not merged into the logic ahead of
// those multiplexers.

(* keep_hierarchy *)
module cnm_request_register #(
    parameter WIDTH    = 42,
    parameter COUNTERS = 64
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                req_grant,
    input  wire [WIDTH-1:0]    keep_choice,
    input  wire [WIDTH-1:0]    grant_choice,
    input  wire [COUNTERS-1:0] notified_kept,
    input  wire [COUNTERS-1:0] notified_granted,
    output wire                req_pending,
    output wire [WIDTH-2:0]    request,
    output reg  [COUNTERS-1:0] notified,
    output reg                 grant_event
);

    // req_grant selects the next request without req_pending. With no request
    // pending, no candidate is skipped for the current request, so both
    // choices are equal and the grant makes no difference.
    wire [WIDTH-1:0] choice = req_grant ? grant_choice : keep_choice;

    // The request is stored inverted, so that the scan flop's inverting
    // output drives req_pending and req_info with no inverter in the loop.
    // The choice's top bit is its valid bit.
    reg              pending_low;
    reg [WIDTH-2:0]  request_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_low <= 1'b1;
            notified    <= {COUNTERS{1'b0}};
            grant_event <= 1'b0;
        end else begin
            pending_low <= ~choice[WIDTH-1];
            notified    <= req_grant ? notified_granted : notified_kept;
            grant_event <= req_grant & ~pending_low;
        end
    end

    always @(posedge clk) begin
        request_low <= ~choice[WIDTH-2:0];
    end

    assign req_pending = ~pending_low;
    assign request     = ~request_low;

endmodule
