// Two chains in shift mode for scan_flush.py: chain 0 of four flops on the
// core clock, one of them behind a clock gate, and chain 1 of three flops on a
// divided clock behind its scan-bypass mux
module mebsuta_cra (clk_core, rst_n, scan_mode, scan_en, scan_in, scan_out, ready);
  input clk_core;
  input rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output ready;

  wire gated_clock;
  wire div2_clock;
  wire scan_mode_n;
  wire wave_qn;
  wire first_qn;
  wire second_qn;
  wire third_qn;
  wire low_qn;
  wire high_qn;
  wire last_qn;

  ICGx1_ASAP7_75t_L \u_core.u_gate.u_cell  (.CLK(clk_core), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clock));
  INVx2_ASAP7_75t_L \u_divider.u_div2_mux.u_select_inverter  (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_L \u_divider.u_div2_mux.u_cell  (.A1(wave_qn), .A2(scan_mode_n), .B1(clk_core), .B2(scan_mode),
    .Y(div2_clock));

  SDFHx1_ASAP7_75t_L \u_divider.div2_wave$_DFF_P_  (.CLK(clk_core), .QN(wave_qn), .D(wave_qn), .SE(scan_en),
    .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_L \u_core.first[0]$_DFF_P_  (.CLK(clk_core), .QN(first_qn), .D(third_qn), .SE(scan_en),
    .SI(wave_qn));
  SDFHx2_ASAP7_75t_L \u_core.second[0]$_DFF_P_  (.CLK(gated_clock), .QN(second_qn), .D(first_qn), .SE(scan_en),
    .SI(first_qn));
  SDFHx1_ASAP7_75t_L \u_core.third[0]$_DFF_P_  (.CLK(clk_core), .QN(third_qn), .D(second_qn), .SE(scan_en),
    .SI(second_qn));

  SDFHx1_ASAP7_75t_L \u_host_queue.low$_DFF_P_  (.CLK(div2_clock), .QN(low_qn), .D(high_qn), .SE(scan_en),
    .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_L \u_host_queue.high$_DFF_P_  (.CLK(div2_clock), .QN(high_qn), .D(low_qn), .SE(scan_en),
    .SI(low_qn));
  SDFHx1_ASAP7_75t_L \u_host_queue.last$_DFF_P_  (.CLK(div2_clock), .QN(last_qn), .D(third_qn), .SE(scan_en),
    .SI(high_qn));

  INVx2_ASAP7_75t_L ready_driver (.A(last_qn), .Y(ready));
  TAPCELL_ASAP7_75t_L tap_0 ();

  assign scan_out[0] = third_qn;
  assign scan_out[1] = last_qn;
endmodule
