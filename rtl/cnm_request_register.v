// Registers loaded by req_grant: the request flops and the registered grant
//
// req_grant arrives late in the cycle, so each of these flops is loaded
// through one multiplexer that req_grant selects, between a next value worked
// out for a grant and one worked out for no grant. Nothing else hangs on
// req_grant: the notified bits are set from the registered grant one edge
// later. The module is kept as a unit in synthesis so that req_grant is not
// merged into the logic ahead of those multiplexers.

(* keep_hierarchy *)
module cnm_request_register #(
    parameter WIDTH = 40
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             req_grant,
    input  wire [WIDTH-1:0] keep_choice,
    input  wire [WIDTH-1:0] grant_choice,
    input  wire             keep_suppressed,
    input  wire             grant_suppressed,
    output wire             req_pending,
    output wire [WIDTH-2:0] request,
    output wire             req_suppressed,
    output reg              grant_event
);

    // req_grant selects the next request without req_pending. With no request
    // pending, no candidate is skipped for the current request, so both
    // choices are equal and the grant makes no difference.
    wire [WIDTH-1:0] choice     = req_grant ? grant_choice : keep_choice;
    wire             suppressed = req_grant ? grant_suppressed : keep_suppressed;

    // The request is stored inverted, so that the scan flop's inverting
    // output drives req_pending, req_info and req_suppressed with no inverter
    // in the loop. The choice's top bit is its valid bit.
    reg             pending_low;
    reg [WIDTH-2:0] request_low;
    reg             suppressed_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_low <= 1'b1;
            grant_event <= 1'b0;
        end else begin
            pending_low <= ~choice[WIDTH-1];
            grant_event <= req_grant & ~pending_low;
        end
    end

    always @(posedge clk) begin
        request_low    <= ~choice[WIDTH-2:0];
        suppressed_low <= ~suppressed;
    end

    assign req_pending    = ~pending_low;
    assign request        = ~request_low;
    assign req_suppressed = ~suppressed_low;

endmodule
