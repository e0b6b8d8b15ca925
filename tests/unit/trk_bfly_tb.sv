// Unit testbench of the butterfly, with expected values typed in.
module trk_bfly_tb;

    localparam int LATENCY = 5;
    localparam int COUNT = 21;

    typedef struct {
        logic               product;
        logic               conj;
        logic [1:0]         sh;
        logic [4:0]         k;
        logic signed [15:0] a_re;
        logic signed [15:0] a_im;
        logic signed [15:0] b_re;
        logic signed [15:0] b_im;
        logic signed [15:0] w_re;
        logic signed [15:0] w_im;
        logic signed [15:0] lo_re;
        logic signed [15:0] lo_im;
        logic signed [15:0] hi_re;
        logic signed [15:0] hi_im;
        logic [16:0]        out_max;
    } vector_t;

    // VECTORS
    // W[16] = exp(-j pi/4) = 11585 - j11585, W[0] = 16384, W[5] = 15893 - j3981.
    // Product rows check only the lower output. The vectors enter on consecutive
    // cycles, butterflies and products mixed, so a wrong depth fails every check.
    vector_t vectors [COUNT] = '{
        // full-scale case without shift: Re(a + Wb) = 33,799 saturates
        '{1'b0, 1'b0, 2'd0, 5'd0,  14000,      0,  14000,  14000,  11585, -11585,  32767,      0,  -5799,      0, 17'd32767},
        // the same inputs with the one-bit shift
        '{1'b0, 1'b0, 2'd1, 5'd0,  14000,      0,  14000,  14000,  11585, -11585,  16899,      0,  -2899,      0, 17'd16899},
        // twiddle of one
        '{1'b0, 1'b0, 2'd0, 5'd0,    100,   -200,    300,    400,  16384,      0,    400,    200,   -200,   -600, 17'd600},
        // conjugated twiddle of the inverse transform
        '{1'b0, 1'b1, 2'd0, 5'd0,      0,      0,  14000,  14000,  11585, -11585,      0,  19799,      0, -19799, 17'd19799},
        // negative saturation, and M of -32768
        '{1'b0, 1'b0, 2'd0, 5'd0, -32768, -32768, -32768, -32768,  16384,      0, -32768, -32768,      0,      0, 17'd32768},
        // rounding of halves toward plus infinity
        '{1'b0, 1'b0, 2'd0, 5'd0,      0,      0,      3,     -3,   8192,      0,      2,     -1,     -2,      1, 17'd2},
        // arithmetic shift by two of negative values
        '{1'b0, 1'b0, 2'd2, 5'd0,     -5,      7,     -9, -32768,  16384,      0,     -5,  -8191,      1,   8193, 17'd8193},
        // general twiddle, conjugated
        '{1'b0, 1'b1, 2'd0, 5'd0,   1234,  -4321, -20000,  17000,  15893,  -3981, -22297,   7310,  24765, -15952, 17'd24765},
        // product, in range
        '{1'b1, 1'b1, 2'd0, 5'd9,      0,      0,   1000,  -2000,   3000,   4000,  -9766, -19532,      0,      0, 17'd19532},
        // product, saturated low
        '{1'b1, 1'b1, 2'd0, 5'd4,      0,      0,   1000,  -2000,   3000,   4000, -32768, -32768,      0,      0, 17'd32768},
        // product of full-scale values, saturated high
        '{1'b1, 1'b1, 2'd0, 5'd0,      0,      0, -32768, -32768, -32768,  32767,  32767,  32767,      0,      0, 17'd32767},
        // product with the largest shift
        '{1'b1, 1'b1, 2'd0, 5'd18,     0,      0,  32767, -32768, -32768,  32767,  -8192,      0,      0,      0, 17'd8192},
        // product of 2^31, exactly 32,768 after the shift, saturates
        '{1'b1, 1'b1, 2'd0, 5'd16,     0,      0, -32768, -32768, -32768, -32768,  32767,      0,      0,      0, 17'd32767},
        // zero
        '{1'b0, 1'b0, 2'd0, 5'd0,      0,      0,      0,      0,  16384,      0,      0,      0,      0,      0, 17'd0},
        // twiddle bytes with the low byte's top bit set, and a negative high byte
        '{1'b0, 1'b0, 2'd0, 5'd0,  -1000,   2000, -32768, -32768,   -255,   -129,   -748,   2768,  -1252,   1232, 17'd2768},
        // product right after a butterfly, low byte 255 and high byte -1
        '{1'b1, 1'b1, 2'd0, 5'd0,      0,      0, -32768,  32767,    255,   -256, -32768, -32768,      0,      0, 17'd32768},
        // butterfly right after a product, full-scale operands, conjugated
        '{1'b0, 1'b1, 2'd1, 5'd0,      7,     -7,  32767, -32768, -32768,  32767, -32768,     -1,  32767,     -7, 17'd32768},
        // general twiddle, upper output saturated
        '{1'b0, 1'b0, 2'd0, 5'd0,  12345, -23456, -12345,  23456,  15893,  -3981,   6069,   2297,  18621, -32768, 17'd32768},
        // product with a shift of 20, as from two maxima of 32,768
        '{1'b1, 1'b1, 2'd0, 5'd20,     0,      0,  32767,  32767, -32768, -32768,  -2048,      0,      0,      0, 17'd2048},
        // arithmetic shift by two, low bytes of 128
        '{1'b0, 1'b0, 2'd2, 5'd0, -32768,  32767, -32768,     -1,    128,   -128,  -8256,   8255,  -8128,   8127, 17'd8256},
        // product with an odd shift and mixed signs
        '{1'b1, 1'b1, 2'd0, 5'd13,     0,      0,  -1234,   5678, -32768,    129,   5025, -22693,      0,      0, 17'd22693}
    };

    logic               clk;
    logic               product;
    logic               conj;
    logic [1:0]         sh;
    logic [4:0]         k;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [15:0] lo_re;
    logic signed [15:0] lo_im;
    logic signed [15:0] hi_re;
    logic signed [15:0] hi_im;
    logic [16:0]        out_max;

    trk_bfly dut (
        .clk     (clk),
        .product (product),
        .conj    (conj),
        .sh      (sh),
        .k       (k),
        .a_re    (a_re),
        .a_im    (a_im),
        .b_re    (b_re),
        .b_im    (b_im),
        .w_re    (w_re),
        .w_im    (w_im),
        .lo_re   (lo_re),
        .lo_im   (lo_im),
        .hi_re   (hi_re),
        .hi_im   (hi_im),
        .out_max (out_max)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;

    // STIMULUS AND CHECK
    initial begin
        for (int cycle = 0; cycle < COUNT + LATENCY + 1; cycle++) begin
            if (cycle < COUNT) begin
                product = vectors[cycle].product;
                conj = vectors[cycle].conj;
                sh = vectors[cycle].sh;
                k = vectors[cycle].k;
                a_re = vectors[cycle].a_re;
                a_im = vectors[cycle].a_im;
                b_re = vectors[cycle].b_re;
                b_im = vectors[cycle].b_im;
                w_re = vectors[cycle].w_re;
                w_im = vectors[cycle].w_im;
            end
            @(posedge clk);
            #1;
            if (cycle >= LATENCY - 1 && cycle - (LATENCY - 1) < COUNT) begin
                check_outputs(cycle - (LATENCY - 1));
            end
            if (cycle >= LATENCY && cycle - LATENCY < COUNT) begin
                check_max(cycle - LATENCY);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

    task automatic check_outputs(input int index);
        vector_t v;
        logic    good;
        v = vectors[index];
        good = (lo_re == v.lo_re) && (lo_im == v.lo_im);
        if (!v.product) begin
            good = good && (hi_re == v.hi_re) && (hi_im == v.hi_im);
        end
        if (good) begin
            passed++;
        end else begin
            failed++;
            $display("vector %0d: got %0d %0d %0d %0d, expected %0d %0d %0d %0d", index,
                     lo_re, lo_im, hi_re, hi_im, v.lo_re, v.lo_im, v.hi_re, v.hi_im);
        end
    endtask

    task automatic check_max(input int index);
        if (out_max == vectors[index].out_max) begin
            passed++;
        end else begin
            failed++;
            $display("vector %0d: maximum %0d, expected %0d", index, out_max, vectors[index].out_max);
        end
    endtask

endmodule
