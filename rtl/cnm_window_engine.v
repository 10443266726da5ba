// Window engine of one port partition

// The rate window and timestamp of each {group, class} entry live in two ECC-protected SRAM
// banks, interleaved by class[0]. Lookups read their bank in the cycle after acceptance and
// answer six cycles after it, folding in pending cuts and the restore due since the stored tick,
// so restores need no write. Cuts wait in a table per bank for a free read of their entry, then
// take one write cycle each, in which lookup_ready is low; the sweep and the ageing maps return
// entries to full without writing. Writes are decided two cycles ahead so that ready stays a flop.

module cnm_window_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        lookup_valid,
    input  wire [8:0]  lookup_head,
    output wire        lookup_ready,
    output wire        lookup_resp_valid,
    output wire        lookup_admit,

    input  wire        cut_valid,
    input  wire [15:0] cut_info,
    output wire        cut_ready,

    input  wire [3:0]  cut_shift,
    input  wire [11:0] cut_floor,
    input  wire [7:0]  restore_step,
    input  wire [15:0] restore_prescale,
    input  wire [31:0] inject_mask,
    output reg         inject_done,

    input  wire        entry_request,
    input  wire        entry_write,
    input  wire [8:0]  entry_address,
    input  wire [25:0] entry_write_data,
    output reg         entry_done,
    output reg  [27:0] entry_read_data,

    output reg         init_done,
    output wire [13:0] timestamp,
    output wire [15:0] last_cut,

    output wire        event_lookup,
    output wire        event_admit,
    output reg         event_update_write,
    output reg         event_forced_read,
    output wire        event_cut,
    output reg         event_restore,
    output reg         event_aged,
    output wire [1:0]  event_ecc_corrected,
    output wire [1:0]  event_ecc_uncorrectable
);

    localparam [2:0] KIND_CUT = 3'd0;
    localparam [2:0] KIND_SCRUB = 3'd1;
    localparam [2:0] KIND_ENTRY_WRITE = 3'd2;
    localparam [2:0] KIND_ENTRY_READ = 3'd3;
    localparam [2:0] KIND_FORCED = 3'd4;

    localparam [1:0] PASS_CUT = 2'd0;
    localparam [1:0] PASS_SWEEP = 2'd1;
    localparam [1:0] PASS_ENTRY = 2'd2;

    // Timestamp
    reg  [15:0] prescale_count;
    reg  [13:0] tick;
    reg         tick_advance;
    reg         boundary;
    wire [15:0] count_next;
    wire [13:0] tick_next;
    wire        advance_next;

    assign count_next = tick_advance ? 16'd0 : prescale_count + 16'd1;
    assign tick_next = tick + {13'd0, tick_advance};
    assign advance_next = count_next >= restore_prescale;
    assign timestamp = tick;

    // The quarter boundary is registered with the advance, because it fans out to every map word
    always @(posedge clk) begin
        if (!rst_n) begin
            prescale_count <= 16'd0;
            tick <= 14'd0;
            tick_advance <= 1'b0;
            boundary <= 1'b0;
        end else begin
            prescale_count <= count_next;
            tick <= tick_next;
            tick_advance <= advance_next;
            boundary <= advance_next & (tick_next[11:0] == 12'hfff);
        end
    end

    // Initialization
    reg  [7:0]  init_count;
    wire        init_active;
    wire [31:0] init_code;

    assign init_active = rst_n & ~init_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 8'd0;
            init_done <= 1'b0;
        end else if (init_active) begin
            init_count <= init_count + 8'd1;
            init_done <= init_count == 8'hff;
        end
    end

    cnm_ecc_encode u_init_encode (
        .data({12'hfff, 14'd0}),
        .code(init_code)
    );

    // Window parameters, registered once so that the arithmetic starts from flops
    reg  [7:0]  step;
    reg  [3:0]  shift;
    reg  [11:0] floor_window;
    wire [11:0] full_reduced;
    reg  [11:0] cut_full_window;

    always @(posedge clk) begin
        step <= (restore_step == 8'd0) ? 8'd1 : restore_step;
        shift <= (cut_shift == 4'd0) ? 4'd1 : cut_shift;
        floor_window <= cut_floor;
    end

    // Cut of a full window
    assign full_reduced = 12'hfff - (12'hfff >> shift);

    always @(posedge clk) begin
        cut_full_window <= (full_reduced < floor_window) ? floor_window : full_reduced;
    end

    // Declarations shared by the units below
    wire        accept;
    wire [8:0]  head;
    wire [11:0] sample;
    wire        reserve;
    wire        queue_valid;
    wire [8:0]  queue_entry;
    wire [13:0] queue_tick;
    wire        queue_later;
    wire        insert;
    wire        insert_forward;
    wire        insert_park;
    wire        insert_later;
    wire        written_valid;
    wire        scrub_done;
    reg         plan_valid;
    reg  [2:0]  plan_kind;
    reg  [8:0]  plan_entry;
    reg  [25:0] plan_word;
    reg  [2:0]  plan_slot;
    reg         perform_valid;
    reg  [2:0]  perform_kind;
    reg  [8:0]  perform_entry;
    reg  [25:0] perform_word;
    reg  [31:0] perform_code;
    reg         perform_injected;
    reg         perform_is_write;
    reg         perform_is_entry_read;
    reg         perform_is_entry_write;
    reg  [2:0]  perform_slot;
    wire        plan_write;
    wire        perform_write;
    wire        entry_read_now;
    reg  [8:0]  sweep_pointer;
    wire        lookup_marked;
    wire        aux_marked;
    wire        aged_any;
    wire [31:0] bank0_data;
    wire [31:0] bank1_data;

    // Lookup port
    wire        lookup_answer_valid;
    wire [11:0] lookup_answer_window;
    wire        lookup_answer_cut;
    wire [11:0] lookup_answer_threshold;
    wire        lookup_answer_always;

    cnm_injection_gate u_gate (
        .clk              (clk),
        .rst_n            (rst_n),
        .lookup_valid     (lookup_valid),
        .lookup_head      (lookup_head),
        .lookup_ready     (lookup_ready),
        .lookup_resp_valid(lookup_resp_valid),
        .lookup_admit     (lookup_admit),
        .ready_next       (init_done & ~reserve),
        .accept           (accept),
        .head             (head),
        .sample           (sample),
        .cut_shift        (shift),
        .cut_floor        (floor_window),
        .answer_valid     (lookup_answer_valid),
        .answer_window    (lookup_answer_window),
        .answer_cut       (lookup_answer_cut),
        .answer_threshold (lookup_answer_threshold),
        .answer_always    (lookup_answer_always),
        .event_lookup     (event_lookup),
        .event_admit      (event_admit)
    );

    // Cut queue
    cnm_cut_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (init_done),
        .now       (tick),
        .written_valid(written_valid),
        .written_entry(perform_entry),
        .cut_valid (cut_valid),
        .cut_info  (cut_info),
        .cut_ready (cut_ready),
        .head_valid(queue_valid),
        .head_entry(queue_entry),
        .head_tick (queue_tick),
        .head_later(queue_later),
        .pop       (insert),
        .last_cut  (last_cut),
        .event_cut (event_cut)
    );

    // Cut tables
    wire        lookup_on0;
    wire        lookup_on1;
    wire        table0_lookup_hit;
    wire        table1_lookup_hit;
    wire        table0_lookup_known;
    wire        table1_lookup_known;
    wire        table0_lookup_claim;
    wire        table1_lookup_claim;
    wire [2:0]  table0_lookup_slot;
    wire [2:0]  table1_lookup_slot;
    wire [13:0] table0_lookup_time;
    wire [13:0] table1_lookup_time;
    wire [25:0] table0_lookup_word;
    wire [25:0] table1_lookup_word;
    wire        table0_head_match;
    wire        table1_head_match;
    wire        table0_head_tail_writing;
    wire        table1_head_tail_writing;
    wire        table0_lookup_later;
    wire        table1_lookup_later;
    wire        table0_read_later;
    wire        table1_read_later;
    wire        table0_compute_later;
    wire        table1_compute_later;
    wire        table0_sweep_match;
    wire        table1_sweep_match;
    wire        table0_read_valid;
    wire        table1_read_valid;
    wire [2:0]  table0_read_slot;
    wire [2:0]  table1_read_slot;
    wire [7:0]  table0_read_address;
    wire [7:0]  table1_read_address;
    wire [13:0] table0_read_time;
    wire [13:0] table1_read_time;
    wire        table0_compute_valid;
    wire        table1_compute_valid;
    wire [2:0]  table0_compute_slot;
    wire [2:0]  table1_compute_slot;
    wire [7:0]  table0_compute_address;
    wire [7:0]  table1_compute_address;
    wire [13:0] table0_compute_time;
    wire [13:0] table1_compute_time;
    wire [25:0] table0_compute_word;
    wire [25:0] table1_compute_word;
    wire        table0_write_valid;
    wire        table1_write_valid;
    wire [2:0]  table0_write_slot;
    wire [2:0]  table1_write_slot;
    wire [7:0]  table0_write_address;
    wire [7:0]  table1_write_address;
    wire [25:0] table0_write_word;
    wire [25:0] table1_write_word;
    wire        table0_full;
    wire        table1_full;
    wire        table0_any_read;
    wire        table1_any_read;
    wire        table0_aged_read;
    wire        table1_aged_read;
    wire        read0_go;
    wire        read1_go;
    wire        compute0_go;
    wire        compute1_go;
    wire        cut_write_go;
    wire        cut_write_bank;
    wire        insert_bank;
    reg         check_valid;
    reg  [8:0]  check_entry;
    wire        lookup_result_valid;
    wire [2:0]  lookup_result_slot;
    wire [25:0] lookup_result_word;
    wire        update_result_valid;
    wire [2:0]  update_result_slot;
    wire [25:0] update_result_word;
    wire        lookup_result_bank;
    wire        update_result_bank;
    wire        cut_write_done;
    wire        entry_write_done;

    assign lookup_on0 = accept & ~head[0];
    assign lookup_on1 = accept & head[0];
    assign insert_bank = queue_entry[0];
    assign cut_write_done = perform_valid & (perform_kind == KIND_CUT);
    assign entry_write_done = perform_valid & perform_is_entry_write;

    cnm_cut_table u_table0 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .now                (tick),
        .cut_full_window    (cut_full_window),
        .lookup_enable      (lookup_on0),
        .lookup_address     (head[8:1]),
        .lookup_hit         (table0_lookup_hit),
        .lookup_known       (table0_lookup_known),
        .lookup_claim       (table0_lookup_claim),
        .lookup_slot        (table0_lookup_slot),
        .lookup_time        (table0_lookup_time),
        .lookup_word        (table0_lookup_word),
        .lookup_later       (table0_lookup_later),
        .head_address       (queue_entry[8:1]),
        .head_match         (table0_head_match),
        .head_tail_writing  (table0_head_tail_writing),
        .insert_valid       (insert & ~insert_bank),
        .insert_forward     (insert_forward),
        .insert_park        (insert_park),
        .insert_later       (insert_later),
        .insert_time        (queue_tick),
        .insert_word        (perform_word),
        .check_marked       (aux_marked),
        .sweep_address      (sweep_pointer[8:1]),
        .sweep_match        (table0_sweep_match),
        .read_valid         (table0_read_valid),
        .read_slot          (table0_read_slot),
        .read_address       (table0_read_address),
        .read_time          (table0_read_time),
        .read_later         (table0_read_later),
        .issue_read         (read0_go),
        .compute_valid      (table0_compute_valid),
        .compute_slot       (table0_compute_slot),
        .compute_address    (table0_compute_address),
        .compute_time       (table0_compute_time),
        .compute_word       (table0_compute_word),
        .compute_later      (table0_compute_later),
        .issue_compute      (compute0_go),
        .lookup_result_valid(lookup_result_valid & ~lookup_result_bank),
        .lookup_result_slot (lookup_result_slot),
        .lookup_result_word (lookup_result_word),
        .update_result_valid(update_result_valid & ~update_result_bank),
        .update_result_slot (update_result_slot),
        .update_result_word (update_result_word),
        .write_valid        (table0_write_valid),
        .write_slot         (table0_write_slot),
        .write_address      (table0_write_address),
        .write_word         (table0_write_word),
        .write_start        (cut_write_go & ~cut_write_bank),
        .write_done         (cut_write_done & ~perform_entry[0]),
        .write_done_slot    (perform_slot),
        .write_done_injected(perform_injected),
        .scrub_valid        (scrub_done & ~perform_entry[0]),
        .scrub_address      (perform_entry[8:1]),
        .kill_plan          (plan_valid & (plan_kind == KIND_ENTRY_WRITE) & ~plan_entry[0]),
        .kill_address       (plan_entry[8:1]),
        .kill_valid         (entry_write_done),
        .full               (table0_full),
        .any_read           (table0_any_read),
        .aged_read          (table0_aged_read)
    );

    cnm_cut_table u_table1 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .now                (tick),
        .cut_full_window    (cut_full_window),
        .lookup_enable      (lookup_on1),
        .lookup_address     (head[8:1]),
        .lookup_hit         (table1_lookup_hit),
        .lookup_known       (table1_lookup_known),
        .lookup_claim       (table1_lookup_claim),
        .lookup_slot        (table1_lookup_slot),
        .lookup_time        (table1_lookup_time),
        .lookup_word        (table1_lookup_word),
        .lookup_later       (table1_lookup_later),
        .head_address       (queue_entry[8:1]),
        .head_match         (table1_head_match),
        .head_tail_writing  (table1_head_tail_writing),
        .insert_valid       (insert & insert_bank),
        .insert_forward     (insert_forward),
        .insert_park        (insert_park),
        .insert_later       (insert_later),
        .insert_time        (queue_tick),
        .insert_word        (perform_word),
        .check_marked       (aux_marked),
        .sweep_address      (sweep_pointer[8:1]),
        .sweep_match        (table1_sweep_match),
        .read_valid         (table1_read_valid),
        .read_slot          (table1_read_slot),
        .read_address       (table1_read_address),
        .read_time          (table1_read_time),
        .read_later         (table1_read_later),
        .issue_read         (read1_go),
        .compute_valid      (table1_compute_valid),
        .compute_slot       (table1_compute_slot),
        .compute_address    (table1_compute_address),
        .compute_time       (table1_compute_time),
        .compute_word       (table1_compute_word),
        .compute_later      (table1_compute_later),
        .issue_compute      (compute1_go),
        .lookup_result_valid(lookup_result_valid & lookup_result_bank),
        .lookup_result_slot (lookup_result_slot),
        .lookup_result_word (lookup_result_word),
        .update_result_valid(update_result_valid & update_result_bank),
        .update_result_slot (update_result_slot),
        .update_result_word (update_result_word),
        .write_valid        (table1_write_valid),
        .write_slot         (table1_write_slot),
        .write_address      (table1_write_address),
        .write_word         (table1_write_word),
        .write_start        (cut_write_go & cut_write_bank),
        .write_done         (cut_write_done & perform_entry[0]),
        .write_done_slot    (perform_slot),
        .write_done_injected(perform_injected),
        .scrub_valid        (scrub_done & perform_entry[0]),
        .scrub_address      (perform_entry[8:1]),
        .kill_plan          (plan_valid & (plan_kind == KIND_ENTRY_WRITE) & plan_entry[0]),
        .kill_address       (plan_entry[8:1]),
        .kill_valid         (entry_write_done),
        .full               (table1_full),
        .any_read           (table1_any_read),
        .aged_read          (table1_aged_read)
    );

    // Entry access request
    reg         entry_pending;
    reg         entry_pending_write;
    reg  [8:0]  entry_pending_address;
    reg  [25:0] entry_pending_data;
    wire        entry_go;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_pending <= 1'b0;
        end else if (entry_request) begin
            entry_pending <= 1'b1;
        end else if (entry_go) begin
            entry_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (entry_request) begin
            entry_pending_write <= entry_write;
            entry_pending_address <= entry_address;
            entry_pending_data <= entry_write_data;
        end
    end

    // Scrub request
    reg         scrub_valid;
    reg  [8:0]  scrub_entry;
    wire        scrub_go;
    wire        scrub_cancel;
    wire        scrub_request;
    wire [8:0]  scrub_request_entry;
    wire        lookup_scrub;
    wire        update_scrub;
    wire [8:0]  lookup_restore_entry;
    wire [8:0]  update_restore_entry;

    assign scrub_cancel = (plan_write & (plan_entry == scrub_entry)) | (perform_write & (perform_entry == scrub_entry));
    assign scrub_request = lookup_scrub | update_scrub;
    assign scrub_request_entry = lookup_scrub ? lookup_restore_entry : update_restore_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            scrub_valid <= 1'b0;
        end else if (scrub_valid & ~scrub_go & ~scrub_cancel) begin
            scrub_valid <= 1'b1;
        end else begin
            scrub_valid <= scrub_request;
        end
    end

    always @(posedge clk) begin
        if (~(scrub_valid & ~scrub_go & ~scrub_cancel) & scrub_request) begin
            scrub_entry <= scrub_request_entry;
        end
    end

    // Bank cycle reservations, two cycles ahead of the bank cycle
    wire        entry_write_in_flight;
    wire        forced0_in_flight;
    wire        forced1_in_flight;
    wire        force0;
    wire        force1;
    wire        force0_go;
    wire        force1_go;
    wire        plan_clock;
    wire        perform_clock;
    reg  [2:0]  decided_kind;
    reg  [8:0]  decided_entry;
    reg  [25:0] decided_word;
    reg  [2:0]  decided_slot;

    assign plan_write = plan_valid & ((plan_kind == KIND_CUT) | (plan_kind == KIND_SCRUB) | (plan_kind == KIND_ENTRY_WRITE));
    assign perform_write = perform_valid & perform_is_write;
    assign entry_write_in_flight = (plan_valid & (plan_kind == KIND_ENTRY_WRITE)) | entry_write_done;
    assign forced0_in_flight = (plan_valid & (plan_kind == KIND_FORCED) & ~plan_entry[0]) | (perform_valid & (perform_kind == KIND_FORCED) & ~perform_entry[0]);
    assign forced1_in_flight = (plan_valid & (plan_kind == KIND_FORCED) & plan_entry[0]) | (perform_valid & (perform_kind == KIND_FORCED) & perform_entry[0]);
    assign force0 = table0_any_read & ((table0_full & queue_valid & ~insert_bank) | table0_aged_read) & ~forced0_in_flight;
    assign force1 = table1_any_read & ((table1_full & queue_valid & insert_bank) | table1_aged_read) & ~forced1_in_flight;

    assign entry_go = init_done & entry_pending;
    assign scrub_go = init_done & ~entry_go & scrub_valid & ~scrub_cancel;
    assign cut_write_go = init_done & ~entry_go & ~scrub_go & (table0_write_valid | table1_write_valid) & ~entry_write_in_flight;
    assign cut_write_bank = ~table0_write_valid;
    assign force0_go = init_done & ~entry_go & ~scrub_go & ~cut_write_go & force0;
    assign force1_go = init_done & ~entry_go & ~scrub_go & ~cut_write_go & ~force0 & force1;
    assign reserve = entry_go | scrub_go | cut_write_go | force0_go | force1_go;

    always @(*) begin
        if (entry_go) begin
            decided_kind = entry_pending_write ? KIND_ENTRY_WRITE : KIND_ENTRY_READ;
            decided_entry = entry_pending_address;
            decided_word = entry_pending_data;
            decided_slot = 3'd0;
        end else if (scrub_go) begin
            decided_kind = KIND_SCRUB;
            decided_entry = scrub_entry;
            decided_word = {12'hfff, tick};
            decided_slot = 3'd0;
        end else if (cut_write_go) begin
            decided_kind = KIND_CUT;
            decided_entry = cut_write_bank ? {table1_write_address, 1'b1} : {table0_write_address, 1'b0};
            decided_word = cut_write_bank ? table1_write_word : table0_write_word;
            decided_slot = cut_write_bank ? table1_write_slot : table0_write_slot;
        end else begin
            decided_kind = KIND_FORCED;
            decided_entry = {8'd0, force1_go};
            decided_word = 26'd0;
            decided_slot = 3'd0;
        end
    end

    cnm_clock_gate u_plan_gate (
        .clk      (clk),
        .enable   (reserve),
        .scan_en  (scan_en),
        .gated_clk(plan_clock)
    );

    cnm_clock_gate u_perform_gate (
        .clk      (clk),
        .enable   (plan_valid),
        .scan_en  (scan_en),
        .gated_clk(perform_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            plan_valid <= 1'b0;
            perform_valid <= 1'b0;
        end else begin
            plan_valid <= reserve;
            perform_valid <= plan_valid;
        end
    end

    always @(posedge plan_clock) begin
        plan_kind <= decided_kind;
        plan_entry <= decided_entry;
        plan_word <= decided_word;
        plan_slot <= decided_slot;
    end

    // Write encoding and error injection
    wire [31:0] plan_code;
    wire        inject_now;
    reg         inject_armed;

    cnm_ecc_encode u_write_encode (
        .data(plan_word),
        .code(plan_code)
    );

    assign inject_now = plan_write & inject_armed & (inject_mask != 32'd0);

    always @(posedge perform_clock) begin
        perform_kind <= plan_kind;
        perform_entry <= plan_entry;
        perform_word <= plan_word;
        perform_code <= inject_now ? (plan_code ^ inject_mask) : plan_code;
        perform_injected <= inject_now;
        perform_is_write <= plan_write;
        perform_is_entry_read <= plan_kind == KIND_ENTRY_READ;
        perform_is_entry_write <= plan_kind == KIND_ENTRY_WRITE;
        perform_slot <= plan_slot;
    end

    // The mask stays set for a cycle after the pulse, so it is disarmed until seen cleared
    always @(posedge clk) begin
        if (!rst_n) begin
            inject_armed <= 1'b1;
            inject_done <= 1'b0;
        end else begin
            inject_armed <= ~inject_now & (inject_armed | (inject_mask == 32'd0));
            inject_done <= inject_now;
        end
    end

    // Map
    wire        lookup_unmark;
    wire        update_unmark;

    cnm_window_map u_map (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .boundary     (boundary),
        .write_valid  (perform_write),
        .write_entry  (perform_entry),
        .write_marked (perform_word[25:14] != 12'hfff),
        .insert_valid (insert),
        .insert_entry (queue_entry),
        .unmark0_valid(lookup_unmark),
        .unmark0_entry(lookup_restore_entry),
        .unmark1_valid(update_unmark),
        .unmark1_entry(update_restore_entry),
        .lookup_entry (head),
        .lookup_marked(lookup_marked),
        .aux_entry    (check_valid ? check_entry : entry_read_now ? perform_entry : sweep_pointer),
        .aux_marked   (aux_marked),
        .aged_any     (aged_any)
    );

    // Cut insertion from the queue head
    wire        head_match;
    wire        head_tail_writing;
    wire        head_plan_hit;
    wire        head_perform_hit;
    wire        head_entry_write;

    assign head_match = insert_bank ? table1_head_match : table0_head_match;
    assign head_tail_writing = insert_bank ? table1_head_tail_writing : table0_head_tail_writing;
    assign head_plan_hit = plan_write & (plan_entry == queue_entry);
    assign head_perform_hit = perform_write & (perform_entry == queue_entry);
    assign head_entry_write = entry_go & entry_pending_write & (entry_pending_address == queue_entry);
    // A cut whose entry has a slot parks behind it, unless the slot's write or an entry write is taking
    // place, whose word it then takes by forwarding. No cut enters in the cycle before an entry read, whose
    // map port its check shares. A write with an injected error is not forwarded, so that the cut starts
    // from the stored word as lookups do.
    assign insert_park = head_match & ~(head_perform_hit & (perform_is_entry_write | head_tail_writing));
    assign insert_forward = head_perform_hit & ~insert_park;
    assign insert_later = queue_later | (head_perform_hit & (perform_kind != KIND_CUT));
    assign insert = init_done & queue_valid & ~(plan_valid & (plan_kind == KIND_ENTRY_READ)) & ~(insert_bank ? table1_full : table0_full) & ~head_plan_hit & ~head_entry_write & (insert_park | ~head_perform_hit | ~perform_injected);
    assign written_valid = perform_valid & (perform_is_entry_write | (perform_kind == KIND_SCRUB));
    assign scrub_done = perform_valid & (perform_kind == KIND_SCRUB);

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= insert & ~insert_forward & ~insert_park;
        end
    end

    always @(posedge clk) begin
        check_entry <= queue_entry;
    end

    // Lookup pipeline
    wire        lookup_hit;
    wire        lookup_known;
    wire        lookup_claim;
    wire [2:0]  lookup_slot;
    wire [13:0] lookup_time;
    wire [25:0] lookup_word;
    wire        lookup_later;
    wire        lookup_pending_cut;
    wire        lookup_decode_corrected;
    wire        lookup_decode_uncorrectable;
    wire        lookup_restore_uncorrectable;
    wire        lookup_restore_killed;
    wire        lookup_result_ready;
    wire [8:0]  lookup_result_entry;
    wire [3:0]  lookup_result_tag;

    assign lookup_hit = head[0] ? table1_lookup_hit : table0_lookup_hit;
    assign lookup_known = head[0] ? table1_lookup_known : table0_lookup_known;
    assign lookup_claim = head[0] ? table1_lookup_claim : table0_lookup_claim;
    assign lookup_slot = head[0] ? table1_lookup_slot : table0_lookup_slot;
    assign lookup_time = head[0] ? table1_lookup_time : table0_lookup_time;
    assign lookup_word = head[0] ? table1_lookup_word : table0_lookup_word;
    assign lookup_later = head[0] ? table1_lookup_later : table0_lookup_later;
    assign lookup_pending_cut = lookup_hit & ~lookup_known;

    cnm_window_pipe #(
        .TAG_WIDTH(4)
    ) u_lookup_pipe (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .restore_step         (step),
        .cut_shift            (shift),
        .cut_floor            (floor_window),
        .issue_valid          (accept),
        .issue_entry          (head),
        .issue_use_word       (lookup_hit & lookup_known),
        .issue_word           (lookup_word),
        .issue_marked         (lookup_marked),
        .issue_cut            (lookup_pending_cut),
        .issue_later          (lookup_later),
        .issue_reference      (lookup_pending_cut ? lookup_time : tick),
        .issue_now            (tick),
        .issue_sample         (sample),
        .issue_tag            ({lookup_claim, lookup_slot}),
        .bank0_data           (bank0_data),
        .bank1_data           (bank1_data),
        .write_valid          (perform_write),
        .write_entry          (perform_entry),
        .decode_valid         (),
        .decode_entry         (),
        .decode_word          (),
        .decode_marked        (),
        .decode_corrected     (lookup_decode_corrected),
        .decode_uncorrectable (lookup_decode_uncorrectable),
        .decode_tag           (),
        .restore_valid        (lookup_answer_valid),
        .restore_entry        (lookup_restore_entry),
        .restore_tag          (),
        .restore_window       (lookup_answer_window),
        .restore_cut          (lookup_answer_cut),
        .restore_threshold    (lookup_answer_threshold),
        .restore_always       (lookup_answer_always),
        .restore_uncorrectable(lookup_restore_uncorrectable),
        .restore_killed       (lookup_restore_killed),
        .result_valid         (lookup_result_ready),
        .result_entry         (lookup_result_entry),
        .result_tag           (lookup_result_tag),
        .result_word          (lookup_result_word)
    );

    assign lookup_result_valid = lookup_result_ready & lookup_result_tag[3];
    assign lookup_result_slot = lookup_result_tag[2:0];
    assign lookup_result_bank = lookup_result_entry[0];
    assign lookup_unmark = lookup_answer_valid & lookup_restore_uncorrectable & ~lookup_restore_killed;
    assign lookup_scrub = lookup_unmark;

    // Update pipeline: cut reads and computations, sweep reads, entry reads
    wire        lookup_on_bank0;
    wire        idle0;
    wire        idle1;
    wire        sweep_offer;
    wire        sweep_go;
    wire        sweep_idle;
    reg         update_valid;
    reg  [8:0]  update_entry;
    reg         update_use_word;
    reg  [25:0] update_word;
    reg         update_marked;
    reg         update_cut;
    reg         update_later;
    reg  [13:0] update_reference;
    reg  [4:0]  update_tag;
    wire        update_decode_valid;
    wire [25:0] update_decode_word;
    wire        update_decode_marked;
    wire        update_decode_corrected;
    wire        update_decode_uncorrectable;
    wire [4:0]  update_decode_tag;
    wire        update_restore_valid;
    wire [4:0]  update_restore_tag;
    wire [11:0] update_restore_window;
    wire        update_restore_uncorrectable;
    wire        update_restore_killed;
    wire        update_result_ready;
    wire [8:0]  update_result_entry;
    wire [4:0]  update_result_tag;

    assign lookup_on_bank0 = lookup_on0;
    assign entry_read_now = perform_valid & perform_is_entry_read;
    assign idle0 = init_done & ~lookup_on_bank0 & ~(perform_write & ~perform_entry[0]);
    assign idle1 = init_done & ~lookup_on1 & ~(perform_write & perform_entry[0]);
    assign read0_go = ~entry_read_now & table0_read_valid & idle0;
    assign read1_go = ~entry_read_now & ~read0_go & table1_read_valid & idle1;
    assign compute0_go = init_done & ~entry_read_now & ~read0_go & ~read1_go & table0_compute_valid;
    assign compute1_go = init_done & ~entry_read_now & ~read0_go & ~read1_go & ~table0_compute_valid & table1_compute_valid;
    assign sweep_idle = sweep_pointer[0] ? idle1 : idle0;
    assign sweep_go = ~entry_read_now & ~read0_go & ~read1_go & ~compute0_go & ~compute1_go & sweep_offer & sweep_idle;

    always @(*) begin
        update_valid = 1'b1;
        update_use_word = 1'b0;
        update_word = table0_compute_word;
        update_marked = 1'b1;
        update_cut = 1'b1;
        update_later = 1'b0;
        if (entry_read_now) begin
            update_entry = perform_entry;
            update_marked = aux_marked;
            update_cut = 1'b0;
            update_reference = tick;
            update_tag = {PASS_ENTRY, 3'd0};
        end else if (read0_go) begin
            update_entry = {table0_read_address, 1'b0};
            update_reference = table0_read_time;
            update_later = table0_read_later;
            update_tag = {PASS_CUT, table0_read_slot};
        end else if (read1_go) begin
            update_entry = {table1_read_address, 1'b1};
            update_reference = table1_read_time;
            update_later = table1_read_later;
            update_tag = {PASS_CUT, table1_read_slot};
        end else if (compute0_go) begin
            update_entry = {table0_compute_address, 1'b0};
            update_use_word = 1'b1;
            update_reference = table0_compute_time;
            update_later = table0_compute_later;
            update_tag = {PASS_CUT, table0_compute_slot};
        end else if (compute1_go) begin
            update_entry = {table1_compute_address, 1'b1};
            update_use_word = 1'b1;
            update_word = table1_compute_word;
            update_reference = table1_compute_time;
            update_later = table1_compute_later;
            update_tag = {PASS_CUT, table1_compute_slot};
        end else begin
            update_valid = sweep_go;
            update_entry = sweep_pointer;
            update_cut = 1'b0;
            update_reference = tick;
            update_tag = {PASS_SWEEP, 3'd0};
        end
    end

    cnm_window_pipe #(
        .TAG_WIDTH(5)
    ) u_update_pipe (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .restore_step         (step),
        .cut_shift            (shift),
        .cut_floor            (floor_window),
        .issue_valid          (update_valid),
        .issue_entry          (update_entry),
        .issue_use_word       (update_use_word),
        .issue_word           (update_word),
        .issue_marked         (update_marked),
        .issue_cut            (update_cut),
        .issue_later          (update_later),
        .issue_reference      (update_reference),
        .issue_now            (update_reference),
        .issue_sample         (12'd0),
        .issue_tag            (update_tag),
        .bank0_data           (bank0_data),
        .bank1_data           (bank1_data),
        .write_valid          (perform_write),
        .write_entry          (perform_entry),
        .decode_valid         (update_decode_valid),
        .decode_entry         (),
        .decode_word          (update_decode_word),
        .decode_marked        (update_decode_marked),
        .decode_corrected     (update_decode_corrected),
        .decode_uncorrectable (update_decode_uncorrectable),
        .decode_tag           (update_decode_tag),
        .restore_valid        (update_restore_valid),
        .restore_entry        (update_restore_entry),
        .restore_tag          (update_restore_tag),
        .restore_window       (update_restore_window),
        .restore_cut          (),
        .restore_threshold    (),
        .restore_always       (),
        .restore_uncorrectable(update_restore_uncorrectable),
        .restore_killed       (update_restore_killed),
        .result_valid         (update_result_ready),
        .result_entry         (update_result_entry),
        .result_tag           (update_result_tag),
        .result_word          (update_result_word)
    );

    wire update_sweep_full;

    assign update_result_valid = update_result_ready & (update_result_tag[4:3] == PASS_CUT);
    assign update_result_slot = update_result_tag[2:0];
    assign update_result_bank = update_result_entry[0];
    assign update_sweep_full = update_restore_valid & (update_restore_tag[4:3] == PASS_SWEEP) & (update_restore_window == 12'hfff) & ~update_restore_uncorrectable;
    assign update_unmark = (update_sweep_full | (update_restore_valid & update_restore_uncorrectable)) & ~update_restore_killed;
    assign update_scrub = update_restore_valid & update_restore_uncorrectable & ~update_restore_killed;

    // Sweep, one entry every other cycle at most
    reg sweep_phase;
    reg sweep_needed;

    assign sweep_offer = sweep_phase & sweep_needed;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_pointer <= 9'd0;
            sweep_phase <= 1'b0;
            sweep_needed <= 1'b0;
        end else if (init_done) begin
            if (!sweep_phase) begin
                if (~entry_read_now & ~check_valid) begin
                    sweep_needed <= aux_marked & ~(sweep_pointer[0] ? table1_sweep_match : table0_sweep_match);
                    sweep_phase <= 1'b1;
                end
            end else if (~sweep_needed | sweep_go | ~sweep_idle) begin
                sweep_pointer <= sweep_pointer + 9'd1;
                sweep_phase <= 1'b0;
            end
        end
    end

    // SRAM banks
    wire        write_on0;
    wire        write_on1;
    wire        update_read_on0;
    wire        update_read_on1;
    wire        bank0_enable;
    wire        bank1_enable;
    wire [7:0]  bank0_address;
    wire [7:0]  bank1_address;
    wire [31:0] write_data;

    assign write_on0 = perform_write & ~perform_entry[0];
    assign write_on1 = perform_write & perform_entry[0];
    assign update_read_on0 = update_valid & ~update_use_word & ~update_entry[0];
    assign update_read_on1 = update_valid & ~update_use_word & update_entry[0];
    assign bank0_enable = init_active | write_on0 | lookup_on0 | update_read_on0;
    assign bank1_enable = init_active | write_on1 | lookup_on1 | update_read_on1;
    assign bank0_address = init_active ? init_count : write_on0 ? perform_entry[8:1] : lookup_on0 ? head[8:1] : update_entry[8:1];
    assign bank1_address = init_active ? init_count : write_on1 ? perform_entry[8:1] : lookup_on1 ? head[8:1] : update_entry[8:1];
    assign write_data = init_active ? init_code : perform_code;

    cnm_sram_bank u_bank0 (
        .clk       (clk),
        .enable    (bank0_enable),
        .write     (init_active | write_on0),
        .address   (bank0_address),
        .write_data(write_data),
        .read_data (bank0_data)
    );

    cnm_sram_bank u_bank1 (
        .clk       (clk),
        .enable    (bank1_enable),
        .write     (init_active | write_on1),
        .address   (bank1_address),
        .write_data(write_data),
        .read_data (bank1_data)
    );

    // Entry access answers
    wire entry_read_answer;

    assign entry_read_answer = update_decode_valid & (update_decode_tag[4:3] == PASS_ENTRY);

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_done <= 1'b0;
            entry_read_data <= 28'd0;
        end else begin
            entry_done <= entry_write_done | entry_read_answer;
            if (entry_read_answer) begin
                entry_read_data <= {update_decode_uncorrectable, update_decode_marked, update_decode_word};
            end
        end
    end

    // Events
    always @(posedge clk) begin
        if (!rst_n) begin
            event_update_write <= 1'b0;
            event_forced_read <= 1'b0;
            event_restore <= 1'b0;
            event_aged <= 1'b0;
        end else begin
            event_update_write <= perform_write;
            event_forced_read <= perform_valid & (perform_kind == KIND_FORCED);
            event_restore <= update_sweep_full & ~update_restore_killed;
            event_aged <= boundary & aged_any;
        end
    end

    assign event_ecc_corrected = {lookup_decode_corrected & update_decode_corrected, lookup_decode_corrected ^ update_decode_corrected};
    assign event_ecc_uncorrectable = {lookup_decode_uncorrectable & update_decode_uncorrectable, lookup_decode_uncorrectable ^ update_decode_uncorrectable};

endmodule
