# ============================================================================
# post_cts.tcl : clock fanout, balancing, trunk width and repair
# ============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

# Clocks propagate from here on, and the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# Clock wires as in clock_tree.tcl
foreach corner $::env(CORNERS) {
  set_wire_rc -clock -layer Metal4 -corner $corner
}

# ----------------------------------------------------------------------------
# Leaf reach
# ----------------------------------------------------------------------------
# Below a clock gate whose registers lie far apart, the tree builder can
# leave a leaf buffer up to 1 mm from its registers, which gave up to 450 ps
# of clock slew. The registers of such a leaf are grouped west to east
# within the reach, and each group gets a buffer at its centroid.
set leaf_reach 150.0
set leaf_cell  sg13g2_buf_8
set leaves     0
foreach port {core_clk ring_clk} {
  foreach entry [lindex [clock_network::walk [get_nets $port]] 0] {
    lassign $entry net kind
    if {$kind ne "leaf"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [clock_network::position $driver] driver_x driver_y
    set placed {}
    set far    0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [clock_network::position $pin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
        set far 1
      }
      lappend placed [list $pin $x $y]
    }
    if {!$far} {
      continue
    }
    set placed [lsort -real -index 1 $placed]
    set group  {}
    foreach load [concat $placed {{}}] {
      set x0 1e9
      set x1 -1e9
      set y0 1e9
      set y1 -1e9
      foreach member [concat $group [list $load]] {
        if {$member eq ""} {
          continue
        }
        set x0 [expr {min($x0, [lindex $member 1])}]
        set x1 [expr {max($x1, [lindex $member 1])}]
        set y0 [expr {min($y0, [lindex $member 2])}]
        set y1 [expr {max($y1, [lindex $member 2])}]
      }
      if {$load ne "" && $x1 - $x0 + $y1 - $y0 <= $leaf_reach} {
        lappend group $load
        continue
      }
      set pins  {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        lappend pins [lindex $member 0]
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      insert_buffer -buffer_cell $leaf_cell -net $net -load_pins $pins \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name clock_leaf_$leaves -net_name clock_leaf_$leaves
      incr leaves
      set group [list $load]
    }
  }
}
utl::info FLW 825 "Clock leaves brought within reach with $leaves buffers"

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets too, but the tree builder
# lets the top buffer of a tree drive up to 32 where its first levels fall
# closer than the buffer distance. The loads of such a net are split west
# to east among new buffers, so that each of them gains the same stage.
set fanout_limit 8
set split_cell   sg13g2_buf_16
set splits       0
foreach port {core_clk ring_clk} {
  foreach entry [lindex [clock_network::walk [get_nets $port]] 0] {
    set net   [lindex $entry 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    set placed {}
    foreach pin $loads {
      lappend placed [concat [list $pin] [clock_network::position $pin]]
    }
    set placed [lsort -real -index 1 $placed]
    set parts [expr {int(ceil(double([llength $placed]) / $fanout_limit))}]
    if {$parts > $fanout_limit} {
      utl::error FLW 824 "Clock net [get_full_name $net] drives [llength $placed] loads"
    }
    set size  [expr {int(ceil(double([llength $placed]) / $parts))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set chunk [lrange $placed $first [expr {$first + $size - 1}]]
      set pins  {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $chunk {
        lappend pins [lindex $load 0]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins \
        -location [list [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]] \
        -buffer_name clock_split_$splits -net_name clock_split_$splits
      incr splits
    }
  }
}
utl::info FLW 823 "Clock fanout split with $splits buffers"

# ----------------------------------------------------------------------------
# Tap and gate balancing
# ----------------------------------------------------------------------------
# Taps near the port are reached through fewer trunk stages than those at
# the far end of the drops, and clock gates through one more. Buffers at
# the input of each early tap or gate delay it until the middle of its
# arrival range meets that of the latest one of its clock. A buffer is only
# added where it does not overshoot.
set pad_cell  sg13g2_buf_4
set pad_delay 0.12

set groups {}
foreach cell [get_cells clock_tap_*] {
  if {![string match *_repeater_* [get_full_name $cell]]} {
    lappend groups [list $cell A X]
  }
}
foreach cell [get_cells -filter "ref_name =~ *lgcp*"] {
  lappend groups [list $cell CLK GCLK]
}

set group_clock [dict create]
set group_sinks [dict create]
foreach clock {core_clk ring_clk} {
  set clock_nets [dict create]
  foreach entry [lindex [clock_network::walk [get_nets $clock]] 0] {
    dict set clock_nets [get_full_name [lindex $entry 0]] 1
  }
  foreach group $groups {
    lassign $group cell input output
    set name [get_full_name $cell]
    if {[dict exists $clock_nets [get_full_name [get_nets -of_objects [get_pins $name/$input]]]]} {
      dict set group_clock $name [list $clock $input]
      dict set group_sinks $name [lindex [clock_network::walk [get_nets -of_objects [get_pins $name/$output]]] 1]
    }
  }
}

# A pad inserted on a branch whose parasitics a previous pad left stale
# stops insert_buffer with EST-0104 (first seen in the fourth round with the
# read registers beside their SRAMs). The parasitics are then estimated
# again and the pad inserted.
proc clock_pad_buffer {args} {
  if {[catch {insert_buffer {*}$args} message]} {
    if {![string match *EST-0104* $message] && ![string match "*inconsistent parasitics*" $message]} {
      error $message
    }
    utl::info FLW 826 "Clock balancing: parasitics estimated again after EST-0104"
    estimate_parasitics -placement
    insert_buffer {*}$args
  }
}

set added    [dict create]
set previous [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement

  set middles [dict create]
  set targets [dict create]
  dict for {name sinks} $group_sinks {
    set arrivals {}
    foreach pin $sinks {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set middle   [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
    set clock    [lindex [dict get $group_clock $name] 0]
    dict set middles $name $middle
    if {![dict exists $targets $clock] || $middle > [dict get $targets $clock]} {
      dict set targets $clock $middle
    }
  }

  # Delay per pad buffer as it came out in the round before
  set gained 0.0
  set count  0
  dict for {name number} $added {
    set gained [expr {$gained + [dict get $middles $name] - [dict get $previous $name]}]
    incr count $number
  }
  if {$count > 0 && $gained > 0} {
    set pad_delay [expr {$gained / $count}]
  }
  dict for {clock target} $targets {
    utl::info FLW 821 "Clock balancing round $round: latest $clock group at [format %.3f $target] ns, pad delay [format %.3f $pad_delay] ns"
  }

  set added    [dict create]
  set previous $middles
  dict for {name middle} $middles {
    lassign [dict get $group_clock $name] clock input
    set number [expr {int(floor(([dict get $targets $clock] - $middle) / $pad_delay))}]
    if {$number < 1} {
      continue
    }
    set pin      [get_pins $name/$input]
    lassign [clock_network::position $pin] x y
    set stem     [regsub -all {[^A-Za-z0-9_]} $name _]
    set existing [llength [get_cells -quiet clock_pad_${stem}_*]]
    for {set i 0} {$i < $number} {incr i} {
      set index [expr {$existing + $i}]
      clock_pad_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x - 3.0 * ($index + 1)}] $y] \
        -buffer_name clock_pad_${stem}_$index -net_name clock_pad_${stem}_$index
    }
    dict set added $name $number
  }
  if {[dict size $added] == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# SRAM read clock lead
# ----------------------------------------------------------------------------
# An SRAM's read data leaves about 7 ns after its clock at the slow corner,
# and the balancing above puts each SRAM clock pin level with the latest
# group of the tree. In release 1.0's flow the read clock of
# u_left_memory.g_slot[3] came 0.39 ns after its read registers, and its
# read paths missed by 0.6 ns after the tree. Each SRAM read clock pin
# (B_CLK) gets a buffer of its own, fed from the net higher up its branch
# whose arrival lets the SRAM lead its latest read register by about
# sram_lead, inside the specification's 0.3 ns advance limit, and no earlier
# than sram_skew before the latest pin of the tree, inside the 0.6 ns skew
# limit. The branch is climbed through buffers only, never past a clock
# gate. The buffer stands beside the driver of that net, so that the net
# keeps its length, and its own net to the SRAM is a leaf.
set sram_lead       0.20
set sram_skew       0.50
set sram_lead_cell  sg13g2_buf_8
set sram_lead_delay 0.15
estimate_parasitics -placement
set core_sinks [lindex [clock_network::walk [get_nets core_clk]] 1]
set tree_latest -1e9
foreach pin $core_sinks {
  set arrival [get_property $pin arrival_max_rise]
  set sink_arrival([get_full_name [get_cells -of_objects $pin]]) $arrival
  set tree_latest [expr {max($tree_latest, $arrival)}]
}
set sram_leads 0
foreach sram [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] {
  set name      [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == B_CLK"]
  set outputs   [get_pins -of_objects $sram -filter "lib_pin_name =~ B_DOUT*"]
  set latest    -1e9
  foreach path [find_timing_paths -from $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[info exists sink_arrival($endpoint_cell)]} {
      set latest [expr {max($latest, $sink_arrival($endpoint_cell))}]
    }
  }
  if {$latest < -1e8} {
    utl::error FLW 883 "SRAM read clock lead: no read register found for $name"
  }
  set present [get_property $clock_pin arrival_max_rise]
  set target  [expr {max($latest - $sram_lead, $tree_latest - $sram_skew)}]

  # Climb the branch through buffers, latest net first
  set chosen ""
  set net [get_nets -of_objects $clock_pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set driver_cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $driver_cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $driver_cell -filter "direction == input"]
    set net   [get_nets -quiet -of_objects $input]
    if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == output"] eq ""} {
      break
    }
    set upper_driver [get_pins -of_objects $net -filter "direction == output"]
    set predicted [expr {[get_property $upper_driver arrival_max_rise] + $sram_lead_delay}]
    if {$predicted < $target} {
      break
    }
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 8} {
      set chosen [list $net $upper_driver $predicted]
    }
  }
  if {$chosen eq "" || [lindex $chosen 2] > $present - 0.03} {
    utl::info FLW 884 [format "SRAM read clock lead: %s at %.3f ns, read registers at %.3f ns, kept" $name $present $latest]
    continue
  }
  lassign $chosen upper_net upper_driver predicted
  lassign [clock_network::position $upper_driver] x y
  set iterm    [sta::sta_to_db_pin $clock_pin]
  set old_net  [$iterm getNet]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $upper_net]

  # A buffer left without loads goes, and so on up the branch
  while {[llength [$old_net getITerms]] == 1} {
    set old_driver [[lindex [$old_net getITerms] 0] getInst]
    set old_input  [[$old_driver findITerm A] getNet]
    utl::info FLW 888 "SRAM read clock lead: [$old_driver getName] drives nothing, removed"
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
    set old_net $old_input
  }
  clock_pad_buffer -buffer_cell $sram_lead_cell -net $upper_net -load_pins $clock_pin -location [list $x $y] \
    -buffer_name clock_sram_lead_$sram_leads -net_name clock_sram_lead_$sram_leads
  utl::info FLW 885 [format "SRAM read clock lead: %s from %.3f ns to about %.3f ns, read registers at %.3f ns" \
    $name $present $predicted $latest]
  incr sram_leads
}
estimate_parasitics -placement
foreach sram [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] {
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == B_CLK"]
  utl::info FLW 886 [format "SRAM read clock lead: %s B_CLK at %.3f ns" [get_full_name $sram] [get_property $clock_pin arrival_max_rise]]
}
utl::info FLW 887 "SRAM read clock lead: $sram_leads SRAM read clocks moved up their branch"

# ----------------------------------------------------------------------------
# Trunk width rule
# ----------------------------------------------------------------------------
# Every clock net that feeds a buffer or gate of the tree, rather than only
# register and SRAM clock pins, is routed at twice the minimum width and
# spacing
create_ndr -name clock_double_width -width *2 -spacing *2
set double_width [[ord::get_db_block] findNonDefaultRule clock_double_width]

set trunk_nets 0
foreach port {core_clk ring_clk} {
  foreach entry [lindex [clock_network::walk [get_nets $port]] 0] {
    lassign $entry net kind
    if {$kind eq "trunk"} {
      [sta::sta_to_db_net $net] setNonDefaultRule $double_width
      incr trunk_nets
    }
  }
}
utl::info FLW 822 "Double width rule on $trunk_nets clock nets"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
