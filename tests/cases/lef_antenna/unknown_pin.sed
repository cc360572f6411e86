# Case for flow/views/lef_antenna.py: a pin of the abstract that the
# database has no port for
# clocks: core_clk ring_clk
# expect: pin no_such_port of the abstract has no port
s/^  PIN left_in_valid$/  PIN no_such_port/
s/^  END left_in_valid$/  END no_such_port/
