// ===========================================================================
// wuc_axis_in.v
// Pixel input stream, frame window and counters
// ===========================================================================

module wuc_axis_in (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        core_stop,

    input  wire [35:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    input  wire        limited,

    output wire        frame_start,
    output wire        line_start,
    output wire [10:0] line_index,
    input  wire [3:0]  status_clear,
    output wire [3:0]  status_sticky,
    output wire        status_in_frame,

    output wire        pixel_enter,
    output wire        pixel_valid,
    output wire [3:0]  pixel_tag,
    output wire [35:0] pixel_data
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam [1:0]  STATE_BETWEEN = 2'd0;
    localparam [1:0]  STATE_WINDOW  = 2'd1;
    localparam [1:0]  STATE_FRAME   = 2'd2;

    localparam [10:0] LAST_COLUMN   = 11'd1919;
    localparam [10:0] LAST_LINE     = 11'd1919;

    // tready is set at the end of window cycle 249, or 250 for a held pixel
    localparam [7:0]  WINDOW_OPEN   = 8'd249;
    localparam [7:0]  WINDOW_HELD   = 8'd250;

    // =======================================================================
    // Registers
    // =======================================================================

    reg [1:0]  state_q;
    reg        active_q;
    reg        ready_q;
    reg        held_q;
    reg [7:0]  window_count_q;
    reg [3:0]  sticky_q;
    reg        line_start_q;
    reg [10:0] line_index_q;

    // Position of the next pixel to enter
    reg [10:0] column_q;
    reg        restart_q;
    reg [10:0] line_q;
    reg        line_wrap_q;
    reg        line_first_q;
    reg        line_last_q;

    reg        s1_valid_q;
    reg        s1_user_q;
    reg        s1_last_q;
    reg        s1_column_zero_q;
    reg        s1_line_zero_q;
    reg [11:0] s1_pixel_r_q;
    reg [11:0] s1_pixel_g_q;
    reg [11:0] s1_pixel_b_q;

    // =======================================================================
    // Stream events
    // =======================================================================

    // The stream ports arrive late in the cycle, so everything they steer
    // is decoded from registers first and selected by them last.
    wire between  = state_q == STATE_BETWEEN;
    wire window   = state_q == STATE_WINDOW;
    wire in_frame = state_q == STATE_FRAME;

    wire [10:0] column       = restart_q ? 11'd0 : column_q + {10'd0, s1_valid_q};
    wire        column_first = column == 11'd0;
    wire        column_last  = column == LAST_COLUMN;
    wire        origin       = column_first & line_first_q;

    wire open_count   = held_q ? (window_count_q == WINDOW_HELD) : (window_count_q == WINDOW_OPEN);
    wire window_end   = window & open_count;
    wire release_held = window_end & held_q;

    wire transfer     = s_axis_tvalid & ready_q;
    wire presented    = s_axis_tvalid & ~ready_q;
    wire frame_seen   = between & presented & s_axis_tuser;
    wire discard_next = between & presented & ~s_axis_tuser;
    wire discarded    = between & transfer;
    wire early        = in_frame & transfer & s_axis_tuser & ~origin;
    wire accept       = in_frame & transfer & ~(s_axis_tuser & ~origin);

    assign pixel_enter = accept | release_held;

    // Line checks of the entering pixel
    wire enter_last = release_held ? s1_last_q : s_axis_tlast;
    wire line_error = pixel_enter & (enter_last ^ column_last);
    wire frame_done = pixel_enter & enter_last & column_last & line_last_q;
    wire frame_stop = line_error | frame_done;

    // Window cycle 0 is the cycle in which a tuser pixel is first seen, or
    // the cycle after an early tuser transferred.
    assign frame_start = frame_seen | (window & held_q & (window_count_q == 8'd0));

    // =======================================================================
    // Stream state
    // =======================================================================

    always @(posedge clk) begin
        if (core_rst) begin
            state_q  <= STATE_BETWEEN;
            active_q <= 1'b0;
            ready_q  <= 1'b0;
        end else begin
            case (state_q)
                STATE_BETWEEN: begin
                    if (frame_seen) begin
                        state_q  <= STATE_WINDOW;
                        active_q <= 1'b1;
                    end
                    ready_q <= discard_next;
                end

                STATE_WINDOW: begin
                    if (window_end) begin
                        if (release_held & frame_stop) begin
                            state_q  <= STATE_BETWEEN;
                            active_q <= 1'b0;
                        end else begin
                            state_q  <= STATE_FRAME;
                            ready_q  <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (early) begin
                        state_q <= STATE_WINDOW;
                        ready_q <= 1'b0;
                    end else if (frame_stop) begin
                        state_q  <= STATE_BETWEEN;
                        active_q <= 1'b0;
                        ready_q  <= 1'b0;
                    end
                end
            endcase
        end

        // The port stops an edge before the registers clear, so that no
        // pixel transfers in a cycle in which the reset is asserted.
        if (core_stop) begin
            ready_q <= 1'b0;
        end
    end

    // The window count and the held flag are preset outside the window to
    // the values that each way into it needs, so that neither depends on
    // the stream ports: window cycle 1 after a tuser pixel seen between
    // frames, window cycle 0 and a held pixel after an early tuser.
    always @(posedge clk) begin
        if (core_rst | between) begin
            window_count_q <= 8'd1;
            held_q         <= 1'b0;
        end else if (in_frame) begin
            window_count_q <= 8'd0;
            held_q         <= 1'b1;
        end else begin
            window_count_q <= window_count_q + 8'd1;
        end
    end

    // =======================================================================
    // Column and line counters
    // =======================================================================

    wire clear_position = core_rst | frame_seen | early | frame_stop;

    // The counters step one cycle after a pixel enters, from s1_valid_q,
    // so that the input handshake never reaches a carry chain. The column
    // of the next pixel then adds that step, and the line index of a pixel
    // that enters just after a line end adds the line step.
    always @(posedge clk) begin
        column_q  <= column;
        restart_q <= clear_position | (pixel_enter & column_last);
    end

    wire [10:0] line_current = line_q + {10'd0, line_wrap_q};

    always @(posedge clk) begin
        if (clear_position) begin
            line_q       <= 11'd0;
            line_wrap_q  <= 1'b0;
            line_first_q <= 1'b1;
            line_last_q  <= 1'b0;
        end else begin
            line_q      <= line_current;
            line_wrap_q <= pixel_enter & column_last;
            if (pixel_enter & column_last) begin
                line_first_q <= 1'b0;
                line_last_q  <= line_current == LAST_LINE - 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            line_start_q <= 1'b0;
        end else begin
            line_start_q <= pixel_enter & column_first;
        end
    end

    always @(posedge clk) begin
        if (pixel_enter & column_first) begin
            line_index_q <= line_current;
        end
    end

    // =======================================================================
    // Sticky status
    // =======================================================================

    wire [3:0] status_set = {limited, early, line_error, discarded};

    always @(posedge clk) begin
        if (core_rst) begin
            sticky_q <= 4'd0;
        end else begin
            sticky_q <= (sticky_q & ~status_clear) | status_set;
        end
    end

    // =======================================================================
    // Stage 1 input register
    // =======================================================================

    always @(posedge clk) begin
        if (core_rst) begin
            s1_valid_q <= 1'b0;
        end else begin
            s1_valid_q <= pixel_enter;
        end
    end

    // An early tuser pixel is loaded here and held, invalid, until it is
    // released at the end of its window.
    always @(posedge clk) begin
        if (transfer) begin
            s1_pixel_r_q <= s_axis_tdata[35:24];
            s1_pixel_g_q <= s_axis_tdata[23:12];
            s1_pixel_b_q <= s_axis_tdata[11:0];
            s1_user_q    <= s_axis_tuser;
            s1_last_q    <= s_axis_tlast;
        end
    end

    always @(posedge clk) begin
        if (pixel_enter) begin
            s1_column_zero_q <= column_first;
            s1_line_zero_q   <= line_first_q;
        end
    end

    // =======================================================================
    // Outputs
    // =======================================================================

    assign s_axis_tready   = ready_q;
    assign line_start      = line_start_q;
    assign line_index      = line_index_q;
    assign status_sticky   = sticky_q;
    assign status_in_frame = active_q;

    assign pixel_valid = s1_valid_q;
    assign pixel_tag   = {s1_user_q, s1_last_q, s1_column_zero_q, s1_line_zero_q};
    assign pixel_data  = {s1_pixel_r_q, s1_pixel_g_q, s1_pixel_b_q};

endmodule
