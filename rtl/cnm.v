// Congestion notification manager of one router tile
//
// Eight port partitions sit around the shared logic of the spine. The arbiter
// and the suppression table answer the partitions' requests within one cycle,
// the builder sends the granted notifications to the tile crossbar, and the
// receive router hands received notifications to their partitions as cuts. A
// register port on its own clock reaches the top registers and, through the
// configuration bus, the registers of each partition.

module cnm (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        enq0_valid,
    input  wire [13:0] enq0_event,
    input  wire        deq0_valid,
    input  wire [13:0] deq0_event,
    input  wire        lookup0_valid,
    input  wire [8:0]  lookup0_head,
    output wire        lookup0_ready,
    output wire        lookup0_resp_valid,
    output wire        lookup0_admit,

    input  wire        enq1_valid,
    input  wire [13:0] enq1_event,
    input  wire        deq1_valid,
    input  wire [13:0] deq1_event,
    input  wire        lookup1_valid,
    input  wire [8:0]  lookup1_head,
    output wire        lookup1_ready,
    output wire        lookup1_resp_valid,
    output wire        lookup1_admit,

    input  wire        enq2_valid,
    input  wire [13:0] enq2_event,
    input  wire        deq2_valid,
    input  wire [13:0] deq2_event,
    input  wire        lookup2_valid,
    input  wire [8:0]  lookup2_head,
    output wire        lookup2_ready,
    output wire        lookup2_resp_valid,
    output wire        lookup2_admit,

    input  wire        enq3_valid,
    input  wire [13:0] enq3_event,
    input  wire        deq3_valid,
    input  wire [13:0] deq3_event,
    input  wire        lookup3_valid,
    input  wire [8:0]  lookup3_head,
    output wire        lookup3_ready,
    output wire        lookup3_resp_valid,
    output wire        lookup3_admit,

    input  wire        enq4_valid,
    input  wire [13:0] enq4_event,
    input  wire        deq4_valid,
    input  wire [13:0] deq4_event,
    input  wire        lookup4_valid,
    input  wire [8:0]  lookup4_head,
    output wire        lookup4_ready,
    output wire        lookup4_resp_valid,
    output wire        lookup4_admit,

    input  wire        enq5_valid,
    input  wire [13:0] enq5_event,
    input  wire        deq5_valid,
    input  wire [13:0] deq5_event,
    input  wire        lookup5_valid,
    input  wire [8:0]  lookup5_head,
    output wire        lookup5_ready,
    output wire        lookup5_resp_valid,
    output wire        lookup5_admit,

    input  wire        enq6_valid,
    input  wire [13:0] enq6_event,
    input  wire        deq6_valid,
    input  wire [13:0] deq6_event,
    input  wire        lookup6_valid,
    input  wire [8:0]  lookup6_head,
    output wire        lookup6_ready,
    output wire        lookup6_resp_valid,
    output wire        lookup6_admit,

    input  wire        enq7_valid,
    input  wire [13:0] enq7_event,
    input  wire        deq7_valid,
    input  wire [13:0] deq7_event,
    input  wire        lookup7_valid,
    input  wire [8:0]  lookup7_head,
    output wire        lookup7_ready,
    output wire        lookup7_resp_valid,
    output wire        lookup7_admit,

    output wire        notify_tx_valid,
    output wire [63:0] notify_tx_data,
    input  wire        notify_tx_ready,
    input  wire        notify_rx_valid,
    input  wire [63:0] notify_rx_data,
    output wire        notify_rx_ready,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        scan_en,
    input  wire [52:0] scan_in,
    output wire [52:0] scan_out
);

    // Resets
    wire [3:0] column_rst_n;
    wire       top_rst_n;
    wire       reg_side_rst_n;

    cnm_reset_pipeline u_reset_pipeline (
        .clk               (clk),
        .rst_n             (rst_n),
        .column_rst_n      (column_rst_n),
        .top_rst_n         (top_rst_n)
    );

    cnm_reset_sync u_reg_reset_sync (
        .clk               (reg_clk),
        .reset_pin_n       (reg_rst_n),
        .rst_n_out         (reg_side_rst_n)
    );

    // Spine nets
    wire [7:0]   req_pending;
    wire [255:0] req_info;
    wire [7:0]   req_suppressed;
    wire [7:0]   req_grant;
    wire         expire_valid;
    wire [6:0]   expire_group;
    wire         sent_valid;
    wire [6:0]   sent_group;
    wire [7:0]   cut_valid;
    wire [15:0]  cut_info;
    wire [7:0]   cut_ready;
    wire [7:0]   cfg_sel;
    wire         cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [7:0]   cfg_rvalid;
    wire [255:0] cfg_rdata;

    // Port 0
    cnm_port u_port0 (
        .clk               (clk),
        .rst_n             (column_rst_n[0]),
        .enq_valid         (enq0_valid),
        .enq_event         (enq0_event),
        .deq_valid         (deq0_valid),
        .deq_event         (deq0_event),
        .lookup_valid      (lookup0_valid),
        .lookup_head       (lookup0_head),
        .lookup_ready      (lookup0_ready),
        .lookup_resp_valid (lookup0_resp_valid),
        .lookup_admit      (lookup0_admit),
        .req_pending       (req_pending[0]),
        .req_info          (req_info[31:0]),
        .req_suppressed    (req_suppressed[0]),
        .req_grant         (req_grant[0]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[0]),
        .cut_ready         (cut_ready[0]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[0]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[0]),
        .cfg_rdata         (cfg_rdata[31:0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:0]),
        .scan_out          (scan_out[5:0])
    );

    // Port 1
    cnm_port u_port1 (
        .clk               (clk),
        .rst_n             (column_rst_n[1]),
        .enq_valid         (enq1_valid),
        .enq_event         (enq1_event),
        .deq_valid         (deq1_valid),
        .deq_event         (deq1_event),
        .lookup_valid      (lookup1_valid),
        .lookup_head       (lookup1_head),
        .lookup_ready      (lookup1_ready),
        .lookup_resp_valid (lookup1_resp_valid),
        .lookup_admit      (lookup1_admit),
        .req_pending       (req_pending[1]),
        .req_info          (req_info[63:32]),
        .req_suppressed    (req_suppressed[1]),
        .req_grant         (req_grant[1]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[1]),
        .cut_ready         (cut_ready[1]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[1]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[1]),
        .cfg_rdata         (cfg_rdata[63:32]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:6]),
        .scan_out          (scan_out[11:6])
    );

    // Port 2
    cnm_port u_port2 (
        .clk               (clk),
        .rst_n             (column_rst_n[2]),
        .enq_valid         (enq2_valid),
        .enq_event         (enq2_event),
        .deq_valid         (deq2_valid),
        .deq_event         (deq2_event),
        .lookup_valid      (lookup2_valid),
        .lookup_head       (lookup2_head),
        .lookup_ready      (lookup2_ready),
        .lookup_resp_valid (lookup2_resp_valid),
        .lookup_admit      (lookup2_admit),
        .req_pending       (req_pending[2]),
        .req_info          (req_info[95:64]),
        .req_suppressed    (req_suppressed[2]),
        .req_grant         (req_grant[2]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[2]),
        .cut_ready         (cut_ready[2]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[2]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[2]),
        .cfg_rdata         (cfg_rdata[95:64]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[17:12]),
        .scan_out          (scan_out[17:12])
    );

    // Port 3
    cnm_port u_port3 (
        .clk               (clk),
        .rst_n             (column_rst_n[3]),
        .enq_valid         (enq3_valid),
        .enq_event         (enq3_event),
        .deq_valid         (deq3_valid),
        .deq_event         (deq3_event),
        .lookup_valid      (lookup3_valid),
        .lookup_head       (lookup3_head),
        .lookup_ready      (lookup3_ready),
        .lookup_resp_valid (lookup3_resp_valid),
        .lookup_admit      (lookup3_admit),
        .req_pending       (req_pending[3]),
        .req_info          (req_info[127:96]),
        .req_suppressed    (req_suppressed[3]),
        .req_grant         (req_grant[3]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[3]),
        .cut_ready         (cut_ready[3]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[3]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[3]),
        .cfg_rdata         (cfg_rdata[127:96]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:18]),
        .scan_out          (scan_out[23:18])
    );

    // Port 4
    cnm_port u_port4 (
        .clk               (clk),
        .rst_n             (column_rst_n[0]),
        .enq_valid         (enq4_valid),
        .enq_event         (enq4_event),
        .deq_valid         (deq4_valid),
        .deq_event         (deq4_event),
        .lookup_valid      (lookup4_valid),
        .lookup_head       (lookup4_head),
        .lookup_ready      (lookup4_ready),
        .lookup_resp_valid (lookup4_resp_valid),
        .lookup_admit      (lookup4_admit),
        .req_pending       (req_pending[4]),
        .req_info          (req_info[159:128]),
        .req_suppressed    (req_suppressed[4]),
        .req_grant         (req_grant[4]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[4]),
        .cut_ready         (cut_ready[4]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[4]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[4]),
        .cfg_rdata         (cfg_rdata[159:128]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[29:24]),
        .scan_out          (scan_out[29:24])
    );

    // Port 5
    cnm_port u_port5 (
        .clk               (clk),
        .rst_n             (column_rst_n[1]),
        .enq_valid         (enq5_valid),
        .enq_event         (enq5_event),
        .deq_valid         (deq5_valid),
        .deq_event         (deq5_event),
        .lookup_valid      (lookup5_valid),
        .lookup_head       (lookup5_head),
        .lookup_ready      (lookup5_ready),
        .lookup_resp_valid (lookup5_resp_valid),
        .lookup_admit      (lookup5_admit),
        .req_pending       (req_pending[5]),
        .req_info          (req_info[191:160]),
        .req_suppressed    (req_suppressed[5]),
        .req_grant         (req_grant[5]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[5]),
        .cut_ready         (cut_ready[5]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[5]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[5]),
        .cfg_rdata         (cfg_rdata[191:160]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[35:30]),
        .scan_out          (scan_out[35:30])
    );

    // Port 6
    cnm_port u_port6 (
        .clk               (clk),
        .rst_n             (column_rst_n[2]),
        .enq_valid         (enq6_valid),
        .enq_event         (enq6_event),
        .deq_valid         (deq6_valid),
        .deq_event         (deq6_event),
        .lookup_valid      (lookup6_valid),
        .lookup_head       (lookup6_head),
        .lookup_ready      (lookup6_ready),
        .lookup_resp_valid (lookup6_resp_valid),
        .lookup_admit      (lookup6_admit),
        .req_pending       (req_pending[6]),
        .req_info          (req_info[223:192]),
        .req_suppressed    (req_suppressed[6]),
        .req_grant         (req_grant[6]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[6]),
        .cut_ready         (cut_ready[6]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[6]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[6]),
        .cfg_rdata         (cfg_rdata[223:192]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[41:36]),
        .scan_out          (scan_out[41:36])
    );

    // Port 7
    cnm_port u_port7 (
        .clk               (clk),
        .rst_n             (column_rst_n[3]),
        .enq_valid         (enq7_valid),
        .enq_event         (enq7_event),
        .deq_valid         (deq7_valid),
        .deq_event         (deq7_event),
        .lookup_valid      (lookup7_valid),
        .lookup_head       (lookup7_head),
        .lookup_ready      (lookup7_ready),
        .lookup_resp_valid (lookup7_resp_valid),
        .lookup_admit      (lookup7_admit),
        .req_pending       (req_pending[7]),
        .req_info          (req_info[255:224]),
        .req_suppressed    (req_suppressed[7]),
        .req_grant         (req_grant[7]),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .cut_valid         (cut_valid[7]),
        .cut_ready         (cut_ready[7]),
        .cut_info          (cut_info),
        .cfg_sel           (cfg_sel[7]),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[7]),
        .cfg_rdata         (cfg_rdata[255:224]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[47:42]),
        .scan_out          (scan_out[47:42])
    );

    // The top's own chains are stitched by the scan insertion step
    assign scan_out[52:48] = 5'd0;

    // Grant loop
    wire [2:0]   tile_id;
    wire [15:0]  suppress_interval;
    wire         notify_enable;
    wire         buffer_space;
    wire [127:0] suppressed;
    wire [7:0]   send;
    wire [7:0]   drop;
    wire         send_any;
    wire [15:0]  time_now;
    wire [55:0]  req_group;

    assign req_group = {req_info[230:224],
                        req_info[198:192],
                        req_info[166:160],
                        req_info[134:128],
                        req_info[102:96],
                        req_info[70:64],
                        req_info[38:32],
                        req_info[6:0]};

    cnm_arbiter u_arbiter (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .req_pending       (req_pending),
        .req_group         (req_group),
        .req_suppressed    (req_suppressed),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .send_enable       (notify_enable & buffer_space),
        .req_grant         (req_grant),
        .send              (send),
        .drop              (drop),
        .send_any          (send_any),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group)
    );

    cnm_suppression_table u_suppression_table (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .set_valid         (sent_valid),
        .set_group         (sent_group),
        .interval          (suppress_interval),
        .suppressed        (suppressed),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .time_now          (time_now)
    );

    // Qualified suppressed bit against the table
    // The arbiter builds each request's bit from the partition's late copy and
    // the sends and expiries of the last two cycles. Whenever a request is
    // pending out of reset, that bit must equal the table's bit of its group.
    integer check_port;

    always @(posedge clk) begin
        for (check_port = 0; check_port < 8; check_port = check_port + 1) begin
            if (rst_n && top_rst_n && req_pending[check_port]) begin
                assert (drop[check_port] == suppressed[req_group[7*check_port +: 7]]);
            end
        end
    end

    // Notifications out
    wire sent;

    cnm_builder u_builder (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .send              (send),
        .send_any          (send_any),
        .req_info          (req_info),
        .tile_id           (tile_id),
        .time_now          (time_now),
        .space             (buffer_space),
        .sent              (sent),
        .notify_tx_valid   (notify_tx_valid),
        .notify_tx_data    (notify_tx_data),
        .notify_tx_ready   (notify_tx_ready)
    );

    // Notifications in
    wire        received;
    wire [63:0] rx_last;

    cnm_receive_router u_receive_router (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .notify_rx_valid   (notify_rx_valid),
        .notify_rx_data    (notify_rx_data),
        .notify_rx_ready   (notify_rx_ready),
        .cut_valid         (cut_valid),
        .cut_info          (cut_info),
        .cut_ready         (cut_ready),
        .received          (received),
        .rx_last           (rx_last)
    );

    // Registers
    wire        top_access;
    wire        top_write;
    wire [7:0]  top_address;
    wire [31:0] top_write_data;
    wire [31:0] top_read_data;

    cnm_top_registers u_top_registers (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .access            (top_access),
        .access_write      (top_write),
        .access_address    (top_address),
        .access_write_data (top_write_data),
        .access_read_data  (top_read_data),
        .tile_id           (tile_id),
        .suppress_interval (suppress_interval),
        .notify_enable     (notify_enable),
        .time_now          (time_now),
        .suppressed        (suppressed),
        .rx_last           (rx_last),
        .event_sent        (sent),
        .event_dropped     (drop),
        .event_received    (received),
        .event_expire      (expire_valid)
    );

    // Partition answers
    // Each partition's answer takes one register stage in the spine before the
    // register port, since a read from the east end cannot cross the spine to
    // it in one cycle. The core side waits for every answer, so the stage only
    // adds a cycle to the access.
    reg [7:0]   answer_valid;
    reg [255:0] answer_data;

    always @(posedge clk) begin
        answer_valid <= cfg_rvalid;
        answer_data  <= cfg_rdata;
    end

    cnm_register_port u_register_port (
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_side_rst_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .top_access        (top_access),
        .top_write         (top_write),
        .top_address       (top_address),
        .top_write_data    (top_write_data),
        .top_read_data     (top_read_data),
        .cfg_sel           (cfg_sel),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (answer_valid),
        .cfg_rdata         (answer_data)
    );

endmodule
