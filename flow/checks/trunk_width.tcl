# ============================================================================
# trunk_width.tcl : width of every clock trunk wire
# ============================================================================

# Reads the routed database CLOCK_CHECK_ODB. Every clock net above the leaf
# drivers must be routed at twice the minimum width of its layer or more.
# CLOCK_CHECK_CASE names a test case that damages the design first.
#
# Every wire shape of a trunk net is tested: each path segment, at its
# path's width across its direction (the rule's width, or the layer's where
# the router tapered it), and each patch (RECT in the wire), at its smaller
# side. A shape narrower than twice the minimum width still passes where it
# lies wholly inside the part of the net's merged metal on its layer that is
# at least that wide, found as the kit's DRC deck finds wide metal (shrunk by
# just under half that width and grown again): a minimum-width segment beside
# a patch of the same net that makes the metal twice as wide passes, a narrow
# shape sticking out of wide metal does not. Via enclosures count as metal
# but are not tested themselves. trunk_width.py does the geometry with
# KLayout's library.
#
# The detailed router narrows a non-default-rule wire to minimum width
# within a few tracks of each pin that it reaches, and this OpenROAD has no
# switch to stop it; the flow widens those tapers afterwards
# (widen_tapers.tcl). A narrow shape within reach of a pin is still counted
# apart from narrow shapes elsewhere, which point at another fault.

source [file join [file dirname [info script]] .. clock_network.tcl]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(CLOCK_CHECK_ODB)

if {[info exists ::env(CLOCK_CHECK_CASE)] && $::env(CLOCK_CHECK_CASE) ne ""} {
  puts "Test case $::env(CLOCK_CHECK_CASE)"
  source $::env(CLOCK_CHECK_CASE)
}

# A narrow segment no longer than this and within this reach of a pin of
# its net is a pin taper, in microns
set taper_length 5.0
set taper_reach  2.0

set dump_name [file join [expr {[info exists ::env(CLOCK_CHECK_WORK)] ? $::env(CLOCK_CHECK_WORK) : "/tmp"}] \
                 trunk_width_[pid].txt]
set dump [open $dump_name w]
puts $dump "R $taper_length $taper_reach"
set path_itr   [odb::dbWirePathItr]
set path_item  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach clock {core_clk ring_clk} {
  foreach entry [lindex [clock_network::walk [get_nets $clock]] 0] {
    lassign $entry net kind
    if {$kind ne "trunk"} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    puts $dump "N [$db_net getName]"
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      puts $dump "U"
      continue
    }
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      puts $dump "P [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$db_net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $dump "P [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path_item]} {
      while {[$path_itr getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              puts $dump "V [$layer getName] [$layer getWidth] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]"
            }
          }
          continue
        }
        # The segment's width across its direction: its rule's or the layer's
        set layer [$box getTechLayer]
        set rule  [$path_item cget -rule]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        puts $dump "W [$layer getName] [$layer getWidth] $width [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    # Patches (RECT in the wire), which the path iterator leaves out: each
    # is relative to the last point, on the layer that the path has there
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer_at [dict create]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set layer [dict get $layer_at [$decoder getJunctionValue]]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        dict set layer_at [$decoder getJunctionId] $layer
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via    [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set layer  [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
        dict set layer_at [$decoder getJunctionId] $layer
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        # The Tcl binding of getRect returns nothing: read the raw operands
        set id [$decoder getJunctionId]
        lassign [list [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                      [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] dx1 dy1 dx2 dy2
        puts $dump "W [$layer getName] [$layer getWidth] - [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]"
      }
    }
  }
}
close $dump

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
# trunk_width.py exits 1 on a failing verdict and 2 when it cannot judge
set status [catch {exec $python [file join [file dirname [info script]] trunk_width.py] $dump_name \
                     >@ stdout 2>@ stderr} message options]
file delete $dump_name
if {!$status} {
  exit 0
}
set code [dict get $options -errorcode]
if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 1} {
  exit 1
}
puts "ERROR: trunk_width.py: $message"
exit 2
