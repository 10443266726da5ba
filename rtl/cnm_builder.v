// Notification builder and four-entry output buffer
//
// The grant writes the formatted notification straight into the buffer entry
// at the write pointer, so a notification leaves on notify_tx one cycle after
// its grant. The entry at the write pointer is free whenever the buffer is not
// full, so it is rewritten in every such cycle and only a grant advances the
// pointer. The arbiter sends only while the registered full flag is low.

module cnm_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   send,
    input  wire         send_any,
    input  wire [255:0] req_info,
    input  wire [2:0]   tile_id,
    input  wire [15:0]  time_now,
    output wire         space,
    output wire         sent,
    output wire         notify_tx_valid,
    output wire [63:0]  notify_tx_data,
    input  wire         notify_tx_ready
);

    integer p;

    // Granted request
    reg [31:0] info;
    reg [2:0]  source_port;

    always @(*) begin
        info        = 32'd0;
        source_port = 3'd0;
        for (p = 0; p < 8; p = p + 1) begin
            info        = info | (req_info[32*p +: 32] & {32{send[p]}});
            source_port = source_port | (p[2:0] & {3{send[p]}});
        end
    end

    // Sequence number
    reg [6:0] sequence_number;

    always @(posedge clk) begin
        if (!rst_n) begin
            sequence_number <= 7'd0;
        end else if (send_any) begin
            sequence_number <= sequence_number + 7'd1;
        end
    end

    // Notification without its target field, which repeats the source port
    wire [60:0] notification = {tile_id,
                                source_port,
                                info[6:0],
                                info[8:7],
                                info[10:9],
                                info[13:11],
                                info[25:14],
                                info[31:26],
                                sequence_number,
                                time_now};

    // Buffer state
    reg [2:0] count;
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg       full;
    reg       head_valid;

    wire       pop = head_valid & notify_tx_ready;
    wire [2:0] count_next = count + {2'd0, send_any} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            full          <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            count         <= count_next;
            write_pointer <= write_pointer + {1'b0, send_any};
            read_pointer  <= read_pointer + {1'b0, pop};
            full          <= (count_next == 3'd4);
            head_valid    <= (count_next != 3'd0);
        end
    end

    // Buffer entries
    wire [60:0] entry0;
    wire [60:0] entry1;
    wire [60:0] entry2;
    wire [60:0] entry3;

    cnm_gated_register #(
        .WIDTH(61)
    ) u_entry0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (~full & (write_pointer == 2'd0)),
        .data_in  (notification),
        .data_out (entry0)
    );

    cnm_gated_register #(
        .WIDTH(61)
    ) u_entry1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (~full & (write_pointer == 2'd1)),
        .data_in  (notification),
        .data_out (entry1)
    );

    cnm_gated_register #(
        .WIDTH(61)
    ) u_entry2 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (~full & (write_pointer == 2'd2)),
        .data_in  (notification),
        .data_out (entry2)
    );

    cnm_gated_register #(
        .WIDTH(61)
    ) u_entry3 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (~full & (write_pointer == 2'd3)),
        .data_in  (notification),
        .data_out (entry3)
    );

    // Head of the buffer
    reg [60:0] head;

    always @(*) begin
        case (read_pointer)
            2'd0:    head = entry0;
            2'd1:    head = entry1;
            2'd2:    head = entry2;
            default: head = entry3;
        endcase
    end

    assign space           = ~full;
    assign sent            = pop;
    assign notify_tx_valid = head_valid;
    assign notify_tx_data  = {head[57:55], head};

endmodule
