// The power-aware netlist of the small level, in the form OpenROAD's write_verilog -include_pwr_gnd writes it.
module tiny (a,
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
 DECAPx1_ASAP7_75t_R FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(_0_),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R u_buf (.A(_0_),
    .Y(y),
    .VDD(VDD),
    .VSS(VSS));
 AND2x2_ASAP7_75t_R u_and (.A(d[0]),
    .B(d[1]),
    .Y(z),
    .VDD(VDD),
    .VSS(VSS));
endmodule
