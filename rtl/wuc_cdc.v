// ===========================================================================
// wuc_cdc.v
// Resets, request handshake and status between clocks
// ===========================================================================

module wuc_cdc (
    input  wire         test_mode,

    // Core side
    input  wire         clk,
    input  wire         rst_n,
    output wire         core_rst,
    output wire         core_stop,
    output wire         map_wr_req,
    output wire [1:0]   map_wr_grid,
    output wire [7:0]   map_wr_node,
    output wire [107:0] map_wr_data,
    input  wire         map_wr_done,
    output wire         weight_commit,
    output wire [51:0]  weight_data,
    output wire [3:0]   status_clear,
    input  wire [3:0]   status_sticky,
    input  wire         status_in_frame,
    input  wire [8:0]   blend_cycles,

    // APB side
    input  wire         pclk,
    input  wire         presetn,
    output wire         apb_rst,
    output wire         apb_stop,
    output wire         core_reset_flag,
    input  wire         req,
    input  wire [1:0]   req_cmd,
    input  wire [117:0] req_data,
    output wire         ack,
    output wire         busy,
    output wire [8:0]   ack_data,
    output wire [3:0]   apb_sticky,
    output wire         apb_in_frame
);

    // =======================================================================
    // Commands
    // =======================================================================

    localparam [1:0] CMD_MAP    = 2'd0;
    localparam [1:0] CMD_WEIGHT = 2'd1;
    localparam [1:0] CMD_STATUS = 2'd2;
    localparam [1:0] CMD_READ   = 2'd3;

    // =======================================================================
    // Reset synchronizers
    // =======================================================================

    wire core_rst_n_sync;
    wire apb_rst_n_sync;
    wire core_rst_n_pclk;

    wuc_sync #(.WIDTH(1)) u_core_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n_sync)
    );

    wuc_sync #(.WIDTH(1)) u_apb_rst_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (apb_rst_n_sync)
    );

    // A third register gives each domain its synchronized reset, so that
    // the stream and APB ports can stop at the edge before it from the
    // second synchronizer stage, and take no transfer in any cycle in which
    // the reset is asserted. The stop holds until the reset is released.
    reg core_rst_q;
    reg apb_rst_q;

    always @(posedge clk) begin
        core_rst_q <= ~core_rst_n_sync;
    end

    always @(posedge pclk) begin
        apb_rst_q <= ~apb_rst_n_sync;
    end

    // Scan patterns drive both resets straight from the ports
    assign core_rst  = test_mode ? ~rst_n   : core_rst_q;
    assign apb_rst   = test_mode ? ~presetn : apb_rst_q;
    assign core_stop = test_mode ? ~rst_n   : core_rst_q | ~core_rst_n_sync;
    assign apb_stop  = test_mode ? ~presetn : apb_rst_q | ~apb_rst_n_sync;

    // Core-reset flag
    wuc_sync #(.WIDTH(1)) u_core_flag_sync (
        .clk (pclk),
        .d   (rst_n),
        .q   (core_rst_n_pclk)
    );

    assign core_reset_flag = ~core_rst_n_pclk;

    // =======================================================================
    // Core half of the handshake
    // =======================================================================

    wire core_req;

    wuc_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (core_req)
    );

    reg         busy_q;
    reg         issue_q;
    reg         ack_q;
    reg [1:0]   cmd_q;
    reg [117:0] data_q;
    reg         map_wr_req_q;
    reg         weight_commit_q;
    reg [3:0]   status_clear_q;
    reg [8:0]   ack_data_q;
    reg         armed_q;

    // The core takes a request only once it has seen the synchronized
    // request low since its own reset, so that a request raised before that
    // reset, or left in the APB side's register at power-up, is never
    // performed after it.
    always @(posedge clk) begin
        if (core_rst) begin
            armed_q <= 1'b0;
        end else if (!core_req) begin
            armed_q <= 1'b1;
        end
    end

    wire new_req = core_req & armed_q;
    wire capture = ~busy_q & new_req;

    // Command capture, the only load of data from the APB side
    always @(posedge clk) begin
        if (capture) begin
            cmd_q  <= req_cmd;
            data_q <= req_data;
        end
    end

    // Handshake state
    always @(posedge clk) begin
        if (core_rst) begin
            busy_q  <= 1'b0;
            issue_q <= 1'b0;
            ack_q   <= 1'b0;
        end else if (!busy_q) begin
            busy_q  <= new_req;
            issue_q <= new_req;
        end else if (issue_q) begin
            issue_q <= 1'b0;
        end else if (!ack_q) begin
            ack_q <= ~map_wr_req_q | map_wr_done;
        end else if (!core_req) begin
            busy_q <= 1'b0;
            ack_q  <= 1'b0;
        end
    end

    // Map write request
    always @(posedge clk) begin
        if (core_rst) begin
            map_wr_req_q <= 1'b0;
        end else if (issue_q) begin
            map_wr_req_q <= cmd_q == CMD_MAP;
        end else if (map_wr_done) begin
            map_wr_req_q <= 1'b0;
        end
    end

    // Weight commit and status clear pulses
    always @(posedge clk) begin
        if (core_rst) begin
            weight_commit_q <= 1'b0;
            status_clear_q  <= 4'b0000;
        end else begin
            weight_commit_q <= issue_q && cmd_q == CMD_WEIGHT;
            status_clear_q  <= (issue_q && cmd_q == CMD_STATUS) ? data_q[3:0] : 4'b0000;
        end
    end

    // Counter read, loaded before every acknowledge of a read and held until
    // the next one. It has no reset, so that a core reset cannot change the
    // word while the APB side can still take the acknowledge.
    always @(posedge clk) begin
        if (issue_q && cmd_q == CMD_READ) begin
            ack_data_q <= blend_cycles;
        end
    end

    assign map_wr_req    = map_wr_req_q;
    assign map_wr_grid   = data_q[117:116];
    assign map_wr_node   = data_q[115:108];
    assign map_wr_data   = data_q[107:0];
    assign weight_commit = weight_commit_q;
    assign weight_data   = data_q[51:0];
    assign status_clear  = status_clear_q;

    // =======================================================================
    // Back to the APB side
    // =======================================================================

    wire [1:0] handshake_sync;

    wuc_sync #(.WIDTH(2)) u_ack_sync (
        .clk (pclk),
        .d   ({busy_q, ack_q}),
        .q   (handshake_sync)
    );

    assign busy     = handshake_sync[1];
    assign ack      = handshake_sync[0];
    assign ack_data = ack_data_q;

    // LIMITED takes bit 4, so that the other bits keep their 1.0 places
    wire [4:0] status_sync;

    wuc_sync #(.WIDTH(5)) u_status_sync (
        .clk (pclk),
        .d   ({status_sticky[3], status_in_frame, status_sticky[2:0]}),
        .q   (status_sync)
    );

    assign apb_in_frame = status_sync[3];
    assign apb_sticky   = {status_sync[4], status_sync[2:0]};

endmodule
