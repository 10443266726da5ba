// Register block of one port partition
//
// An access on the configuration bus is registered at the boundary and
// performed in the next cycle, which also answers it with one cfg_rvalid
// pulse. An entry command is handed to the window engine instead and is
// answered in the cycle after its entry_done. Event counters are 32 bits,
// wrap, and are cleared by any write, which wins over an increment.

`include "cnm_defines.vh"

module cnm_port_registers #(
    parameter GROUP_COUNTERS = `CNM_GROUP_COUNTERS
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,

    input  wire                         cfg_sel,
    input  wire                         cfg_valid,
    input  wire                         cfg_write,
    input  wire [7:0]                   cfg_addr,
    input  wire [31:0]                  cfg_wdata,
    output reg                          cfg_rvalid,
    output reg  [31:0]                  cfg_rdata,

    output reg  [15:0]                  vc_high,
    output reg  [15:0]                  vc_low,
    output reg  [11:0]                  group_high,
    output reg  [11:0]                  group_low,
    output reg                          vc_threshold_update,
    output reg                          group_threshold_update,

    output reg  [3:0]                   cut_shift,
    output reg  [11:0]                  cut_floor,
    output reg  [7:0]                   restore_step,
    output reg  [15:0]                  restore_prescale,
    output reg  [31:0]                  inject_mask,
    input  wire                         inject_done,

    output reg                          entry_request,
    output reg                          entry_write,
    output reg  [8:0]                   entry_address,
    output wire [25:0]                  entry_write_data,
    input  wire                         entry_done,
    input  wire [27:0]                  entry_read_data,

    input  wire                         init_done,
    input  wire [13:0]                  timestamp,
    input  wire [15:0]                  last_cut,

    input  wire                         event_lookup,
    input  wire                         event_admit,
    input  wire                         event_update_write,
    input  wire                         event_forced_read,
    input  wire                         event_cut,
    input  wire                         event_restore,
    input  wire                         event_aged,
    input  wire [1:0]                   event_ecc_corrected,
    input  wire [1:0]                   event_ecc_uncorrectable,
    input  wire [1:0]                   vc_saturation,
    input  wire [1:0]                   group_saturation,
    input  wire                         grant_event,

    input  wire [127:0]                 vc_count,
    input  wire [7:0]                   vc_congested,
    input  wire [12*GROUP_COUNTERS-1:0] group_count,
    input  wire [GROUP_COUNTERS-1:0]    group_congested,
    input  wire [2*GROUP_COUNTERS-1:0]  group_latest_code,
    input  wire [3*GROUP_COUNTERS-1:0]  group_latest_vc,
    input  wire [GROUP_COUNTERS-1:0]    notified
);

    localparam EVENT_COUNTERS = 11;

    // Word addresses
    localparam [7:0] ADDR_VC_HIGH        = 8'h00;
    localparam [7:0] ADDR_VC_LOW         = 8'h01;
    localparam [7:0] ADDR_GROUP_HIGH     = 8'h02;
    localparam [7:0] ADDR_GROUP_LOW      = 8'h03;
    localparam [7:0] ADDR_CUT_CONFIG     = 8'h04;
    localparam [7:0] ADDR_RESTORE_CONFIG = 8'h05;
    localparam [7:0] ADDR_ECC_INJECT     = 8'h06;
    localparam [7:0] ADDR_STATUS         = 8'h07;
    localparam [7:0] ADDR_ENTRY_ADDR     = 8'h08;
    localparam [7:0] ADDR_ENTRY_DATA     = 8'h09;
    localparam [7:0] ADDR_ENTRY_COMMAND  = 8'h0A;
    localparam [7:0] ADDR_TIMESTAMP      = 8'h0B;
    localparam [7:0] ADDR_LAST_CUT       = 8'h0C;
    localparam [7:0] ADDR_EVENTS         = 8'h10;
    localparam [7:0] ADDR_VC_COUNT       = 8'h20;
    localparam [7:0] ADDR_GROUP_COUNT    = 8'h40;

    // Boundary register
    reg        access_r;
    reg        write_r;
    reg [7:0]  address_r;
    reg [31:0] wdata_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_r <= 1'b0;
        end else begin
            access_r <= cfg_valid & cfg_sel;
        end
    end

    always @(posedge clk) begin
        write_r   <= cfg_write;
        address_r <= cfg_addr;
        wdata_r   <= cfg_wdata;
    end

    wire write_access = access_r & write_r;
    wire read_access  = access_r & ~write_r;

    // Configuration registers, one clock gate each
    wire write_vc_high        = write_access & (address_r == ADDR_VC_HIGH);
    wire write_vc_low         = write_access & (address_r == ADDR_VC_LOW);
    wire write_group_high     = write_access & (address_r == ADDR_GROUP_HIGH);
    wire write_group_low      = write_access & (address_r == ADDR_GROUP_LOW);
    wire write_cut_config     = write_access & (address_r == ADDR_CUT_CONFIG);
    wire write_restore_config = write_access & (address_r == ADDR_RESTORE_CONFIG);
    wire write_ecc_inject     = write_access & (address_r == ADDR_ECC_INJECT);
    wire write_entry_addr     = write_access & (address_r == ADDR_ENTRY_ADDR);
    wire write_entry_data     = write_access & (address_r == ADDR_ENTRY_DATA);
    wire write_entry_command  = write_access & (address_r == ADDR_ENTRY_COMMAND);

    reg        entry_read_pending;
    reg [27:0] entry_data;
    wire       entry_data_load = write_entry_data | (entry_done & entry_read_pending);

    wire [8:0] config_enable = {
        write_vc_high | ~rst_n,
        write_vc_low | ~rst_n,
        write_group_high | ~rst_n,
        write_group_low | ~rst_n,
        write_cut_config | ~rst_n,
        write_restore_config | ~rst_n,
        write_ecc_inject | inject_done | ~rst_n,
        write_entry_addr | ~rst_n,
        entry_data_load | ~rst_n
    };

    wire [8:0] config_clk;

    genvar r;
    generate
        for (r = 0; r < 9; r = r + 1) begin : g_config_gate
            cnm_clock_gate u_gate (
                .clk      (clk),
                .enable   (config_enable[r]),
                .scan_en  (scan_en),
                .gated_clk(config_clk[r])
            );
        end
    endgenerate

    always @(posedge config_clk[8]) begin
        if (!rst_n) begin
            vc_high <= 16'h0800;
        end else begin
            vc_high <= wdata_r[15:0];
        end
    end

    always @(posedge config_clk[7]) begin
        if (!rst_n) begin
            vc_low <= 16'h0600;
        end else begin
            vc_low <= wdata_r[15:0];
        end
    end

    always @(posedge config_clk[6]) begin
        if (!rst_n) begin
            group_high <= 12'h200;
        end else begin
            group_high <= wdata_r[11:0];
        end
    end

    always @(posedge config_clk[5]) begin
        if (!rst_n) begin
            group_low <= 12'h180;
        end else begin
            group_low <= wdata_r[11:0];
        end
    end

    always @(posedge config_clk[4]) begin
        if (!rst_n) begin
            cut_shift <= 4'd2;
            cut_floor <= 12'h100;
        end else begin
            cut_shift <= wdata_r[3:0];
            cut_floor <= wdata_r[27:16];
        end
    end

    always @(posedge config_clk[3]) begin
        if (!rst_n) begin
            restore_step     <= 8'd16;
            restore_prescale <= 16'd255;
        end else begin
            restore_step     <= wdata_r[7:0];
            restore_prescale <= wdata_r[31:16];
        end
    end

    // A write of the mask wins over the clear by its use.
    always @(posedge config_clk[2]) begin
        if (!rst_n) begin
            inject_mask <= 32'd0;
        end else if (write_ecc_inject) begin
            inject_mask <= wdata_r;
        end else begin
            inject_mask <= 32'd0;
        end
    end

    always @(posedge config_clk[1]) begin
        if (!rst_n) begin
            entry_address <= 9'd0;
        end else begin
            entry_address <= wdata_r[8:0];
        end
    end

    always @(posedge config_clk[0]) begin
        if (!rst_n) begin
            entry_data <= 28'd0;
        end else if (write_entry_data) begin
            entry_data <= {2'b00, wdata_r[25:0]};
        end else begin
            entry_data <= entry_read_data;
        end
    end

    assign entry_write_data = entry_data[25:0];

    // Threshold changes reach the counter banks with the new value
    always @(posedge clk) begin
        if (!rst_n) begin
            vc_threshold_update    <= 1'b0;
            group_threshold_update <= 1'b0;
        end else begin
            vc_threshold_update    <= write_vc_high | write_vc_low;
            group_threshold_update <= write_group_high | write_group_low;
        end
    end

    // Entry command
    reg entry_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_request      <= 1'b0;
            entry_busy         <= 1'b0;
            entry_read_pending <= 1'b0;
        end else begin
            entry_request <= write_entry_command;
            if (write_entry_command) begin
                entry_busy         <= 1'b1;
                entry_read_pending <= ~wdata_r[0];
            end else if (entry_done) begin
                entry_busy         <= 1'b0;
                entry_read_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (write_entry_command) begin
            entry_write <= wdata_r[0];
        end
    end

    // Status, sticky bits set by their events and cleared by writing ones
    reg  status_vc_saturated;
    reg  status_group_saturated;
    reg  status_uncorrectable;
    wire write_status = write_access & (address_r == ADDR_STATUS);

    always @(posedge clk) begin
        if (!rst_n) begin
            status_vc_saturated    <= 1'b0;
            status_group_saturated <= 1'b0;
            status_uncorrectable   <= 1'b0;
        end else begin
            status_vc_saturated    <= (|vc_saturation) | (status_vc_saturated & ~(write_status & wdata_r[1]));
            status_group_saturated <= (|group_saturation) | (status_group_saturated & ~(write_status & wdata_r[2]));
            status_uncorrectable   <= (|event_ecc_uncorrectable) | (status_uncorrectable & ~(write_status & wdata_r[3]));
        end
    end

    // Window engine events, registered before counting
    reg [10:0] engine_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_event <= 11'd0;
        end else begin
            engine_event <= {event_aged, event_ecc_uncorrectable, event_ecc_corrected, event_restore, event_cut, event_forced_read, event_update_write, event_admit, event_lookup};
        end
    end

    wire [2:0] saturation_count = {2'b00, vc_saturation[0]} + {2'b00, vc_saturation[1]} + {2'b00, group_saturation[0]} + {2'b00, group_saturation[1]};

    // Increments in register order from LOOKUPS to AGED_EVENTS
    wire [3*EVENT_COUNTERS-1:0] increment = {
        {2'b00, engine_event[10]},
        {2'b00, grant_event},
        saturation_count,
        {1'b0, engine_event[9:8]},
        {1'b0, engine_event[7:6]},
        {2'b00, engine_event[5]},
        {2'b00, engine_event[4]},
        {2'b00, engine_event[3]},
        {2'b00, engine_event[2]},
        {2'b00, engine_event[1]},
        {2'b00, engine_event[0]}
    };

    // Event counters
    wire [32*EVENT_COUNTERS-1:0] event_count;

    genvar e;
    generate
        for (e = 0; e < EVENT_COUNTERS; e = e + 1) begin : g_event
            localparam [7:0] ADDRESS = ADDR_EVENTS + e;

            wire [2:0] step  = increment[3*e +: 3];
            wire       clear = write_access & (address_r == ADDRESS);
            wire       counter_clk;

            cnm_clock_gate u_gate (
                .clk      (clk),
                .enable   (clear | (|step) | ~rst_n),
                .scan_en  (scan_en),
                .gated_clk(counter_clk)
            );

            reg [31:0] count;

            always @(posedge counter_clk) begin
                if (!rst_n || clear) begin
                    count <= 32'd0;
                end else begin
                    count <= count + {29'd0, step};
                end
            end

            assign event_count[32*e +: 32] = count;
        end
    endgenerate

    // Read data
    wire [6:0] group_index  = address_r[6:0] - ADDR_GROUP_COUNT[6:0];
    wire       group_window = (address_r >= ADDR_GROUP_COUNT) && (address_r < ADDR_GROUP_COUNT + GROUP_COUNTERS);
    wire [3:0] event_index  = address_r[3:0];
    wire [2:0] vc_index     = address_r[2:0];

    wire [19*GROUP_COUNTERS-1:0] group_words;

    genvar i;
    generate
        for (i = 0; i < GROUP_COUNTERS; i = i + 1) begin : g_group_word
            assign group_words[19*i +: 19] = {notified[i], group_congested[i], group_latest_vc[3*i +: 3], group_latest_code[2*i +: 2], group_count[12*i +: 12]};
        end
    endgenerate

    // Group of the selected counter from its index and code, as in the tracker
    localparam [31:0] FIRST_OFFSET  = GROUP_COUNTERS;
    localparam [31:0] SECOND_OFFSET = 2 * GROUP_COUNTERS;

    wire [18:0] group_word = group_words[19*group_index +: 19];
    reg  [6:0]  latest_group;

    always @(*) begin
        case (group_word[13:12])
            2'd1:    latest_group = group_index;
            2'd2:    latest_group = group_index + FIRST_OFFSET[6:0];
            2'd3:    latest_group = group_index + SECOND_OFFSET[6:0];
            default: latest_group = 7'd0;
        endcase
    end

    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (group_window) begin
            read_word = {6'd0, group_word[18:17], 2'd0, group_word[16:14], latest_group, group_word[11:0]};
        end else if (address_r[7:3] == ADDR_VC_COUNT[7:3]) begin
            read_word = {15'd0, vc_congested[vc_index], vc_count[16*vc_index +: 16]};
        end else if ((address_r[7:4] == ADDR_EVENTS[7:4]) && (event_index < EVENT_COUNTERS)) begin
            read_word = event_count[32*event_index +: 32];
        end else begin
            case (address_r)
                ADDR_VC_HIGH:        read_word = {16'd0, vc_high};
                ADDR_VC_LOW:         read_word = {16'd0, vc_low};
                ADDR_GROUP_HIGH:     read_word = {20'd0, group_high};
                ADDR_GROUP_LOW:      read_word = {20'd0, group_low};
                ADDR_CUT_CONFIG:     read_word = {4'd0, cut_floor, 12'd0, cut_shift};
                ADDR_RESTORE_CONFIG: read_word = {restore_prescale, 8'd0, restore_step};
                ADDR_ECC_INJECT:     read_word = inject_mask;
                ADDR_STATUS:         read_word = {28'd0, status_uncorrectable, status_group_saturated, status_vc_saturated, init_done};
                ADDR_ENTRY_ADDR:     read_word = {23'd0, entry_address};
                ADDR_ENTRY_DATA:     read_word = {4'd0, entry_data};
                ADDR_TIMESTAMP:      read_word = {18'd0, timestamp};
                ADDR_LAST_CUT:       read_word = {16'd0, last_cut};
                default:             read_word = 32'd0;
            endcase
        end
    end

    // Answer
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_rvalid <= 1'b0;
            cfg_rdata  <= 32'd0;
        end else begin
            cfg_rvalid <= (access_r & ~write_entry_command) | (entry_done & entry_busy);
            cfg_rdata  <= read_access ? read_word : 32'd0;
        end
    end

endmodule
