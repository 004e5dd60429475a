source constraints/func.sdc

# lite_clk 60 ps late at the pin
set_clock_latency -source 60 [get_clocks lite_clk]
