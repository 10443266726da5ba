// Injection gate: lookup port, random sample and admit decision

// A head is accepted when lookup_valid meets lookup_ready, and a 12-bit sample of a 16-bit LFSR
// goes with it down the window pipeline. The pipeline returns the restored window, with the
// cut still to apply for a pending cut, and the gate admits the head when the sample is at most
// the window. The answer register drives the response pins a fixed number of cycles later.

module cnm_injection_gate (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        lookup_valid,
    input  wire [8:0]  lookup_head,
    output reg         lookup_ready,
    output reg         lookup_resp_valid,
    output reg         lookup_admit,

    input  wire        ready_next,
    output wire        accept,
    output reg  [8:0]  head,
    output wire [11:0] sample,

    input  wire [3:0]  cut_shift,
    input  wire [11:0] cut_floor,
    input  wire        answer_valid,
    input  wire [11:0] answer_window,
    input  wire        answer_cut,
    input  wire [11:0] answer_threshold,
    input  wire        answer_always,

    output reg         event_lookup,
    output reg         event_admit
);

    reg        head_valid;
    reg        ready_seen;
    reg [15:0] lfsr;

    // Boundary registers
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            ready_seen <= 1'b0;
            lookup_ready <= 1'b0;
        end else begin
            head_valid <= lookup_valid;
            ready_seen <= lookup_ready;
            lookup_ready <= ready_next;
        end
    end

    always @(posedge clk) begin
        head <= lookup_head;
    end

    assign accept = head_valid & ready_seen;

    // Sample, x^16 + x^14 + x^13 + x^11 + 1
    always @(posedge clk) begin
        if (!rst_n) begin
            lfsr <= 16'hace1;
        end else if (accept) begin
            lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
    end

    assign sample = lfsr[11:0];

    // Admit compare
    wire [11:0] reduced;
    wire        below_floor;
    wire        within_window;
    wire        within_cut;
    wire        admit;

    assign reduced = answer_window - (answer_window >> cut_shift);
    assign below_floor = answer_window < cut_floor;
    assign within_window = answer_threshold <= answer_window;
    assign within_cut = (answer_threshold <= cut_floor) | (answer_threshold <= reduced);
    assign admit = answer_always | ((~answer_cut | below_floor) ? within_window : within_cut);

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_resp_valid <= 1'b0;
            lookup_admit <= 1'b0;
            event_lookup <= 1'b0;
            event_admit <= 1'b0;
        end else begin
            lookup_resp_valid <= answer_valid;
            lookup_admit <= answer_valid & admit;
            event_lookup <= accept;
            event_admit <= answer_valid & admit;
        end
    end

endmodule
