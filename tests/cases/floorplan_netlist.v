module overlap_refit (clk_core);
  input clk_core;
  SDFHx1_ASAP7_75t_L \u_finder_a/data_reg[0]  (.CLK(clk_core));
  SDFHx1_ASAP7_75t_L \u_finder_a/data_reg[1]  (.CLK(clk_core));
endmodule
