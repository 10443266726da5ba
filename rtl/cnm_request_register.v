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
    output reg                 req_pending,
    output reg  [WIDTH-2:0]    request,
    output reg  [COUNTERS-1:0] notified,
    output reg                 grant_event
);

    // The choice's top bit is its valid bit
    wire             granted = req_grant & req_pending;
    wire [WIDTH-1:0] choice  = granted ? grant_choice : keep_choice;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_pending <= 1'b0;
            notified    <= {COUNTERS{1'b0}};
            grant_event <= 1'b0;
        end else begin
            req_pending <= choice[WIDTH-1];
            notified    <= req_grant ? notified_granted : notified_kept;
            grant_event <= granted;
        end
    end

    always @(posedge clk) begin
        request <= choice[WIDTH-2:0];
    end

endmodule
