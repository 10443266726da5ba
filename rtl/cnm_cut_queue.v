// Four-entry queue of received cuts

// The cut port is registered raw, and a beat is taken when its registered valid meets the ready
// that was shown with it. Ready is computed a cycle ahead, leaving room for a beat that may be
// taken in the current cycle, so that no taken beat can find the queue full.

module cnm_cut_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [13:0] now,
    input  wire        written_valid,
    input  wire [8:0]  written_entry,

    input  wire        cut_valid,
    input  wire [15:0] cut_info,
    output reg         cut_ready,

    output wire        head_valid,
    output wire [8:0]  head_entry,
    output wire [13:0] head_tick,
    output wire        head_later,
    input  wire        pop,

    output reg  [15:0] last_cut,
    output reg         event_cut
);

    reg        info_valid;
    reg        ready_seen;
    reg [15:0] info;
    wire [35:0] entries;
    wire [55:0] ticks;
    wire [3:0] later;
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  count;
    wire       push;
    wire [2:0] count_next;
    wire [8:0] push_entry;

    // Boundary registers
    always @(posedge clk) begin
        if (!rst_n) begin
            info_valid <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            info_valid <= cut_valid;
            ready_seen <= cut_ready;
        end
    end

    always @(posedge clk) begin
        info <= cut_info;
    end

    assign push = info_valid & ready_seen;
    assign push_entry = {info[6:0], info[8:7]};
    assign count_next = count + {2'd0, push} - {2'd0, pop};

    // Storage
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire      entry_clock;
            reg [8:0] stored;
            reg [13:0] arrival;
            reg        newer;
            wire       store;

            cnm_clock_gate u_gate (
                .clk      (clk),
                .enable   (push && write_pointer == i),
                .scan_en  (scan_en),
                .gated_clk(entry_clock)
            );

            // A cut keeps the tick of its arrival, so a cut that waits behind another on
            // the same entry is applied as if it had been applied on arrival.
            always @(posedge entry_clock) begin
                stored <= push_entry;
                arrival <= now;
            end

            // An entry write or scrub after the cut's acceptance leaves a word newer than the cut
            assign store = push && write_pointer == i;

            always @(posedge clk) begin
                if (store) begin
                    newer <= written_valid & (written_entry == push_entry);
                end else if (written_valid & (written_entry == stored)) begin
                    newer <= 1'b1;
                end
            end

            assign entries[9*i +: 9] = stored;
            assign ticks[14*i +: 14] = arrival;
            assign later[i] = newer;
        end
    endgenerate

    // Pointers and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
            cut_ready <= 1'b0;
            last_cut <= 16'd0;
            event_cut <= 1'b0;
        end else begin
            read_pointer <= read_pointer + {1'b0, pop};
            write_pointer <= write_pointer + {1'b0, push};
            count <= count_next;
            cut_ready <= enable & ((count_next + {2'd0, cut_ready}) <= 3'd3);
            event_cut <= push;
            if (push) begin
                last_cut <= info;
            end
        end
    end

    assign head_valid = count != 3'd0;
    assign head_entry = entries[9*read_pointer +: 9];
    assign head_tick = ticks[14*read_pointer +: 14];
    assign head_later = later[read_pointer];

endmodule
