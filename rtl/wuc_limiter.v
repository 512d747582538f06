// ===========================================================================
// wuc_limiter.v
// Headroom limiter, reciprocal table and three multipliers
// ===========================================================================

module wuc_limiter (
    input  wire        clk,
    input  wire        core_rst,

    input  wire        in_valid,
    input  wire [3:0]  in_tag,
    input  wire [12:0] in_r,
    input  wire [12:0] in_g,
    input  wire [12:0] in_b,

    output wire        out_valid,
    output wire [3:0]  out_tag,
    output wire [12:0] out_r,
    output wire [12:0] out_g,
    output wire [12:0] out_b,

    output wire        limited
);

    // =======================================================================
    // Reciprocal table
    // =======================================================================

    // Entry t is the reciprocal of the largest maximum in bin t
    function [15:0] reciprocal;
        input integer index;
        /* verilator lint_off UNUSEDSIGNAL */
        integer quotient;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            quotient   = (4095 * 65536) / (4096 + 32 * index + 31);
            reciprocal = quotient[15:0];
        end
    endfunction

    wire [15:0] reciprocal_table [0:127];

    genvar bin;
    generate
        for (bin = 0; bin < 128; bin = bin + 1) begin : gen_table
            assign reciprocal_table[bin] = reciprocal(bin);
        end
    endgenerate

    // =======================================================================
    // Stage 6: channels, maximum and scale
    // =======================================================================

    // Only a channel above 4095 can be the largest when the limiter acts,
    // and its bits 11:5 are the table index. The largest index among those
    // channels is therefore found by 7-bit comparisons, in parallel.
    wire [6:0] index_r = in_r[12] ? in_r[11:5] : 7'd0;
    wire [6:0] index_g = in_g[12] ? in_g[11:5] : 7'd0;
    wire [6:0] index_b = in_b[12] ? in_b[11:5] : 7'd0;

    wire       red_largest   = (index_r >= index_g) & (index_r >= index_b);
    wire       green_largest = ~red_largest & (index_g >= index_b);
    wire [6:0] table_index   = red_largest   ? index_r :
                               green_largest ? index_g :
                                               index_b;

    wire over_full_scale = in_r[12] | in_g[12] | in_b[12];

    // A scale of 65536 passes a channel unchanged through the multipliers
    // and rounding, so no bypass is needed when the maximum is in range.
    wire [16:0] scale = over_full_scale ? {1'b0, reciprocal_table[table_index]} : 17'h10000;

    reg [12:0] s6_channel_r_q;
    reg [12:0] s6_channel_g_q;
    reg [12:0] s6_channel_b_q;
    reg [16:0] s6_scale_q;

    always @(posedge clk) begin
        s6_channel_r_q <= in_r;
        s6_channel_g_q <= in_g;
        s6_channel_b_q <= in_b;
        s6_scale_q     <= scale;
    end

    // =======================================================================
    // Stage 7: partial products compressed to sum and carry words
    // =======================================================================

    // Each table entry is the reciprocal of the largest maximum in its bin,
    // so a product never exceeds 4095 x 65536. The words are therefore kept
    // to 28 bits, and no carry is lost.
    function [55:0] compress;
        input [27:0] first;
        input [27:0] second;
        input [27:0] third;
        begin
            compress[27:0]  = first ^ second ^ third;
            compress[55:28] = {(first[26:0] & second[26:0]) | (first[26:0] & third[26:0]) | (second[26:0] & third[26:0]), 1'b0};
        end
    endfunction

    // Thirteen rows, one a channel bit, reduced to two words by five levels
    // of carry-save adders
    function [55:0] partial;
        input [12:0]  channel;
        input [16:0]  factor;
        reg   [363:0] rows;
        reg   [55:0]  level_a0;
        reg   [55:0]  level_a1;
        reg   [55:0]  level_a2;
        reg   [55:0]  level_a3;
        reg   [55:0]  level_b0;
        reg   [55:0]  level_b1;
        reg   [55:0]  level_b2;
        reg   [55:0]  level_c0;
        reg   [55:0]  level_c1;
        reg   [55:0]  level_d0;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin
                rows[28*bit_index +: 28] = {11'd0, {17{channel[bit_index]}} & factor} << bit_index;
            end

            level_a0 = compress(rows[27:0], rows[55:28], rows[83:56]);
            level_a1 = compress(rows[111:84], rows[139:112], rows[167:140]);
            level_a2 = compress(rows[195:168], rows[223:196], rows[251:224]);
            level_a3 = compress(rows[279:252], rows[307:280], rows[335:308]);

            level_b0 = compress(level_a0[27:0], level_a0[55:28], level_a1[27:0]);
            level_b1 = compress(level_a1[55:28], level_a2[27:0], level_a2[55:28]);
            level_b2 = compress(level_a3[27:0], level_a3[55:28], rows[363:336]);

            level_c0 = compress(level_b0[27:0], level_b0[55:28], level_b1[27:0]);
            level_c1 = compress(level_b1[55:28], level_b2[27:0], level_b2[55:28]);

            level_d0 = compress(level_c0[27:0], level_c0[55:28], level_c1[27:0]);

            partial = compress(level_d0[27:0], level_d0[55:28], level_c1[55:28]);
        end
    endfunction

    reg [27:0] s7_sum_r_q;
    reg [27:0] s7_carry_r_q;
    reg [27:0] s7_sum_g_q;
    reg [27:0] s7_carry_g_q;
    reg [27:0] s7_sum_b_q;
    reg [27:0] s7_carry_b_q;

    always @(posedge clk) begin
        {s7_carry_r_q, s7_sum_r_q} <= partial(s6_channel_r_q, s6_scale_q);
        {s7_carry_g_q, s7_sum_g_q} <= partial(s6_channel_g_q, s6_scale_q);
        {s7_carry_b_q, s7_sum_b_q} <= partial(s6_channel_b_q, s6_scale_q);
    end

    // =======================================================================
    // Stage 8: scaled channels before rounding
    // =======================================================================

    // Bits 14:0 cannot change the rounded result. Only bits 27:15 are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] product_r = s7_sum_r_q + s7_carry_r_q;
    wire [27:0] product_g = s7_sum_g_q + s7_carry_g_q;
    wire [27:0] product_b = s7_sum_b_q + s7_carry_b_q;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [12:0] s8_scaled_r_q;
    reg [12:0] s8_scaled_g_q;
    reg [12:0] s8_scaled_b_q;

    always @(posedge clk) begin
        s8_scaled_r_q <= product_r[27:15];
        s8_scaled_g_q <= product_g[27:15];
        s8_scaled_b_q <= product_b[27:15];
    end

    // =======================================================================
    // Valid and tags
    // =======================================================================

    reg s6_valid_q;
    reg s7_valid_q;
    reg s8_valid_q;

    reg [3:0] s6_tag_q;
    reg [3:0] s7_tag_q;
    reg [3:0] s8_tag_q;

    always @(posedge clk) begin
        if (core_rst) begin
            s6_valid_q <= 1'b0;
            s7_valid_q <= 1'b0;
            s8_valid_q <= 1'b0;
        end else begin
            s6_valid_q <= in_valid;
            s7_valid_q <= s6_valid_q;
            s8_valid_q <= s7_valid_q;
        end
    end

    always @(posedge clk) begin
        s6_tag_q <= in_tag;
        s7_tag_q <= s6_tag_q;
        s8_tag_q <= s7_tag_q;
    end

    // =======================================================================
    // Outputs
    // =======================================================================

    assign out_valid = s8_valid_q;
    assign out_tag   = s8_tag_q;
    assign out_r     = s8_scaled_r_q;
    assign out_g     = s8_scaled_g_q;
    assign out_b     = s8_scaled_b_q;

    // A scale below 65536 marks a pixel with a channel over full scale
    assign limited = s6_valid_q & ~s6_scale_q[16];

endmodule
