# Scan flops in four bad chains: check_floorplan.py must fail on each fault.
# Chain 0 mixes clk_core and clk_div2, chain 1 has three clk_core flops and
# chain 2 one, chain 2 ends on a synchronizer's first stage, chain 3 never
# reaches scan_out[3], which is still tied low, and u_core.spare_reg is on no
# chain. The other twenty chains are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mebsuta_cra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237222 159570 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4313 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4313 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_divider.u_div2_mux.u_cell AO22x2_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - u_core.first_reg SDFHx1_ASAP7_75t_L + PLACED ( 20034 2160 ) N ;
    - u_core.second_reg SDFHx1_ASAP7_75t_L + PLACED ( 30024 2160 ) N ;
    - u_core.third_reg SDFHx1_ASAP7_75t_L + PLACED ( 40014 2160 ) N ;
    - u_core.fourth_reg SDFHx1_ASAP7_75t_L + PLACED ( 50004 2160 ) N ;
    - u_core.spare_reg SDFHx1_ASAP7_75t_L + PLACED ( 60048 2160 ) N ;
    - u_reset.u_core_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 70038 2160 ) N ;
    - u_host_queue.first_reg SDFHx1_ASAP7_75t_L + PLACED ( 80028 2430 ) FS ;
    - u_host_queue.second_reg SDFHx1_ASAP7_75t_L + PLACED ( 90018 2430 ) FS ;
    - scan_tie_3 TIELOx1_ASAP7_75t_L + PLACED ( 100008 2430 ) FS ;
END COMPONENTS
PINS 11 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 0 79776 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100032 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100128 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100224 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100320 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100416 ) N ;
    - scan_out[0] + NET first_reg_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100512 ) N ;
    - scan_out[1] + NET fourth_reg_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100608 ) N ;
    - scan_out[2] + NET first_stage_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100704 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100800 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 237150 100896 ) N ;
END PINS
NETS 15 ;
    - clk_core ( PIN clk_core ) ( u_divider.u_div2_mux.u_cell B1 ) ( u_core.first_reg CLK )
      ( u_core.second_reg CLK ) ( u_core.third_reg CLK ) ( u_core.fourth_reg CLK ) ( u_core.spare_reg CLK )
      ( u_reset.u_core_sync.first_stage$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_divider.u_div2_mux.u_cell B2 ) + USE SIGNAL ;
    - div2_root ( u_divider.u_div2_mux.u_cell Y ) ( u_host_queue.first_reg CLK ) ( u_host_queue.second_reg CLK )
      + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.first_reg SE ) ( u_core.second_reg SE ) ( u_core.third_reg SE )
      ( u_core.fourth_reg SE ) ( u_core.spare_reg SE ) ( u_reset.u_core_sync.first_stage$_DFF_P_ SE )
      ( u_host_queue.first_reg SE ) ( u_host_queue.second_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.first_reg SI ) + USE SIGNAL ;
    - core_first_qn ( u_core.first_reg QN ) ( u_host_queue.first_reg SI ) + USE SIGNAL ;
    - first_reg_qn ( u_host_queue.first_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.second_reg SI ) + USE SIGNAL ;
    - second_reg_qn ( u_core.second_reg QN ) ( u_core.third_reg SI ) + USE SIGNAL ;
    - third_reg_qn ( u_core.third_reg QN ) ( u_core.fourth_reg SI ) + USE SIGNAL ;
    - fourth_reg_qn ( u_core.fourth_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_reset.u_core_sync.first_stage$_DFF_P_ SI ) + USE SIGNAL ;
    - first_stage_qn ( u_reset.u_core_sync.first_stage$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_host_queue.second_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( scan_tie_3 L ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
