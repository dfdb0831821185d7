// A small top over the small level, for the hand-off supply check's bad inputs.
module tiny_top (a,
    y,
    d,
    z);
 input a;
 output y;
 input [1:0] d;
 output z;

 wire _0_;

 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(_0_));
 tiny u_tiny (.a(_0_),
    .y(y),
    .d({d[1],
    d[0]}),
    .z(z));
endmodule
