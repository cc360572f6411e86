# Case for flow/views/lef_antenna.py: the abstract lacks one of the block's
# signal ports
# clocks: core_clk ring_clk
# expect: the abstract has 1341 signal pins, the database 1342 ports
/^  PIN left_in_valid$/,/^  END left_in_valid$/d
