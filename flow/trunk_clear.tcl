# ============================================================================
# trunk_clear.tcl : signal wires routed again around trunk widenings
# ============================================================================

# A taper whose widening breaks the spacing to a signal wire beside it keeps
# its taper in the first widening pass, which lists the widening (a target)
# and the signal nets in its way (TARGETS, from widen_tapers.py). On a routed
# database the detailed router takes up every net again, not just the few
# that were unrouted. So this runs in a session of its own on the first
# pass's DEF: every other net becomes special wiring, which the routers keep
# as it is and route around, the targets are added to their trunk nets, and
# only the listed nets are routed again. Their new wires are written by name
# (CLEAR_WIRES) for the second widening pass, which lays them into the
# database and widens the tapers.
#
# Environment: CLEAR_LEFS, CLEAR_DEF, CLEAR_TARGETS, CLEAR_FIXED (nets that
# may not move), CLEAR_WIRES, CLEAR_DIR (reports), CLEAR_EXTRA and
# CLEAR_DROP (from the round before, if any), CLEAR_END_ITERATION, FLOW_DIR.

source [file join [file dirname [info script]] wire_edit.tcl]

# ----------------------------------------------------------------------------
# Targets and nets to route again
# ----------------------------------------------------------------------------
# A round that leaves markers names, for the next, the signal nets beside
# the moved ones that must move too (CLEAR_EXTRA) and the targets that
# cannot be served, where a moved net meets an SRAM, a pin or a fixed net
# (CLEAR_DROP).
proc read_lines {path} {
  set lines {}
  if {$path ne "" && [file exists $path]} {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {$line ne ""} {
        # Net names hold backslashes: split the line, don't read it as a list
        lappend lines [split $line " "]
      }
    }
    close $file
  }
  return $lines
}

set dropped [dict create]
foreach fields [read_lines [expr {[info exists ::env(CLEAR_DROP)] ? $::env(CLEAR_DROP) : ""}]] {
  dict set dropped [join [lrange $fields 0 2] " "] 1
}
set targets    {}
set movers     [dict create]
set target_of  [dict create]
foreach fields [read_lines $::env(CLEAR_TARGETS)] {
  set key [join [lrange $fields 1 3] " "]
  if {[dict exists $dropped $key]} {
    continue
  }
  switch [lindex $fields 0] {
    T       { lappend targets [lrange $fields 1 end] }
    M       {
      dict set movers [lindex $fields 4] 1
      dict lappend target_of [lindex $fields 4] $key
    }
    default { utl::error FLW 910 "trunk_clear: cannot parse '[join $fields " "]'" }
  }
}
foreach fields [read_lines [expr {[info exists ::env(CLEAR_EXTRA)] ? $::env(CLEAR_EXTRA) : ""}]] {
  set key [join [lrange $fields 1 3] " "]
  if {![dict exists $dropped $key]} {
    dict set movers [lindex $fields 0] 1
    dict lappend target_of [lindex $fields 0] $key
  }
}
set fixed [dict create]
foreach fields [read_lines $::env(CLEAR_FIXED)] {
  dict set fixed [lindex $fields 0] 1
}
set movers [dict keys $movers]

file mkdir $::env(CLEAR_DIR)
if {[llength $movers] == 0} {
  close [open $::env(CLEAR_WIRES) w]
  utl::info FLW 911 "trunk_clear: no net to route again"
  exit
}

foreach lef $::env(CLEAR_LEFS) {
  read_lef $lef
}
read_def $::env(CLEAR_DEF)

set block [ord::get_db_block]
set tech  [$block getTech]

set moving [dict create]
foreach name $movers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 912 "trunk_clear: no net $name"
  }
  dict set moving $name $net
}

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------
lassign [hold_other_nets $block $moving] held boxes
utl::info FLW 913 "trunk_clear: $held nets held as $boxes special shapes, [dict size $moving] nets to route again"

# Targets as metal of their trunk nets
foreach target $targets {
  lassign $target name index position layer_name x0 y0 x1 y1
  set net   [$block findNet $name]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL" || [llength [$net getSWires]] == 0} {
    utl::error FLW 914 "trunk_clear: no wiring of $name on $layer_name for a target"
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x0 $y0 $x1 $y1 NONE
}

# ----------------------------------------------------------------------------
# Routing of the listed nets
# ----------------------------------------------------------------------------
dict for {name net} $moving {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_DIR)/fastroute.tcl
global_route -verbose

set route_args [list -output_drc $::env(CLEAR_DIR)/clear_drc.rpt -output_maze $::env(CLEAR_DIR)/maze.log -verbose 1]
if {[info exists ::env(CLEAR_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(CLEAR_END_ITERATION)
}
detailed_route {*}$route_args

# The router's markers: each signal net beside a moved one moves too in the
# next round; a marker with anything else drops the moved net's targets
set extra   [dict create]
set drop    [dict create]
set markers 0
proc targets_of {names} {
  set keys {}
  foreach name $names {
    if {[dict exists $::target_of $name]} {
      lappend keys {*}[dict get $::target_of $name]
    }
  }
  return $keys
}

set report $::env(CLEAR_DIR)/clear_drc.rpt
if {[file exists $report]} {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    incr markers
    set moved {}
    set others {}
    foreach source [split [string trim $sources] " "] {
      if {$source eq ""} {
        continue
      }
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[string match net:* $source] && [dict exists $moving $name]} {
        lappend moved $name
      } else {
        lappend others $source
      }
    }
    if {[llength $moved] == 0} {
      utl::error FLW 918 "trunk_clear: a marker without a moved net: $line"
    }
    set keys [targets_of $moved]
    if {[llength $others] == 0} {
      foreach key $keys {
        dict set drop $key 1
      }
    }
    foreach source $others {
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[string match net:* $source] && ![dict exists $fixed $name]} {
        foreach key $keys {
          dict set extra "$name $key" 1
        }
      } else {
        foreach key $keys {
          dict set drop $key 1
        }
      }
    }
  }
  close $file
}

# Antenna ratios of the moved nets: a net that breaks them drops its targets
set antenna_nets 0
dict for {name net} $moving {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 916 "trunk_clear: $name was not routed"
  }
  if {[check_antennas -net $name] > 0} {
    incr antenna_nets
    foreach key [targets_of [list $name]] {
      dict set drop $key 1
    }
  }
}

if {$markers > 0 || $antenna_nets > 0} {
  # Earlier rounds' nets and dropped targets stay with the next
  foreach fields [read_lines [expr {[info exists ::env(CLEAR_EXTRA)] ? $::env(CLEAR_EXTRA) : ""}]] {
    dict set extra [join $fields " "] 1
  }
  foreach fields [read_lines [expr {[info exists ::env(CLEAR_DROP)] ? $::env(CLEAR_DROP) : ""}]] {
    dict set drop [join $fields " "] 1
  }
  set out [open $::env(CLEAR_DIR)/extra.txt w]
  foreach line [dict keys $extra] {
    puts $out $line
  }
  close $out
  set out [open $::env(CLEAR_DIR)/drop.txt w]
  foreach key [dict keys $drop] {
    puts $out $key
  }
  close $out
  utl::error FLW 915 "trunk_clear: $markers router markers ($report) and $antenna_nets nets over the antenna ratios:\
    [dict size $extra] nets to move, [dict size $drop] targets to drop in the next round"
}

# ----------------------------------------------------------------------------
# New wires by name
# ----------------------------------------------------------------------------
set vias [write_named_wires $::env(CLEAR_WIRES) $moving]
utl::info FLW 917 "trunk_clear: [dict size $moving] nets routed again, $vias block vias used"
