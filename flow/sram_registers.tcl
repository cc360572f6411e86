# ============================================================================
# sram_registers.tcl : read registers beside their SRAM's data pins
# ============================================================================

# An SRAM's read data leaves about 7 ns after its clock at the slow corner,
# which leaves some 1.3 ns of the period for the wire and the register. The
# global placer put the read registers a mean 35 to 190 um from their pins
# and up to 414 um (release 1.0's flow, 4_cts.odb), and the read paths
# missed setup by up to 0.6 ns after the clock tree. Each register whose D
# input is an SRAM output is moved to just outside the SRAM's halo, level
# with its pin, before the chains are stitched by location; the detailed
# placer then legalizes it there. The output pins stand 17.68 um apart, one
# register width and a little more.

set sram_block  [ord::get_db_block]
set sram_dbu    [$sram_block getDbUnitsPerMicron]
set sram_offset [expr {int(12.0 * $sram_dbu)}]
set moved 0
foreach inst [$sram_block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 880 "SRAM read registers: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    # Pin edge of the SRAM, above or below
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set site_y [expr {[$box yMin] - $sram_offset}]
      set below 1
    } else {
      set site_y [expr {[$box yMax] + $sram_offset}]
      set below 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set register [$load getInst]
      if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
        continue
      }
      set width  [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set y [expr {$below ? $site_y - $height : $site_y}]
      $register setLocation [expr {$pin_x - $width / 2}] $y
      incr moved
    }
  }
}
if {$moved == 0} {
  utl::error FLW 881 "SRAM read registers: no register reads an SRAM output"
}
utl::info FLW 882 "SRAM read registers: $moved moved beside their pins"
