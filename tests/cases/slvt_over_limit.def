# Ten standard cells, three of them SLVT (30%), with taps, fill, decaps and a macro
# that would bring the share under 25% if they were counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 25 ;
    - u_ctrl/state_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - u_ctrl/state_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - u_ctrl/next_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 5000 2000 ) N ;
    - u_ctrl/next_1 AOI21xp5_ASAP7_75t_SL + PLACED ( 7000 2000 ) N ;
    - u_ctrl/next_2 OAI22xp5_ASAP7_75t_SL + PLACED ( 9000 2000 ) N ;
    - u_ctrl/select INVx1_ASAP7_75t_L + PLACED ( 11000 2000 ) N ;
    - u_ctrl/drive BUFx4_ASAP7_75t_L + PLACED ( 13000 2000 ) N ;
    - u_ctrl/hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 15000 2000 ) N ;
    - u_ctrl/hold_1 HB1xp67_ASAP7_75t_R + PLACED ( 17000 2000 ) N ;
    - u_ctrl/tie TIELOx1_ASAP7_75t_R + PLACED ( 19000 2000 ) N ;
    - u_ram fakeram7_64x28 + PLACED ( 1000 3080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 3000 3080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 5000 3080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 7000 3080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 9000 3080 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 11000 3080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 13000 3080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 15000 3080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 17000 3080 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 19000 3080 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_L + PLACED ( 1000 4160 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 3000 4160 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + PLACED ( 5000 4160 ) N ;
    - DECAP_2 DECAPx2_ASAP7_75t_R + PLACED ( 7000 4160 ) N ;
    - DECAP_3 DECAPx2_ASAP7_75t_R + PLACED ( 9000 4160 ) N ;
END COMPONENTS
END DESIGN
