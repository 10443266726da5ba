// Window read pipeline: ECC correction, catch-up restore and cut

// A pass starts in the cycle its bank is read, or with a word given at issue, and takes four
// stages: correction, age, restore and cut, the restored window being ready one stage early.
// Passes with a cut pending restore to the cut's tick, and lookups also get the sample less the
// restore that follows the cut, so that the admit compare needs no second restore.
// A write to the same entry while a pass is in flight marks the pass killed, so that the map
// changes it would make are dropped.

module cnm_window_pipe #(
    parameter TAG_WIDTH = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire [7:0]           restore_step,
    input  wire [3:0]           cut_shift,
    input  wire [11:0]          cut_floor,

    input  wire                 issue_valid,
    input  wire [8:0]           issue_entry,
    input  wire                 issue_use_word,
    input  wire [25:0]          issue_word,
    input  wire                 issue_marked,
    input  wire                 issue_cut,
    input  wire                 issue_later,
    input  wire [13:0]          issue_reference,
    input  wire [13:0]          issue_now,
    input  wire [11:0]          issue_sample,
    input  wire [TAG_WIDTH-1:0] issue_tag,

    input  wire [31:0]          bank0_data,
    input  wire [31:0]          bank1_data,

    input  wire                 write_valid,
    input  wire [8:0]           write_entry,

    output reg                  decode_valid,
    output reg  [8:0]           decode_entry,
    output reg  [25:0]          decode_word,
    output reg                  decode_marked,
    output reg                  decode_corrected,
    output reg                  decode_uncorrectable,
    output reg  [TAG_WIDTH-1:0] decode_tag,

    output reg                  restore_valid,
    output reg  [8:0]           restore_entry,
    output reg  [TAG_WIDTH-1:0] restore_tag,
    output reg  [11:0]          restore_window,
    output reg                  restore_cut,
    output reg  [11:0]          restore_threshold,
    output reg                  restore_always,
    output reg                  restore_uncorrectable,
    output wire                 restore_killed,

    output reg                  result_valid,
    output reg  [8:0]           result_entry,
    output reg  [TAG_WIDTH-1:0] result_tag,
    output reg  [25:0]          result_word
);

    // Issue stage
    reg                 issue_stage_valid;
    reg [8:0]           issue_stage_entry;
    reg                 issue_stage_use_word;
    reg [25:0]          issue_stage_word;
    reg                 issue_stage_marked;
    reg                 issue_stage_cut;
    reg                 issue_stage_later;
    reg [13:0]          issue_stage_reference;
    reg [13:0]          issue_stage_now;
    reg [11:0]          issue_stage_sample;
    reg [TAG_WIDTH-1:0] issue_stage_tag;
    wire                issue_clock;

    cnm_clock_gate u_issue_gate (
        .clk      (clk),
        .enable   (issue_valid),
        .scan_en  (scan_en),
        .gated_clk(issue_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_stage_valid <= 1'b0;
        end else begin
            issue_stage_valid <= issue_valid;
        end
    end

    always @(posedge issue_clock) begin
        issue_stage_entry <= issue_entry;
        issue_stage_use_word <= issue_use_word;
        issue_stage_word <= issue_word;
        issue_stage_marked <= issue_marked;
        issue_stage_cut <= issue_cut;
        issue_stage_later <= issue_later;
        issue_stage_reference <= issue_reference;
        issue_stage_now <= issue_now;
        issue_stage_sample <= issue_sample;
        issue_stage_tag <= issue_tag;
    end

    // Correction stage
    wire [31:0] read_code;
    wire [25:0] read_data;
    wire        read_corrected;
    wire        read_uncorrectable;
    wire        from_memory;
    wire        issue_stage_hit;
    reg         decode_full;
    reg         decode_cut;
    reg         decode_later;
    reg [13:0]  decode_reference;
    reg [13:0]  decode_cut_age;
    reg [13:0]  decode_now;
    reg [11:0]  decode_sample;
    reg         decode_killed;
    wire        decode_clock;

    assign read_code = issue_stage_entry[0] ? bank1_data : bank0_data;
    assign from_memory = issue_stage_valid & ~issue_stage_use_word;
    assign issue_stage_hit = write_valid & (write_entry == issue_stage_entry);

    cnm_ecc_decode u_decode (
        .code         (read_code),
        .data         (read_data),
        .corrected    (read_corrected),
        .uncorrectable(read_uncorrectable)
    );

    cnm_clock_gate u_decode_gate (
        .clk      (clk),
        .enable   (issue_stage_valid),
        .scan_en  (scan_en),
        .gated_clk(decode_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            decode_valid <= 1'b0;
            decode_corrected <= 1'b0;
            decode_uncorrectable <= 1'b0;
        end else begin
            decode_valid <= issue_stage_valid;
            decode_corrected <= from_memory & read_corrected;
            decode_uncorrectable <= from_memory & read_uncorrectable;
        end
    end

    always @(posedge decode_clock) begin
        decode_entry <= issue_stage_entry;
        decode_word <= issue_stage_use_word ? issue_stage_word : read_data;
        decode_marked <= issue_stage_marked;
        decode_full <= ~issue_stage_use_word & (~issue_stage_marked | read_uncorrectable);
        decode_cut <= issue_stage_cut;
        decode_later <= issue_stage_later;
        decode_reference <= issue_stage_reference;
        decode_cut_age <= issue_stage_now - issue_stage_reference;
        decode_now <= issue_stage_now;
        decode_sample <= issue_stage_sample;
        decode_tag <= issue_stage_tag;
        decode_killed <= issue_stage_hit;
    end

    // Age stage. A cut whose entry was written by register or scrubbed after its
    // acceptance can meet a live word stamped after its own tick. The age is then
    // negative, so the cut is applied to the word as written, at its timestamp.
    wire [13:0] age;
    wire        word_later;
    wire [13:0] word_cut_age;
    wire [13:0] cut_age;
    wire [11:0] cut_restore;
    wire        decode_hit;
    reg         age_valid;
    reg [8:0]   age_entry;
    reg [TAG_WIDTH-1:0] age_tag;
    reg [11:0]  age_window;
    reg [11:0]  age_ticks;
    reg         age_full;
    reg         age_cut;
    reg [13:0]  age_reference;
    reg [11:0]  age_sample;
    reg [11:0]  age_cut_restore;
    reg         age_cut_restore_full;
    reg         age_uncorrectable;
    reg         age_killed;
    wire        age_clock;

    assign age = decode_reference - decode_word[13:0];
    assign word_later = decode_cut & ~decode_full & decode_later & age[13];
    assign word_cut_age = decode_now - decode_word[13:0];
    assign cut_age = word_later ? word_cut_age : decode_cut_age;
    assign decode_hit = write_valid & (write_entry == decode_entry);

    cnm_restore u_cut_restore (
        .window  (12'd0),
        .step    (restore_step),
        .age     (cut_age[11:0]),
        .restored(cut_restore)
    );

    cnm_clock_gate u_age_gate (
        .clk      (clk),
        .enable   (decode_valid),
        .scan_en  (scan_en),
        .gated_clk(age_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            age_valid <= 1'b0;
        end else begin
            age_valid <= decode_valid;
        end
    end

    always @(posedge age_clock) begin
        age_entry <= decode_entry;
        age_tag <= decode_tag;
        age_window <= decode_word[25:14];
        age_ticks <= word_later ? 12'd0 : age[11:0];
        age_full <= decode_full | (~word_later & (age[13:12] != 2'd0));
        age_cut <= decode_cut;
        age_reference <= word_later ? decode_word[13:0] : decode_reference;
        age_sample <= decode_sample;
        age_cut_restore <= cut_restore;
        age_cut_restore_full <= cut_age[13:12] != 2'd0;
        age_uncorrectable <= decode_uncorrectable;
        age_killed <= decode_killed | decode_hit;
    end

    // Restore stage
    wire [11:0] restored;
    wire        age_hit;
    reg         restore_stage_killed;
    reg  [13:0] restore_reference;
    wire        restore_clock;

    cnm_restore u_restore (
        .window  (age_window),
        .step    (restore_step),
        .age     (age_ticks),
        .restored(restored)
    );

    assign age_hit = write_valid & (write_entry == age_entry);

    cnm_clock_gate u_restore_gate (
        .clk      (clk),
        .enable   (age_valid),
        .scan_en  (scan_en),
        .gated_clk(restore_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            restore_valid <= 1'b0;
        end else begin
            restore_valid <= age_valid;
        end
    end

    always @(posedge restore_clock) begin
        restore_entry <= age_entry;
        restore_tag <= age_tag;
        restore_window <= age_full ? 12'hfff : restored;
        restore_cut <= age_cut;
        restore_reference <= age_reference;
        restore_threshold <= age_sample - age_cut_restore;
        restore_always <= age_cut_restore_full | (age_cut_restore >= age_sample);
        restore_uncorrectable <= age_uncorrectable;
        restore_stage_killed <= age_killed | age_hit;
    end

    assign restore_killed = restore_stage_killed | (write_valid & (write_entry == restore_entry));

    // Cut of the restored window
    wire [11:0] reduced;
    wire [11:0] cut_window;
    wire        result_clock;

    assign reduced = restore_window - (restore_window >> cut_shift);
    assign cut_window = (restore_window < cut_floor) ? restore_window : ((reduced < cut_floor) ? cut_floor : reduced);

    cnm_clock_gate u_result_gate (
        .clk      (clk),
        .enable   (restore_valid),
        .scan_en  (scan_en),
        .gated_clk(result_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= restore_valid;
        end
    end

    always @(posedge result_clock) begin
        result_entry <= restore_entry;
        result_tag <= restore_tag;
        result_word <= {cut_window, restore_reference};
    end

endmodule
