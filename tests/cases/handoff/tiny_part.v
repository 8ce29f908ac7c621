// Partition of the small top
module tiny_part (clk);
 input clk;
endmodule
