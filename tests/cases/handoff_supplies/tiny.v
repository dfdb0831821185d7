// A small level for the hand-off supply check's bad inputs, in the form the flow writes its final netlist.
module tiny (a,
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
 BUFx2_ASAP7_75t_R u_buf (.A(_0_),
    .Y(y));
 AND2x2_ASAP7_75t_R u_and (.A(d[0]),
    .B(d[1]),
    .Y(z));
endmodule
