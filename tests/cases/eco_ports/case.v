// Small case for scripts/test_eco_ports.tcl: two stream inputs, one with
// its load deep in the spine and one with its load at the spine edge, and
// three outputs, of which only m_out_tvalid leaves through a buffer of its
// own (scan_out[16] is driven by a flip-flop that also feeds logic, and
// m_out_tdata[0] by an inverter).
module eco_ports_case (
  input        clk,
  input  [1:0] s_lat_tdata,
  output       m_out_tvalid,
  output [0:0] m_out_tdata,
  output [16:16] scan_out
);
  wire d0, d1, q0, q1, v;
  BUFx2_ASAP7_75t_R    u_deep (.A(s_lat_tdata[0]), .Y(d0));
  BUFx2_ASAP7_75t_R    u_edge (.A(s_lat_tdata[1]), .Y(d1));
  DFFHQNx1_ASAP7_75t_R u_f0   (.D(d0), .CLK(clk), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_f1   (.D(d1), .CLK(clk), .QN(q1));
  INVx1_ASAP7_75t_R    u_inv  (.A(q0), .Y(m_out_tdata[0]));
  BUFx2_ASAP7_75t_R    u_out  (.A(q1), .Y(m_out_tvalid));
  assign scan_out[16] = q0;
endmodule
