# Bad input of the scan check: a plain flop that is neither a synchronizer
# stage nor a spare, outside every chain.
s/^endmodule/  DFFHQNx1_ASAP7_75t_R stray_q (.CLK(clk), .D(1'b0), .QN());\nendmodule/
