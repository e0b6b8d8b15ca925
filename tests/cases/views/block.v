module block (clk,
    d,
    q,
    ready);
 input clk;
 input [1:0] d;
 output q;
 output ready;

 wire n1;

 sg13g2_buf_1 u_buf (.A(clk),
    .X(n1));
endmodule
