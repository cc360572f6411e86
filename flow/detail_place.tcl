# ============================================================================
# detail_place.tcl : hook after detailed placement of the stitcher
# ============================================================================

# Setup repair at placement
# The stock placement stage runs only repair_design, which buffers long nets
# with chains of the smallest buffer. Repairing setup here, on placement
# parasitics at both corners, leaves the clock tree stage a placed design
# that already meets the functional period.
# The stock stage reads the platform's wire values after its first hook
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 300
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair buffers join the supply nets
global_connect
