// Cut table of one window bank

// Each of the eight slots holds one cut until its post-cut word is written. A cut to an unmarked,
// so full, entry knows its post-cut word after a one-cycle map check, and a cut to a marked entry
// waits for a read by a lookup of the same entry, an idle bank cycle or a forced cycle. A cut that
// follows a write of its entry starts from the written word, and a second cut of an entry is parked
// behind the entry's youngest slot until that slot's write. A slot whose pass is overtaken by an
// entry write is dropped when the pass returns, so that a late result never lands in a reused slot.

module cnm_cut_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [13:0] now,
    input  wire [11:0] cut_full_window,

    input  wire        lookup_enable,
    input  wire [7:0]  lookup_address,
    output wire        lookup_hit,
    output wire        lookup_known,
    output wire        lookup_claim,
    output wire [2:0]  lookup_slot,
    output wire [13:0] lookup_time,
    output wire [25:0] lookup_word,
    output wire        lookup_later,

    input  wire [7:0]  head_address,
    output wire        head_match,
    output wire        head_tail_writing,
    input  wire        insert_valid,
    input  wire        insert_forward,
    input  wire        insert_park,
    input  wire        insert_later,
    input  wire [13:0] insert_time,
    input  wire [25:0] insert_word,
    input  wire        check_marked,

    input  wire [7:0]  sweep_address,
    output wire        sweep_match,

    output wire        read_valid,
    output reg  [2:0]  read_slot,
    output reg  [7:0]  read_address,
    output reg  [13:0] read_time,
    output reg         read_later,
    input  wire        issue_read,

    output reg         compute_valid,
    output reg  [2:0]  compute_slot,
    output wire [7:0]  compute_address,
    output wire [13:0] compute_time,
    output wire [25:0] compute_word,
    output wire        compute_later,
    input  wire        issue_compute,

    input  wire        lookup_result_valid,
    input  wire [2:0]  lookup_result_slot,
    input  wire [25:0] lookup_result_word,
    input  wire        update_result_valid,
    input  wire [2:0]  update_result_slot,
    input  wire [25:0] update_result_word,

    output wire        write_valid,
    output wire [2:0]  write_slot,
    output wire [7:0]  write_address,
    output wire [25:0] write_word,
    input  wire        write_start,
    input  wire        write_done,
    input  wire [2:0]  write_done_slot,
    input  wire        write_done_injected,
    input  wire        scrub_valid,
    input  wire [7:0]  scrub_address,
    input  wire        kill_plan,
    input  wire [7:0]  kill_address,
    input  wire        kill_valid,

    output wire        full,
    output wire        any_read,
    output wire        aged_read
);

    localparam [3:0] FREE = 4'd0;
    localparam [3:0] CHECK = 4'd1;
    localparam [3:0] READ = 4'd2;
    localparam [3:0] COMPUTE = 4'd3;
    localparam [3:0] BUSY = 4'd4;
    localparam [3:0] WRITE = 4'd5;
    localparam [3:0] WRITING = 4'd6;
    localparam [3:0] DROP = 4'd7;
    localparam [3:0] PARKED = 4'd8;

    wire [31:0]  state;
    wire [63:0]  address;
    wire [111:0] time_tick;
    wire [207:0] word;
    wire [7:0]   is_free;
    wire [7:0]   is_read;
    wire [7:0]   is_write;
    wire [7:0]   lookup_match;
    wire [7:0]   head_hit;
    wire [7:0]   tail_hit;
    wire [7:0]   is_writing;
    wire [7:0]   later;
    reg  [2:0]   tail_index;
    wire [7:0]   sweep_hit;
    wire [7:0]   aged;
    wire [7:0]   read_next;
    wire [7:0]   compute_next;
    reg  [7:0]   insert_pick;
    reg  [2:0]   write_pick;
    reg  [2:0]   read_pick;
    reg  [7:0]   read_first;
    reg  [7:0]   read_onehot;
    reg          read_candidate;
    reg          read_repeat;
    reg  [2:0]   compute_pick;
    reg  [2:0]   lookup_index;
    integer      k;

    // Slot pickers, lowest index first
    always @(*) begin
        insert_pick = 8'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (is_free[k]) begin
                insert_pick = 8'd1 << k;
            end
        end
    end

    // Read candidate, kept one-hot and selected from the slots in the cycle it is offered
    always @(*) begin
        read_first = 8'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (read_next[k]) begin
                read_first = 8'd1 << k;
            end
        end
    end

    always @(*) begin
        read_address = 8'd0;
        read_time = 14'd0;
        read_later = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
            if (read_onehot[k]) begin
                read_address = read_address | address[8*k +: 8];
                read_time = read_time | time_tick[14*k +: 14];
                read_later = read_later | later[k];
            end
        end
    end

    // The head's entry has at most one youngest slot
    always @(*) begin
        tail_index = 3'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (tail_hit[k]) begin
                tail_index = tail_index | k[2:0];
            end
        end
    end

    always @(*) begin
        write_pick = 3'd0;
        read_pick = 3'd0;
        compute_pick = 3'd0;
        lookup_index = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (is_write[k]) begin
                write_pick = k[2:0];
            end
            if (read_next[k]) begin
                read_pick = k[2:0];
            end
            if (compute_next[k]) begin
                compute_pick = k[2:0];
            end
            if (lookup_match[k]) begin
                lookup_index = k[2:0];
            end
        end
    end

    // Slots
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_slot
            wire [3:0] current;
            wire       visible;
            wire       active;
            wire       park_here;
            wire       behind_here;
            wire       wake_here;
            wire       scrub_here;
            wire       insert_here;
            wire       claim_here;
            wire       read_here;
            wire       compute_here;
            wire       result_here;
            wire       write_here;
            wire       done_here;
            wire       kill_here;
            wire       load_word;
            wire       slot_clock;
            reg  [3:0] next;
            reg  [3:0] slot_state;
            reg        slot_tail;
            reg  [2:0] slot_leader;
            reg        slot_later;
            reg  [7:0] slot_address;
            reg  [13:0] slot_time;
            reg  [25:0] slot_word;
            reg         kill_match;

            assign current = slot_state;
            assign visible = (current != FREE) & (current != DROP);
            assign active = visible & (current != PARKED);
            assign insert_here = insert_valid & insert_pick[i];
            assign park_here = insert_here & insert_park;
            assign behind_here = insert_valid & insert_park & tail_hit[i];
            assign wake_here = (current == PARKED) & write_done & (write_done_slot == slot_leader);
            assign scrub_here = scrub_valid & (slot_address == scrub_address) & ((current == CHECK) | (current == READ) | (current == PARKED));
            assign claim_here = lookup_enable & lookup_match[i] & (current == READ);
            assign read_here = issue_read & read_onehot[i];
            assign compute_here = issue_compute & (compute_slot == i);
            assign result_here = (lookup_result_valid & (lookup_result_slot == i)) | (update_result_valid & (update_result_slot == i));
            assign write_here = write_start & (write_pick == i);
            assign done_here = write_done & (write_done_slot == i);
            assign kill_here = kill_valid & kill_match & visible & (current != WRITING);

            always @(*) begin
                next = current;
                case (current)
                    FREE: begin
                        if (park_here) begin
                            next = PARKED;
                        end else if (insert_here) begin
                            next = insert_forward ? COMPUTE : CHECK;
                        end
                    end
                    PARKED: begin
                        if (kill_here) begin
                            next = FREE;
                        end else if (wake_here) begin
                            next = write_done_injected ? READ : COMPUTE;
                        end
                    end
                    CHECK: begin
                        if (kill_here) begin
                            next = FREE;
                        end else begin
                            next = check_marked ? READ : WRITE;
                        end
                    end
                    READ: begin
                        if (kill_here) begin
                            next = FREE;
                        end else if (claim_here | read_here) begin
                            next = BUSY;
                        end
                    end
                    COMPUTE: begin
                        if (kill_here) begin
                            next = compute_here ? DROP : FREE;
                        end else if (compute_here) begin
                            next = BUSY;
                        end
                    end
                    BUSY: begin
                        if (kill_here) begin
                            next = result_here ? FREE : DROP;
                        end else if (result_here) begin
                            next = WRITE;
                        end
                    end
                    WRITE: begin
                        if (kill_here) begin
                            next = FREE;
                        end else if (write_here) begin
                            next = WRITING;
                        end
                    end
                    WRITING: begin
                        if (done_here) begin
                            next = FREE;
                        end
                    end
                    default: begin
                        if (result_here) begin
                            next = FREE;
                        end
                    end
                endcase
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_state <= FREE;
                end else begin
                    slot_state <= next;
                end
            end

            // An entry write is compared with the slots while it is planned, a cycle before it kills them.
            // No cut to its entry enters the table in between, and a slot filled meanwhile holds another entry.
            always @(posedge clk) begin
                kill_match <= kill_plan & (slot_address == kill_address) & ~insert_here;
            end

            // Youngest slot of the entry, the slot a parked cut waits for, and a write of the entry
            // after the cut's acceptance, which the cut then meets as a newer word
            always @(posedge clk) begin
                if (insert_here) begin
                    slot_tail <= 1'b1;
                    slot_leader <= tail_index;
                    slot_later <= insert_later;
                end else begin
                    if (behind_here) begin
                        slot_tail <= 1'b0;
                    end
                    if (scrub_here) begin
                        slot_later <= 1'b1;
                    end
                end
            end

            // Slot data
            assign load_word = insert_here | (current == CHECK) | wake_here | (result_here & (current == BUSY));

            cnm_clock_gate u_gate (
                .clk      (clk),
                .enable   (load_word),
                .scan_en  (scan_en),
                .gated_clk(slot_clock)
            );

            always @(posedge slot_clock) begin
                if (insert_here) begin
                    slot_address <= head_address;
                    slot_time <= insert_time;
                    slot_word <= insert_word;
                end else if (wake_here) begin
                    slot_word <= insert_word;
                end else if (current == CHECK) begin
                    slot_word <= {cut_full_window, slot_time};
                end else if (lookup_result_valid & (lookup_result_slot == i)) begin
                    slot_word <= lookup_result_word;
                end else begin
                    slot_word <= update_result_word;
                end
            end

            assign state[4*i +: 4] = current;
            assign address[8*i +: 8] = slot_address;
            assign time_tick[14*i +: 14] = slot_time;
            assign word[26*i +: 26] = slot_word;
            assign is_free[i] = current == FREE;
            assign is_read[i] = current == READ;
            assign is_write[i] = current == WRITE;
            assign is_writing[i] = current == WRITING;
            assign later[i] = slot_later;
            assign lookup_match[i] = active & (slot_address == lookup_address);
            assign head_hit[i] = visible & (slot_address == head_address);
            assign tail_hit[i] = head_hit[i] & slot_tail;
            assign sweep_hit[i] = visible & (slot_address == sweep_address);
            assign aged[i] = (current == READ) & ((now[13:12] - slot_time[13:12]) >= 2'd2);
            assign read_next[i] = ((current == CHECK) & check_marked & ~kill_here) | ((current == READ) & ~kill_here & ~claim_here) |
                                  (wake_here & write_done_injected & ~kill_here);
            assign compute_next[i] = (next == COMPUTE) & ~insert_here;
        end
    endgenerate

    // Lookup port
    assign lookup_hit = |lookup_match;
    assign lookup_slot = lookup_index;
    assign lookup_known = (state[4*lookup_index +: 4] == WRITE) | (state[4*lookup_index +: 4] == WRITING);
    assign lookup_claim = lookup_enable & lookup_hit & (state[4*lookup_index +: 4] == READ);
    assign lookup_time = time_tick[14*lookup_index +: 14];
    assign lookup_word = word[26*lookup_index +: 26];
    assign lookup_later = later[lookup_index];

    assign head_match = |head_hit;
    assign head_tail_writing = |(tail_hit & is_writing);
    assign sweep_match = |sweep_hit;

    // Candidates for the next cycle. The read candidate leaves out the read issued in this cycle, the
    // longest path of the table, so no read is offered in the cycle after one is issued.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_candidate <= 1'b0;
            read_repeat <= 1'b0;
            compute_valid <= 1'b0;
        end else begin
            read_candidate <= |read_next;
            read_repeat <= issue_read;
            compute_valid <= |compute_next;
        end
    end

    always @(posedge clk) begin
        read_slot <= read_pick;
        read_onehot <= read_first;
        compute_slot <= compute_pick;
    end

    assign read_valid = read_candidate & ~read_repeat;

    assign compute_address = address[8*compute_slot +: 8];
    assign compute_time = time_tick[14*compute_slot +: 14];
    assign compute_word = word[26*compute_slot +: 26];
    assign compute_later = later[compute_slot];

    // Write candidate
    assign write_valid = |is_write;
    assign write_slot = write_pick;
    assign write_address = address[8*write_pick +: 8];
    assign write_word = word[26*write_pick +: 26];

    assign full = ~|is_free;
    assign any_read = |is_read;
    assign aged_read = |aged;

endmodule
