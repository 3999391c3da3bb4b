// ==============================================================================
// netlist.v : one block and two cells for the IR cells check
// ==============================================================================

module lnb_top (clk);
  input clk;

  lnb_part \g_part[0].u_part  (
    .clk(clk)
  );
  BUFx2_ASAP7_75t_R hot_buffer (
    .A(clk)
  );
endmodule
