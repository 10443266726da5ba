// Port partition of the congestion notification manager
//
// The occupancy tracker counts the shared buffer's events per VC and per
// destination group, and the detector raises a request for the hottest
// congested group that has not been notified yet. The window engine paces
// packet heads by the rate windows that received notifications cut, and the
// register block serves the configuration bus. The partition's reset is
// registered once here and drives every unit.

`include "cnm_defines.vh"

module cnm_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        enq_valid,
    input  wire [13:0] enq_event,
    input  wire        deq_valid,
    input  wire [13:0] deq_event,

    input  wire        lookup_valid,
    input  wire [8:0]  lookup_head,
    output wire        lookup_ready,
    output wire        lookup_resp_valid,
    output wire        lookup_admit,

    output wire        req_pending,
    output wire [31:0] req_info,
    output wire        req_suppressed,
    input  wire        req_grant,
    input  wire        expire_valid,
    input  wire [6:0]  expire_group,
    input  wire        sent_valid,
    input  wire [6:0]  sent_group,

    input  wire        cut_valid,
    output wire        cut_ready,
    input  wire [15:0] cut_info,

    input  wire        cfg_sel,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_rvalid,
    output wire [31:0] cfg_rdata,

    input  wire        scan_en,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out
);

    localparam GROUP_COUNTERS = `CNM_GROUP_COUNTERS;

    // Partition reset stage
    reg rst_local_n;

    always @(posedge clk) begin
        rst_local_n <= rst_n;
    end

    // Chains are stitched after synthesis
    assign scan_out = 6'b000000;

    // Occupancy tracker
    wire [15:0]                  vc_high;
    wire [15:0]                  vc_low;
    wire [11:0]                  group_high;
    wire [11:0]                  group_low;
    wire                         vc_threshold_update;
    wire                         group_threshold_update;
    wire [127:0]                 vc_count;
    wire [7:0]                   vc_congested;
    wire [12*GROUP_COUNTERS-1:0] group_count;
    wire [GROUP_COUNTERS-1:0]    group_congested;
    wire [GROUP_COUNTERS-1:0]    group_above_high;
    wire [2*GROUP_COUNTERS-1:0]  group_latest_code;
    wire [3*GROUP_COUNTERS-1:0]  group_latest_vc;
    wire                         group_changed;
    wire [1:0]                   vc_saturation;
    wire [1:0]                   group_saturation;

    cnm_occupancy_tracker #(
        .GROUP_COUNTERS(GROUP_COUNTERS)
    ) u_occupancy_tracker (
        .clk                   (clk),
        .rst_n                 (rst_local_n),
        .scan_en               (scan_en),
        .enq_valid             (enq_valid),
        .enq_event             (enq_event),
        .deq_valid             (deq_valid),
        .deq_event             (deq_event),
        .vc_high               (vc_high),
        .vc_low                (vc_low),
        .group_high            (group_high),
        .group_low             (group_low),
        .vc_threshold_update   (vc_threshold_update),
        .group_threshold_update(group_threshold_update),
        .vc_count              (vc_count),
        .vc_congested          (vc_congested),
        .group_count           (group_count),
        .group_congested       (group_congested),
        .group_above_high      (group_above_high),
        .group_latest_code     (group_latest_code),
        .group_latest_vc       (group_latest_vc),
        .group_changed         (group_changed),
        .vc_saturation         (vc_saturation),
        .group_saturation      (group_saturation)
    );

    // Detector
    wire [GROUP_COUNTERS-1:0] notified;
    wire                      grant_event;

    cnm_detector #(
        .GROUP_COUNTERS(GROUP_COUNTERS)
    ) u_detector (
        .clk               (clk),
        .rst_n             (rst_local_n),
        .scan_en           (scan_en),
        .group_count       (group_count),
        .group_congested   (group_congested),
        .group_above_high  (group_above_high),
        .group_latest_code (group_latest_code),
        .group_latest_vc   (group_latest_vc),
        .group_changed     (group_changed),
        .vc_count          (vc_count),
        .vc_congested      (vc_congested),
        .req_grant         (req_grant),
        .expire_valid      (expire_valid),
        .expire_group      (expire_group),
        .sent_valid        (sent_valid),
        .sent_group        (sent_group),
        .req_pending       (req_pending),
        .req_info          (req_info),
        .req_suppressed    (req_suppressed),
        .notified          (notified),
        .grant_event       (grant_event)
    );

    // Window engine
    wire [3:0]  cut_shift;
    wire [11:0] cut_floor;
    wire [7:0]  restore_step;
    wire [15:0] restore_prescale;
    wire [31:0] inject_mask;
    wire        inject_done;
    wire        entry_request;
    wire        entry_write;
    wire [8:0]  entry_address;
    wire [25:0] entry_write_data;
    wire        entry_done;
    wire [27:0] entry_read_data;
    wire        init_done;
    wire [13:0] timestamp;
    wire [15:0] last_cut;
    wire        event_lookup;
    wire        event_admit;
    wire        event_update_write;
    wire        event_forced_read;
    wire        event_cut;
    wire        event_restore;
    wire        event_aged;
    wire [1:0]  event_ecc_corrected;
    wire [1:0]  event_ecc_uncorrectable;

    cnm_window_engine u_window_engine (
        .clk                    (clk),
        .rst_n                  (rst_local_n),
        .scan_en                (scan_en),
        .lookup_valid           (lookup_valid),
        .lookup_head            (lookup_head),
        .lookup_ready           (lookup_ready),
        .lookup_resp_valid      (lookup_resp_valid),
        .lookup_admit           (lookup_admit),
        .cut_valid              (cut_valid),
        .cut_info               (cut_info),
        .cut_ready              (cut_ready),
        .cut_shift              (cut_shift),
        .cut_floor              (cut_floor),
        .restore_step           (restore_step),
        .restore_prescale       (restore_prescale),
        .inject_mask            (inject_mask),
        .inject_done            (inject_done),
        .entry_request          (entry_request),
        .entry_write            (entry_write),
        .entry_address          (entry_address),
        .entry_write_data       (entry_write_data),
        .entry_done             (entry_done),
        .entry_read_data        (entry_read_data),
        .init_done              (init_done),
        .timestamp              (timestamp),
        .last_cut               (last_cut),
        .event_lookup           (event_lookup),
        .event_admit            (event_admit),
        .event_update_write     (event_update_write),
        .event_forced_read      (event_forced_read),
        .event_cut              (event_cut),
        .event_restore          (event_restore),
        .event_aged             (event_aged),
        .event_ecc_corrected    (event_ecc_corrected),
        .event_ecc_uncorrectable(event_ecc_uncorrectable)
    );

    // Registers
    cnm_port_registers #(
        .GROUP_COUNTERS(GROUP_COUNTERS)
    ) u_registers (
        .clk                    (clk),
        .rst_n                  (rst_local_n),
        .scan_en                (scan_en),
        .cfg_sel                (cfg_sel),
        .cfg_valid              (cfg_valid),
        .cfg_write              (cfg_write),
        .cfg_addr               (cfg_addr),
        .cfg_wdata              (cfg_wdata),
        .cfg_rvalid             (cfg_rvalid),
        .cfg_rdata              (cfg_rdata),
        .vc_high                (vc_high),
        .vc_low                 (vc_low),
        .group_high             (group_high),
        .group_low              (group_low),
        .vc_threshold_update    (vc_threshold_update),
        .group_threshold_update (group_threshold_update),
        .cut_shift              (cut_shift),
        .cut_floor              (cut_floor),
        .restore_step           (restore_step),
        .restore_prescale       (restore_prescale),
        .inject_mask            (inject_mask),
        .inject_done            (inject_done),
        .entry_request          (entry_request),
        .entry_write            (entry_write),
        .entry_address          (entry_address),
        .entry_write_data       (entry_write_data),
        .entry_done             (entry_done),
        .entry_read_data        (entry_read_data),
        .init_done              (init_done),
        .timestamp              (timestamp),
        .last_cut               (last_cut),
        .event_lookup           (event_lookup),
        .event_admit            (event_admit),
        .event_update_write     (event_update_write),
        .event_forced_read      (event_forced_read),
        .event_cut              (event_cut),
        .event_restore          (event_restore),
        .event_aged             (event_aged),
        .event_ecc_corrected    (event_ecc_corrected),
        .event_ecc_uncorrectable(event_ecc_uncorrectable),
        .vc_saturation          (vc_saturation),
        .group_saturation       (group_saturation),
        .grant_event            (grant_event),
        .vc_count               (vc_count),
        .vc_congested           (vc_congested),
        .group_count            (group_count),
        .group_congested        (group_congested),
        .group_latest_code      (group_latest_code),
        .group_latest_vc        (group_latest_vc),
        .notified               (notified)
    );

endmodule
