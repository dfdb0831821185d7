// The power-aware netlist of the small top, its own module; the hand-off check cases append the small level's module.
module tiny_top (a,
    y,
    VSS,
    VDD,
    d,
    z);
 input a;
 output y;
 inout VSS;
 inout VDD;
 input [1:0] d;
 output z;

 wire _0_;

 TAPCELL_ASAP7_75t_R TAP_0 (.VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(_0_),
    .VDD(VDD),
    .VSS(VSS));
 tiny u_tiny (.a(_0_),
    .y(y),
    .VSS(VSS),
    .VDD(VDD),
    .d({d[1],
    d[0]}),
    .z(z));
endmodule
