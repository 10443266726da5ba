// Register port crossing between reg_clk and clk
//
// The request and the acknowledge each cross through a two-stage synchronizer.
// Address, write data and read data cross as qualified data, held stable by
// their sender while the request or the acknowledge that qualifies them is high.

module cnm_register_port (
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         top_access,
    output wire         top_write,
    output wire [7:0]   top_address,
    output wire [31:0]  top_write_data,
    input  wire [31:0]  top_read_data,
    output wire [7:0]   cfg_sel,
    output wire         cfg_valid,
    output wire         cfg_write,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [7:0]   cfg_rvalid,
    input  wire [255:0] cfg_rdata
);

    wire        request;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_write_data;
    wire        request_synced;
    wire        core_ack;
    wire        core_ack_synced;
    wire        core_idle;
    wire        core_idle_synced;
    wire [31:0] core_read_data;

    cnm_register_port_reg_side u_reg_side (
        .reg_clk           (reg_clk),
        .rst_n             (reg_rst_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_write_data(request_write_data),
        .core_ack          (core_ack_synced),
        .core_idle         (core_idle_synced),
        .core_read_data    (core_read_data)
    );

    // Request into clk
    cnm_sync u_request_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .data_in (request),
        .data_out(request_synced)
    );

    // Acknowledge and idle into reg_clk
    cnm_sync u_ack_sync (
        .clk     (reg_clk),
        .rst_n   (reg_rst_n),
        .data_in (core_ack),
        .data_out(core_ack_synced)
    );

    cnm_sync u_idle_sync (
        .clk     (reg_clk),
        .rst_n   (reg_rst_n),
        .data_in (core_idle),
        .data_out(core_idle_synced)
    );

    cnm_register_port_core_side u_core_side (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .request           (request_synced),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_write_data(request_write_data),
        .core_ack          (core_ack),
        .core_idle         (core_idle),
        .core_read_data    (core_read_data),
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
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rdata         (cfg_rdata)
    );

endmodule
