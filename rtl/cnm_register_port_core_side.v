// Register port, clk side of the request/acknowledge crossing
//
// A synchronized request starts one access with the address and data sampled
// as qualified data. Words of the top go to the top register block, port words
// go to that partition's configuration bus and wait for its answer, and
// broadcast writes go to all eight partitions and wait for all eight answers.
// The acknowledge is then held with the read data until the request falls.

module cnm_register_port_core_side (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         request,
    input  wire         request_write,
    input  wire [11:0]  request_address,
    input  wire [31:0]  request_write_data,
    output wire         core_ack,
    output wire         core_idle,
    output wire [31:0]  core_read_data,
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

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_DECODE = 3'd1;
    localparam STATE_TOP    = 3'd2;
    localparam STATE_WAIT   = 3'd3;
    localparam STATE_DONE   = 3'd4;

    reg [2:0] state;
    reg       ack;
    reg       idle;
    reg [7:0] select;
    reg       select_valid;
    reg [7:0] waiting;

    // Access fields, sampled once the request is seen
    wire        capture = (state == STATE_IDLE) & request;
    wire        access_write;
    wire [11:0] access_address;
    wire [31:0] access_write_data;

    cnm_gated_register #(
        .WIDTH(45)
    ) u_access (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (capture),
        .data_in  ({request_write, request_address, request_write_data}),
        .data_out ({access_write, access_address, access_write_data})
    );

    // Address decode
    wire [3:0] region = access_address[11:8];
    wire       region_top = (region == 4'd0);
    wire       region_port = (region >= 4'd1) & (region <= 4'd8);
    wire       region_all = (region == 4'd9) & access_write;
    wire [2:0] port_index = region[2:0] - 3'd1;

    reg [7:0] port_select;
    integer   p;

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            port_select[p] = (region_port & (port_index == p[2:0])) | region_all;
        end
    end

    // Answers of the selected partitions
    wire [7:0] answered = cfg_rvalid & waiting;
    wire [7:0] waiting_next = waiting & ~cfg_rvalid;
    reg [31:0] answer_data;

    always @(*) begin
        answer_data = 32'd0;
        for (p = 0; p < 8; p = p + 1) begin
            answer_data = answer_data | (cfg_rdata[32*p +: 32] & {32{answered[p]}});
        end
    end

    // Access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            ack          <= 1'b0;
            idle         <= 1'b0;
            select       <= 8'd0;
            select_valid <= 1'b0;
            waiting      <= 8'd0;
        end else begin
            idle         <= (state == STATE_IDLE) & ~request;
            select_valid <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (request) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (region_top) begin
                        state <= STATE_TOP;
                    end else if (|port_select) begin
                        state        <= STATE_WAIT;
                        select       <= port_select;
                        select_valid <= 1'b1;
                        waiting      <= port_select;
                    end else begin
                        state <= STATE_DONE;
                        ack   <= 1'b1;
                    end
                end
                STATE_TOP: begin
                    state <= STATE_DONE;
                    ack   <= 1'b1;
                end
                STATE_WAIT: begin
                    waiting <= waiting_next;
                    if (waiting_next == 8'd0) begin
                        state <= STATE_DONE;
                        ack   <= 1'b1;
                    end
                end
                default: begin
                    if (!request) begin
                        state <= STATE_IDLE;
                        ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data, held through a core reset so that it stays stable while the
    // register side may still be sampling it
    wire        decode_none = (state == STATE_DECODE) & ~region_top & ~(|port_select);
    wire        read_load = decode_none | (state == STATE_TOP) | (|answered);
    wire [31:0] read_value = (state == STATE_TOP) ? top_read_data : answer_data;

    cnm_gated_register #(
        .WIDTH(32)
    ) u_read_data (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (read_load),
        .data_in  (read_value),
        .data_out (core_read_data)
    );

    assign core_ack       = ack;
    assign core_idle      = idle;
    assign top_access     = (state == STATE_DECODE) & region_top;
    assign top_write      = access_write;
    assign top_address    = access_address[7:0];
    assign top_write_data = access_write_data;
    assign cfg_sel        = select;
    assign cfg_valid      = select_valid;
    assign cfg_write      = access_write;
    assign cfg_addr       = access_address[7:0];
    assign cfg_wdata      = access_write_data;

endmodule
