# ============================================================================
# critical_wires.tcl : wires of nets on near-critical paths
# ============================================================================

# Writes the routed wires of every net on a setup path at slow whose slack is
# under CRITICAL_SLACK_NS, for the fill to keep clear of them. Slow corner
# with the extraction scaled by 12%, as sign-off times it.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CRITICAL_DB)
read_sdc $::env(CRITICAL_SDC)
set_propagated_clock [all_clocks]
exec python3 [file join [file dirname [info script]] .. scale_spef.py] $::env(CRITICAL_SPEF) 1.12 $::env(CRITICAL_OUT).spef
read_spef $::env(CRITICAL_OUT).spef

# Nets of every path into a register or SRAM under the slack bound
set limit [expr {$::env(CRITICAL_SLACK_NS)}]
set paths [find_timing_paths -path_delay max -to [all_registers -data_pins] \
             -group_path_count 100000 -endpoint_path_count 50 -slack_max $limit]
set nets [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      dict set nets [get_full_name $net] 1
    }
  }
}
# The clock nets from the root to every register and SRAM on those paths
proc clock_nets_to {pin nets_name} {
  upvar 1 $nets_name nets
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      return
    }
    dict set nets [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "is_clock == 1"]
    }
    if {[llength $inputs] != 1} {
      return
    }
    set pin $inputs
  }
}
foreach path $paths {
  foreach point [list [lindex [get_property $path points] 0] [lindex [get_property $path points] end]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      clock_nets_to $clock_pin nets
    }
  }
}

if {[llength $paths] == 0} {
  puts "ERROR: no path under $limit ns"
  exit 2
}

# Their wire segments, in nanometres
set out   [open $::env(CRITICAL_OUT) w]
set block [ord::get_db_block]
set count 0
foreach name [dict keys $nets] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net isSpecial]} {
    continue
  }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr count
    }
  }
}
close $out
puts [format "critical_wires %d paths, %d nets, %d segments under %.2f ns" \
  [llength $paths] [dict size $nets] $count $limit]
