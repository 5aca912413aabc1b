# 750 ps more setup uncertainty on clk leaves the crossbar 160 ps of its 938 ps cycle
set_clock_uncertainty -setup 778 [get_clocks clk]
