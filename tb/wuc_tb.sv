// ===========================================================================
// wuc_tb.sv
// Self-checking top-level testbench of wuc
// ===========================================================================

`timescale 1ns/1ps

// Folder of the test vectors, from the working directory
`ifndef WUC_CASES
`define WUC_CASES "tests/cases/"
`endif

module wuc_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int  MAX_IN        = 1 << 19;
    localparam int  MAX_OUT       = 1 << 19;
    localparam int  MAX_EVENTS    = 1024;
    localparam int  MAX_LIMITED   = 1 << 16;
    localparam int  MAX_TRIALS    = 64;
    localparam int  MAX_FRAMES    = 256;
    localparam int  MAX_ERRORS    = 10;

    localparam int  LATENCY       = 11;
    localparam int  WINDOW        = 250;
    localparam int  LINE_PIXELS   = 1920;
    localparam int  FRAME_LINES   = 1920;
    localparam int  STALL_LIMIT   = 260;
    localparam int  LINE_LIMIT    = 1920;
    localparam int  LATENCY_LIMIT = 14;
    localparam int  BLEND_LIMIT   = 216;
    localparam int  BLEND_FLOOR   = 96;
    localparam int  LIMITER_LEAD  = 5;
    localparam int  LIMITED_INPUT = 3813;

    localparam real PCLK_NS       = 5.0;
    localparam real PCLK_PHASE_NS = 0.35;
    localparam real CORE_RESET_NS = 25.0;
    localparam real APB_RESET_NS  = 20.0;
    localparam real SYNC_NS       = 17.0;
    localparam real FLAG_RISE_NS  = 11.0;
    localparam real FLAG_FALL_NS  = 11.0;
    localparam real NEVER         = 1.0e30;
    localparam int  APB_HANG      = 100;
    localparam int  APB_SLOTS     = 64;

    // Register offsets
    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] STATUS        = 12'h004;
    localparam logic [11:0] BLEND_CYCLES  = 12'h008;
    localparam logic [11:0] WEIGHT0       = 12'h010;
    localparam logic [11:0] WEIGHT1       = 12'h014;
    localparam logic [11:0] WEIGHT2       = 12'h018;
    localparam logic [11:0] WEIGHT3       = 12'h01C;
    localparam logic [11:0] WEIGHT_COMMIT = 12'h020;
    localparam logic [11:0] MAP_ADDR      = 12'h030;
    localparam logic [11:0] MAP_DATA0     = 12'h034;
    localparam logic [11:0] MAP_DATA1     = 12'h038;
    localparam logic [11:0] MAP_DATA2     = 12'h03C;
    localparam logic [11:0] MAP_DATA3     = 12'h040;
    localparam logic [11:0] MAP_COMMIT    = 12'h044;

    localparam logic [31:0] ID_VALUE      = 32'h5755_4302;

    // Sticky bits, numbered from STATUS bit 2
    localparam int DISCARD     = 0;
    localparam int LINE_ERROR  = 1;
    localparam int EARLY_FRAME = 2;
    localparam int LIMITED     = 3;
    localparam int STICKY_BITS = 4;

    // Event kinds
    localparam int EV_CORE    = 1;
    localparam int EV_APB     = 2;
    localparam int EV_BOTH    = 3;
    localparam int EV_WEIGHT  = 4;
    localparam int EV_PAUSE   = 5;
    localparam int EV_DRAINED = 6;

    // =======================================================================
    // Device under test
    // =======================================================================

    logic        clk           = 1'b0;
    logic        rst_n         = 1'b0;
    logic [35:0] s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser  = 1'b0;
    logic        s_axis_tlast  = 1'b0;
    logic        s_axis_tready;
    logic [29:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        pclk          = 1'b0;
    logic        presetn       = 1'b0;
    logic [11:0] apb_paddr     = '0;
    logic        apb_psel      = 1'b0;
    logic        apb_penable   = 1'b0;
    logic        apb_pwrite    = 1'b0;
    logic [31:0] apb_pwdata    = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;
    logic [7:0]  scan_out;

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
    // Run options, failures and random numbers
    // =======================================================================

    string       test_name = "";
    int          seed      = 1;
    real         period_ns = 1.0;
    int          errors    = 0;
    logic [31:0] rng       = 32'h1234_5678;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %s: cycle %0d, %0.2f ns: %s", test_name, cycle, $realtime, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
            $finish;
        end
    endfunction

    function automatic logic [31:0] random32();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    function automatic void seed_random(int value);
        rng = 32'h9E37_79B9 ^ (32'(value) * 32'h0001_0DCD);
        if (rng == 0)
            rng = 32'h1;
    endfunction

    function automatic bit is_test(string name);
        return test_name == name;
    endfunction

    // =======================================================================
    // Clocks
    // =======================================================================

    // The two phases are whole picoseconds that add up to period_ns, so that
    // clk keeps the planned edges at an odd period such as 0.909 ns.
    initial begin
        real low_ns;
        real high_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        low_ns  = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        high_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - low_ns;
        forever begin
            #(low_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // The pclk edges sit 0.35 ns off the clk edges so that no edge of the
    // two asynchronous clocks meets in zero-delay simulation.
    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
    end

    int cycle           = 0;
    int core_low_edges  = 0;
    int core_high_edges = 0;
    int pcycle          = 0;
    int apb_low_edges   = 0;
    int apb_high_edges  = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            core_high_edges = core_high_edges + 1;
            core_low_edges  = 0;
        end else begin
            core_low_edges  = core_low_edges + 1;
            core_high_edges = 0;
        end
    end

    always @(posedge pclk) begin
        pcycle = pcycle + 1;
        if (presetn) begin
            apb_high_edges = apb_high_edges + 1;
            apb_low_edges  = 0;
        end else begin
            apb_low_edges  = apb_low_edges + 1;
            apb_high_edges = 0;
        end
    end

    // A reset input stops its domain's ports from the third edge after it
    // falls and clears the registers at the fourth. They are cleared at
    // every edge up to the third after it rises, so the fourth edge is the
    // first to act. The functions are read at falling edges, where a count
    // of n edges stands for the cycle that edge n begins.
    function automatic bit core_in_reset();
        return (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges < 3);
    endfunction

    function automatic bit core_stopping();
        return !rst_n && core_low_edges == 3;
    endfunction

    function automatic bit core_entering_reset();
        return !rst_n && core_low_edges < 4;
    endfunction

    function automatic bit apb_in_reset();
        return (!presetn && apb_low_edges >= 3) || (presetn && apb_high_edges < 4);
    endfunction

    // =======================================================================
    // Test case files
    // =======================================================================

    logic [31:0]  len_mem    [0:7];
    logic [107:0] map_mem    [0:1023];
    logic [51:0]  weight_mem [0:MAX_FRAMES-1];
    logic [63:0]  in_mem     [0:MAX_IN-1];
    logic [63:0]  out_mem    [0:MAX_OUT-1];
    logic [31:0]  event_mem  [0:MAX_EVENTS-1];
    logic [63:0]  limited_mem [0:MAX_LIMITED-1];

    int n_in        = 0;
    int n_out       = 0;
    int n_frames    = 0;
    int n_rows      = 0;
    int n_events    = 0;
    int n_limited   = 0;
    bit packed_form = 1'b0;
    int in_pixels   = 0;
    int out_pixels  = 0;

    // Packed entries carry a repeat count in bits 63:40, and expected
    // output entries a check kind in bits 39:32.
    localparam logic [7:0] CHECK_CRC = 8'd1;

    function automatic int in_count(int index);
        return packed_form ? int'(in_mem[index][63:40]) : 1;
    endfunction

    function automatic int out_count(int index);
        return packed_form ? int'(out_mem[index][63:40]) : 1;
    endfunction

    function automatic bit out_by_crc(int index);
        return packed_form && out_mem[index][39:32] == CHECK_CRC;
    endfunction

    task automatic load_case();
        string dir;
        dir = {`WUC_CASES, test_name, "/"};

        for (int i = 0; i < 8; i++)
            len_mem[i] = 32'hFFFF_FFFF;
        $readmemh({dir, "len.hex"}, len_mem);
        if (len_mem[7] == 32'hFFFF_FFFF) begin
            fail({"cannot read ", dir, "len.hex"});
            $finish;
        end
        n_in     = int'(len_mem[0]);
        n_out    = int'(len_mem[1]);
        n_frames = int'(len_mem[2]);
        n_rows   = int'(len_mem[3]);
        n_events = int'(len_mem[4]);
        packed_form = len_mem[5] == 32'd1;
        n_limited = int'(len_mem[6]);
        if (n_in < 1 || n_in > MAX_IN || n_out < 1 || n_out > MAX_OUT || n_frames < 1
            || n_frames > MAX_FRAMES || n_rows < 1 || n_rows > 16 || n_events > MAX_EVENTS
            || len_mem[5] > 32'd1 || (packed_form && n_events > 0) || len_mem[6] > MAX_LIMITED) begin
            fail($sformatf("len.hex out of range: %0d %0d %0d %0d %0d %0d %0d",
                           n_in, n_out, n_frames, n_rows, n_events, len_mem[5], len_mem[6]));
            $finish;
        end

        // The last entry of each file starts as a marker that no valid entry
        // carries, so a short or missing file is caught.
        map_mem[1023] = {108{1'b1}};
        $readmemh({dir, "maps.hex"}, map_mem);
        weight_mem[n_frames-1] = {52{1'b1}};
        $readmemh({dir, "weights.hex"}, weight_mem, 0, n_frames - 1);
        in_mem[n_in-1] = {64{1'b1}};
        $readmemh({dir, "in.hex"}, in_mem, 0, n_in - 1);
        out_mem[n_out-1] = {64{1'b1}};
        $readmemh({dir, "out.hex"}, out_mem, 0, n_out - 1);
        if (n_events > 0) begin
            event_mem[n_events-1] = 32'hFFFF_FFFF;
            $readmemh({dir, "events.hex"}, event_mem, 0, n_events - 1);
        end
        if (n_limited > 0) begin
            limited_mem[n_limited-1] = {64{1'b1}};
            $readmemh({dir, "limited.hex"}, limited_mem, 0, n_limited - 1);
        end
        if (map_mem[1023] == {108{1'b1}} || weight_mem[n_frames-1] == {52{1'b1}}
            || in_mem[n_in-1] == {64{1'b1}} || out_mem[n_out-1] == {64{1'b1}}
            || (n_events > 0 && event_mem[n_events-1] == 32'hFFFF_FFFF)
            || (n_limited > 0 && limited_mem[n_limited-1] == {64{1'b1}})) begin
            fail({"a file in ", dir, " is missing or shorter than len.hex says"});
            $finish;
        end

        // Entry fields and the pixel counts that they describe
        for (int i = 0; i < n_in; i++) begin
            if (in_mem[i][39:38] != 0 || (packed_form ? in_count(i) < 1 : in_mem[i][63:40] != 0)) begin
                fail($sformatf("in.hex entry %0d is not valid: %h", i, in_mem[i]));
                $finish;
            end
            in_pixels += in_count(i);
        end
        for (int i = 0; i < n_out; i++) begin
            if (packed_form ? (out_count(i) < 1 || out_mem[i][39:32] > CHECK_CRC) : out_mem[i][63:32] != 0) begin
                fail($sformatf("out.hex entry %0d is not valid: %h", i, out_mem[i]));
                $finish;
            end
            out_pixels += out_count(i);
        end
        for (int i = 0; i < n_events; i++) begin
            int kind;
            kind = int'(event_mem[i][31:28]);
            if (kind < EV_CORE || kind > EV_DRAINED || int'(event_mem[i][27:0]) >= n_in
                || (i > 0 && event_mem[i][27:0] < event_mem[i-1][27:0])) begin
                fail($sformatf("events.hex entry %0d is not valid: %08h", i, event_mem[i]));
                $finish;
            end
        end

        // Runs of limited pixels, in order and inside the expected output
        for (int i = 0; i < n_limited; i++) begin
            if (limited_mem[i][31:0] < 1 || limited_mem[i][63:32] + limited_mem[i][31:0] > 64'(out_pixels)
                || (i > 0 && limited_mem[i][63:32] < limited_mem[i-1][63:32] + limited_mem[i-1][31:0])) begin
                fail($sformatf("limited.hex entry %0d is not valid: %h", i, limited_mem[i]));
                $finish;
            end
        end
    endtask

    // =======================================================================
    // Sticky status bookkeeping
    // =======================================================================

    // Times of the latest errors of each kind, and the last clear of each
    // bit as an interval from its request to its completion
    localparam int HISTORY = 64;

    real sticky_time  [0:STICKY_BITS-1][0:HISTORY-1];
    int  sticky_count [0:STICKY_BITS-1];
    real clear_from   [0:STICKY_BITS-1];
    real clear_to     [0:STICKY_BITS-1];
    bit  clear_by_write [0:STICKY_BITS-1];
    int  sticky_set_checks   [0:STICKY_BITS-1];
    int  sticky_clear_checks [0:STICKY_BITS-1];

    // Latest stage-6 time of an output pixel that was not compared, whose
    // limiting the bench does not know
    real limited_unknown = -NEVER;

    bit  in_frame_model   = 1'b0;
    real in_frame_changed = 0.0;
    real rst_fall_time    = 0.0;
    real rst_rise_time    = -1.0;

    function automatic void note_sticky_at(int bit_index, real t);
        sticky_time[bit_index][sticky_count[bit_index] % HISTORY] = t;
        sticky_count[bit_index]++;
    endfunction

    function automatic void note_sticky(int bit_index);
        note_sticky_at(bit_index, $realtime);
    endfunction

    function automatic void set_in_frame(bit value);
        if (value != in_frame_model) begin
            in_frame_model   = value;
            in_frame_changed = $realtime;
        end
    endfunction

    // Latest error of a kind that happened before a given time
    function automatic real last_sticky_before(int bit_index, real limit);
        for (int i = 1; i <= HISTORY && i <= sticky_count[bit_index]; i++) begin
            real t;
            t = sticky_time[bit_index][(sticky_count[bit_index] - i) % HISTORY];
            if (t < limit)
                return t;
        end
        return -NEVER;
    endfunction

    function automatic real last_sticky(int bit_index);
        return last_sticky_before(bit_index, NEVER);
    endfunction

    // STATUS as read with its data loaded at a pclk edge at time t
    function automatic void check_status(logic [31:0] value, real t);
        bit core_low;
        bit core_high;
        core_low  = rst_fall_time <= t - FLAG_RISE_NS && (rst_rise_time < rst_fall_time || rst_rise_time > t);
        core_high = rst_rise_time >= 0.0 && rst_rise_time <= t - FLAG_FALL_NS
                    && (rst_fall_time < rst_rise_time || rst_fall_time > t);

        if (value[31:6] != 0)
            fail($sformatf("STATUS reads %08h, bits 31:6 not zero", value));
        if (core_low && !value[0])
            fail($sformatf("STATUS reads %08h, CORE_RESET clear while rst_n is low", value));
        if (core_high && value[0])
            fail($sformatf("STATUS reads %08h, CORE_RESET set %0.1f ns after rst_n rose",
                           value, t - rst_rise_time));
        if (value[0] && value[5])
            fail($sformatf("STATUS reads %08h, LIMITED set while CORE_RESET is set", value));
        if (value[0]) begin
            if (value[4:1] != 0 && rst_fall_time <= t - SYNC_NS && rst_rise_time < rst_fall_time)
                fail($sformatf("STATUS reads %08h, other bits not zero %0.1f ns into the core reset",
                               value, t - rst_fall_time));
            return;
        end
        if (!core_high)
            return;

        if (t - in_frame_changed > SYNC_NS && in_frame_changed < t && value[1] != in_frame_model)
            fail($sformatf("STATUS reads %08h, IN_FRAME should be %0d", value, in_frame_model));

        for (int b = 0; b < STICKY_BITS; b++) begin
            real last_error;
            bit  must_set;
            bit  must_clear;
            last_error = last_sticky_before(b, t - SYNC_NS);
            must_set   = last_error > clear_to[b];
            must_clear = last_sticky(b) < clear_from[b] && clear_to[b] < t - SYNC_NS
                         && (b != LIMITED || limited_unknown < clear_from[b]);
            if (must_set) begin
                sticky_set_checks[b]++;
                if (!value[b+2])
                    fail($sformatf("STATUS reads %08h, %s should be set (error at %0.1f ns)",
                                   value, sticky_name(b), last_error));
            end
            if (must_clear) begin
                if (clear_by_write[b])
                    sticky_clear_checks[b]++;
                if (value[b+2])
                    fail($sformatf("STATUS reads %08h, %s should be clear", value, sticky_name(b)));
            end
        end
    endfunction

    function automatic string sticky_name(int bit_index);
        case (bit_index)
            DISCARD:     return "DISCARD";
            LINE_ERROR:  return "LINE_ERROR";
            EARLY_FRAME: return "EARLY_FRAME";
            default:     return "LIMITED";
        endcase
    endfunction

    // =======================================================================
    // Input stream model and output checker (clk falling edge)
    // =======================================================================

    typedef enum int {S_RESET, S_BETWEEN, S_WINDOW, S_FRAME} stream_state_t;

    stream_state_t stream_state   = S_RESET;
    logic          ready_expected = 1'b0;
    int            window_start   = 0;
    bit            window_early   = 1'b0;
    logic [39:0]   held_beat      = '0;
    int            column         = 0;
    int            line           = 0;
    int            frames_started = 0;
    int            frames_ended   = 0;
    int            stall_cycles   = 0;
    bit            core_armed     = 1'b0;
    int            path_cycle [$];
    logic [1:0]    path_tags  [$];
    logic [35:0]   path_pixel [$];

    // Source
    bit            stream_on       = 1'b0;
    int            traffic_mode    = 0;
    bit            beat_valid      = 1'b0;
    bit            beat_is_stream  = 1'b0;
    logic [39:0]   beat            = '0;
    bit            beat_taken      = 1'b0;
    int            next_in         = 0;
    int            in_repeat       = 0;
    int            gap_left        = 0;
    int            gap_cycles      = 0;
    bit            gap_chosen      = 1'b0;
    int            transfers       = 0;
    int            next_event      = 0;
    int            events_started  = 0;
    bit            source_hold     = 1'b0;
    int            core_resets_due = 0;
    bit            core_events     = 1'b0;
    bit            gaps_run        = 1'b0;
    bit            own_stream      = 1'b0;
    logic [39:0]   own_beats [$];

    // Output side
    bit            compare_armed   = 1'b0;
    bit            compare_on      = 1'b0;
    int            out_index       = 0;
    int            out_entry       = 0;
    int            out_repeat      = 0;
    int            out_frames      = 0;
    int            out_line        = 0;
    int            out_column      = 0;
    logic [31:0]   crc             = 32'hFFFF_FFFF;
    int            line_first      = -1;
    int            worst_line      = 0;
    int            worst_latency   = 0;
    int            outputs_seen    = 0;
    int            limited_entry   = 0;
    int            passes          = 1;

    // Core reset seen at the output, and the clk edge of the latest transfer
    int            clear_edge      = -1;
    int            output_clears   = 0;
    int            last_transfer   = -1;

    function automatic void start_window(bit early, int start);
        stream_state = S_WINDOW;
        window_early = early;
        window_start = start;
        frames_started++;
        set_in_frame(1'b1);
    endfunction

    function automatic void end_frame();
        stream_state = S_BETWEEN;
        set_in_frame(1'b0);
    endfunction

    // A pixel enters the pixel path at (column, line); returns tready for
    // the next cycle.
    function automatic logic accept_pixel(logic [39:0] pixel, int at_cycle);
        path_cycle.push_back(at_cycle);
        path_tags.push_back(pixel[37:36]);
        path_pixel.push_back(pixel[35:0]);
        if (pixel[36] != (column == LINE_PIXELS - 1)) begin
            note_sticky(LINE_ERROR);
            end_frame();
            return 1'b0;
        end
        if (pixel[36]) begin
            column = 0;
            line++;
            if (line == FRAME_LINES) begin
                frames_ended++;
                end_frame();
                return 1'b0;
            end
        end else begin
            column++;
        end
        return 1'b1;
    endfunction

    function automatic void model_step(bit valid, logic [39:0] pixel, bit ready, int at_cycle);
        bit   transfer;
        logic next_ready;
        int   window_cycle;
        transfer   = valid && ready;
        next_ready = 1'b0;
        case (stream_state)
            S_BETWEEN: begin
                if (ready) begin
                    if (transfer)
                        note_sticky(DISCARD);
                end else if (valid && !pixel[37]) begin
                    next_ready = 1'b1;
                end else if (valid) begin
                    start_window(1'b0, at_cycle);
                end
            end
            S_WINDOW: begin
                window_cycle = at_cycle - window_start;
                if (window_cycle >= WINDOW && !window_early) begin
                    if (transfer) begin
                        column       = 0;
                        line         = 0;
                        stream_state = S_FRAME;
                        next_ready   = accept_pixel(pixel, at_cycle);
                    end else begin
                        next_ready = 1'b1;
                    end
                end else if (window_cycle >= WINDOW) begin
                    column       = 0;
                    line         = 0;
                    stream_state = S_FRAME;
                    next_ready   = accept_pixel(held_beat, at_cycle);
                end else begin
                    next_ready = !window_early && window_cycle + 1 >= WINDOW;
                end
            end
            S_FRAME: begin
                next_ready = 1'b1;
                if (transfer && pixel[37]) begin
                    note_sticky(EARLY_FRAME);
                    held_beat = pixel;
                    start_window(1'b1, at_cycle + 1);
                    next_ready = 1'b0;
                end else if (transfer) begin
                    next_ready = accept_pixel(pixel, at_cycle);
                end
            end
            default: ;
        endcase
        ready_expected = next_ready;
    endfunction

    function automatic string state_text();
        case (stream_state)
            S_RESET:   return "core reset";
            S_BETWEEN: return "between frames";
            S_WINDOW:  return $sformatf("window cycle %0d%s", cycle - window_start,
                                        window_early ? " after an early tuser" : "");
            default:   return $sformatf("in frame at column %0d, line %0d", column, line);
        endcase
    endfunction

    function automatic logic [31:0] crc_word(logic [31:0] value, logic [31:0] word);
        for (int i = 0; i < 32; i++) begin
            value = value ^ {31'd0, word[i]};
            value = (value >> 1) ^ (value[0] ? 32'hEDB8_8320 : 32'd0);
        end
        return value;
    endfunction

    function automatic void check_output(logic [31:0] word);
        int   latency;
        logic [1:0] tags;
        logic [35:0] pixel;

        outputs_seen++;
        pixel = '0;
        if (path_cycle.size() == 0) begin
            fail($sformatf("output pixel %08h without an input pixel in the path", word));
        end else begin
            latency = cycle - path_cycle.pop_front();
            tags    = path_tags.pop_front();
            pixel   = path_pixel.pop_front();
            if (latency != LATENCY)
                fail($sformatf("output pixel %08h left %0d cycles after its transfer, expected %0d",
                               word, latency, LATENCY));
            if (word[31:30] != tags)
                fail($sformatf("output tags tuser %0d tlast %0d, the input pixel had %0d %0d",
                               word[31], word[30], tags[1], tags[0]));
            if (latency > worst_latency)
                worst_latency = latency;
        end

        // The bench's own pixels after the stream of the limited case are
        // not compared. Under that case's matrix a channel of LIMITED_INPUT
        // or more is over full scale.
        if (own_stream) begin
            if (int'(pixel[35:24]) >= LIMITED_INPUT || int'(pixel[23:12]) >= LIMITED_INPUT
                || int'(pixel[11:0]) >= LIMITED_INPUT)
                note_sticky_at(LIMITED, $realtime - real'(LIMITER_LEAD) * period_ns);
            return;
        end

        // With core resets in the run, comparison starts at the first frame
        // after the last of them; otherwise at the first output pixel.
        if (!compare_on && compare_armed && core_resets_due == 0 && (word[31] || !core_events))
            compare_on = 1'b1;
        if (!compare_on) begin
            limited_unknown = $realtime - real'(LIMITER_LEAD) * period_ns;
            return;
        end

        // LIMITED was set when this pixel left limiter stage 6
        while (limited_entry < n_limited
               && 64'(out_index % out_pixels) >= limited_mem[limited_entry][63:32] + limited_mem[limited_entry][31:0])
            limited_entry++;
        if (limited_entry < n_limited && 64'(out_index % out_pixels) >= limited_mem[limited_entry][63:32])
            note_sticky_at(LIMITED, $realtime - real'(LIMITER_LEAD) * period_ns);

        if (word[31]) begin
            out_frames++;
            out_line   = 0;
            out_column = 0;
        end
        if (out_entry >= n_out) begin
            fail($sformatf("extra output pixel %08h after the %0d expected", word, out_pixels));
        end else begin
            if (out_by_crc(out_entry))
                crc = crc_word(crc, word);
            else if (word !== out_mem[out_entry][31:0])
                fail($sformatf("output pixel %0d (line %0d, column %0d of the output): expected %08h, got %08h",
                               out_index, out_line, out_column, out_mem[out_entry][31:0], word));
            out_repeat++;
            if (out_repeat == out_count(out_entry)) begin
                if (out_by_crc(out_entry) && ~crc != out_mem[out_entry][31:0])
                    fail($sformatf("CRC of output pixels %0d to %0d (ending on line %0d of the output): expected %08h, got %08h",
                                   out_index + 1 - out_repeat, out_index, out_line, out_mem[out_entry][31:0], ~crc));
                crc        = 32'hFFFF_FFFF;
                out_repeat = 0;
                out_entry++;
            end
        end
        out_index++;

        if (line_first < 0)
            line_first = cycle;
        if (word[30]) begin
            if (cycle - line_first + 1 > worst_line)
                worst_line = cycle - line_first + 1;
            line_first = -1;
            out_line++;
            out_column = 0;
        end else begin
            out_column++;
        end
    endfunction

    always @(negedge clk) begin
        bit   in_reset;
        bit   stopping;
        bit   entering;
        bit   ready;
        bit   due;
        logic [31:0] word;

        in_reset = core_in_reset();
        stopping = core_stopping();
        entering = core_entering_reset();
        ready    = s_axis_tready;
        due      = path_cycle.size() > 0 && cycle - path_cycle[0] >= LATENCY;
        if (in_reset)
            core_armed = 1'b1;

        // The output register clears at the same edge as the input register,
        // so the first pixel missing from the output after rst_n falls marks
        // that edge. No pixel may transfer at it or later.
        if (rst_n) begin
            clear_edge = -1;
        end else if (core_armed && clear_edge < 0 && due && !m_axis_tvalid) begin
            clear_edge = cycle;
            output_clears++;
            if (core_low_edges < 4)
                fail($sformatf("output register cleared at clk edge %0d after rst_n fell, expected edge 4",
                               core_low_edges));
            if (last_transfer >= clear_edge)
                fail($sformatf("pixel transferred at clk edge %0d after rst_n fell, at which the core reset cleared the output register",
                               core_low_edges - cycle + last_transfer));
        end

        // Input side
        if (in_reset) begin
            if (stream_state != S_RESET) begin
                stream_state = S_RESET;
                path_cycle.delete();
                path_tags.delete();
                path_pixel.delete();
                set_in_frame(1'b0);
                for (int b = 0; b < STICKY_BITS; b++) begin
                    clear_from[b]     = $realtime - 5.0;
                    clear_to[b]       = NEVER;
                    clear_by_write[b] = 1'b0;
                end
            end
            if (ready)
                fail("s_axis_tready high while the core is in reset");
        end else if (core_armed) begin
            if (stream_state == S_RESET) begin
                stream_state   = S_BETWEEN;
                ready_expected = 1'b0;
                for (int b = 0; b < STICKY_BITS; b++)
                    clear_to[b] = $realtime;
            end
            if (stopping && ready)
                fail("s_axis_tready high after the third clk edge after rst_n fell");
            else if (!stopping && ready !== ready_expected)
                fail($sformatf("s_axis_tready is %0d, expected %0d (%s)", ready, ready_expected, state_text()));
        end

        // Output side
        word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (core_armed) begin
            if (m_axis_tvalid) begin
                if (in_reset)
                    fail("m_axis_tvalid high while the core is in reset");
                check_output(word);
            end else if (word != 0) begin
                fail($sformatf("m_axis_tdata, tuser, tlast are %08h while m_axis_tvalid is low", word));
            end
        end

        // Source
        source_step(ready);

        // Transfer and next tready
        if (!in_reset) begin
            beat_taken = beat_valid && ready;
            if (beat_taken) begin
                transfers++;
                last_transfer = cycle + 1;
            end
            model_step(beat_valid, beat, ready, cycle);
        end else begin
            beat_taken = 1'b0;
        end

        // Stall watchdog
        if (s_axis_tvalid && !ready && core_armed && !in_reset && !entering) begin
            stall_cycles++;
            if (stall_cycles > STALL_LIMIT) begin
                fail($sformatf("s_axis_tvalid high with s_axis_tready low for %0d cycles (%s)",
                               stall_cycles, state_text()));
                $finish;
            end
        end else begin
            stall_cycles = 0;
        end
    end

    // =======================================================================
    // Pixel source
    // =======================================================================

    function automatic int gap_before(int at_column, int at_line);
        int gap;
        int draw;
        gap  = 0;
        draw = random_below(100);
        case (at_line % 3)
            0: if (at_column % 8 == 0)
                   gap = 1;
            1: if (at_column % 8 == 3 || at_column % 8 == 4 || at_column % 128 == 127
                   || at_column == 0 || at_column == LINE_PIXELS - 1)
                   gap = 2;
            default: if (draw < 25)
                   gap = 1 + random_below(4);
        endcase
        if (at_column % 128 == 0 && at_line % 3 != 2)
            gap = gap + 1 + at_line % 2;
        if (draw >= 95)
            gap = gap + 1 + random_below(3);
        return gap;
    endfunction

    function automatic void source_step(bit ready);
        if (beat_taken) begin
            beat_valid = 1'b0;
            if (beat_is_stream) begin
                in_repeat++;
                if (in_repeat == in_count(next_in)) begin
                    next_in++;
                    in_repeat = 0;
                end
                gap_chosen = 1'b0;
            end
        end

        if (!beat_valid) begin
            if (own_beats.size() > 0) begin
                beat           = own_beats.pop_front();
                beat_valid     = 1'b1;
                beat_is_stream = 1'b0;
            end else if (traffic_mode != 0) begin
                if (random_below(8) != 0) begin
                    beat           = '0;
                    beat[35:0]     = {random32(), 4'(random32())};
                    beat[36]       = random_below(500) == 0;
                    beat[37]       = traffic_mode == 2;
                    beat_valid     = 1'b1;
                    beat_is_stream = 1'b0;
                    if (traffic_mode == 2)
                        traffic_mode = 1;
                end
            end else if (stream_on && next_in < n_in && !source_hold) begin
                if (next_event < n_events && int'(event_mem[next_event][27:0]) == next_in && in_repeat == 0) begin
                    events_started++;
                    next_event++;
                    if (event_mem[next_event-1][31:28] != 4'(EV_APB))
                        source_hold = 1'b1;
                end else begin
                    if (!gap_chosen) begin
                        gap_left   = (gaps_run && stream_state == S_FRAME) ? gap_before(column, line) : 0;
                        gap_chosen = 1'b1;
                    end
                    if (gap_left > 0) begin
                        gap_left--;
                        gap_cycles++;
                    end else begin
                        beat           = in_mem[next_in][39:0];
                        beat_valid     = 1'b1;
                        beat_is_stream = 1'b1;
                    end
                end
            end
        end

        s_axis_tvalid = beat_valid;
        if (beat_valid) begin
            s_axis_tdata = beat[35:0];
            s_axis_tuser = beat[37];
            s_axis_tlast = beat[36];
        end else begin
            s_axis_tdata = {4'(random32()), random32()};
            s_axis_tuser = random32() % 2 == 0;
            s_axis_tlast = random32() % 2 == 0;
        end
    endfunction

    // =======================================================================
    // APB master (pclk falling edge)
    // =======================================================================

    typedef enum int {A_IDLE, A_SETUP, A_ACCESS, A_LAST} apb_state_t;

    apb_state_t  apb_state     = A_IDLE;
    int          apb_queued    = 0;
    int          apb_started   = 0;
    int          apb_current   = 0;
    bit          apb_armed     = 1'b0;
    bit          apb_abort     = 1'b0;
    bit          apb_lock      = 1'b0;
    bit          apb_abandoned = 1'b0;
    bit          slot_write   [0:APB_SLOTS-1];
    logic [11:0] slot_addr    [0:APB_SLOTS-1];
    logic [31:0] slot_wdata   [0:APB_SLOTS-1];
    logic [31:0] slot_rdata   [0:APB_SLOTS-1];
    bit          slot_error   [0:APB_SLOTS-1];
    bit          slot_done    [0:APB_SLOTS-1];
    bit          slot_aborted [0:APB_SLOTS-1];
    int          slot_waits   [0:APB_SLOTS-1];
    real         slot_setup   [0:APB_SLOTS-1];
    real         slot_loaded  [0:APB_SLOTS-1];

    always @(negedge pclk) begin
        int  slot;
        bit  active;
        slot   = apb_current % APB_SLOTS;
        active = apb_state == A_SETUP || apb_state == A_ACCESS;
        if (apb_in_reset()) begin
            apb_armed     = 1'b1;
            apb_abandoned = 1'b0;
        end

        // Protocol checks, paused from an abandoned access until the slave
        // is in reset
        if (apb_armed && !apb_abandoned) begin
            if (apb_in_reset() && (apb_pready || apb_pslverr || apb_prdata != 0))
                fail("APB outputs not low while presetn holds the slave in reset");
            if (apb_pready && !active)
                fail("apb_pready high outside an access phase or for more than one cycle");
            if (apb_pslverr && !apb_pready)
                fail("apb_pslverr high without apb_pready");
            if (apb_prdata != 0 && !(apb_pready && active && !slot_write[slot]))
                fail($sformatf("apb_prdata is %08h outside a read completion", apb_prdata));
        end

        // Access phase
        if (active) begin
            if (apb_pready) begin
                slot_rdata[slot]  = apb_prdata;
                slot_error[slot]  = apb_pslverr;
                slot_loaded[slot] = $realtime - PCLK_NS / 2.0;
                slot_done[slot]   = 1'b1;
                apb_penable       = 1'b1;
                apb_state         = A_LAST;
                if (!slot_write[slot] && slot_addr[slot][11:2] == STATUS[11:2] && !apb_pslverr)
                    check_status(apb_prdata, slot_loaded[slot]);
            end else if (apb_abort) begin
                slot_aborted[slot] = 1'b1;
                slot_done[slot]    = 1'b1;
                apb_abandoned      = 1'b1;
                apb_state          = A_IDLE;
            end else begin
                slot_waits[slot]++;
                apb_penable = 1'b1;
                apb_state   = A_ACCESS;
                if (slot_waits[slot] > APB_HANG) begin
                    fail($sformatf("APB %s of %03h hung: no apb_pready in %0d cycles",
                                   slot_write[slot] ? "write" : "read", slot_addr[slot], APB_HANG));
                    $finish;
                end
            end
        end
        apb_abort = 1'b0;

        // Next access or idle bus, once the completion edge has passed
        if (!active && (apb_state == A_IDLE || apb_state == A_LAST)) begin
            if (apb_started < apb_queued) begin
                apb_current       = apb_started;
                apb_started++;
                slot              = apb_current % APB_SLOTS;
                apb_psel          = 1'b1;
                apb_penable       = 1'b0;
                apb_pwrite        = slot_write[slot];
                apb_paddr         = slot_addr[slot];
                apb_pwdata        = slot_wdata[slot];
                slot_setup[slot]  = $realtime + PCLK_NS / 2.0;
                apb_state         = A_SETUP;
            end else begin
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
                apb_pwrite  = random32() % 2 == 0;
                apb_paddr   = 12'(random32());
                apb_pwdata  = random32();
                apb_state   = A_IDLE;
            end
        end
    end

    task automatic apb_queue(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output int ticket);
        int slot;
        while (apb_queued - apb_started >= APB_SLOTS / 2)
            @(posedge pclk);
        ticket              = apb_queued;
        slot                = ticket % APB_SLOTS;
        slot_write[slot]    = write;
        slot_addr[slot]     = addr;
        slot_wdata[slot]    = data;
        slot_rdata[slot]    = '0;
        slot_error[slot]    = 1'b0;
        slot_done[slot]     = 1'b0;
        slot_aborted[slot]  = 1'b0;
        slot_waits[slot]    = 0;
        slot_setup[slot]    = NEVER;
        slot_loaded[slot]   = NEVER;
        apb_queued++;
    endtask

    task automatic apb_wait(input int ticket);
        while (!slot_done[ticket % APB_SLOTS])
            @(posedge pclk);
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
        int ticket;
        apb_queue(1'b1, addr, data, ticket);
        apb_wait(ticket);
        error = slot_error[ticket % APB_SLOTS];
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
        int ticket;
        apb_queue(1'b0, addr, '0, ticket);
        apb_wait(ticket);
        data  = slot_rdata[ticket % APB_SLOTS];
        error = slot_error[ticket % APB_SLOTS];
    endtask

    task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
        bit error;
        apb_write(addr, data, error);
        if (error)
            fail($sformatf("APB write of %08h to %03h ended with apb_pslverr", data, addr));
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] data;
        bit          error;
        apb_read(addr, data, error);
        if (error)
            fail($sformatf("APB read of %03h ended with apb_pslverr", addr));
        else if (data !== expected)
            fail($sformatf("APB read of %03h: expected %08h, got %08h", addr, expected, data));
    endtask

    // An access that needs no core ends OKAY without a wait state, also
    // while the core is in reset
    task automatic access_local(input bit write, input logic [11:0] addr, input logic [31:0] value);
        int ticket;
        int slot;
        apb_queue(write, addr, write ? value : '0, ticket);
        apb_wait(ticket);
        slot = ticket % APB_SLOTS;
        if (slot_error[slot] || slot_waits[slot] != 0)
            fail($sformatf("APB %s of %03h: apb_pslverr %0d after %0d waits, expected OKAY without a wait",
                           write ? "write" : "read", addr, slot_error[slot], slot_waits[slot]));
        else if (!write && slot_rdata[slot] !== value)
            fail($sformatf("APB read of %03h: expected %08h, got %08h", addr, value, slot_rdata[slot]));
    endtask

    task automatic lock_apb();
        while (apb_lock)
            @(posedge pclk);
        apb_lock = 1'b1;
    endtask

    task automatic unlock_apb();
        apb_lock = 1'b0;
    endtask

    // =======================================================================
    // Register sequences
    // =======================================================================

    task automatic status_clear(input logic [3:0] bits, output bit error);
        real start;
        start = $realtime;
        for (int b = 0; b < STICKY_BITS; b++)
            if (bits[b]) begin
                clear_from[b]     = start;
                clear_to[b]       = NEVER;
                clear_by_write[b] = 1'b1;
            end
        apb_write(STATUS, {26'd0, bits, 2'b11}, error);
        for (int b = 0; b < STICKY_BITS; b++)
            if (bits[b])
                clear_to[b] = $realtime;
    endtask

    task automatic read_status(output logic [31:0] value);
        bit error;
        apb_read(STATUS, value, error);
        if (error)
            fail("STATUS read ended with apb_pslverr");
    endtask

    // Polls STATUS until the core-reset flag has fallen
    task automatic wait_core_flag_clear();
        logic [31:0] value;
        for (int i = 0; i < 20; i++) begin
            read_status(value);
            if (!value[0])
                return;
        end
        fail("CORE_RESET still set 20 STATUS reads after rst_n rose");
    endtask

    task automatic stage_weights(input logic [51:0] weights);
        write_ok(WEIGHT0, {19'd0, weights[12:0]});
        write_ok(WEIGHT1, {19'd0, weights[25:13]});
        write_ok(WEIGHT2, {19'd0, weights[38:26]});
        write_ok(WEIGHT3, {19'd0, weights[51:39]});
    endtask

    task automatic commit_weights(input logic [51:0] weights);
        stage_weights(weights);
        write_ok(WEIGHT_COMMIT, 32'd1);
    endtask

    task automatic stage_map_word(input int grid, input int node, input logic [107:0] word);
        write_ok(MAP_ADDR, {22'd0, 2'(grid), 8'(node)});
        write_ok(MAP_DATA0, word[31:0]);
        write_ok(MAP_DATA1, word[63:32]);
        write_ok(MAP_DATA2, word[95:64]);
        write_ok(MAP_DATA3, {20'd0, word[107:96]});
    endtask

    task automatic write_map_word(input int grid, input int node, input logic [107:0] word);
        stage_map_word(grid, node, word);
        write_ok(MAP_COMMIT, 32'd1);
        read_expect(MAP_ADDR, {22'd0, 2'(grid), 8'(node + 1)});
    endtask

    // Map data is written node after node, relying on the node increment
    task automatic program_maps();
        int tickets [$];
        for (int grid = 0; grid < 4; grid++) begin
            write_ok(MAP_ADDR, {22'd0, 2'(grid), 8'd0});
            for (int node = 0; node < 16 * n_rows; node++) begin
                logic [107:0] word;
                int ticket;
                word = map_mem[grid * 256 + node];
                apb_queue(1'b1, MAP_DATA0, word[31:0], ticket);
                tickets.push_back(ticket);
                apb_queue(1'b1, MAP_DATA1, word[63:32], ticket);
                tickets.push_back(ticket);
                apb_queue(1'b1, MAP_DATA2, word[95:64], ticket);
                tickets.push_back(ticket);
                apb_queue(1'b1, MAP_DATA3, {20'd0, word[107:96]}, ticket);
                tickets.push_back(ticket);
                apb_queue(1'b1, MAP_COMMIT, 32'd1, ticket);
                tickets.push_back(ticket);
                while (tickets.size() > 0) begin
                    ticket = tickets.pop_front();
                    apb_wait(ticket);
                    if (slot_error[ticket % APB_SLOTS])
                        fail($sformatf("map programming of grid %0d node %0d: write to %03h ended with apb_pslverr",
                                       grid, node, slot_addr[ticket % APB_SLOTS]));
                end
            end
            read_expect(MAP_ADDR, {22'd0, 2'(grid), 8'(16 * n_rows)});
        end
    endtask

    // Grid with the largest weight in the last frame, so that its maps show
    // in the compared output. A core reset returns the committed weights
    // to 4096, 0, 0, 0 until the next commit.
    function automatic int heavy_grid();
        logic [51:0] weights;
        int          sets;
        int          best;
        weights = weight_mem[0];
        sets    = 1;
        for (int i = 0; i < n_events; i++) begin
            if (event_mem[i][31:28] == 4'(EV_CORE) || event_mem[i][31:28] == 4'(EV_BOTH)
                || event_mem[i][31:28] == 4'(EV_DRAINED))
                weights = 52'd4096;
            if (event_mem[i][31:28] == 4'(EV_WEIGHT) && sets < n_frames) begin
                weights = weight_mem[sets];
                sets++;
            end
        end
        if (n_events == 0)
            weights = weight_mem[n_frames - 1];
        best = 0;
        for (int grid = 1; grid < 4; grid++)
            if (weights[13*grid +: 13] > weights[13*best +: 13])
                best = grid;
        return best;
    endfunction

    // =======================================================================
    // Frame services: weight commits and BLEND_CYCLES
    // =======================================================================

    int  next_weight_set  = 1;
    bit  default_commits  = 1'b1;
    int  blend_worst      = 0;
    int  blend_reads      = 0;
    int  window_commits   = 0;

    function automatic bit blend_checked_run();
        return is_test("workload") || is_test("frames") || is_test("apb") || is_test("frame_end");
    endfunction

    task automatic check_blend_cycles();
        logic [31:0] value;
        bit          error;
        apb_read(BLEND_CYCLES, value, error);
        blend_reads++;
        if (error)
            fail("BLEND_CYCLES read ended with apb_pslverr");
        else if (value > BLEND_LIMIT || value < BLEND_FLOOR)
            fail($sformatf("BLEND_CYCLES is %0d, expected %0d to %0d", value, BLEND_FLOOR, BLEND_LIMIT));
        if (int'(value) > blend_worst)
            blend_worst = int'(value);
    endtask

    // Frames run: weights that differ from the frame's own set, and a wrong
    // word for a node of row 15, are staged for the next window.
    function automatic int row15_node(int frame);
        return 240 + frame % 16;
    endfunction

    task automatic stage_for_window(input logic [51:0] in_use, input int frame);
        stage_weights((in_use == 52'd4096) ? {13'd4096, 39'd0} : 52'd4096);
        stage_map_word(frame % 4, row15_node(frame), ~map_mem[(frame % 4) * 256 + row15_node(frame)]);
    endtask

    task automatic commit_next_set();
        if (next_weight_set < n_frames) begin
            commit_weights(weight_mem[next_weight_set]);
            next_weight_set++;
        end
    endtask

    // Once a frame's first pixel has left, the next frame's weights are
    // committed, so they are in place before its window.
    initial begin : frame_service
        int served;
        served = 0;
        forever begin
            wait (out_frames > served);
            served = out_frames;
            lock_apb();
            if (default_commits)
                commit_next_set();
            if (blend_checked_run())
                check_blend_cycles();
            if (is_test("frames") && default_commits)
                stage_for_window(weight_mem[next_weight_set - 1], served);
            unlock_apb();
        end
    end

    // Frames run: a weight commit and a map write to row 15 early in every
    // window. The commit lands after the latch, while row 0 is blended, so
    // it must not reach the frame that the window opens.
    initial begin : window_service
        int served;
        served = 0;
        forever begin
            wait (frames_started > served && stream_on);
            served = frames_started;
            if (is_test("frames") && default_commits) begin
                int map_ticket;
                int weight_ticket;
                int grid;
                int node;
                grid = out_frames % 4;
                node = row15_node(out_frames);
                lock_apb();
                apb_queue(1'b1, WEIGHT_COMMIT, 32'd1, weight_ticket);
                apb_queue(1'b1, MAP_COMMIT, 32'd1, map_ticket);
                apb_wait(weight_ticket);
                apb_wait(map_ticket);
                if (slot_error[map_ticket % APB_SLOTS] || slot_error[weight_ticket % APB_SLOTS])
                    fail("map write or weight commit in the window ended with apb_pslverr");
                if (cycle - window_start >= WINDOW)
                    fail("map write and weight commit did not finish inside the window");
                read_expect(MAP_ADDR, {22'd0, 2'(grid), 8'(node + 1)});
                window_commits++;
                unlock_apb();
            end
        end
    end

    // =======================================================================
    // Resets
    // =======================================================================

    real apb_fall_time = 0.0;
    int  outcome_okay  = 0;
    int  outcome_error = 0;
    int  outcome_lost  = 0;
    int  flag_errors   = 0;
    int  weight_trials = 0;

    task automatic drop_resets(input bit core, input bit apb);
        if (core) begin
            rst_n         = 1'b0;
            rst_fall_time = $realtime;
        end
        if (apb) begin
            presetn       = 1'b0;
            apb_fall_time = $realtime;
        end
    endtask

    // Both resets fall together and each is held for its minimum length
    task automatic raise_resets(input bit core, input bit apb);
        if (core && apb) begin
            #(APB_RESET_NS);
            presetn = 1'b1;
            #(CORE_RESET_NS - APB_RESET_NS);
            rst_n         = 1'b1;
            rst_rise_time = $realtime;
        end else if (core) begin
            #(CORE_RESET_NS);
            rst_n         = 1'b1;
            rst_rise_time = $realtime;
        end else begin
            #(APB_RESET_NS);
            presetn = 1'b1;
        end
    endtask

    task automatic pulse_resets(input bit core, input bit apb);
        drop_resets(core, apb);
        raise_resets(core, apb);
    endtask

    task automatic wait_setup_driven(input int ticket);
        while (slot_setup[ticket % APB_SLOTS] == NEVER && !slot_done[ticket % APB_SLOTS])
            #(0.1);
    endtask

    function automatic real first_edge_after(real rise);
        return PCLK_PHASE_NS + PCLK_NS / 2.0
               + PCLK_NS * $floor((rise - PCLK_PHASE_NS - PCLK_NS / 2.0) / PCLK_NS + 1.0);
    endfunction

    // Returns just before the pclk falling edge at which the master drives
    // a setup phase whose edge is the first one after a reset rises
    task automatic wait_first_cycle_after(input real rise);
        real first_edge;
        first_edge = first_edge_after(rise);
        if (first_edge - PCLK_NS / 2.0 - 0.2 > $realtime)
            #(first_edge - PCLK_NS / 2.0 - 0.2 - $realtime);
    endtask

    // After an APB reset every APB register is back at its reset value
    task automatic check_apb_reset_values();
        read_expect(WEIGHT0, 32'h0000_1000);
        read_expect(WEIGHT1, 32'd0);
        read_expect(WEIGHT2, 32'd0);
        read_expect(WEIGHT3, 32'd0);
        read_expect(MAP_ADDR, 32'd0);
        read_expect(MAP_DATA0, 32'd0);
        read_expect(MAP_DATA1, 32'd0);
        read_expect(MAP_DATA2, 32'd0);
        read_expect(MAP_DATA3, 32'd0);
    endtask

    // Core-bound reads back to back from the first pclk cycle after rst_n
    // rose. The core-reset flag stays high for two pclk edges after the
    // rise, so a read decoded at the first edge must fail at once and one
    // decoded from the third edge on must succeed.
    task automatic accesses_after_core_reset(input bit apb_too);
        int tickets [0:5];
        for (int i = 0; i < 6; i++)
            apb_queue(1'b0, BLEND_CYCLES, '0, tickets[i]);
        for (int i = 0; i < 6; i++) begin
            int  slot;
            real decoded;
            apb_wait(tickets[i]);
            slot    = tickets[i] % APB_SLOTS;
            decoded = slot_loaded[slot] - PCLK_NS * real'(slot_waits[slot]);
            if (slot_error[slot])
                flag_errors++;
            if (slot_error[slot] && !apb_too && slot_waits[slot] != 0)
                fail($sformatf("core-bound read after rst_n rose failed after %0d wait cycles, not at once",
                               slot_waits[slot]));
            if (slot_error[slot] && slot_loaded[slot] > rst_rise_time + 2.0 * PCLK_NS + 0.01)
                fail($sformatf("core-bound read decoded %0.2f ns after rst_n rose ended with apb_pslverr",
                               slot_loaded[slot] - rst_rise_time));
            if (!slot_error[slot] && !apb_too && decoded < rst_rise_time + PCLK_NS)
                fail($sformatf("core-bound read decoded %0.2f ns after rst_n rose succeeded while the core-reset flag was high",
                               decoded - rst_rise_time));
        end
    endtask

    // A map write or weight commit of staged values is in flight when one
    // or both resets fall, at a given offset from its setup edge. The sweep
    // stages a wrong map word and corrects it afterwards, so that a
    // withdrawn write that lands late shows in the output.
    task automatic reset_during_commit(input bit core, input bit apb, input real offset,
                                       input bit map_write, input int grid, input int node,
                                       input logic [107:0] word, input logic [51:0] weights,
                                       input bit expect_error);
        int  ticket;
        int  slot;
        real setup_edge;
        bit  error;
        bit  performed;

        // Commit of the staged word, then the reset fall
        @(posedge pclk);
        setup_edge = $realtime + PCLK_NS;
        apb_queue(1'b1, map_write ? MAP_COMMIT : WEIGHT_COMMIT, 32'd1, ticket);
        slot = ticket % APB_SLOTS;
        #(PCLK_NS + offset);
        drop_resets(core, apb);
        fork
            raise_resets(core, apb);
        join_none

        // The master is reset with the slave and abandons its access
        if (apb && !slot_done[slot])
            apb_abort = 1'b1;
        apb_wait(ticket);
        if (slot_setup[slot] > setup_edge + 0.01 || slot_setup[slot] < setup_edge - 0.01)
            fail($sformatf("bench: commit set up at %0.2f ns, planned %0.2f ns", slot_setup[slot], setup_edge));

        // Outcome
        performed = !slot_error[slot] && !slot_aborted[slot];
        if (!map_write)
            weight_trials++;
        if (slot_aborted[slot])
            outcome_lost++;
        else if (slot_error[slot])
            outcome_error++;
        else
            outcome_okay++;
        if (expect_error && performed)
            fail($sformatf("commit in flight when rst_n fell %0.2f ns from its setup edge ended OKAY", offset));
        // The flag is high from the second pclk edge after the fall, so an
        // OKAY is loaded at that edge at the latest
        if (core && !apb && performed && slot_loaded[slot] > rst_fall_time + 2.0 * PCLK_NS + 0.01)
            fail($sformatf("commit ended OKAY %0.2f ns after rst_n fell", slot_loaded[slot] - rst_fall_time));

        // First accesses after the reset, from its first pclk cycle
        if (core) begin
            wait_first_cycle_after(rst_fall_time + CORE_RESET_NS);
            accesses_after_core_reset(apb);
        end else begin
            wait_first_cycle_after(apb_fall_time + APB_RESET_NS);
            status_clear(4'b1111, error);
            if (error)
                fail("STATUS write in the first cycle after presetn ended with apb_pslverr");
        end
        while (!rst_n || !presetn)
            @(posedge pclk);

        // Registers after the reset
        if (apb)
            check_apb_reset_values();
        else if (map_write)
            read_expect(MAP_ADDR, {22'd0, 2'(grid), 8'(performed ? node + 1 : node)});
        if (core)
            wait_core_flag_clear();

        // Software repeats a commit that failed or was lost
        if (apb || !performed) begin
            if (apb && map_write)
                stage_map_word(grid, node, word);
            else if (apb)
                stage_weights(weights);
            apb_write(map_write ? MAP_COMMIT : WEIGHT_COMMIT, 32'd1, error);
            if (error)
                fail("repeated commit after the reset ended with apb_pslverr");
            if (map_write)
                read_expect(MAP_ADDR, {22'd0, 2'(grid), 8'(node + 1)});
        end
    endtask

    // =======================================================================
    // Stream events
    // =======================================================================

    int events_done = 0;

    initial begin : event_service
        forever begin
            int kind;
            int grid;
            int node;
            wait (events_started > events_done);
            kind = int'(event_mem[events_done][31:28]);
            grid = heavy_grid();
            node = random_below(16);
            lock_apb();
            case (kind)
                EV_CORE: begin
                    compare_on = 1'b0;
                    stage_map_word(grid, node, map_mem[grid * 256 + node]);
                    reset_during_commit(1'b1, 1'b0, -1.0 - real'(random_below(20)) * 0.1, 1'b1, grid, node,
                                        map_mem[grid * 256 + node], '0, 1'b1);
                    core_resets_due--;
                end
                EV_APB: begin
                    presetn_during_read();
                end
                EV_BOTH: begin
                    compare_on = 1'b0;
                    stage_map_word(grid, node, map_mem[grid * 256 + node]);
                    reset_during_commit(1'b1, 1'b1, real'(random_below(300)) * 0.1, 1'b1, grid, node,
                                        map_mem[grid * 256 + node], '0, 1'b0);
                    core_resets_due--;
                end
                EV_PAUSE: begin
                    limited_pause();
                end
                EV_DRAINED: begin
                    limited_core_reset();
                end
                default: begin
                    commit_next_set();
                    source_hold = 1'b0;
                end
            endcase
            unlock_apb();
            events_done++;
        end
    end

    // The source waits with entry k until the core reset has fallen, except
    // where a step holds it through the reset
    bit hold_through_reset = 1'b0;

    always @(negedge rst_n)
        if (!hold_through_reset)
            source_hold = 1'b0;

    // A core-bound read is in flight when presetn falls. The master holds
    // it through the reset, and the slave must serve it afterwards.
    task automatic presetn_during_read();
        int  ticket;
        int  slot;
        @(posedge pclk);
        apb_queue(1'b0, BLEND_CYCLES, '0, ticket);
        #(PCLK_NS - 4.0 + real'(random_below(100)) * 0.1);
        pulse_resets(1'b0, 1'b1);
        apb_wait(ticket);
        slot = ticket % APB_SLOTS;
        if (slot_error[slot])
            fail("BLEND_CYCLES read held through presetn ended with apb_pslverr");
        check_apb_reset_values();
    endtask

    // =======================================================================
    // Run: apb
    // =======================================================================

    localparam int RW_COUNT = 9;

    function automatic logic [11:0] rw_addr(int index);
        case (index)
            0: return WEIGHT0;
            1: return WEIGHT1;
            2: return WEIGHT2;
            3: return WEIGHT3;
            4: return MAP_ADDR;
            5: return MAP_DATA0;
            6: return MAP_DATA1;
            7: return MAP_DATA2;
            default: return MAP_DATA3;
        endcase
    endfunction

    function automatic logic [31:0] rw_mask(int index);
        case (index)
            0, 1, 2, 3: return 32'h0000_1FFF;
            4:          return 32'h0000_03FF;
            8:          return 32'h0000_0FFF;
            default:    return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] rw_reset(int index);
        return index == 0 ? 32'h0000_1000 : 32'd0;
    endfunction

    task automatic check_all_registers(input logic [31:0] values [0:RW_COUNT-1]);
        read_expect(ID, ID_VALUE);
        for (int i = 0; i < RW_COUNT; i++)
            read_expect(rw_addr(i), values[i]);
        read_expect(WEIGHT_COMMIT, 32'd0);
        read_expect(MAP_COMMIT, 32'd0);
    endtask

    // Every APB-side register read back to back; each must complete in
    // the cycle after its setup phase.
    task automatic zero_wait_reads(input logic [31:0] values [0:RW_COUNT-1]);
        int          tickets [0:15];
        logic [11:0] addrs   [0:15];
        logic [31:0] expect_value [0:15];
        int          count;
        count = 0;
        addrs[count] = ID;            expect_value[count] = ID_VALUE; count++;
        addrs[count] = STATUS;        expect_value[count] = 32'hFFFF_FFFF; count++;
        for (int i = 0; i < RW_COUNT; i++) begin
            addrs[count] = rw_addr(i);
            expect_value[count] = values[i];
            count++;
        end
        addrs[count] = WEIGHT_COMMIT; expect_value[count] = 32'd0; count++;
        addrs[count] = MAP_COMMIT;    expect_value[count] = 32'd0; count++;
        addrs[count] = 12'h00C;       expect_value[count] = 32'd0; count++;
        for (int i = 0; i < count; i++)
            apb_queue(1'b0, addrs[i], '0, tickets[i]);
        for (int i = 0; i < count; i++) begin
            int slot;
            apb_wait(tickets[i]);
            slot = tickets[i] % APB_SLOTS;
            if (slot_waits[slot] != 0)
                fail($sformatf("read of %03h took %0d wait cycles, expected none", addrs[i], slot_waits[slot]));
            if (i > 0 && slot_setup[slot] - slot_loaded[tickets[i-1] % APB_SLOTS] > 2.0 * PCLK_NS + 0.01)
                fail($sformatf("read of %03h did not follow the previous access back to back", addrs[i]));
            if (slot_error[slot] != (addrs[i] == 12'h00C))
                fail($sformatf("read of %03h: apb_pslverr is %0d", addrs[i], slot_error[slot]));
            if (expect_value[i] != 32'hFFFF_FFFF && slot_rdata[slot] !== expect_value[i])
                fail($sformatf("back-to-back read of %03h: expected %08h, got %08h",
                               addrs[i], expect_value[i], slot_rdata[slot]));
        end
    endtask

    task automatic run_register_checks();
        logic [31:0] values [0:RW_COUNT-1];
        logic [31:0] data;
        logic [31:0] pattern;
        bit          error;
        logic [11:0] unmapped [0:7];
        unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h048, 12'h410, 12'h830, 12'hFFC};

        // Reset values
        for (int i = 0; i < RW_COUNT; i++)
            values[i] = rw_reset(i);
        check_all_registers(values);
        read_status(data);
        if (data != 32'd0)
            fail($sformatf("STATUS after reset is %08h, expected 0", data));
        read_expect(BLEND_CYCLES, 32'd0);

        // Read-only and address bits 1:0
        access_local(1'b1, ID, 32'hFFFF_FFFF);
        access_local(1'b1, BLEND_CYCLES, 32'hFFFF_FFFF);
        read_expect(ID, ID_VALUE);
        read_expect(BLEND_CYCLES, 32'd0);
        read_expect(12'h003, ID_VALUE);
        read_expect(12'h011, 32'h0000_1000);

        // Unmapped addresses
        for (int i = 0; i < 8; i++) begin
            apb_write(unmapped[i], 32'hFFFF_FFFF, error);
            if (!error)
                fail($sformatf("write to unmapped %03h did not end with apb_pslverr", unmapped[i]));
            apb_read(unmapped[i], data, error);
            if (!error || data != 0)
                fail($sformatf("read of unmapped %03h: apb_pslverr %0d, data %08h", unmapped[i], error, data));
        end
        check_all_registers(values);

        // Read and write of every RW bit
        for (int p = 0; p < 4; p++) begin
            case (p)
                0:       pattern = 32'hFFFF_FFFF;
                1:       pattern = 32'hA5A5_A5A5;
                2:       pattern = 32'h5A5A_5A5A;
                default: pattern = 32'h0000_0000;
            endcase
            for (int i = 0; i < RW_COUNT; i++) begin
                write_ok(rw_addr(i) | 12'(p), pattern ^ 32'(i));
                values[i] = (pattern ^ 32'(i)) & rw_mask(i);
            end
            check_all_registers(values);
            zero_wait_reads(values);
        end

        // A map write followed at once by a read; node 255 wraps to 0
        stage_map_word(3, 255, map_mem[3 * 256 + 255]);
        begin
            int commit_ticket;
            int read_ticket;
            apb_queue(1'b1, MAP_COMMIT, 32'd1, commit_ticket);
            apb_queue(1'b0, MAP_ADDR, '0, read_ticket);
            apb_wait(read_ticket);
            if (slot_error[commit_ticket % APB_SLOTS])
                fail("MAP_COMMIT to grid 3 node 255 ended with apb_pslverr");
            if (slot_rdata[read_ticket % APB_SLOTS] !== 32'h0000_0300)
                fail($sformatf("MAP_ADDR read right after a commit to node 255 of grid 3 is %08h, expected 00000300",
                               slot_rdata[read_ticket % APB_SLOTS]));
        end
        read_expect(MAP_DATA0, map_mem[3 * 256 + 255][31:0]);
        read_expect(MAP_DATA3, {20'd0, map_mem[3 * 256 + 255][107:96]});

        // Core-bound accesses while the core is held in reset end at once
        @(posedge clk);
        #(0.3);
        drop_resets(1'b1, 1'b0);
        #(40.0);
        read_status(data);
        if (data != 32'd1)
            fail($sformatf("STATUS while rst_n is low is %08h, expected 00000001", data));
        write_ok(MAP_ADDR, 32'h0000_0105);
        for (int i = 0; i < 4; i++) begin
            int ticket;
            int slot;
            case (i)
                0: apb_queue(1'b1, MAP_COMMIT, 32'd1, ticket);
                1: apb_queue(1'b1, WEIGHT_COMMIT, 32'd1, ticket);
                2: apb_queue(1'b1, STATUS, 32'h1C, ticket);
                default: apb_queue(1'b0, BLEND_CYCLES, '0, ticket);
            endcase
            apb_wait(ticket);
            slot = ticket % APB_SLOTS;
            if (!slot_error[slot] || slot_waits[slot] != 0 || slot_rdata[slot] != 0)
                fail($sformatf("core-bound access to %03h in core reset: apb_pslverr %0d after %0d waits, data %08h",
                               slot_addr[slot], slot_error[slot], slot_waits[slot], slot_rdata[slot]));
        end
        read_expect(MAP_ADDR, 32'h0000_0105);

        // The other accesses of those addresses need no core
        access_local(1'b1, BLEND_CYCLES, 32'hFFFF_FFFF);
        access_local(1'b0, WEIGHT_COMMIT, 32'd0);
        access_local(1'b0, MAP_COMMIT, 32'd0);
        #(20.0);
        rst_n         = 1'b1;
        rst_rise_time = $realtime;
        wait_core_flag_clear();
        read_expect(BLEND_CYCLES, 32'd0);
        status_clear(4'b1111, error);
        if (error)
            fail("STATUS write after the core reset ended with apb_pslverr");
    endtask

    // Weights and a map word staged after the commit and never committed;
    // the frame must use the committed ones.
    logic [31:0] staged [0:RW_COUNT-1];

    task automatic stage_without_commit();
        for (int i = 0; i < RW_COUNT; i++)
            staged[i] = 32'(i * 1111 + 7) & rw_mask(i);
        staged[4] = {22'd0, 2'(heavy_grid()), 8'd3};
        for (int i = 0; i < RW_COUNT; i++)
            write_ok(rw_addr(i), staged[i]);
    endtask

    // During the frame: the staged values read back, zero-wait reads once
    // more and STATUS with IN_FRAME set. A later weight set, where the case
    // has one, replaces the staged weights.
    task automatic apb_during_stream();
        logic [31:0] value;
        logic [31:0] expected [0:RW_COUNT-1];
        expected = staged;
        if (default_commits && n_frames > 1)
            for (int i = 0; i < 4; i++)
                expected[i] = 32'hFFFF_FFFF;
        wait (blend_reads > 0);
        repeat (200)
            @(posedge pclk);
        lock_apb();
        zero_wait_reads(expected);
        read_status(value);
        if (value[1] != 1'b1)
            fail($sformatf("STATUS in the frame reads %08h, IN_FRAME clear", value));
        unlock_apb();
    endtask

    // =======================================================================
    // Run: resets_both
    // =======================================================================

    // Random traffic and APB state before each trial, then a reset of one
    // or both domains at a sweep of times through the handshake of a map
    // write or, in every fourth group, a weight commit. The sweep runs
    // twice with new random draws, and the weight-commit groups of the
    // second pass fall on other times.
    task automatic reset_trials();
        int sweep;
        sweep = 3 * 26;
        for (int trial = 0; trial < 2 * sweep; trial++) begin
            int  kind;
            int  grid;
            int  node;
            bit  map_write;
            real offset;
            logic [107:0] garbage;
            logic [51:0]  weights;

            kind      = trial % 3;
            offset    = -2.0 + real'((trial % sweep) / 3) * 1.3 + real'(random_below(10)) * 0.01;
            map_write = (trial / 3) % 4 != 2;
            grid      = heavy_grid();
            node      = random_below(16);
            garbage   = {random32(), random32(), random32(), random32()};
            weights   = {random32(), random32()};

            if (map_write)
                stage_map_word(grid, node, garbage);
            else
                stage_weights(weights);

            // Random start state. Before an APB reset alone, discards set
            // DISCARD and then stop, so that the STATUS write in the first
            // cycle after the reset must be seen to clear it. Every other
            // such trial opens a window first: the map write then waits
            // behind the blend reads, and the core is still busy with the
            // withdrawn write when the slave leaves reset.
            if (kind == 1) begin
                traffic_mode = 1;
                repeat (20)
                    @(posedge clk);
            end
            case (kind == 1 ? 2 * ((trial / 3) % 2) : random_below(3))
                0: traffic_mode = 0;
                1: traffic_mode = 1;
                default: begin
                    traffic_mode = 2;
                    for (int i = 0; i < 400 && stream_state != (kind == 1 ? S_WINDOW : S_FRAME); i++)
                        @(posedge clk);
                    if (kind != 1)
                        repeat (random_below(40))
                            @(posedge clk);
                end
            endcase
            for (int i = stream_state == S_WINDOW ? 0 : random_below(4); i > 0; i--) begin
                logic [31:0] data;
                bit          error;
                if (random_below(2) == 0)
                    apb_read(rw_addr(random_below(RW_COUNT)), data, error);
                else
                    apb_write(rw_addr(random_below(4)), random32(), error);
            end

            reset_during_commit(kind != 1, kind != 0, offset, map_write, grid, node, garbage, weights, 1'b0);
            if (map_write)
                write_map_word(grid, node, map_mem[grid * 256 + node]);
            begin
                logic [31:0] value;
                read_status(value);
            end
        end
        traffic_mode = 0;
        while (beat_valid && !beat_is_stream)
            @(posedge clk);
    endtask

    // =======================================================================
    // Run: reset_apb, extra APB resets
    // =======================================================================

    // presetn rises at four phases against pclk, with an access whose setup
    // edge lies from one cycle before to two cycles after the first edge
    // after the rise. Each must be served and none may hang.
    task automatic presetn_sweep();
        for (int i = 0; i < 8; i++) begin
            int  ticket;
            int  slot;
            real rise;
            real first_edge;
            real setup_edge;
            lock_apb();
            @(posedge pclk);
            #(0.2 + 1.2 * real'(i % 4));
            drop_resets(1'b0, 1'b1);
            fork
                raise_resets(1'b0, 1'b1);
            join_none
            rise       = $realtime + APB_RESET_NS;
            first_edge = PCLK_PHASE_NS + PCLK_NS / 2.0
                         + PCLK_NS * $floor((rise - PCLK_PHASE_NS - PCLK_NS / 2.0) / PCLK_NS + 1.0);
            setup_edge = first_edge + PCLK_NS * real'((i / 2) % 4 - 1);
            #(setup_edge - PCLK_NS / 2.0 - 0.1 - $realtime);
            apb_queue(i % 2 == 0, i % 2 == 0 ? MAP_ADDR : BLEND_CYCLES, 32'h0000_0207, ticket);
            apb_wait(ticket);
            slot = ticket % APB_SLOTS;
            if (slot_error[slot])
                fail($sformatf("access set up %0.2f ns after presetn rose ended with apb_pslverr",
                               setup_edge - rise));
            if (i % 2 == 0)
                read_expect(MAP_ADDR, 32'h0000_0207);
            read_expect(WEIGHT0, 32'h0000_1000);
            unlock_apb();
            repeat (20)
                @(posedge pclk);
        end
    endtask

    // presetn falls with a WEIGHT1 write set up on one of the first four
    // pclk edges after it, from a master that is not reset. An access set up
    // on the first or second edge completes at once, and the reset then
    // clears the register. A later one is held off and served with its data
    // at the fourth edge after presetn rises.
    task automatic presetn_fall_sweep();
        for (int i = 1; i <= 4; i++) begin
            int          ticket;
            int          slot;
            real         start;
            real         setup_edge;
            real         served;
            logic [31:0] value;

            value = 32'h0000_0100 + 32'(i);
            @(posedge pclk);
            start      = $realtime;
            setup_edge = start + PCLK_NS * real'(i);
            if (i == 1)
                apb_queue(1'b1, WEIGHT1, value, ticket);
            #(1.0);
            drop_resets(1'b0, 1'b1);
            fork
                raise_resets(1'b0, 1'b1);
            join_none
            if (i > 1) begin
                #(setup_edge - PCLK_NS + 0.1 - $realtime);
                apb_queue(1'b1, WEIGHT1, value, ticket);
            end
            apb_wait(ticket);
            slot = ticket % APB_SLOTS;
            if (slot_setup[slot] > setup_edge + 0.01 || slot_setup[slot] < setup_edge - 0.01)
                fail($sformatf("bench: WEIGHT1 write set up at %0.2f ns, planned %0.2f ns", slot_setup[slot], setup_edge));

            served = i <= 2 ? setup_edge : first_edge_after(apb_fall_time + APB_RESET_NS) + 3.0 * PCLK_NS;
            if (slot_error[slot])
                fail($sformatf("WEIGHT1 write set up on pclk edge %0d after presetn fell ended with apb_pslverr", i));
            if (slot_loaded[slot] > served + 0.01 || slot_loaded[slot] < served - 0.01)
                fail($sformatf("WEIGHT1 write set up on pclk edge %0d after presetn fell completed at %0.2f ns, expected %0.2f ns",
                               i, slot_loaded[slot], served));
            while (!presetn)
                @(posedge pclk);
            read_expect(WEIGHT1, i <= 2 ? 32'd0 : value);
            read_expect(WEIGHT0, 32'h0000_1000);
        end
        write_ok(WEIGHT1, 32'd0);
    endtask

    // A commit that the master holds through presetn, as a master that is
    // not reset with the slave does. presetn falls either in its first
    // access cycle, after the core has taken the request, or two cycles
    // ahead of its setup phase, which then lies inside the reset. Either
    // way the slave ends it with apb_pslverr at the fourth edge after
    // presetn rises and raises no request for it.
    task automatic held_commit(input bit map_write, input bit setup_in_reset);
        int    ticket;
        int    slot;
        real   setup_edge;
        real   served;
        string name;
        string when;

        name = map_write ? "MAP_COMMIT" : "WEIGHT_COMMIT";
        when = "before the fall";
        if (setup_in_reset)
            when = "in the reset";
        @(posedge pclk);
        if (setup_in_reset) begin
            setup_edge = $realtime + 3.0 * PCLK_NS;
            #(1.0);
            drop_resets(1'b0, 1'b1);
            fork
                raise_resets(1'b0, 1'b1);
            join_none
            repeat (2)
                @(posedge pclk);
            apb_queue(1'b1, map_write ? MAP_COMMIT : WEIGHT_COMMIT, 32'd1, ticket);
        end else begin
            setup_edge = $realtime + PCLK_NS;
            apb_queue(1'b1, map_write ? MAP_COMMIT : WEIGHT_COMMIT, 32'd1, ticket);
            #(PCLK_NS + 1.2);
            drop_resets(1'b0, 1'b1);
            fork
                raise_resets(1'b0, 1'b1);
            join_none
        end
        apb_wait(ticket);
        slot = ticket % APB_SLOTS;
        if (slot_setup[slot] > setup_edge + 0.01 || slot_setup[slot] < setup_edge - 0.01)
            fail($sformatf("bench: %s set up at %0.2f ns, planned %0.2f ns", name, slot_setup[slot], setup_edge));

        served = first_edge_after(apb_fall_time + APB_RESET_NS) + 3.0 * PCLK_NS;
        if (!slot_error[slot])
            fail($sformatf("%s held through presetn, set up %s, ended OKAY", name, when));
        if (slot_loaded[slot] > served + 0.01 || slot_loaded[slot] < served - 0.01)
            fail($sformatf("%s held through presetn completed at %0.2f ns, expected %0.2f ns",
                           name, slot_loaded[slot], served));
        while (!presetn)
            @(posedge pclk);
        check_apb_reset_values();
    endtask

    // Held commits before the stream. The frame then shows every map word
    // and weight that the core wrote: a word that the core had taken lands,
    // a repeat by software lands, a commit set up in the reset does nothing,
    // and no commit of the reset values follows any of them.
    task automatic held_commit_trials();
        int          grid;
        logic [51:0] other;

        grid  = heavy_grid();
        other = (weight_mem[0] == {4{13'd1024}}) ? 52'd4096 : {4{13'd1024}};

        // Map word taken by the core, over a wrong one
        write_map_word(grid, 3, ~map_mem[grid * 256 + 3]);
        stage_map_word(grid, 3, map_mem[grid * 256 + 3]);
        held_commit(1'b1, 1'b0);

        // Wrong word taken by the core, then software's repeat
        stage_map_word(grid, 9, ~map_mem[grid * 256 + 9]);
        held_commit(1'b1, 1'b0);
        write_map_word(grid, 9, map_mem[grid * 256 + 9]);

        // Wrong word set up in the reset
        stage_map_word(grid, 12, ~map_mem[grid * 256 + 12]);
        held_commit(1'b1, 1'b1);

        // The same three for the weights. The set taken by the core comes
        // last, so that the frame runs on it.
        stage_weights(other);
        held_commit(1'b0, 1'b0);
        commit_weights(weight_mem[0]);

        stage_weights(other);
        held_commit(1'b0, 1'b1);

        commit_weights(other);
        stage_weights(weight_mem[0]);
        held_commit(1'b0, 1'b0);
    endtask

    // =======================================================================
    // Run: stream_errors
    // =======================================================================

    // STATUS is read while the stream runs, and the sticky bits seen set are
    // cleared by a write that carries 0 for the others.
    task automatic status_poller();
        while (stream_on && (next_in < n_in || beat_valid)) begin
            logic [31:0] value;
            bit          error;
            lock_apb();
            read_status(value);
            if (value[5:2] != 0)
                status_clear(value[5:2], error);
            unlock_apb();
            repeat (10 + random_below(30))
                @(posedge pclk);
        end
    endtask

    // =======================================================================
    // Run: limited
    // =======================================================================

    // The case holds the input at kind 5 events. The first two follow a
    // frame without a limited pixel and one with a single limited pixel,
    // the next ones come before each sweep trial and after the last, and
    // the final one follows the frame ahead of the presetn step. The kind 6
    // event is the core reset.
    int  pauses         = 0;
    int  pauses_done    = 0;
    int  sweep_trials   = 0;
    int  trials_done    = 0;
    int  drained_resets = 0;
    int  presetn_steps  = 0;
    real trial_setup    [0:MAX_TRIALS-1];
    real trial_set      [0:MAX_TRIALS-1];
    bit  trial_limited  [0:MAX_TRIALS-1];

    // The first trial sets both bits this many cycles ahead of the setup
    // edge of the STATUS write, and each later trial one cycle later.
    localparam int SWEEP_AHEAD = 3;

    task automatic wait_drained();
        while (path_cycle.size() != 0 || beat_valid)
            @(posedge clk);
        #(SYNC_NS + PCLK_NS);
    endtask

    task automatic expect_limited(input bit expected, input string when);
        logic [31:0] value;
        read_status(value);
        if (value[5] !== expected)
            fail($sformatf("STATUS reads %08h %s, LIMITED should be %0d", value, when, expected));
    endtask

    // A STATUS write that clears a set of sticky bits, with its setup phase
    // on a given pclk edge
    task automatic status_clear_at(input logic [3:0] bits, input real setup_edge, output bit error);
        int ticket;
        int slot;
        while ($realtime < setup_edge - PCLK_NS - 0.01)
            @(posedge pclk);
        for (int b = 0; b < STICKY_BITS; b++)
            if (bits[b]) begin
                clear_from[b]     = $realtime;
                clear_to[b]       = NEVER;
                clear_by_write[b] = 1'b1;
            end
        apb_queue(1'b1, STATUS, {26'd0, bits, 2'b11}, ticket);
        apb_wait(ticket);
        slot  = ticket % APB_SLOTS;
        error = slot_error[slot];
        for (int b = 0; b < STICKY_BITS; b++)
            if (bits[b])
                clear_to[b] = $realtime;
        if (slot_setup[slot] > setup_edge + 0.01 || slot_setup[slot] < setup_edge - 0.01)
            fail($sformatf("bench: STATUS write set up at %0.2f ns, planned %0.2f ns", slot_setup[slot], setup_edge));
    endtask

    // A trial frame runs from the held tuser pixel to a line error on
    // column last, followed by one discarded pixel. The discard sets DISCARD
    // at the edge WINDOW + last + 2 cycles after the cycle in which the
    // tuser pixel is presented, and the case puts a limited pixel four
    // columns ahead of the line error, so that LIMITED is set at that edge.
    task automatic start_trial(input int trial);
        logic [31:0] value;
        int  last;
        int  lead;
        real setup_edge;
        real present;
        bit  error;

        last = 0;
        while (next_in + last < n_in && !in_mem[next_in + last][36])
            last++;

        status_clear(4'b1111, error);
        if (error)
            fail("STATUS write ahead of a sweep trial ended with apb_pslverr");
        #(SYNC_NS);
        read_status(value);
        if (value[5:2] != 0)
            fail($sformatf("STATUS reads %08h ahead of sweep trial %0d, sticky bits not clear", value, trial));

        // Release at a clk falling edge, then the write on a pclk edge
        @(posedge pclk);
        lead       = WINDOW + last + 2 + 40;
        setup_edge = $realtime + PCLK_NS * $ceil(real'(lead) * period_ns / PCLK_NS);
        present    = setup_edge + real'(trial - SWEEP_AHEAD) * period_ns
                     - real'(WINDOW + last + 2) * period_ns - period_ns / 2.0;
        present    = period_ns * $floor(present / period_ns);
        trial_setup[trial] = setup_edge;
        trial_set[trial]   = present + real'(WINDOW + last + 2) * period_ns + period_ns / 2.0;
        #(present - 0.1 - $realtime);
        source_hold = 1'b0;
        status_clear_at(4'b1001, setup_edge, error);
        if (error)
            fail($sformatf("STATUS write of sweep trial %0d ended with apb_pslverr", trial));
    endtask

    // LIMITED and DISCARD follow one rule, so they read alike whether their
    // set came before, with or after the clear
    task automatic finish_trial(input int trial);
        logic [31:0] value;
        real limited_at;
        real discard_at;
        read_status(value);
        trial_limited[trial] = value[5];
        limited_at = last_sticky(LIMITED);
        discard_at = last_sticky(DISCARD);
        if (limited_at < discard_at - 0.01 || limited_at > discard_at + 0.01
            || discard_at < trial_set[trial] - period_ns || discard_at > trial_set[trial])
            fail($sformatf("bench: sweep trial %0d set LIMITED at %0.2f ns and DISCARD at %0.2f ns, planned %0.2f ns",
                           trial, limited_at, discard_at, trial_set[trial]));
        if (value[5] != value[2])
            fail($sformatf("STATUS reads %08h after sweep trial %0d, set %0.2f ns from the write's setup edge: LIMITED %0d, DISCARD %0d",
                           value, trial, trial_set[trial] - trial_setup[trial], value[5], value[2]));
        trials_done++;
    endtask

    // The sweep must run from a set ahead of the write, which the write
    // clears, to a set after it, which stays, with one change between.
    function automatic void check_sweep();
        int changes;
        int first_kept;
        changes    = 0;
        first_kept = -1;
        for (int i = 1; i < sweep_trials; i++)
            if (trial_limited[i] != trial_limited[i-1])
                changes++;
        for (int i = sweep_trials - 1; i >= 0; i--)
            if (trial_limited[i])
                first_kept = i;
        if (trials_done != sweep_trials || trial_limited[0] || !trial_limited[sweep_trials-1] || changes != 1)
            fail($sformatf("sweep of %0d trials (%0d done): LIMITED cleared in the first %0d, changes %0d, kept in the last %0d",
                           sweep_trials, trials_done, !trial_limited[0], changes, trial_limited[sweep_trials-1]));
        else
            $display("BENCH limited: sweep of %0d trials, sets %0.2f to %0.2f ns from the write's setup edge; LIMITED and DISCARD kept from %0.2f ns (trial %0d)",
                     sweep_trials, trial_set[0] - trial_setup[0],
                     trial_set[sweep_trials-1] - trial_setup[sweep_trials-1],
                     trial_set[first_kept] - trial_setup[first_kept], first_kept);
    endfunction

    // A STATUS write that follows a BLEND_CYCLES read at once starts while
    // the core's busy level is still high, and raises its request later
    // from the staged clear bits.
    task automatic clear_behind_read(input logic [3:0] bits);
        int tickets [0:1];
        for (int b = 0; b < STICKY_BITS; b++)
            if (bits[b]) begin
                clear_from[b]     = $realtime;
                clear_to[b]       = NEVER;
                clear_by_write[b] = 1'b1;
            end
        apb_queue(1'b0, BLEND_CYCLES, '0, tickets[0]);
        apb_queue(1'b1, STATUS, {26'd0, bits, 2'b11}, tickets[1]);
        apb_wait(tickets[1]);
        for (int b = 0; b < STICKY_BITS; b++)
            if (bits[b])
                clear_to[b] = $realtime;
        if (slot_error[tickets[0] % APB_SLOTS] || slot_error[tickets[1] % APB_SLOTS])
            fail("BLEND_CYCLES read or STATUS write after it ended with apb_pslverr");
    endtask

    task automatic limited_pause();
        bit error;
        wait_drained();
        if (pauses_done == 0) begin
            expect_limited(1'b0, "after a frame without a limited pixel");
        end else if (pauses_done == 1) begin
            expect_limited(1'b1, "after a frame with one limited pixel");
            status_clear(4'b0111, error);
            #(SYNC_NS);
            expect_limited(1'b1, "after a write of 0 to it");
            clear_behind_read(4'b0111);
            #(SYNC_NS);
            expect_limited(1'b1, "after a write of 0 to it behind a BLEND_CYCLES read");
            clear_behind_read(4'b1000);
            #(SYNC_NS);
            expect_limited(1'b0, "after a write of 1 to it behind a BLEND_CYCLES read");
        end else if (pauses_done <= sweep_trials + 1) begin
            finish_trial(pauses_done - 2);
            if (pauses_done == sweep_trials + 1)
                check_sweep();
        end else begin
            presetn_step();
        end
        if (pauses_done >= 1 && pauses_done <= sweep_trials)
            start_trial(pauses_done - 1);
        else
            source_hold = 1'b0;
        pauses_done++;
    endtask

    // rst_n alone in mid-frame, after the output has drained. STATUS reads
    // 1 while the core-reset flag is high, also in the first cycle after
    // the reset, and LIMITED is clear once the flag has fallen.
    task automatic limited_core_reset();
        logic [31:0] value;
        int  tickets [0:1];
        int  slot;
        real decoded;
        real first_edge;

        wait_drained();
        read_status(value);
        if (!value[5] || !value[1])
            fail($sformatf("STATUS reads %08h ahead of the core reset, expected LIMITED and IN_FRAME set", value));

        // rst_n falls 1 ns ahead of a pclk edge, so the flag is high from
        // the second edge while the cleared sticky bits reach the slave only
        // at the third. A read loaded at the third edge must still show
        // LIMITED as 0.
        hold_through_reset = 1'b1;
        @(posedge pclk);
        first_edge = $realtime + PCLK_NS;
        #(PCLK_NS - 1.0);
        drop_resets(1'b1, 1'b0);
        while ($realtime < first_edge + PCLK_NS - 0.01)
            @(posedge pclk);
        apb_queue(1'b0, STATUS, '0, tickets[0]);
        apb_wait(tickets[0]);
        slot = tickets[0] % APB_SLOTS;
        if (slot_setup[slot] > first_edge + 2.0 * PCLK_NS + 0.01 || slot_setup[slot] < first_edge + 2.0 * PCLK_NS - 0.01)
            fail($sformatf("bench: STATUS read set up at %0.2f ns, planned %0.2f ns",
                           slot_setup[slot], first_edge + 2.0 * PCLK_NS));
        if (slot_error[slot] || slot_rdata[slot] !== 32'd1)
            fail($sformatf("STATUS read loaded at the third pclk edge after rst_n fell: apb_pslverr %0d, data %08h, expected 00000001",
                           slot_error[slot], slot_rdata[slot]));
        read_status(value);
        if (value !== 32'd1)
            fail($sformatf("STATUS reads %08h in the core reset, expected 00000001", value));
        if ($realtime < rst_fall_time + CORE_RESET_NS)
            #(rst_fall_time + CORE_RESET_NS - $realtime);
        rst_n         = 1'b1;
        rst_rise_time = $realtime;

        // A read and a clear of LIMITED from the first pclk cycle after it
        wait_first_cycle_after(rst_rise_time);
        clear_from[LIMITED]     = $realtime;
        clear_to[LIMITED]       = NEVER;
        clear_by_write[LIMITED] = 1'b1;
        apb_queue(1'b0, STATUS, '0, tickets[0]);
        apb_queue(1'b1, STATUS, 32'h0000_0023, tickets[1]);
        apb_wait(tickets[1]);
        clear_to[LIMITED] = $realtime;
        slot = tickets[0] % APB_SLOTS;
        if (slot_error[slot] || slot_waits[slot] != 0 || slot_rdata[slot] !== 32'd1)
            fail($sformatf("STATUS read in the first cycle after rst_n rose: apb_pslverr %0d after %0d waits, data %08h, expected 00000001",
                           slot_error[slot], slot_waits[slot], slot_rdata[slot]));
        slot    = tickets[1] % APB_SLOTS;
        decoded = slot_loaded[slot] - PCLK_NS * real'(slot_waits[slot]);
        if (slot_error[slot] && slot_loaded[slot] > rst_rise_time + 2.0 * PCLK_NS + 0.01)
            fail($sformatf("STATUS write decoded %0.2f ns after rst_n rose ended with apb_pslverr",
                           decoded - rst_rise_time));
        if (!slot_error[slot] && decoded < rst_rise_time + PCLK_NS)
            fail($sformatf("STATUS write decoded %0.2f ns after rst_n rose ended OKAY while the core-reset flag was high",
                           decoded - rst_rise_time));

        wait_core_flag_clear();
        #(SYNC_NS);
        expect_limited(1'b0, "after the core reset");
        hold_through_reset = 1'b0;
        source_hold        = 1'b0;
        drained_resets++;
    endtask

    // presetn alone with LIMITED set: a read in the first cycle after the
    // reset is held off and served, LIMITED is kept and ID reads back.
    task automatic presetn_step();
        int tickets [0:1];
        int slot;
        bit error;

        expect_limited(1'b1, "ahead of presetn");
        @(posedge pclk);
        #(0.2);
        drop_resets(1'b0, 1'b1);
        fork
            raise_resets(1'b0, 1'b1);
        join_none
        wait_first_cycle_after(apb_fall_time + APB_RESET_NS);
        apb_queue(1'b0, STATUS, '0, tickets[0]);
        apb_queue(1'b0, ID, '0, tickets[1]);
        apb_wait(tickets[1]);
        slot = tickets[0] % APB_SLOTS;
        if (slot_error[slot] || slot_rdata[slot][5] !== 1'b1)
            fail($sformatf("STATUS read in the first cycle after presetn rose: apb_pslverr %0d, data %08h, LIMITED should be 1",
                           slot_error[slot], slot_rdata[slot]));
        slot = tickets[1] % APB_SLOTS;
        if (slot_error[slot] || slot_rdata[slot] !== ID_VALUE)
            fail($sformatf("ID read after presetn: apb_pslverr %0d, data %08h, expected %08h",
                           slot_error[slot], slot_rdata[slot], ID_VALUE));
        check_apb_reset_values();

        status_clear(4'b1000, error);
        if (error)
            fail("STATUS write after presetn ended with apb_pslverr");
        #(SYNC_NS);
        expect_limited(1'b0, "after a write of 1 to it after presetn");
        presetn_steps++;
    endtask

    // =======================================================================
    // Run: limited, own pixels after the stream
    // =======================================================================

    // Once the case's stream has drained, the bench sends pixels of its own
    // under the same maps. Pixel (0, 0) of a frame at full scale sets
    // LIMITED, and the other three sticky bits are set by a discard, an
    // early tuser and a line error.
    localparam logic [11:0] PLAIN_LEVEL = 12'd1000;
    localparam logic [11:0] HIGH_LEVEL  = 12'd4095;

    function automatic logic [39:0] own_pixel(bit tuser, bit tlast, logic [11:0] level);
        return {2'b00, tuser, tlast, level, level, level};
    endfunction

    task automatic send_own(input logic [39:0] pixel);
        own_beats.push_back(pixel);
        while (own_beats.size() != 0 || beat_valid)
            @(posedge clk);
    endtask

    // A window is left to open its frame, and a frame is ended by a line
    // error
    task automatic own_between();
        while (own_beats.size() != 0 || beat_valid || stream_state == S_WINDOW || stream_state == S_RESET)
            @(posedge clk);
        if (stream_state == S_FRAME)
            send_own(own_pixel(1'b0, 1'b1, PLAIN_LEVEL));
    endtask

    task automatic own_set_sticky();
        own_between();
        send_own(own_pixel(1'b0, 1'b0, PLAIN_LEVEL));
        send_own(own_pixel(1'b1, 1'b0, HIGH_LEVEL));
        send_own(own_pixel(1'b1, 1'b0, PLAIN_LEVEL));
        send_own(own_pixel(1'b0, 1'b1, PLAIN_LEVEL));
        wait_drained();
    endtask

    task automatic expect_sticky(input logic [3:0] expected, input string when);
        logic [31:0] value;
        read_status(value);
        if (value[5:2] !== expected)
            fail($sformatf("STATUS reads %08h %s, bits 5 to 2 should be %b", value, when, expected));
    endtask

    // A W1C of LIMITED alone keeps bits 4 to 2, and one of bits 4 to 2
    // keeps LIMITED, written alone and right behind a BLEND_CYCLES read
    task automatic sticky_independence();
        bit error;
        for (int i = 0; i < 4; i++) begin
            logic [3:0] bits;
            string      when;
            bits = (i % 2 == 0) ? 4'b1000 : 4'b0111;
            when = $sformatf("after a write of %b to bits 5 to 2", bits);
            own_set_sticky();
            expect_sticky(4'b1111, "with every sticky bit set");
            if (i < 2) begin
                status_clear(bits, error);
                if (error)
                    fail($sformatf("STATUS write of %b to bits 5 to 2 ended with apb_pslverr", bits));
            end else begin
                clear_behind_read(bits);
                when = {when, " behind a BLEND_CYCLES read"};
            end
            #(SYNC_NS);
            expect_sticky(~bits, when);
        end
    endtask

    // Reset sweep. With every sticky bit set, a STATUS write clears them
    // all, and rst_n, presetn or both fall at their minimum lengths at a
    // time from 1.8 ns before its setup edge to 59.5 ns after it, one trial
    // in each clk cycle for each kind. Each trial draws its start state:
    // the input between frames, in a window or in a frame, a few APB
    // register accesses, and the write alone or right behind a
    // BLEND_CYCLES read, which makes it raise its request later from the
    // staged clear bits.
    localparam int RESET_STEPS = 62;

    int reset_outcomes [0:2][0:2];
    int withdrawn_cleared   = 0;
    int staged_cleared      = 0;
    int staged_kept         = 0;
    int flag_reads_checked  = 0;
    int first_reads_checked = 0;

    function automatic string reset_kind_name(int kind);
        case (kind)
            0:       return "rst_n";
            1:       return "presetn";
            default: return "both resets";
        endcase
    endfunction

    task automatic sticky_reset_trial(input int kind, input real offset);
        bit          core;
        bit          apb;
        bit          behind;
        bit          definite;
        bit          error;
        int          start;
        int          tickets [0:1];
        int          slot;
        int          outcome;
        real         setup_edge;
        real         rise;
        logic [31:0] value;
        logic [31:0] settled;
        string       trial;
        string       ending;

        core   = kind != 1;
        apb    = kind != 0;
        behind = random_below(3) == 0;
        start  = random_below(3);
        trial  = $sformatf("%s %0.2f ns from the setup edge of a STATUS write", reset_kind_name(kind), offset);
        if (behind)
            trial = {trial, " behind a BLEND_CYCLES read"};

        own_set_sticky();
        expect_sticky(4'b1111, "ahead of a reset trial");

        // Start state
        if (start == 2) begin
            send_own(own_pixel(1'b1, 1'b0, PLAIN_LEVEL));
            for (int i = random_below(4); i > 0; i--)
                send_own(own_pixel(1'b0, 1'b0, PLAIN_LEVEL));
        end else if (start == 1) begin
            own_beats.push_back(own_pixel(1'b1, 1'b0, PLAIN_LEVEL));
        end
        repeat (random_below(100))
            @(posedge clk);
        for (int i = random_below(3); i > 0; i--) begin
            logic [31:0] data;
            if (random_below(2) == 0)
                apb_read(rw_addr(random_below(RW_COUNT)), data, error);
            else
                apb_write(rw_addr(random_below(4)), random32(), error);
        end

        // Clearing write, and the reset fall at the offset from its setup
        // edge
        for (int b = 0; b < STICKY_BITS; b++) begin
            clear_from[b]     = $realtime;
            clear_to[b]       = NEVER;
            clear_by_write[b] = 1'b1;
        end
        if (behind)
            apb_queue(1'b0, BLEND_CYCLES, '0, tickets[0]);
        apb_queue(1'b1, STATUS, 32'h0000_003F, tickets[1]);
        slot = tickets[1] % APB_SLOTS;
        wait_setup_driven(tickets[1]);
        setup_edge = slot_setup[slot];
        #(setup_edge + offset - $realtime);
        drop_resets(core, apb);
        fork
            raise_resets(core, apb);
        join_none
        if (apb && !slot_done[slot])
            apb_abort = 1'b1;
        apb_wait(tickets[1]);
        if (behind && slot_error[tickets[0] % APB_SLOTS])
            fail($sformatf("BLEND_CYCLES read ahead of the trial of %s ended with apb_pslverr", trial));

        // Outcome of the write
        outcome = slot_aborted[slot] ? 2 : (slot_error[slot] ? 1 : 0);
        reset_outcomes[kind][outcome]++;
        case (outcome)
            0:       ending = "OKAY";
            1:       ending = "with apb_pslverr";
            default: ending = "without a response";
        endcase
        if (outcome == 0)
            for (int b = 0; b < STICKY_BITS; b++)
                clear_to[b] = $realtime;
        if (!core && outcome == 1)
            fail($sformatf("STATUS write hit by %s ended with apb_pslverr", trial));
        if (core && !apb && outcome == 0 && slot_loaded[slot] > rst_fall_time + 2.0 * PCLK_NS + 0.01)
            fail($sformatf("STATUS write hit by %s ended OKAY %0.2f ns after rst_n fell",
                           trial, slot_loaded[slot] - rst_fall_time));

        // rst_n alone: a read loaded while the core-reset flag is high
        // shows CORE_RESET alone
        if (kind == 0) begin
            if ($realtime < rst_fall_time + 3.0 * PCLK_NS)
                #(rst_fall_time + 3.0 * PCLK_NS - $realtime);
            apb_queue(1'b0, STATUS, '0, tickets[0]);
            apb_wait(tickets[0]);
            slot = tickets[0] % APB_SLOTS;
            if (slot_loaded[slot] >= rst_fall_time + 3.0 * PCLK_NS
                && slot_loaded[slot] <= rst_fall_time + CORE_RESET_NS) begin
                flag_reads_checked++;
                if (slot_error[slot] || slot_rdata[slot] !== 32'd1)
                    fail($sformatf("STATUS read in the core reset after %s: apb_pslverr %0d, data %08h, expected 00000001",
                                   trial, slot_error[slot], slot_rdata[slot]));
            end
        end

        // Accesses from the first pclk cycle after the reset, after rst_n
        // where both fell
        rise = core ? rst_fall_time + CORE_RESET_NS : apb_fall_time + APB_RESET_NS;
        wait_first_cycle_after(rise);
        apb_queue(1'b0, STATUS, '0, tickets[0]);
        if (core) begin
            accesses_after_core_reset(apb);
        end else begin
            apb_queue(1'b0, BLEND_CYCLES, '0, tickets[1]);
            apb_wait(tickets[1]);
            if (slot_error[tickets[1] % APB_SLOTS])
                fail($sformatf("BLEND_CYCLES read in the first cycle after %s ended with apb_pslverr", trial));
        end
        apb_wait(tickets[0]);
        slot  = tickets[0] % APB_SLOTS;
        value = slot_rdata[slot];
        if (slot_error[slot])
            fail($sformatf("STATUS read in the first cycle after %s ended with apb_pslverr", trial));
        else if (value[0] && value !== 32'd1)
            fail($sformatf("STATUS reads %08h in the first cycle after %s, bits 5 to 1 not zero with CORE_RESET set",
                           value, trial));
        else if (!value[0] && core && value[5:2] != 0)
            fail($sformatf("STATUS reads %08h in the first cycle after %s, sticky bits not clear", value, trial));
        else if (!core && value[5:2] != 4'b0000 && value[5:2] != 4'b1111)
            fail($sformatf("STATUS reads %08h in the first cycle after %s, LIMITED and bits 4 to 2 differ",
                           value, trial));
        if (kind == 0 && slot_setup[slot] > first_edge_after(rise) - 0.01
            && slot_setup[slot] < first_edge_after(rise) + 0.01) begin
            first_reads_checked++;
            if (slot_waits[slot] != 0 || value !== 32'd1)
                fail($sformatf("STATUS read in the first cycle after %s: %0d waits, data %08h, expected 00000001 without a wait",
                               trial, slot_waits[slot], value));
        end
        while (!rst_n || !presetn)
            @(posedge pclk);
        if (core)
            wait_core_flag_clear();

        // A core reset clears the sticky bits. presetn alone withdraws the
        // write, but a request raised before the APB reset has been
        // captured and performed. Behind the read the request may not have
        // been raised, so the bits are then either all kept or all clear.
        definite = core || outcome == 0 || !behind;
        if (!core && definite)
            for (int b = 0; b < STICKY_BITS; b++)
                clear_to[b] = $realtime;
        #(SYNC_NS);
        read_status(settled);
        if (definite && settled[5:2] != 0)
            fail($sformatf("STATUS reads %08h after %s that ended %s, bits 5 to 2 should be clear",
                           settled, trial, ending));
        else if (settled[5:2] != 0 && settled[5:2] != 4'b1111)
            fail($sformatf("STATUS reads %08h after %s, LIMITED and bits 4 to 2 differ", settled, trial));
        if (kind == 1 && outcome == 2 && !behind && settled[5:2] == 0)
            withdrawn_cleared++;
        if (kind == 1 && outcome == 2 && behind) begin
            if (settled[5:2] == 0)
                staged_cleared++;
            else
                staged_kept++;
        end

        // A write of 0 to every sticky bit keeps them as they are
        status_clear(4'b0000, error);
        if (error)
            fail($sformatf("STATUS write of 0 after %s ended with apb_pslverr", trial));
        #(SYNC_NS);
        expect_sticky(settled[5:2], $sformatf("after %s and a write of 0 to bits 5 to 2", trial));
    endtask

    task automatic sticky_reset_sweep();
        for (int kind = 0; kind < 3; kind++)
            for (int outcome = 0; outcome < 3; outcome++)
                reset_outcomes[kind][outcome] = 0;
        for (int trial = 0; trial < 3 * RESET_STEPS; trial++)
            sticky_reset_trial(trial % 3, -2.0 + real'(trial / 3) + 0.01 * real'(20 + random_below(30)));

        // The sweep must reach from writes cut by the reset to writes that
        // ended OKAY ahead of it, and withdraw some after their capture
        for (int kind = 0; kind < 3; kind++)
            if (reset_outcomes[kind][0] == 0 || reset_outcomes[kind][1] + reset_outcomes[kind][2] == 0)
                fail($sformatf("bench: reset sweep of %s: %0d writes OKAY and %0d cut, both expected",
                               reset_kind_name(kind), reset_outcomes[kind][0],
                               reset_outcomes[kind][1] + reset_outcomes[kind][2]));
        if (withdrawn_cleared == 0 || flag_reads_checked == 0 || first_reads_checked == 0)
            fail($sformatf("bench: reset sweep with %0d writes withdrawn by presetn, %0d reads in the core reset and %0d in the first cycle after it",
                           withdrawn_cleared, flag_reads_checked, first_reads_checked));
        $display("BENCH limited: reset sweep of %0d trials, -1.8 to 59.5 ns from the setup edge of a STATUS write that clears bits 5 to 2",
                 3 * RESET_STEPS);
        for (int kind = 0; kind < 3; kind++)
            $display("BENCH limited: %s: %0d OKAY, %0d PSLVERR, %0d without a response", reset_kind_name(kind),
                     reset_outcomes[kind][0], reset_outcomes[kind][1], reset_outcomes[kind][2]);
        $display("BENCH limited: presetn withdrew %0d writes and cleared bits 5 to 2 in each; behind a read %0d withdrawn writes cleared them and %0d kept them",
                 withdrawn_cleared, staged_cleared, staged_kept);
        $display("BENCH limited: %0d STATUS reads in the core reset and %0d in the first cycle after rst_n read 00000001",
                 flag_reads_checked, first_reads_checked);
    endtask

    // =======================================================================
    // Run: reset_core, own pixels after the stream
    // =======================================================================

    // rst_n falls in a frame while the output streams and the source goes
    // on presenting pixels, at four phases against clk. The output must
    // show where the core reset cleared the pixel registers.
    task automatic reset_in_stream();
        for (int i = 0; i < 4; i++) begin
            int clears;
            own_between();
            own_beats.push_back(own_pixel(1'b1, 1'b0, PLAIN_LEVEL));
            for (int p = 0; p < 60; p++)
                own_beats.push_back(own_pixel(1'b0, 1'b0, PLAIN_LEVEL + 12'(p)));
            wait (stream_state == S_FRAME);
            repeat (30)
                @(posedge clk);
            #(period_ns * (0.1 + 0.2 * real'(i)));
            clears = output_clears;
            pulse_resets(1'b1, 1'b0);
            if (output_clears != clears + 1)
                fail("bench: the output was not streaming when rst_n fell");
            wait_core_flag_clear();
        end
    endtask

    // BLEND_CYCLES reads in a frame, each with rst_n falling from 0.1 to
    // 15.1 ns ahead of the pclk edge at which the read completes when left
    // alone. A read must return the count that the read before it
    // returned, or end with apb_pslverr.
    localparam int BLEND_RESET_STEPS = 31;

    task automatic reset_around_blend_reads();
        int okay;
        int failed;
        okay   = 0;
        failed = 0;
        for (int i = 0; i < BLEND_RESET_STEPS; i++) begin
            int          ticket;
            int          slot;
            real         lead;
            real         span;
            real         done_edge;
            logic [31:0] count;

            lead = 0.1 + 0.5 * real'(i);
            own_between();
            own_beats.push_back(own_pixel(1'b1, 1'b0, PLAIN_LEVEL));
            wait (stream_state == S_FRAME);

            // Count and completion of a read left alone
            apb_queue(1'b0, BLEND_CYCLES, '0, ticket);
            apb_wait(ticket);
            slot  = ticket % APB_SLOTS;
            count = slot_rdata[slot];
            span  = slot_loaded[slot] - slot_setup[slot];
            if (slot_error[slot] || count < BLEND_FLOOR || count > BLEND_LIMIT)
                fail($sformatf("BLEND_CYCLES read in a frame: apb_pslverr %0d, data %08h", slot_error[slot], count));
            repeat (4)
                @(posedge pclk);

            // The same read with rst_n falling ahead of its completion
            apb_queue(1'b0, BLEND_CYCLES, '0, ticket);
            wait_setup_driven(ticket);
            slot      = ticket % APB_SLOTS;
            done_edge = slot_setup[slot] + span;
            #(done_edge - lead - $realtime);
            drop_resets(1'b1, 1'b0);
            fork
                raise_resets(1'b1, 1'b0);
            join_none
            apb_wait(ticket);
            if (slot_error[slot]) begin
                failed++;
            end else begin
                okay++;
                if (slot_rdata[slot] !== count)
                    fail($sformatf("BLEND_CYCLES read with rst_n falling %0.2f ns ahead of its completion ended OKAY with %08h, expected %08h",
                                   lead, slot_rdata[slot], count));
                if (slot_loaded[slot] > done_edge + 0.01 || slot_loaded[slot] < done_edge - 0.01)
                    fail($sformatf("bench: BLEND_CYCLES read completed at %0.2f ns, planned %0.2f ns",
                                   slot_loaded[slot], done_edge));
            end
            while (!rst_n)
                @(posedge pclk);
            wait_core_flag_clear();
        end
        if (okay == 0 || failed == 0)
            fail($sformatf("bench: BLEND_CYCLES reads cut by rst_n: %0d OKAY and %0d PSLVERR, both expected", okay, failed));
        $display("BENCH %s: BLEND_CYCLES reads with rst_n falling 0.1 to %0.1f ns ahead of their completion: %0d OKAY with the count, %0d PSLVERR",
                 test_name, 0.1 + 0.5 * real'(BLEND_RESET_STEPS - 1), okay, failed);
    endtask

    // =======================================================================
    // Main sequence
    // =======================================================================

    initial begin : watchdog
        real limit;
        wait (in_pixels > 0);
        limit = 200000.0 + real'(in_pixels) * 4.0 * period_ns + real'(n_rows) * 64.0 * 150.0;
        #(limit);
        fail($sformatf("watchdog: run not finished after %0.0f ns (%s, %0d of %0d input entries)",
                       limit, state_text(), next_in, n_in));
        $finish;
    end

    int side_tasks = 0;

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test= given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_random(seed);
        for (int b = 0; b < STICKY_BITS; b++) begin
            sticky_count[b]        = 0;
            clear_from[b]          = 0.0;
            clear_to[b]            = NEVER;
            clear_by_write[b]      = 1'b0;
            sticky_set_checks[b]   = 0;
            sticky_clear_checks[b] = 0;
        end
        if (!(is_test("workload") || is_test("frames") || is_test("dda") || is_test("extremes")
              || is_test("gaps") || is_test("stream_errors") || is_test("reset_core")
              || is_test("reset_apb") || is_test("resets_both") || is_test("apb")
              || is_test("frame_end") || is_test("limited"))) begin
            $display("BENCH FAIL: unknown test %s", test_name);
            $finish;
        end
        load_case();
        for (int i = 0; i < n_events; i++) begin
            if (event_mem[i][31:28] == 4'(EV_WEIGHT))
                default_commits = 1'b0;
            if (event_mem[i][31:28] == 4'(EV_CORE) || event_mem[i][31:28] == 4'(EV_BOTH))
                core_resets_due++;
            if (event_mem[i][31:28] == 4'(EV_PAUSE))
                pauses++;
        end
        sweep_trials = pauses - 3;
        if (is_test("limited") && (sweep_trials < 2 || sweep_trials > MAX_TRIALS)) begin
            fail($sformatf("limited case with %0d kind 5 events, expected 5 to %0d", pauses, MAX_TRIALS + 3));
            $finish;
        end
        core_events = core_resets_due > 0 || is_test("resets_both");
        gaps_run    = is_test("gaps");
        $display("BENCH %s: seed %0d, clk %0.3f ns, %0d input pixels, %0d output pixels, %0d weight sets, %0d map rows, %0d events%s",
                 test_name, seed, period_ns, in_pixels, out_pixels, n_frames, n_rows, n_events,
                 packed_form ? $sformatf(", packed in %0d and %0d entries", n_in, n_out) : "");

        // Power-up reset of both domains
        #(3.3);
        rst_n   = 1'b0;
        presetn = 1'b0;
        rst_fall_time = $realtime;
        #(60.0);
        presetn = 1'b1;
        #(1.7);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        repeat (6)
            @(posedge pclk);

        // Register checks before the maps are written
        if (is_test("apb"))
            run_register_checks();
        if (is_test("limited"))
            read_expect(ID, ID_VALUE);

        // Maps, then the reset trials, then frame 0's weights
        lock_apb();
        program_maps();
        if (is_test("resets_both"))
            reset_trials();
        commit_weights(weight_mem[0]);
        if (is_test("reset_apb")) begin
            presetn_fall_sweep();
            held_commit_trials();
        end
        if (is_test("apb"))
            stage_without_commit();
        if (is_test("frames") && default_commits)
            stage_for_window(weight_mem[0], 0);
        unlock_apb();

        // Stream
        compare_armed = 1'b1;
        @(posedge clk);
        stream_on = 1'b1;
        side_tasks = 3;
        fork
            begin
                if (is_test("apb"))
                    apb_during_stream();
                side_tasks--;
            end
            begin
                if (is_test("stream_errors"))
                    status_poller();
                side_tasks--;
            end
            begin
                if (is_test("reset_apb")) begin
                    wait (events_done == n_events);
                    presetn_sweep();
                end
                side_tasks--;
            end
        join_none

        // Every entry transferred or discarded, the path drained and every
        // APB sequence finished
        wait (next_in >= n_in && !beat_valid && events_done == events_started);
        repeat (LATENCY + 20)
            @(posedge clk);

        // The gaps run sends the stream once more, with the gaps of the next
        // seed. Its tuser pixel comes inside the open frame and restarts it.
        if (is_test("gaps")) begin
            passes = 2;
            seed_random(seed + 1);
            out_entry     = 0;
            limited_entry = 0;
            in_repeat     = 0;
            gap_chosen    = 1'b0;
            next_in       = 0;
            wait (next_in >= n_in && !beat_valid);
            repeat (LATENCY + 20)
                @(posedge clk);
        end

        // Own pixels of the reset_core run: core resets in mid-stream and
        // around BLEND_CYCLES reads
        if (is_test("reset_core")) begin
            lock_apb();
            own_stream = 1'b1;
            reset_in_stream();
            reset_around_blend_reads();
            own_between();
            wait_drained();
            own_stream = 1'b0;
            unlock_apb();
        end

        // Own pixels of the limited run: W1C independence and the reset sweep
        if (is_test("limited")) begin
            lock_apb();
            expect_limited(1'b0, "after the last frame");
            own_stream = 1'b1;
            sticky_independence();
            sticky_reset_sweep();
            own_between();
            wait_drained();
            own_stream = 1'b0;
            unlock_apb();
        end
        wait (side_tasks == 0 && !apb_lock && apb_started == apb_queued && apb_state != A_SETUP
              && apb_state != A_ACCESS);
        repeat (4)
            @(posedge pclk);
        finish_run();
    end

    task automatic finish_run();
        logic [31:0] value;
        lock_apb();
        read_status(value);
        unlock_apb();

        if (next_event != n_events || events_done != n_events)
            fail($sformatf("%0d of %0d events performed", events_done, n_events));
        if (path_cycle.size() != 0)
            fail($sformatf("%0d input pixels never left the output", path_cycle.size()));
        if (out_index != passes * out_pixels)
            fail($sformatf("%0d output pixels compared, %0d expected", out_index, passes * out_pixels));
        if (!compare_on)
            fail("no output pixel was compared");

        if (is_test("stream_errors"))
            for (int b = 0; b < 3; b++)
                if (sticky_set_checks[b] == 0 || sticky_clear_checks[b] == 0)
                    fail($sformatf("%s was checked set %0d times and clear after a W1C %0d times",
                                   sticky_name(b), sticky_set_checks[b], sticky_clear_checks[b]));
        if (is_test("frames")) begin
            if (sticky_set_checks[EARLY_FRAME] == 0)
                fail("EARLY_FRAME was never seen set in STATUS");
            if (default_commits && window_commits < 2)
                fail($sformatf("%0d windows had a map write and weight commit, expected 2", window_commits));
        end
        if (is_test("limited") && (pauses_done != pauses || drained_resets != 1 || presetn_steps != 1))
            fail($sformatf("%0d of %0d pauses, %0d core reset and %0d presetn steps performed, expected 1 each",
                           pauses_done, pauses, drained_resets, presetn_steps));
        if (blend_checked_run() && blend_reads == 0)
            fail("BLEND_CYCLES was never read after a frame start");
        if (is_test("frame_end") && (frames_ended != 1 || frames_started != 2 || out_frames != 2))
            fail($sformatf("%0d frames started, %0d ended after line 1919 and %0d left the output; expected 2, 1 and 2",
                           frames_started, frames_ended, out_frames));

        if (is_test("workload")) begin
            $display("FIGURE line_cycles %0d", worst_line);
            $display("FIGURE latency_cycles %0d", worst_latency);
            $display("FIGURE blend_ready_cycles %0d", blend_worst);
            if (worst_line > LINE_LIMIT)
                fail($sformatf("a line took %0d cycles, limit %0d", worst_line, LINE_LIMIT));
            if (worst_latency > LATENCY_LIMIT)
                fail($sformatf("latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
        end

        $display("BENCH %s: %0d transfers, %0d gap cycles, %0d outputs, %0d compared, %0d frame starts, %0d/%0d/%0d/%0d discards/line errors/early frames/limited pixels",
                 test_name, transfers, gap_cycles, outputs_seen, out_index, frames_started,
                 sticky_count[DISCARD], sticky_count[LINE_ERROR], sticky_count[EARLY_FRAME],
                 sticky_count[LIMITED]);
        if (outcome_okay + outcome_error + outcome_lost > 0)
            $display("BENCH %s: commits hit by a reset (%0d of them weight commits): %0d OKAY, %0d PSLVERR, %0d abandoned; %0d reads failed by the core-reset flag",
                     test_name, weight_trials, outcome_okay, outcome_error, outcome_lost, flag_errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures", test_name, errors);
        $finish;
    endtask

endmodule
