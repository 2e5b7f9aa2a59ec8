source constraints/zcull_func.sdc

# a setup uncertainty far over the specification's, which the layout can't meet
set_clock_uncertainty -setup 300 [get_clocks clk]
