// Register port, reg_clk side of the request/acknowledge crossing
//
// The pins are registered, and the address and data registers freeze while a
// transfer is under way, so the core samples them as qualified data. The
// internal request is raised only after the core has been seen idle since
// this domain's reset, and only while the core's acknowledge is low. Read data
// is taken from the core's held data when the synchronized acknowledge rises.

module cnm_register_port_reg_side (
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        request,
    output wire        request_write,
    output wire [11:0] request_address,
    output wire [31:0] request_write_data,
    input  wire        core_ack,
    input  wire        core_idle,
    input  wire [31:0] core_read_data
);

    reg request_pin;
    reg request_out;
    reg ack_out;
    reg core_seen_idle;

    wire transfer_idle = ~request_out & ~ack_out;
    wire start = transfer_idle & request_pin & core_seen_idle & ~core_ack;
    wire finish = request_out & core_ack;

    // Request pin
    always @(posedge reg_clk) begin
        if (!rst_n) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= reg_req;
        end
    end

    // Address and data pins, frozen during a transfer
    cnm_gated_register #(
        .WIDTH(45)
    ) u_request_data (
        .clk      (reg_clk),
        .scan_en  (scan_en),
        .enable   (transfer_idle),
        .data_in  ({reg_write, reg_addr, reg_wdata}),
        .data_out ({request_write, request_address, request_write_data})
    );

    // Handshake
    always @(posedge reg_clk) begin
        if (!rst_n) begin
            core_seen_idle <= 1'b0;
            request_out    <= 1'b0;
            ack_out        <= 1'b0;
        end else begin
            if (core_idle) begin
                core_seen_idle <= 1'b1;
            end
            if (start) begin
                request_out <= 1'b1;
            end else if (finish) begin
                request_out <= 1'b0;
            end
            if (finish) begin
                ack_out <= 1'b1;
            end else if (!request_pin) begin
                ack_out <= 1'b0;
            end
        end
    end

    // Read data, held while the acknowledge is high
    cnm_gated_register #(
        .WIDTH(32)
    ) u_read_data (
        .clk      (reg_clk),
        .scan_en  (scan_en),
        .enable   (finish | ~rst_n),
        .data_in  (core_read_data & {32{rst_n}}),
        .data_out (reg_rdata)
    );

    assign request = request_out;
    // The acknowledge falls in the first cycle of reset, not one edge later
    assign reg_ack = ack_out & rst_n;

endmodule
