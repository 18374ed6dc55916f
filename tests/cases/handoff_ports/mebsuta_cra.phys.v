module mebsuta_cra (clk_core,
    cmd_ready,
    cmd_valid,
    VDD,
    VSS);
 input clk_core;
 output cmd_ready;
 input cmd_valid;
 inout VDD;
 inout VSS;

 BUFx2_ASAP7_75t_L output1 (.A(cmd_valid),
    .Y(cmd_ready),
    .VDD(VDD),
    .VSS(VSS));
endmodule
