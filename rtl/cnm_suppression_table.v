// Suppression table with per-group expiry timers
//
// A sent notification sets its group's suppressed bit and stores the expiry
// time, the free-running time plus the interval, in the group's word. When the
// time reaches the word, the group is marked expired but stays suppressed until
// its broadcast. One expired group per cycle is broadcast on expire_valid and
// expire_group, picked round robin over the groups, and that broadcast clears
// both bits at the edge that registers it.
//
// The set arrives one cycle late, as the arbiter's registered sent_valid and
// sent_group, so that neither the group decode nor the word clock-gate enables
// sit on the grant cycle. The table makes the cycle up: a group's suppressed
// bit is the register ORed with the late set, and in the cycle before its word
// is written the group is compared through the stamp that the word will take.
// Every output equals, in every cycle, that of a table set in the grant cycle.

module cnm_suppression_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         set_valid,
    input  wire [6:0]   set_group,
    input  wire [15:0]  interval,
    output wire [127:0] suppressed,
    output wire         expire_valid,
    output wire [6:0]   expire_group,
    output wire [15:0]  time_now
);

    genvar g;
    integer r;
    integer c;

    // Free-running time
    reg  [15:0] time_count;
    wire [15:0] time_next = rst_n ? (time_count + 16'd1) : 16'd0;

    always @(posedge clk) begin
        time_count <= time_next;
    end

    assign time_now = time_count;

    // Expiry time for a group granted in the next cycle, and the same stamp
    // one cycle later, when that group's late set writes it
    wire [15:0] interval_used = (interval == 16'd0) ? 16'd1 : interval;
    reg  [15:0] expiry_stamp;
    reg  [15:0] expiry_stamp_late;

    always @(posedge clk) begin
        expiry_stamp      <= time_next + interval_used;
        expiry_stamp_late <= expiry_stamp;
    end

    // Late set, decoded from the registered group
    reg [127:0] set_late;

    always @(*) begin
        for (r = 0; r < 128; r = r + 1) begin
            set_late[r] = set_valid & (set_group == r[6:0]);
        end
    end

    wire stamp_match = (expiry_stamp_late == time_count);

    // Expiry words and their compares
    wire [127:0] expiry_match;

    generate
        for (g = 0; g < 128; g = g + 1) begin : gen_word
            wire       word_clk;
            reg [15:0] expiry_word;

            cnm_clock_gate u_word_gate (
                .clk      (clk),
                .enable   (set_late[g]),
                .scan_en  (scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                expiry_word <= expiry_stamp_late;
            end

            assign expiry_match[g] = set_late[g] ? stamp_match : (expiry_word == time_count);
        end
    endgenerate

    // Round-robin pick of one expired group, rows of eight
    reg  [127:0] suppressed_bits;
    reg  [127:0] expired_bits;
    reg  [6:0]   broadcast_group;
    reg  [15:0]  row_after;
    reg  [15:0]  row_same;
    reg  [7:0]   column_after;
    reg  [127:0] after_last;

    always @(*) begin
        for (r = 0; r < 16; r = r + 1) begin
            row_after[r] = (r[3:0] > broadcast_group[6:3]);
            row_same[r]  = (r[3:0] == broadcast_group[6:3]);
        end
        for (c = 0; c < 8; c = c + 1) begin
            column_after[c] = (c[2:0] > broadcast_group[2:0]);
        end
        for (r = 0; r < 16; r = r + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                after_last[8*r+c] = row_after[r] | (row_same[r] & column_after[c]);
            end
        end
    end

    // The search after the last group and the search from group 0 run side by
    // side, and only their results are selected, to keep the pick short.
    wire [127:0] expired_after = expired_bits & after_last;
    wire         after_found;
    wire [6:0]   after_index;
    wire [127:0] after_first;
    wire         pick_valid;
    wire [6:0]   lowest_index;
    wire [127:0] lowest_first;

    cnm_first_set u_after_search (
        .bits (expired_after),
        .found(after_found),
        .index(after_index),
        .first(after_first)
    );

    cnm_first_set u_lowest_search (
        .bits (expired_bits),
        .found(pick_valid),
        .index(lowest_index),
        .first(lowest_first)
    );

    wire [6:0]   pick_group = after_found ? after_index : lowest_index;
    wire [127:0] picked = after_found ? after_first : lowest_first;

    // Suppressed and expired bits. The register holds the groups set before
    // the last cycle, and the late set adds the group granted in it; a set
    // wins over a clear at the same edge, as if registered in its grant cycle.
    wire [127:0] suppressed_now = suppressed_bits | set_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            suppressed_bits <= 128'd0;
            expired_bits    <= 128'd0;
        end else begin
            suppressed_bits <= suppressed_now & ~picked;
            expired_bits    <= (expired_bits | (suppressed_now & expiry_match)) & ~picked;
        end
    end

    // Broadcast
    // The last broadcast group is also the round-robin pointer. It starts at
    // 127 so that the first pick after reset searches from group 0.
    reg broadcast_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            broadcast_valid <= 1'b0;
            broadcast_group <= 7'd127;
        end else begin
            broadcast_valid <= pick_valid;
            if (pick_valid) begin
                broadcast_group <= pick_group;
            end
        end
    end

    assign suppressed   = suppressed_now;
    assign expire_valid = broadcast_valid;
    assign expire_group = broadcast_group;

endmodule
