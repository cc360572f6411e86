# ============================================================================
# heavy_logic.tcl : every instance drawing four times its workload power
# ============================================================================
# expect: ^  TopMetal2 .* FAIL

set power_factor 4.0
