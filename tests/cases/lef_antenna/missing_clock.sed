# Case for flow/views/lef_antenna.py: a clock port that the abstract does
# not have
# clocks: core_clk ring_clk fast_clk
# expect: clock ports not in the abstract: fast_clk
