// Four-state reset check of the congestion notification manager
`timescale 1ns/1ps

module xcheck_tb;

    // Minimum reset lengths of the interface specification
    localparam CORE_RESET_CYCLES     = 8;
    localparam REGISTER_RESET_CYCLES = 4;

    // The core reset reaches every core register through the two synchronizer
    // stages, the spine stage and the partition or top stage, so the edge
    // after the first four that sample rst_n low resets them all. Outputs are
    // judged from the edge after that one. reg_ack is ANDed with the output of
    // its two-stage synchronizer and is judged from the third reg_clk edge.
    localparam CORE_FIRST_CHECKED     = 6;
    localparam REGISTER_FIRST_CHECKED = 3;

    // Lookups are answered from the edge after SRAM initialization, 261 edges
    // after the reset ends, and traffic runs on for some hundreds of cycles.
    localparam READY_EDGE     = 261;
    localparam TRAFFIC_CYCLES = 700;

    reg clk     = 1'b0;
    reg reg_clk = 1'b0;

    always #0.61 clk = ~clk;
    always #5 reg_clk = ~reg_clk;

    // Stimulus
    reg        rst_n     = 1'b0;
    reg        reg_rst_n = 1'b0;
    reg [7:0]  enq_valid = 8'd0;
    reg [13:0] enq_event [0:7];
    reg [7:0]  deq_valid = 8'd0;
    reg [13:0] deq_event [0:7];
    reg [7:0]  lookup_valid = 8'd0;
    reg [8:0]  lookup_head [0:7];
    reg        notify_tx_ready = 1'b0;
    reg        notify_rx_valid = 1'b0;
    reg [63:0] notify_rx_data  = 64'd0;
    reg        reg_req   = 1'b0;
    reg        reg_write = 1'b0;
    reg [11:0] reg_addr  = 12'd0;
    reg [31:0] reg_wdata = 32'd0;

    wire [7:0]  lookup_ready;
    wire [7:0]  lookup_resp_valid;
    wire [7:0]  lookup_admit;
    wire        notify_tx_valid;
    wire [63:0] notify_tx_data;
    wire        notify_rx_ready;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [52:0] scan_out;

    integer port;

    initial begin
        for (port = 0; port < 8; port = port + 1) begin
            enq_event[port]   = 14'd0;
            deq_event[port]   = 14'd0;
            lookup_head[port] = 9'd0;
        end
    end

    cnm dut (
        .clk                (clk),
        .rst_n              (rst_n),

        .enq0_valid         (enq_valid[0]),
        .enq0_event         (enq_event[0]),
        .deq0_valid         (deq_valid[0]),
        .deq0_event         (deq_event[0]),
        .lookup0_valid      (lookup_valid[0]),
        .lookup0_head       (lookup_head[0]),
        .lookup0_ready      (lookup_ready[0]),
        .lookup0_resp_valid (lookup_resp_valid[0]),
        .lookup0_admit      (lookup_admit[0]),

        .enq1_valid         (enq_valid[1]),
        .enq1_event         (enq_event[1]),
        .deq1_valid         (deq_valid[1]),
        .deq1_event         (deq_event[1]),
        .lookup1_valid      (lookup_valid[1]),
        .lookup1_head       (lookup_head[1]),
        .lookup1_ready      (lookup_ready[1]),
        .lookup1_resp_valid (lookup_resp_valid[1]),
        .lookup1_admit      (lookup_admit[1]),

        .enq2_valid         (enq_valid[2]),
        .enq2_event         (enq_event[2]),
        .deq2_valid         (deq_valid[2]),
        .deq2_event         (deq_event[2]),
        .lookup2_valid      (lookup_valid[2]),
        .lookup2_head       (lookup_head[2]),
        .lookup2_ready      (lookup_ready[2]),
        .lookup2_resp_valid (lookup_resp_valid[2]),
        .lookup2_admit      (lookup_admit[2]),

        .enq3_valid         (enq_valid[3]),
        .enq3_event         (enq_event[3]),
        .deq3_valid         (deq_valid[3]),
        .deq3_event         (deq_event[3]),
        .lookup3_valid      (lookup_valid[3]),
        .lookup3_head       (lookup_head[3]),
        .lookup3_ready      (lookup_ready[3]),
        .lookup3_resp_valid (lookup_resp_valid[3]),
        .lookup3_admit      (lookup_admit[3]),

        .enq4_valid         (enq_valid[4]),
        .enq4_event         (enq_event[4]),
        .deq4_valid         (deq_valid[4]),
        .deq4_event         (deq_event[4]),
        .lookup4_valid      (lookup_valid[4]),
        .lookup4_head       (lookup_head[4]),
        .lookup4_ready      (lookup_ready[4]),
        .lookup4_resp_valid (lookup_resp_valid[4]),
        .lookup4_admit      (lookup_admit[4]),

        .enq5_valid         (enq_valid[5]),
        .enq5_event         (enq_event[5]),
        .deq5_valid         (deq_valid[5]),
        .deq5_event         (deq_event[5]),
        .lookup5_valid      (lookup_valid[5]),
        .lookup5_head       (lookup_head[5]),
        .lookup5_ready      (lookup_ready[5]),
        .lookup5_resp_valid (lookup_resp_valid[5]),
        .lookup5_admit      (lookup_admit[5]),

        .enq6_valid         (enq_valid[6]),
        .enq6_event         (enq_event[6]),
        .deq6_valid         (deq_valid[6]),
        .deq6_event         (deq_event[6]),
        .lookup6_valid      (lookup_valid[6]),
        .lookup6_head       (lookup_head[6]),
        .lookup6_ready      (lookup_ready[6]),
        .lookup6_resp_valid (lookup_resp_valid[6]),
        .lookup6_admit      (lookup_admit[6]),

        .enq7_valid         (enq_valid[7]),
        .enq7_event         (enq_event[7]),
        .deq7_valid         (deq_valid[7]),
        .deq7_event         (deq_event[7]),
        .lookup7_valid      (lookup_valid[7]),
        .lookup7_head       (lookup_head[7]),
        .lookup7_ready      (lookup_ready[7]),
        .lookup7_resp_valid (lookup_resp_valid[7]),
        .lookup7_admit      (lookup_admit[7]),

        .notify_tx_valid    (notify_tx_valid),
        .notify_tx_data     (notify_tx_data),
        .notify_tx_ready    (notify_tx_ready),
        .notify_rx_valid    (notify_rx_valid),
        .notify_rx_data     (notify_rx_data),
        .notify_rx_ready    (notify_rx_ready),

        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),

        .scan_en            (1'b0),
        .scan_in            (53'd0),
        .scan_out           (scan_out)
    );

    // The kit's SRAM model ORs a write into the stored word, so an array that
    // starts unknown stays unknown after the initialization writes, which a
    // real macro would not. The arrays start at zero instead, and the first
    // write of each word then stores exactly that word.
    integer word;

    initial begin
        for (word = 0; word < 256; word = word + 1) begin
            dut.u_port0.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port0.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port1.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port1.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port2.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port2.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port3.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port3.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port4.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port4.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port5.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port5.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port6.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port6.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
            dut.u_port7.u_window_engine.u_bank0.u_ram.mem[word] = 32'd0;
            dut.u_port7.u_window_engine.u_bank1.u_ram.mem[word] = 32'd0;
        end
    end

    // Core domain: resets and traffic
    integer seed = 1;
    integer core_edges = 0;

    always @(posedge clk) begin
        core_edges <= core_edges + 1;
    end

    // Enqueues go to three groups per port, so that their counters pass the
    // high threshold of 0x200 flits and requests reach notify_tx.
    integer vc;
    integer group;

    always @(negedge clk) begin
        if (core_edges >= CORE_RESET_CYCLES) begin
            rst_n <= 1'b1;
        end
        for (port = 0; port < 8; port = port + 1) begin
            vc    = $random(seed) & 7;
            group = 3 * port + (($random(seed) & 255) % 3);
            enq_valid[port]    <= ($random(seed) & 3) != 0;
            enq_event[port]    <= {vc[2:0], group[6:0], 4'd15};
            deq_valid[port]    <= ($random(seed) & 7) == 0;
            deq_event[port]    <= $random(seed);
            lookup_valid[port] <= $random(seed);
            lookup_head[port]  <= $random(seed);
        end
        notify_tx_ready <= ($random(seed) & 3) != 0;
        notify_rx_valid <= ($random(seed) & 3) == 0;
        notify_rx_data  <= {$random(seed), $random(seed)};
    end

    // Register domain: reset, then four-phase accesses
    integer register_edges = 0;

    always @(posedge reg_clk) begin
        register_edges <= register_edges + 1;
    end

    always @(negedge reg_clk) begin
        if (register_edges >= REGISTER_RESET_CYCLES) begin
            reg_rst_n <= 1'b1;
        end
    end

    // An access without an acknowledge fails the run, since an unknown
    // inside the block can stall the register port without reaching a pin.
    localparam ACCESS_LIMIT = 50;

    reg [255:0] failed_name;
    realtime    failed_time;
    integer     failures = 0;

    task automatic fail;
        input [255:0] name;
        begin
            if (failures == 0) begin
                failed_name = name;
                failed_time = $realtime;
            end
            if (failures < 20) begin
                $display("%0s at %0t ps", name, $realtime);
            end
            failures = failures + 1;
        end
    endtask

    integer acknowledges = 0;

    task automatic register_access;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        integer       wait_cycles;
        reg   [255:0] message;
        begin
            @(negedge reg_clk);
            reg_req   <= 1'b1;
            reg_write <= write;
            reg_addr  <= address;
            reg_wdata <= data;
            wait_cycles = 0;
            while (reg_ack !== 1'b1 && wait_cycles < ACCESS_LIMIT) begin
                @(negedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (reg_ack === 1'b1) begin
                acknowledges = acknowledges + 1;
            end else begin
                $sformat(message, "no reg_ack for word 0x%h", address);
                fail(message);
            end
            reg_req <= 1'b0;
            wait_cycles = 0;
            while (reg_ack !== 1'b0 && wait_cycles < ACCESS_LIMIT) begin
                @(negedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
        end
    endtask

    // Top registers, a broadcast threshold write, and reads of port registers
    initial begin
        @(posedge reg_rst_n);
        register_access(1'b1, 12'h001, 32'd40);
        register_access(1'b0, 12'h001, 32'd0);
        register_access(1'b0, 12'h003, 32'd0);
        register_access(1'b1, 12'h902, 32'h100);
        register_access(1'b0, 12'h120, 32'd0);
        register_access(1'b0, 12'h340, 32'd0);
        register_access(1'b0, 12'h010, 32'd0);
        register_access(1'b0, 12'h812, 32'd0);
    end

    // Checks, sampled ahead of each edge's updates
    function automatic is_known;
        input [63:0] value;
        begin
            is_known = (^value !== 1'bx);
        end
    endfunction

    task automatic check;
        input [255:0] name;
        input         known;
        reg   [255:0] message;
        begin
            if (!known) begin
                $sformat(message, "unknown %0s", name);
                fail(message);
            end
        end
    endtask

    integer     checked_port;
    reg [255:0] output_name;

    always @(posedge clk) begin
        if (core_edges + 1 >= CORE_FIRST_CHECKED) begin
            for (checked_port = 0; checked_port < 8; checked_port = checked_port + 1) begin
                $sformat(output_name, "lookup%0d_ready", checked_port);
                check(output_name, is_known(lookup_ready[checked_port]));
                $sformat(output_name, "lookup%0d_resp_valid", checked_port);
                check(output_name, is_known(lookup_resp_valid[checked_port]));
                if (lookup_resp_valid[checked_port] === 1'b1) begin
                    $sformat(output_name, "lookup%0d_admit", checked_port);
                    check(output_name, is_known(lookup_admit[checked_port]));
                end
            end
            check("notify_tx_valid", is_known(notify_tx_valid));
            if (notify_tx_valid === 1'b1) begin
                check("notify_tx_data", is_known(notify_tx_data));
            end
            check("notify_rx_ready", is_known(notify_rx_ready));
        end
    end

    always @(posedge reg_clk) begin
        if (register_edges + 1 >= REGISTER_FIRST_CHECKED) begin
            check("reg_ack", is_known(reg_ack));
            if (reg_ack === 1'b1 && reg_write === 1'b0) begin
                check("reg_rdata", is_known(reg_rdata));
            end
        end
    end

    // Activity seen, so that a quiet run cannot pass
    integer notifications = 0;
    integer answers = 0;
    integer answered_port;

    always @(posedge clk) begin
        if (notify_tx_valid === 1'b1 && notify_tx_ready === 1'b1) begin
            notifications = notifications + 1;
        end
        for (answered_port = 0; answered_port < 8; answered_port = answered_port + 1) begin
            if (lookup_resp_valid[answered_port] === 1'b1) begin
                answers = answers + 1;
            end
        end
    end

    initial begin
        wait (core_edges == CORE_RESET_CYCLES + READY_EDGE + TRAFFIC_CYCLES);
        $display("notifications %0d, lookup answers %0d, register acknowledges %0d", notifications, answers, acknowledges);
        if (failures != 0) begin
            $display("XCHECK FAIL %0s at %0t ps (%0d failures)", failed_name, failed_time, failures);
        end else if (notifications == 0 || answers == 0) begin
            $display("XCHECK FAIL no notification or lookup answer in the run");
        end else begin
            $display("XCHECK PASS");
        end
        $finish(0);
    end

endmodule
