// Radix-2 butterfly with block-floating-point input shift, also used for the cross-power product.
module trk_bfly (
    input  logic               clk,
    input  logic               product,     // 1: lower output is sat16((b * conj(w)) >>> k)
    input  logic               conj,        // conjugate the twiddle
    input  logic [1:0]         sh,          // input shift of this pass
    input  logic [4:0]         k,           // product shift
    input  logic signed [15:0] a_re,
    input  logic signed [15:0] a_im,
    input  logic signed [15:0] b_re,
    input  logic signed [15:0] b_im,
    input  logic signed [15:0] w_re,
    input  logic signed [15:0] w_im,
    output logic signed [15:0] lo_re,
    output logic signed [15:0] lo_im,
    output logic signed [15:0] hi_re,
    output logic signed [15:0] hi_im,
    output logic [16:0]        out_max      // largest |component| written, one cycle after the outputs
);

    localparam logic signed [33:0] ROUND = 34'sd8192;

    function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'sh7fff;
        end else if (value < -22'sd32768) begin
            return 16'sh8000;
        end else begin
            return value[15:0];
        end
    endfunction

    function automatic logic signed [20:0] clamp21(input logic signed [33:0] value);
        if (value > 34'sd1048575) begin
            return 21'sh0fffff;
        end else if (value < -34'sd1048576) begin
            return 21'sh100000;
        end else begin
            return value[20:0];
        end
    endfunction

    function automatic logic [16:0] magnitude(input logic signed [15:0] value);
        logic signed [16:0] wide;
        wide = {value[15], value};
        if (value[15]) begin
            return 17'(-wide);
        end else begin
            return 17'(wide);
        end
    endfunction

    // STAGE 0: INPUT SHIFT
    logic signed [15:0] a0_re;
    logic signed [15:0] a0_im;
    logic signed [15:0] b0_re;
    logic signed [15:0] b0_im;
    logic signed [15:0] w0_re;
    logic signed [15:0] w0_im;
    logic               product0;
    logic               conj0;
    logic [4:0]         k0;

    always_ff @(posedge clk) begin
        a0_re <= a_re >>> sh;
        a0_im <= a_im >>> sh;
        b0_re <= b_re >>> sh;
        b0_im <= b_im >>> sh;
        w0_re <= w_re;
        w0_im <= w_im;
        product0 <= product;
        conj0 <= conj;
        k0 <= k;
    end

    // STAGE 1: PRODUCTS
    logic signed [31:0] p_rr;
    logic signed [31:0] p_ii;
    logic signed [31:0] p_ri;
    logic signed [31:0] p_ir;
    logic signed [15:0] a1_re;
    logic signed [15:0] a1_im;
    logic               product1;
    logic               conj1;
    logic [4:0]         k1;

    always_ff @(posedge clk) begin
        p_rr <= b0_re * w0_re;
        p_ii <= b0_im * w0_im;
        p_ri <= b0_re * w0_im;
        p_ir <= b0_im * w0_re;
        a1_re <= a0_re;
        a1_im <= a0_im;
        product1 <= product0;
        conj1 <= conj0;
        k1 <= k0;
    end

    // STAGE 2: PRODUCT SUMS
    logic signed [33:0] q_re;
    logic signed [33:0] q_im;
    logic signed [15:0] a2_re;
    logic signed [15:0] a2_im;
    logic               product2;
    logic [4:0]         shift2;
    logic signed [33:0] round1;

    assign round1 = product1 ? 34'sd0 : ROUND;

    always_ff @(posedge clk) begin
        if (conj1) begin
            q_re <= 34'(p_rr) + 34'(p_ii) + round1;
            q_im <= 34'(p_ir) - 34'(p_ri) + round1;
        end else begin
            q_re <= 34'(p_rr) - 34'(p_ii) + round1;
            q_im <= 34'(p_ri) + 34'(p_ir) + round1;
        end
        a2_re <= a1_re;
        a2_im <= a1_im;
        product2 <= product1;
        shift2 <= product1 ? k1 : 5'd14;
    end

    // STAGE 3: SCALE, SUM AND DIFFERENCE
    logic signed [20:0] t_re;
    logic signed [20:0] t_im;
    logic               product3;

    assign t_re = clamp21(q_re >>> shift2);
    assign t_im = clamp21(q_im >>> shift2);

    always_ff @(posedge clk) begin
        lo_re <= sat16(22'(a2_re) + 22'(t_re));
        lo_im <= sat16(22'(a2_im) + 22'(t_im));
        hi_re <= sat16(22'(a2_re) - 22'(t_re));
        hi_im <= sat16(22'(a2_im) - 22'(t_im));
        product3 <= product2;
    end

    // STAGE 4: OUTPUT MAXIMUM
    // A product writes only its lower output, whose negation may differ by one at -32768.
    logic [16:0] max_lo;
    logic [16:0] max_hi;
    logic [16:0] mag_lo_re;
    logic [16:0] mag_lo_im;
    logic [16:0] mag_hi_re;
    logic [16:0] mag_hi_im;

    assign mag_lo_re = magnitude(lo_re);
    assign mag_lo_im = magnitude(lo_im);
    assign mag_hi_re = product3 ? 17'd0 : magnitude(hi_re);
    assign mag_hi_im = product3 ? 17'd0 : magnitude(hi_im);
    assign max_lo = (mag_lo_re > mag_lo_im) ? mag_lo_re : mag_lo_im;
    assign max_hi = (mag_hi_re > mag_hi_im) ? mag_hi_re : mag_hi_im;

    always_ff @(posedge clk) begin
        out_max <= (max_lo > max_hi) ? max_lo : max_hi;
    end

endmodule
