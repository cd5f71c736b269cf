# ------------------------------------------------------------------------------
# clock_bad.sdc : clock of the unbalanced test layout
# ------------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
