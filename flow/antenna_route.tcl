# ============================================================================
# antenna_route.tcl : nets of the antenna stage routed with the others held
# ============================================================================

# As route_held.tcl: reads HELD_DEF (with HELD_LEFS), holds every net that
# it does not route as special wiring, routes the nets of HELD_NETS and of
# HELD_EXTRA (the round before's, if the file exists) globally and in detail
# (at most HELD_END_ITERATION passes), and writes their wires by name to
# HELD_WIRES for splice_wires.tcl.
#
# A new diode sits where a filler was, often under other nets' Metal2 wires,
# which leave its pin no access while they are held. Where the router leaves
# markers, every signal net named in a marker beside a routed net is written
# to HELD_EXTRA_OUT, with the nets routed in this round, to be routed too in
# the next round (make antenna runs the rounds), and the script stops. A
# clock leaf may move too, but clock trunks, which keep twice the minimum
# width, and supply nets never move: a marker with nothing else beside a
# routed net stops the stage. HELD_DIR gets the
# router's reports.

source [file join [file dirname [info script]] wire_edit.tcl]

proc read_names {path} {
  set names {}
  if {$path ne "" && [file exists $path]} {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {$line ne ""} {
        lappend names $line
      }
    }
    close $file
  }
  return $names
}

foreach lef $::env(HELD_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)

set block  [ord::get_db_block]
set moving [dict create]
set listed [read_names $::env(HELD_NETS)]
set extra  [read_names [expr {[info exists ::env(HELD_EXTRA)] ? $::env(HELD_EXTRA) : ""}]]
foreach name [concat $listed $extra] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "antenna_route: no net $name"
  }
  dict set moving $name $net
}
if {[llength $listed] == 0} {
  utl::error FLW 961 "antenna_route: no net to route in $::env(HELD_NETS)"
}

lassign [hold_other_nets $block $moving] held boxes
utl::info FLW 962 "antenna_route: $held nets held as $boxes special shapes, [dict size $moving] nets to route\
  ([llength $listed] listed, [expr {[dict size $moving] - [llength $listed]}] beside earlier markers)"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
dict for {name net} $moving {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $::env(HELD_DIR)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]
global_route -verbose
set report $::env(HELD_DIR)/held_drc.rpt
file delete $report
detailed_route -output_drc $report -output_maze $::env(HELD_DIR)/maze.log -verbose 1 \
  -droute_end_iter $::env(HELD_END_ITERATION)

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
set markers 0
set beside  [dict create]
if {[file exists $report]} {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    incr markers
    set routed 0
    set others {}
    foreach source [split [string trim $sources] " "] {
      if {$source eq ""} {
        continue
      }
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[string match net:* $source] && [dict exists $moving $name]} {
        incr routed
      } elseif {[string match net:* $source]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" ||
                               ([$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"))} {
          lappend others $name
        }
      }
    }
    if {$routed == 0} {
      close $file
      utl::error FLW 963 "antenna_route: a marker without a routed net: $line"
    }
    if {[llength $others] == 0} {
      close $file
      utl::error FLW 964 "antenna_route: a marker that moving a signal net cannot clear: $line"
    }
    foreach name $others {
      dict set beside $name 1
    }
  }
  close $file
}

if {$markers > 0} {
  set out [open $::env(HELD_EXTRA_OUT) w]
  foreach name [lsort -unique [concat $extra [dict keys $beside]]] {
    puts $out $name
  }
  close $out
  utl::error FLW 967 "antenna_route: $markers router markers ($report): [dict size $beside] signal nets beside them\
    to route in the next round"
}

# Antennas are judged once the nets are routed without a marker, since a
# net cut off from its diode by a marker breaks them
set antenna_nets {}
dict for {name net} $moving {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 965 "antenna_route: $name was not routed"
  }
  if {[check_antennas -net $name] > 0} {
    lappend antenna_nets $name
  }
}
if {[llength $antenna_nets] > 0} {
  utl::error FLW 966 "antenna_route: [llength $antenna_nets] routed nets over the antenna ratios: $antenna_nets"
}

set vias [write_named_wires $::env(HELD_WIRES) $moving]
utl::info FLW 968 "antenna_route: [dict size $moving] nets routed, $vias block vias used, 0 markers"
