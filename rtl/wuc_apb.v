// ===========================================================================
// wuc_apb.v
// APB3 slave, registers and core-bound requests
// ===========================================================================

module wuc_apb (
    input  wire         pclk,
    input  wire         apb_rst,
    input  wire         apb_stop,

    // APB3
    input  wire [11:2]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // Crossing
    input  wire         core_reset_flag,
    output wire         req,
    output wire [1:0]   req_cmd,
    output wire [117:0] req_data,
    input  wire         ack,
    input  wire         busy,
    input  wire [8:0]   ack_data,
    input  wire [3:0]   apb_sticky,
    input  wire         apb_in_frame
);

    // =======================================================================
    // Register map
    // =======================================================================

    localparam [9:0] ADDR_ID            = 10'h000;
    localparam [9:0] ADDR_STATUS        = 10'h001;
    localparam [9:0] ADDR_BLEND_CYCLES  = 10'h002;
    localparam [9:0] ADDR_WEIGHT0       = 10'h004;
    localparam [9:0] ADDR_WEIGHT1       = 10'h005;
    localparam [9:0] ADDR_WEIGHT2       = 10'h006;
    localparam [9:0] ADDR_WEIGHT3       = 10'h007;
    localparam [9:0] ADDR_WEIGHT_COMMIT = 10'h008;
    localparam [9:0] ADDR_MAP_ADDR      = 10'h00C;
    localparam [9:0] ADDR_MAP_DATA0     = 10'h00D;
    localparam [9:0] ADDR_MAP_DATA1     = 10'h00E;
    localparam [9:0] ADDR_MAP_DATA2     = 10'h00F;
    localparam [9:0] ADDR_MAP_DATA3     = 10'h010;
    localparam [9:0] ADDR_MAP_COMMIT    = 10'h011;

    localparam [31:0] BLOCK_ID = 32'h5755_4302;

    localparam [1:0] CMD_MAP    = 2'd0;
    localparam [1:0] CMD_WEIGHT = 2'd1;
    localparam [1:0] CMD_STATUS = 2'd2;
    localparam [1:0] CMD_READ   = 2'd3;

    // =======================================================================
    // Access decode
    // =======================================================================

    reg         pready_q;
    reg         pslverr_q;
    reg [31:0]  prdata_q;
    reg         wait_q;
    reg         req_q;
    reg [1:0]   cmd_q;
    reg [3:0]   clear_q;
    reg [117:0] req_data_q;
    reg [12:0]  weight0_q;
    reg [12:0]  weight1_q;
    reg [12:0]  weight2_q;
    reg [12:0]  weight3_q;
    reg [9:0]   map_addr_q;
    reg [31:0]  map_data0_q;
    reg [31:0]  map_data1_q;
    reg [31:0]  map_data2_q;
    reg [11:0]  map_data3_q;

    // An access starts whenever the slave is free and selected and the APB
    // reset neither is asserted nor comes at the next edge, whatever
    // apb_penable is, so that an access whose setup phase fell in the reset
    // is still answered. The slave starts every other access in its setup
    // phase, so apb_penable high at the start marks an access that the
    // master held through the reset.
    wire start = apb_psel && !pready_q && !wait_q && !apb_stop;
    wire held  = apb_penable;

    wire [9:0] word = apb_paddr;
    wire       rd   = start && !apb_pwrite;
    wire       wr   = start && apb_pwrite;

    wire sel_id            = word == ADDR_ID;
    wire sel_status        = word == ADDR_STATUS;
    wire sel_blend_cycles  = word == ADDR_BLEND_CYCLES;
    wire sel_weight0       = word == ADDR_WEIGHT0;
    wire sel_weight1       = word == ADDR_WEIGHT1;
    wire sel_weight2       = word == ADDR_WEIGHT2;
    wire sel_weight3       = word == ADDR_WEIGHT3;
    wire sel_weight_commit = word == ADDR_WEIGHT_COMMIT;
    wire sel_map_addr      = word == ADDR_MAP_ADDR;
    wire sel_map_data0     = word == ADDR_MAP_DATA0;
    wire sel_map_data1     = word == ADDR_MAP_DATA1;
    wire sel_map_data2     = word == ADDR_MAP_DATA2;
    wire sel_map_data3     = word == ADDR_MAP_DATA3;
    wire sel_map_commit    = word == ADDR_MAP_COMMIT;

    wire mapped = sel_id | sel_status | sel_blend_cycles
                | sel_weight0 | sel_weight1 | sel_weight2 | sel_weight3 | sel_weight_commit
                | sel_map_addr | sel_map_data0 | sel_map_data1 | sel_map_data2 | sel_map_data3
                | sel_map_commit;

    // Core-bound accesses
    wire core_status = wr && sel_status;
    wire core_read   = rd && sel_blend_cycles;
    wire core_weight = wr && sel_weight_commit;
    wire core_map    = wr && sel_map_commit;
    wire core_access = core_status | core_read | core_weight | core_map;

    wire [1:0] start_cmd = core_map    ? CMD_MAP    :
                           core_weight ? CMD_WEIGHT :
                           core_status ? CMD_STATUS :
                                         CMD_READ;

    // =======================================================================
    // Core-bound requests
    // =======================================================================

    // A request waits for the core to go idle, so that the acknowledge of a
    // request withdrawn by an APB reset is never taken for the new one.
    // A commit held through an APB reset is not performed, since the reset
    // has cleared the registers that it would send: it ends with an error.
    wire held_commit = held && (core_weight || core_map);
    wire start_core  = start && core_access && !held_commit && !core_reset_flag;
    wire raise       = (start_core || (wait_q && !req_q)) && !busy && !core_reset_flag && !apb_stop;
    wire fail       = wait_q && core_reset_flag;
    wire complete   = wait_q && req_q && ack && !core_reset_flag;

    always @(posedge pclk) begin
        if (apb_rst) begin
            wait_q <= 1'b0;
            req_q  <= 1'b0;
        end else if (start) begin
            wait_q <= start_core;
            req_q  <= raise;
        end else if (fail || complete) begin
            wait_q <= 1'b0;
            req_q  <= 1'b0;
        end else if (raise) begin
            req_q <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (start) begin
            cmd_q   <= start_cmd;
            clear_q <= apb_pwdata[5:2];
        end
    end

    // Staging of the command data, held until the next request is raised
    wire [1:0] raise_cmd   = start ? start_cmd : cmd_q;
    wire [3:0] raise_clear = start ? apb_pwdata[5:2] : clear_q;

    always @(posedge pclk) begin
        if (raise) begin
            case (raise_cmd)
                CMD_MAP:
                    req_data_q <= {map_addr_q, map_data3_q, map_data2_q, map_data1_q, map_data0_q};
                CMD_WEIGHT:
                    req_data_q <= {66'd0, weight3_q, weight2_q, weight1_q, weight0_q};
                default:
                    req_data_q <= {114'd0, raise_clear};
            endcase
        end
    end

    assign req      = req_q;
    assign req_cmd  = cmd_q;
    assign req_data = req_data_q;

    // =======================================================================
    // Registers
    // =======================================================================

    // A map commit that ends without error moves on to the next node
    wire map_done_ok = complete && cmd_q == CMD_MAP;

    always @(posedge pclk) begin
        if (apb_rst) begin
            weight0_q   <= 13'h1000;
            weight1_q   <= 13'h0000;
            weight2_q   <= 13'h0000;
            weight3_q   <= 13'h0000;
            map_addr_q  <= 10'd0;
            map_data0_q <= 32'd0;
            map_data1_q <= 32'd0;
            map_data2_q <= 32'd0;
            map_data3_q <= 12'd0;
        end else begin
            if (wr && sel_weight0)
                weight0_q <= apb_pwdata[12:0];
            if (wr && sel_weight1)
                weight1_q <= apb_pwdata[12:0];
            if (wr && sel_weight2)
                weight2_q <= apb_pwdata[12:0];
            if (wr && sel_weight3)
                weight3_q <= apb_pwdata[12:0];
            if (wr && sel_map_addr)
                map_addr_q <= apb_pwdata[9:0];
            else if (map_done_ok)
                map_addr_q[7:0] <= map_addr_q[7:0] + 8'd1;
            if (wr && sel_map_data0)
                map_data0_q <= apb_pwdata;
            if (wr && sel_map_data1)
                map_data1_q <= apb_pwdata;
            if (wr && sel_map_data2)
                map_data2_q <= apb_pwdata;
            if (wr && sel_map_data3)
                map_data3_q <= apb_pwdata[11:0];
        end
    end

    // Read mux
    wire [5:0] status_bits = core_reset_flag ? 6'b000001 : {apb_sticky, apb_in_frame, 1'b0};

    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (sel_id)
            read_data = BLOCK_ID;
        if (sel_status)
            read_data[5:0] = status_bits;
        if (sel_weight0)
            read_data[12:0] = weight0_q;
        if (sel_weight1)
            read_data[12:0] = weight1_q;
        if (sel_weight2)
            read_data[12:0] = weight2_q;
        if (sel_weight3)
            read_data[12:0] = weight3_q;
        if (sel_map_addr)
            read_data[9:0] = map_addr_q;
        if (sel_map_data0)
            read_data = map_data0_q;
        if (sel_map_data1)
            read_data = map_data1_q;
        if (sel_map_data2)
            read_data = map_data2_q;
        if (sel_map_data3)
            read_data[11:0] = map_data3_q;
    end

    // =======================================================================
    // Response
    // =======================================================================

    wire local_done = start && !start_core;

    // The response is low from the edge before the reset is asserted until
    // the reset is released, so that no access completes at the edge at
    // which the registers clear.
    always @(posedge pclk) begin
        if (apb_stop) begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'd0;
        end else begin
            pready_q  <= local_done || fail || complete;
            pslverr_q <= (local_done && (!mapped || core_access)) || fail;
            if (local_done && rd && mapped)
                prdata_q <= read_data;
            else if (complete && cmd_q == CMD_READ)
                prdata_q <= {23'd0, ack_data};
            else
                prdata_q <= 32'd0;
        end
    end

    assign apb_prdata  = prdata_q;
    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;

endmodule
