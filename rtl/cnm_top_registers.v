// Top register block
//
// Holds the configuration and event counters of the shared logic and answers
// one access from the register port per cycle, with read data registered.

module cnm_top_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         access,
    input  wire         access_write,
    input  wire [7:0]   access_address,
    input  wire [31:0]  access_write_data,
    output wire [31:0]  access_read_data,
    output wire [2:0]   tile_id,
    output wire [15:0]  suppress_interval,
    output wire         notify_enable,
    input  wire [15:0]  time_now,
    input  wire [127:0] suppressed,
    input  wire [63:0]  rx_last,
    input  wire         event_sent,
    input  wire [7:0]   event_dropped,
    input  wire         event_received,
    input  wire         event_expire
);

    wire write = access & access_write;

    // Configuration
    wire       config_write = write & (access_address[7:2] == 6'd0);
    wire       config_clk;
    reg  [2:0] tile_id_value;
    reg [15:0] interval_value;
    reg        enable_value;

    cnm_clock_gate u_config_gate (
        .clk      (clk),
        .enable   (config_write | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n) begin
            tile_id_value  <= 3'd0;
            interval_value <= 16'd1000;
            enable_value   <= 1'b1;
        end else begin
            if (access_address[1:0] == 2'd0) begin
                tile_id_value <= access_write_data[2:0];
            end
            if (access_address[1:0] == 2'd1) begin
                interval_value <= access_write_data[15:0];
            end
            if (access_address[1:0] == 2'd2) begin
                enable_value <= access_write_data[0];
            end
        end
    end

    assign tile_id           = tile_id_value;
    assign suppress_interval = interval_value;
    assign notify_enable     = enable_value;

    // Dropped grants are counted a cycle late to keep the adder off the grant
    // loop. Sent and received notifications are counted a cycle late too: their
    // events come from the link handshakes (notify_tx_ready, notify_rx_valid),
    // which arrive late in the cycle, and a counter's enable goes to a clock
    // gate that is clocked ahead of the registers.
    reg [7:0] dropped_delayed;
    reg       sent_delayed;
    reg       received_delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_delayed  <= 8'd0;
            sent_delayed     <= 1'b0;
            received_delayed <= 1'b0;
        end else begin
            dropped_delayed  <= event_dropped;
            sent_delayed     <= event_sent;
            received_delayed <= event_received;
        end
    end

    wire [3:0] dropped_count = {3'd0, dropped_delayed[0]} + {3'd0, dropped_delayed[1]}
                             + {3'd0, dropped_delayed[2]} + {3'd0, dropped_delayed[3]}
                             + {3'd0, dropped_delayed[4]} + {3'd0, dropped_delayed[5]}
                             + {3'd0, dropped_delayed[6]} + {3'd0, dropped_delayed[7]};

    // Event counters
    wire [31:0] sent_count;
    wire [31:0] dropped_total;
    wire [31:0] received_count;
    wire [31:0] expire_count;

    cnm_event_counter u_sent_counter (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .step   (sent_delayed),
        .clear  (write & (access_address == 8'h10)),
        .count  (sent_count)
    );

    cnm_event_counter #(
        .STEP_WIDTH(4)
    ) u_dropped_counter (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .step   (dropped_count),
        .clear  (write & (access_address == 8'h11)),
        .count  (dropped_total)
    );

    cnm_event_counter u_received_counter (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .step   (received_delayed),
        .clear  (write & (access_address == 8'h12)),
        .count  (received_count)
    );

    cnm_event_counter u_expire_counter (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .step   (event_expire),
        .clear  (write & (access_address == 8'h13)),
        .count  (expire_count)
    );

    // Read data
    reg [31:0] read_select;

    always @(*) begin
        case (access_address)
            8'h00:   read_select = {29'd0, tile_id_value};
            8'h01:   read_select = {16'd0, interval_value};
            8'h02:   read_select = {31'd0, enable_value};
            8'h03:   read_select = {16'd0, time_now};
            8'h10:   read_select = sent_count;
            8'h11:   read_select = dropped_total;
            8'h12:   read_select = received_count;
            8'h13:   read_select = expire_count;
            8'h20:   read_select = suppressed[31:0];
            8'h21:   read_select = suppressed[63:32];
            8'h22:   read_select = suppressed[95:64];
            8'h23:   read_select = suppressed[127:96];
            8'h30:   read_select = rx_last[31:0];
            8'h31:   read_select = rx_last[63:32];
            default: read_select = 32'd0;
        endcase
    end

    cnm_gated_register #(
        .WIDTH(32)
    ) u_read_data (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (access),
        .data_in  (read_select),
        .data_out (access_read_data)
    );

endmodule
