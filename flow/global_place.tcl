# ============================================================================
# global_place.tcl : hook after global placement of the stitcher
# ============================================================================

# SRAM read registers
# The SRAM's clock-to-output is 7.0 ns of the 8.32 ns period at the slow
# corner, and its outputs allow only 64 fF, so every register that captures
# an SRAM output is moved beside that pin, just outside the halo. Global
# placement leaves them up to 100 um away, towards the logic they feed.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set clear    [expr {12 * $dbu}]
set captured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $clear}]
    } else {
      set y [expr {[$box yMax] + $clear}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        $register setLocation $pin_x $y
        incr captured
      }
    }
  }
}
utl::info FLW 860 "Moved $captured SRAM read registers beside their pins"

# Scan chains by placed location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and scan cells join the supply nets
global_connect
