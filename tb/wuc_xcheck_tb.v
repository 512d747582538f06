// ===========================================================================
// wuc_xcheck_tb.v
// Four-state check of the control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module wuc_xcheck_tb;

    // =======================================================================
    // Device under test
    // =======================================================================

    reg         clk           = 1'b0;
    reg         rst_n         = 1'b0;
    reg  [35:0] s_axis_tdata  = 36'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tuser  = 1'b0;
    reg         s_axis_tlast  = 1'b0;
    wire        s_axis_tready;
    wire [29:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    reg         pclk          = 1'b0;
    reg         presetn       = 1'b0;
    reg  [11:0] apb_paddr     = 12'd0;
    reg         apb_psel      = 1'b0;
    reg         apb_penable   = 1'b0;
    reg         apb_pwrite    = 1'b0;
    reg  [31:0] apb_pwdata    = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    reg         test_mode     = 1'b0;
    reg         scan_en       = 1'b0;
    reg  [7:0]  scan_in       = 8'd0;
    wire [7:0]  scan_out;

    wuc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =======================================================================
    // Clocks
    // =======================================================================

    always #0.5 clk = ~clk;

    initial begin
        #0.35;
        forever #2.5 pclk = ~pclk;
    end

    // =======================================================================
    // Checks
    // =======================================================================

    // Each domain is checked once its synchronized reset has acted: the
    // ports that stop ahead of the reset from the third edge of the
    // domain's clock after the reset fell, and the pixel output, which the
    // reset clears, from the fourth.
    integer core_edges = 0;
    integer apb_edges  = 0;
    integer failures   = 0;

    always @(posedge clk)
        core_edges = rst_n ? core_edges : core_edges + 1;

    always @(posedge pclk)
        apb_edges = presetn ? apb_edges : apb_edges + 1;

    task report(input [8*40-1:0] name);
        begin
            failures = failures + 1;
            $display("XCHECK FAIL: %0s unknown at %0.2f ns (apb_paddr %03h)", name, $realtime, apb_paddr);
            if (failures >= 10)
                $fatal(1, "XCHECK FAIL: stopped after %0d failures", failures);
        end
    endtask

    always @(negedge clk) begin
        if (core_edges >= 3) begin
            if (^s_axis_tready === 1'bx)
                report("s_axis_tready");
        end
        if (core_edges >= 4) begin
            if (^{m_axis_tvalid, m_axis_tuser, m_axis_tlast} === 1'bx)
                report("m_axis_tvalid, tuser or tlast");
            if (m_axis_tvalid !== 1'b1 && ^m_axis_tdata === 1'bx)
                report("m_axis_tdata while m_axis_tvalid is low");
        end
    end

    always @(negedge pclk) begin
        if (apb_edges >= 3) begin
            if (^{apb_pready, apb_pslverr} === 1'bx)
                report(apb_psel ? "apb_pready or apb_pslverr in an access" : "apb_pready or apb_pslverr");
            if (apb_pready !== 1'b1 && ^apb_prdata === 1'bx)
                report("apb_prdata while apb_pready is low");
        end
    end

    // =======================================================================
    // Stimulus
    // =======================================================================

    task apb_read(input [11:0] addr);
        integer waits;
        begin
            @(negedge pclk);
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
            apb_paddr   = addr;
            @(negedge pclk);
            apb_penable = 1'b1;
            waits = 0;
            while (apb_pready !== 1'b1 && waits < 50) begin
                @(negedge pclk);
                waits = waits + 1;
            end
            if (apb_pready !== 1'b1)
                report("apb_pready of a read (no completion)");
            else if (^apb_prdata === 1'bx)
                report("apb_prdata of a read");
            @(negedge pclk);
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    // =======================================================================
    // Stale request at power-up
    // =======================================================================

    // The APB side's request register can power up set, with a command and
    // data that no access wrote. rst_n falls first, and presetn falls while
    // the core is held in reset and rises after rst_n. The state is
    // deposited once the core is in reset, where it would have been since
    // power-up, and the core must never take the request.
    localparam [1:0] CMD_MAP    = 2'd0;
    localparam [1:0] CMD_WEIGHT = 2'd1;
    localparam [1:0] CMD_STATUS = 2'd2;

    localparam [117:0] STALE_DATA = {22'h2A5C35, 32'hA5C3_5A3C, 32'h1234_5678, 32'h0FED_CBA9};

    reg     stale_watch = 1'b0;
    integer stale_taken = 0;
    integer stale_fails = 0;

    always @(posedge clk)
        if (stale_watch && (dut.u_cdc.busy_q !== 1'b0 || dut.u_cdc.weight_commit !== 1'b0
                            || dut.u_cdc.map_wr_req !== 1'b0 || dut.u_cdc.status_clear !== 4'd0))
            stale_taken = stale_taken + 1;

    task stale_request(input [1:0] command, input real apb_fall);
        real origin;
        begin
            // Times from an origin 2.5 ns ahead of a pclk rising edge
            @(posedge pclk);
            origin = $realtime + 2.5;
            #(origin + 0.2 - $realtime);
            rst_n = 1'b0;

            #(origin + 5.0 - $realtime);
            if (dut.u_cdc.core_rst !== 1'b1) begin
                stale_fails = stale_fails + 1;
                $display("XCHECK FAIL: bench: core not in reset 4.8 ns after rst_n fell");
            end
            force dut.u_apb.req_q      = 1'b1;
            force dut.u_apb.wait_q     = 1'b0;
            force dut.u_apb.cmd_q      = command;
            force dut.u_apb.req_data_q = STALE_DATA;
            stale_taken = 0;
            stale_watch = 1'b1;
            #0.1;
            release dut.u_apb.req_q;
            release dut.u_apb.wait_q;
            release dut.u_apb.cmd_q;
            release dut.u_apb.req_data_q;

            #(origin + apb_fall - $realtime);
            presetn = 1'b0;
            #(origin + 25.2 - $realtime);
            rst_n = 1'b1;
            #(origin + apb_fall + 20.0 - $realtime);
            presetn = 1'b1;
            #(origin + 120.0 - $realtime);
            stale_watch = 1'b0;

            if (stale_taken != 0) begin
                stale_fails = stale_fails + 1;
                $display("XCHECK FAIL: stale command %0d taken by the core for %0d clk cycles, presetn falling %0.1f ns after rst_n",
                         command, stale_taken, apb_fall - 0.2);
            end
            if (dut.u_blend.weight_committed_q !== 52'd4096) begin
                stale_fails = stale_fails + 1;
                $display("XCHECK FAIL: committed weights %013h after a stale command %0d, presetn falling %0.1f ns after rst_n; expected the reset weights 4096, 0, 0, 0",
                         dut.u_blend.weight_committed_q, command, apb_fall - 0.2);
            end
        end
    endtask

    initial begin
        #60.3;
        presetn = 1'b1;
        #1.4;
        rst_n = 1'b1;

        repeat (200)
            @(posedge clk);
        apb_read(12'h000);
        apb_read(12'h004);
        apb_read(12'h008);
        apb_read(12'h010);
        apb_read(12'h030);
        apb_read(12'h044);
        repeat (300)
            @(posedge clk);

        if (failures != 0)
            $fatal(1, "XCHECK FAIL: %0d unknown control outputs", failures);

        // Stale request, with presetn falling over the window in which the
        // core leaves reset ahead of the APB side
        stale_request(CMD_WEIGHT, 12.2);
        stale_request(CMD_WEIGHT, 14.2);
        stale_request(CMD_WEIGHT, 18.2);
        stale_request(CMD_WEIGHT, 22.2);
        stale_request(CMD_MAP, 14.2);
        stale_request(CMD_STATUS, 14.2);
        if (stale_fails != 0)
            $fatal(1, "XCHECK FAIL: %0d stale request failures", stale_fails);
        $display("XCHECK PASS");
        $finish;
    end

endmodule
