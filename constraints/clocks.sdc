# PORT CLOCKS
create_clock -name clk_ch   -period 12.195 [get_ports clk_ch]
create_clock -name clk_sys  -period 12.5   [get_ports clk_sys]

# clk_axi is clk_sys divided by two outside the block, with its rising edges
# aligned to those of clk_sys at the pins. Both start with a rising edge at 0,
# so the timer relates them and times clk_sys to clk_axi paths synchronously.
create_clock -name clk_axi  -period 25.0   [get_ports clk_axi]
create_clock -name scan_clk -period 40.0   [get_ports scan_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.366 [get_clocks clk_ch]
set_clock_uncertainty -setup 0.375 [get_clocks clk_sys]
set_clock_uncertainty -setup 0.75  [get_clocks clk_axi]
set_clock_uncertainty -setup 1.2   [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]
