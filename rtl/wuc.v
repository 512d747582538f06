// ===========================================================================
// wuc.v
// Waveguide uniformity compensator, top level
// ===========================================================================

module wuc #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    // Pixel input
    input  wire [35:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    // Pixel output
    output wire [29:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,

    // APB3
    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // Test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // =======================================================================
    // Nets
    // =======================================================================

    wire         core_rst;
    wire         core_stop;
    wire         apb_rst;
    wire         apb_stop;
    wire         core_reset_flag;

    wire         req;
    wire [1:0]   req_cmd;
    wire [117:0] req_data;
    wire         ack;
    wire         busy;
    wire [8:0]   ack_data;
    wire [3:0]   apb_sticky;
    wire         apb_in_frame;

    wire         frame_start;
    wire         line_start;
    wire [10:0]  line_index;
    wire [3:0]   status_clear;
    wire [3:0]   status_sticky;
    wire         status_in_frame;

    wire         weight_commit;
    wire [51:0]  weight_data;
    wire [8:0]   blend_cycles;

    wire         map_rd_en;
    wire [7:0]   map_rd_node;
    wire [431:0] map_rd_data;
    wire         map_wr_req;
    wire [1:0]   map_wr_grid;
    wire [7:0]   map_wr_node;
    wire [107:0] map_wr_data;
    wire         map_wr_done;

    wire         strip_rd_en;
    wire [5:0]   strip_rd_addr;
    wire [251:0] strip_rd_data;

    wire         pixel_enter;
    wire         pixel_valid;
    wire [3:0]   pixel_tag;
    wire [35:0]  pixel_data;
    wire [125:0] coefficients;

    wire         matrix_valid;
    wire [3:0]   matrix_tag;
    wire [12:0]  matrix_r;
    wire [12:0]  matrix_g;
    wire [12:0]  matrix_b;

    wire         limiter_valid;
    wire [3:0]   limiter_tag;
    wire [12:0]  limiter_r;
    wire [12:0]  limiter_g;
    wire [12:0]  limiter_b;
    wire         limited;

    wire         dither_valid;
    wire         dither_user;
    wire         dither_last;
    wire [9:0]   dither_r;
    wire [9:0]   dither_g;
    wire [9:0]   dither_b;

    // =======================================================================
    // Control
    // =======================================================================

    wuc_cdc u_cdc (
        .test_mode       (test_mode),
        .clk             (clk),
        .rst_n           (rst_n),
        .core_rst        (core_rst),
        .core_stop       (core_stop),
        .map_wr_req      (map_wr_req),
        .map_wr_grid     (map_wr_grid),
        .map_wr_node     (map_wr_node),
        .map_wr_data     (map_wr_data),
        .map_wr_done     (map_wr_done),
        .weight_commit   (weight_commit),
        .weight_data     (weight_data),
        .status_clear    (status_clear),
        .status_sticky   (status_sticky),
        .status_in_frame (status_in_frame),
        .blend_cycles    (blend_cycles),
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_rst         (apb_rst),
        .apb_stop        (apb_stop),
        .core_reset_flag (core_reset_flag),
        .req             (req),
        .req_cmd         (req_cmd),
        .req_data        (req_data),
        .ack             (ack),
        .busy            (busy),
        .ack_data        (ack_data),
        .apb_sticky      (apb_sticky),
        .apb_in_frame    (apb_in_frame)
    );

    // The slave starts an access on apb_psel alone; apb_penable tells it
    // whether it saw the access's setup phase. Byte-address bits 1:0 are
    // ignored.
    wuc_apb u_apb (
        .pclk            (pclk),
        .apb_rst         (apb_rst),
        .apb_stop        (apb_stop),
        .apb_paddr       (apb_paddr[11:2]),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_reset_flag (core_reset_flag),
        .req             (req),
        .req_cmd         (req_cmd),
        .req_data        (req_data),
        .ack             (ack),
        .busy            (busy),
        .ack_data        (ack_data),
        .apb_sticky      (apb_sticky),
        .apb_in_frame    (apb_in_frame)
    );

    // =======================================================================
    // Maps and blend engine
    // =======================================================================

    wuc_map_store u_map_store (
        .clk         (clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .map_rd_en   (map_rd_en),
        .map_rd_node (map_rd_node),
        .map_rd_data (map_rd_data),
        .map_wr_req  (map_wr_req),
        .map_wr_grid (map_wr_grid),
        .map_wr_node (map_wr_node),
        .map_wr_data (map_wr_data),
        .map_wr_done (map_wr_done)
    );

    wuc_blend #(
        .LANES (LANES)
    ) u_blend (
        .clk           (clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .frame_start   (frame_start),
        .line_start    (line_start),
        .line_index    (line_index),
        .weight_commit (weight_commit),
        .weight_data   (weight_data),
        .blend_cycles  (blend_cycles),
        .map_rd_en     (map_rd_en),
        .map_rd_node   (map_rd_node),
        .map_rd_data   (map_rd_data),
        .strip_rd_en   (strip_rd_en),
        .strip_rd_addr (strip_rd_addr),
        .strip_rd_data (strip_rd_data)
    );

    // =======================================================================
    // Pixel path
    // =======================================================================

    wuc_axis_in u_axis_in (
        .clk             (clk),
        .core_rst        (core_rst),
        .core_stop       (core_stop),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tready   (s_axis_tready),
        .limited         (limited),
        .frame_start     (frame_start),
        .line_start      (line_start),
        .line_index      (line_index),
        .status_clear    (status_clear),
        .status_sticky   (status_sticky),
        .status_in_frame (status_in_frame),
        .pixel_enter     (pixel_enter),
        .pixel_valid     (pixel_valid),
        .pixel_tag       (pixel_tag),
        .pixel_data      (pixel_data)
    );

    wuc_interp u_interp (
        .clk           (clk),
        .core_rst      (core_rst),
        .frame_start   (frame_start),
        .pixel_enter   (pixel_enter),
        .strip_rd_en   (strip_rd_en),
        .strip_rd_addr (strip_rd_addr),
        .strip_rd_data (strip_rd_data),
        .coefficients  (coefficients)
    );

    wuc_matrix u_matrix (
        .clk             (clk),
        .core_rst        (core_rst),
        .in_valid        (pixel_valid),
        .in_tag          (pixel_tag),
        .in_pixel        (pixel_data),
        .in_coefficients (coefficients),
        .out_valid       (matrix_valid),
        .out_tag         (matrix_tag),
        .out_r           (matrix_r),
        .out_g           (matrix_g),
        .out_b           (matrix_b)
    );

    wuc_limiter u_limiter (
        .clk       (clk),
        .core_rst  (core_rst),
        .in_valid  (matrix_valid),
        .in_tag    (matrix_tag),
        .in_r      (matrix_r),
        .in_g      (matrix_g),
        .in_b      (matrix_b),
        .out_valid (limiter_valid),
        .out_tag   (limiter_tag),
        .out_r     (limiter_r),
        .out_g     (limiter_g),
        .out_b     (limiter_b),
        .limited   (limited)
    );

    wuc_dither u_dither (
        .clk       (clk),
        .core_rst  (core_rst),
        .scan_en   (scan_en),
        .in_valid  (limiter_valid),
        .in_tag    (limiter_tag),
        .in_r      (limiter_r),
        .in_g      (limiter_g),
        .in_b      (limiter_b),
        .out_valid (dither_valid),
        .out_user  (dither_user),
        .out_last  (dither_last),
        .out_r     (dither_r),
        .out_g     (dither_g),
        .out_b     (dither_b)
    );

    wuc_axis_out u_axis_out (
        .clk           (clk),
        .core_rst      (core_rst),
        .in_valid      (dither_valid),
        .in_user       (dither_user),
        .in_last       (dither_last),
        .in_r          (dither_r),
        .in_g          (dither_g),
        .in_b          (dither_b),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

    // =======================================================================
    // Scan
    // =======================================================================

    // Chains are stitched after synthesis, so the RTL leaves scan_in open
    // and ties scan_out low.
    assign scan_out = 8'd0;

    wire unused_inputs = &{1'b0, apb_paddr[1:0], scan_in};

endmodule
