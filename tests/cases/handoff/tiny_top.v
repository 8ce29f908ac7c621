// Small top of four partitions, for the hand-off check's bad inputs
module tiny_top (clk_core,
    ev_valid,
    ev_data,
    ev_level,
    cfg_in,
    cfg_out);
 input clk_core;
 input ev_valid;
 input [1:0] ev_data;
 output ev_level;
 input cfg_in;
 output cfg_out;

 tiny_part u_part0 (.clk(clk_core));
 tiny_part u_part1 (.clk(clk_core));
 tiny_part u_part2 (.clk(clk_core));
 tiny_part u_part3 (.clk(clk_core));
endmodule
