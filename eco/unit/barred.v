// ==============================================================================
// barred.v  One cell of each barred family between ports
// ==============================================================================

module barred (a, b, c, d, s0, s1, ck, x3, xn3, m4, m4b, dl, cb);
  input a, b, c, d, s0, s1, ck;
  output x3, xn3, m4, m4b, dl, cb;
  sky130_fd_sc_hd__xor3_1 u_xor3 (.A(a), .B(b), .C(c), .X(x3));
  sky130_fd_sc_hd__xnor3_2 u_xnor3 (.A(a), .B(c), .C(d), .X(xn3));
  sky130_fd_sc_hd__mux4_1 u_mux4 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s0), .S1(s1), .X(m4));
  sky130_fd_sc_hd__mux4_4 u_mux4b (.A0(d), .A1(c), .A2(b), .A3(a), .S0(s1), .S1(s0), .X(m4b));
  sky130_fd_sc_hd__dlygate4sd3_1 hold7 (.A(a), .X(dl));
  sky130_fd_sc_hd__clkdlybuf4s50_1 u_clock (.A(ck), .X(cb));
endmodule
