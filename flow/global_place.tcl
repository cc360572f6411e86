# ============================================================================
# global_place.tcl : hook after global placement of the stitcher
# ============================================================================

# Read registers beside their SRAMs, then the scan chains by placed location
source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and scan cells join the supply nets
global_connect
