module abstract_block (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output data_out;

endmodule
