// Receive buffer and router to the partitions' cut interfaces
//
// Received notifications enter a two-entry buffer whose ready is registered.
// Only the target port and the cut fields are kept per entry. The head goes to
// the cut interface of the partition named by its target field and is popped
// when that partition's cut_ready is high. The last accepted word is kept in
// full for the RX_LAST registers.

module cnm_receive_router (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        notify_rx_valid,
    input  wire [63:0] notify_rx_data,
    output wire        notify_rx_ready,
    output wire [7:0]  cut_valid,
    output wire [15:0] cut_info,
    input  wire [7:0]  cut_ready,
    output wire        received,
    output wire [63:0] rx_last
);

    // Target port and cut fields
    wire [18:0] rx_entry = {notify_rx_data[63:61],
                            notify_rx_data[40:36],
                            notify_rx_data[45:44],
                            notify_rx_data[47:46],
                            notify_rx_data[54:48]};

    // Buffer state
    reg  [1:0]  count;
    reg         write_pointer;
    reg         read_pointer;
    reg         ready;
    reg         head_valid;
    wire [18:0] entry0;
    wire [18:0] entry1;
    wire [18:0] head = read_pointer ? entry1 : entry0;

    wire accept = notify_rx_valid & ready;
    wire pop = head_valid & cut_ready[head[18:16]];
    wire [1:0] count_next = count + {1'b0, accept} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            ready         <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            count         <= count_next;
            write_pointer <= write_pointer ^ accept;
            read_pointer  <= read_pointer ^ pop;
            ready         <= (count_next != 2'd2);
            head_valid    <= (count_next != 2'd0);
        end
    end

    // Entries, the one at the write pointer is free while ready is high
    cnm_gated_register #(
        .WIDTH(19)
    ) u_entry0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (ready & ~write_pointer),
        .data_in  (rx_entry),
        .data_out (entry0)
    );

    cnm_gated_register #(
        .WIDTH(19)
    ) u_entry1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (ready & write_pointer),
        .data_in  (rx_entry),
        .data_out (entry1)
    );

    // Last accepted word, cleared by reset
    cnm_gated_register #(
        .WIDTH(64)
    ) u_last (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (accept | ~rst_n),
        .data_in  (notify_rx_data & {64{rst_n}}),
        .data_out (rx_last)
    );

    // Routing by target port
    reg [7:0] target_select;
    integer   p;

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            target_select[p] = head_valid & (head[18:16] == p[2:0]);
        end
    end

    assign cut_valid       = target_select;
    assign cut_info        = head[15:0];
    // Ready falls in the first cycle of reset, not one edge later
    assign notify_rx_ready = ready & rst_n;
    assign received        = accept;

endmodule
