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
    output logic signed [15:0] lo_re,       // five cycles after the inputs
    output logic signed [15:0] lo_im,
    output logic signed [15:0] hi_re,
    output logic signed [15:0] hi_im,
    output logic [16:0]        out_max      // largest |component| written, one cycle after the outputs
);

    localparam logic signed [25:0] ROUND = 26'sd8192;

    function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
        if (value > 34'sd32767) begin
            return 16'sh7fff;
        end else if (value < -34'sd32768) begin
            return 16'sh8000;
        end else begin
            return value[15:0];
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

    // STAGE 1: PARTIAL PRODUCTS
    // Each product is split at bit 8 of the twiddle, b * w = 256 * (b * w[15:8]) + b * w[7:0],
    // so that no multiplier is wider than 16 x 8.
    logic signed [23:0] rr_high;
    logic signed [23:0] ii_high;
    logic signed [23:0] ri_high;
    logic signed [23:0] ir_high;
    logic signed [23:0] rr_low;
    logic signed [23:0] ii_low;
    logic signed [23:0] ri_low;
    logic signed [23:0] ir_low;
    logic signed [15:0] a1_re;
    logic signed [15:0] a1_im;
    logic               product1;
    logic               conj1;
    logic [4:0]         k1;

    always_ff @(posedge clk) begin
        rr_high <= b0_re * $signed(w0_re[15:8]);
        ii_high <= b0_im * $signed(w0_im[15:8]);
        ri_high <= b0_re * $signed(w0_im[15:8]);
        ir_high <= b0_im * $signed(w0_re[15:8]);
        rr_low <= 24'(b0_re * $signed({1'b0, w0_re[7:0]}));
        ii_low <= 24'(b0_im * $signed({1'b0, w0_im[7:0]}));
        ri_low <= 24'(b0_re * $signed({1'b0, w0_im[7:0]}));
        ir_low <= 24'(b0_im * $signed({1'b0, w0_re[7:0]}));
        a1_re <= a0_re;
        a1_im <= a0_im;
        product1 <= product0;
        conj1 <= conj0;
        k1 <= k0;
    end

    // STAGE 2: HIGH AND LOW SUMS
    logic signed [24:0] high_re;
    logic signed [24:0] high_im;
    logic signed [25:0] low_re;
    logic signed [25:0] low_im;
    logic signed [15:0] a2_re;
    logic signed [15:0] a2_im;
    logic               product2;
    logic [4:0]         k2;
    logic signed [25:0] round1;

    assign round1 = product1 ? 26'sd0 : ROUND;

    always_ff @(posedge clk) begin
        if (conj1) begin
            high_re <= 25'(rr_high) + 25'(ii_high);
            high_im <= 25'(ir_high) - 25'(ri_high);
            low_re <= 26'(rr_low) + 26'(ii_low) + round1;
            low_im <= 26'(ir_low) - 26'(ri_low) + round1;
        end else begin
            high_re <= 25'(rr_high) - 25'(ii_high);
            high_im <= 25'(ri_high) + 25'(ir_high);
            low_re <= 26'(rr_low) - 26'(ii_low) + round1;
            low_im <= 26'(ri_low) + 26'(ir_low) + round1;
        end
        a2_re <= a1_re;
        a2_im <= a1_im;
        product2 <= product1;
        k2 <= k1;
    end

    // STAGE 3: PRODUCT SUMS
    logic signed [33:0] q_re;
    logic signed [33:0] q_im;
    logic signed [15:0] a3_re;
    logic signed [15:0] a3_im;
    logic               product3;
    logic [4:0]         k3;

    always_ff @(posedge clk) begin
        q_re <= (34'(high_re) <<< 8) + 34'(low_re);
        q_im <= (34'(high_im) <<< 8) + 34'(low_im);
        a3_re <= a2_re;
        a3_im <= a2_im;
        product3 <= product2;
        k3 <= k2;
    end

    // STAGE 4: SCALE, SUM AND DIFFERENCE
    // A butterfly's sum fits 21 bits after its fixed shift of 14, so only the product, whose
    // a is zero, needs the variable shift. The two are formed side by side and selected.
    logic signed [20:0] t_re;
    logic signed [20:0] t_im;
    logic signed [33:0] scaled_re;
    logic signed [33:0] scaled_im;
    logic               product4;

    assign t_re = 21'(q_re >>> 14);
    assign t_im = 21'(q_im >>> 14);
    assign scaled_re = q_re >>> k3;
    assign scaled_im = q_im >>> k3;

    always_ff @(posedge clk) begin
        if (product3) begin
            lo_re <= sat16(scaled_re);
            lo_im <= sat16(scaled_im);
        end else begin
            lo_re <= sat16(34'(22'(a3_re) + 22'(t_re)));
            lo_im <= sat16(34'(22'(a3_im) + 22'(t_im)));
        end
        hi_re <= sat16(34'(22'(a3_re) - 22'(t_re)));
        hi_im <= sat16(34'(22'(a3_im) - 22'(t_im)));
        product4 <= product3;
    end

    // STAGE 5: OUTPUT MAXIMUM
    // A product writes only its lower output, whose negation may differ by one at -32768.
    logic [3:0][16:0] mag;
    logic [3:0]       wins;
    logic [16:0]      largest;

    assign mag[0] = magnitude(lo_re);
    assign mag[1] = magnitude(lo_im);
    assign mag[2] = product4 ? 17'd0 : magnitude(hi_re);
    assign mag[3] = product4 ? 17'd0 : magnitude(hi_im);

    // six comparisons side by side and a one-hot select, with ties to the lower index
    always_comb begin
        largest = 17'd0;
        for (int i = 0; i < 4; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j < i && mag[j] >= mag[i]) begin
                    wins[i] = 1'b0;
                end
                if (j > i && mag[j] > mag[i]) begin
                    wins[i] = 1'b0;
                end
            end
            largest = largest | (wins[i] ? mag[i] : 17'd0);
        end
    end

    always_ff @(posedge clk) begin
        out_max <= largest;
    end

endmodule
