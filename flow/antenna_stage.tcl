# ============================================================================
# antenna_stage.tcl : input diodes and antenna repair with a ratio margin
# ============================================================================

# Run through the flow's environment with FLOW_VARIANT=antenna (make
# antenna), on the trunk stage's database (ANTENNA_BASE_DIR).
#
# - Input diodes. A block inside a chip takes the chip's wire on each input
#   port, which the block's own antenna check never sees. Every input port
#   that reaches a gate, except the clock ports ANTENNA_CLOCK_PORTS, gets an
#   sg13g2_antennanp beside the gate nearest its pin, so the input is
#   protected whatever wire the chip adds. A diode beside the pin instead
#   left the gates of five ring and scan inputs, whose buffers lie far from
#   their pins, over the limit on the layers below the one that joined it. The clock ports keep their
#   twice-width trunk wiring untouched; their gate area and wire are in the
#   abstract (integration notes, antenna protection).
# - Margin repair. check_antennas passes a net up to the limit, while the
#   kit's antenna deck counts more metal on the same net (antenna_band.tcl).
#   Every gate within ANTENNA_RATIO_MARGIN percent of its limit gets a diode
#   beside it.
#
# Only the new diodes move: every other cell is locked for the legalizer.
# The nets that gain a diode lose their wires and are listed in
# antenna_nets.txt; antenna_route.tcl routes them with every other net held
# and splice_wires.tcl lays them into the edited database (make antenna).
#
# The stage runs in passes (ANTENNA_PASS, from 1). Pass 1 reads the trunk
# stage's database; each later pass reads the spliced database of the pass
# before (ANTENNA_INPUT_DIR, ANTENNA_INPUT_STEM), since routing a net again
# moves its wires and can leave another gate of it in the band: run 40 left
# _38452_/A2 on net9317 at 192.76 (96.4% of its limit) after pass 1 gave
# the net a diode beside another of its gates. An input whose net already
# has a diode is not given another. A pass that finds nothing to change
# writes an empty antenna_nets.txt and leaves the database as it is; a pass
# after ANTENNA_PASSES that still finds something stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] antenna_band.tcl]

set in_dir   $::env(ANTENNA_INPUT_DIR)
set in_stem  $::env(ANTENNA_INPUT_STEM)
set out_dir  $::env(ANTENNA_PASS_DIR)
set pass     $::env(ANTENNA_PASS)
set passes   $::env(ANTENNA_PASSES)
set margin   $::env(ANTENNA_RATIO_MARGIN)
set clocks   $::env(ANTENNA_CLOCK_PORTS)

set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $in_dir
load_design $in_stem.odb $in_stem.sdc
set ::env(RESULTS_DIR) $results_dir
utl::info FLW 969 "antenna_stage: pass $pass reads $in_dir/$in_stem.odb"

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  utl::error FLW 955 "antenna_stage: no sg13g2_antennanp in the libraries"
}
set width  [$master getWidth]
set height [$master getHeight]

set changed [dict create]
set diodes  {}

# A diode at x y (lower left, clamped into the core), on net; a name that an
# earlier pass took gets the next free number
proc add_diode {prefix number x y net} {
  global block core master width height changed diodes
  while {[$block findInst ${prefix}_$number] ne "NULL"} {
    incr number
  }
  set name ${prefix}_$number
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  dict set changed [$net getName] $net
  lappend diodes $inst
  return $inst
}

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------
set inputs      0
set no_gate     0
set clock_ports 0
set protected   0
set input_pins  [dict create]
set beside      [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set gates  0
  set guarded 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set guarded 1
      } elseif {[$iterm isInputSignal]} {
        incr gates
      }
    }
  }
  if {$gates == 0} {
    incr no_gate
    continue
  }
  if {[$bterm getName] in $clocks} {
    incr clock_ports
    continue
  }
  if {$guarded} {
    # A diode from an earlier pass
    incr protected
    continue
  }
  # Beside the gate nearest the pin, the port's buffer as a rule
  set pin      [$bterm getBBox]
  set nearest  ""
  set shortest 1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest  [$iterm getInst]
    }
  }
  set box  [$nearest getBBox]
  set inst [add_diode antenna_input $inputs [expr {[$box xMin] - $width}] [$box yMin] $net]
  dict set beside [$nearest getName],[$net getName] 1
  dict set input_pins [$inst getName] $bterm
  incr inputs
}
utl::info FLW 956 "antenna_stage: $inputs input diodes; $protected inputs with a diode already;\
  $clock_ports clock ports and $no_gate inputs without a gate left out"

# ----------------------------------------------------------------------------
# Gates within the margin
# ----------------------------------------------------------------------------
check_antennas -verbose -report_file $out_dir/antenna_before.rpt
lassign [antenna_band::read $out_dir/antenna_before.rpt $margin] nets band
set margin_diodes 0
set shared_diodes 0
set report [open $out_dir/antenna_band.txt w]
puts $report "# Gates within $margin% of their antenna limit on $in_dir/$in_stem.odb (pass $pass), from check_antennas -verbose"
puts $report "# pin net layer ratio limit diode"
dict for {pin entry} $band {
  lassign $entry net_name ratio limit layer
  set iterm [antenna_band::iterm $block $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  if {[dict exists $beside [$inst getName],[$net getName]]} {
    puts $report [list $pin [$net getName] $layer $ratio $limit "input diode"]
    incr shared_diodes
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    # Beside the macro's pin; the legalizer takes it to the nearest row
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set y   [expr {([$box yMin] + [$box yMax] - $height) / 2}]
  } else {
    set box [$inst getBBox]
    set x   [expr {[$box xMin] - $width}]
    set y   [$box yMin]
  }
  set diode [add_diode antenna_margin $margin_diodes $x $y $net]
  puts $report [list $pin [$net getName] $layer $ratio $limit [$diode getName]]
  incr margin_diodes
}
close $report
utl::info FLW 957 "antenna_stage: [dict size $band] gates within $margin% of their limit among $nets nets:\
  $margin_diodes given a diode, $shared_diodes beside an input diode already"

# Nothing to change: the database this pass read is the stage's result
if {[dict size $changed] == 0} {
  close [open $out_dir/antenna_nets.txt w]
  utl::info FLW 970 "antenna_stage: pass $pass changes nothing"
  exit 0
}
if {$pass > $passes} {
  utl::error FLW 971 "antenna_stage: pass $pass still finds [dict size $changed] nets to change after $passes passes"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The clock nets keep their wires, so no diode may sit under a clock net's
# Metal1 or Metal2, where its pin would have no access: each such shape
# within 60 um of a new diode is a placement blockage while the diodes are
# legalized
set bin [expr {60 * $dbu}]
set near [dict create]
foreach inst $diodes {
  set box [$inst getBBox]
  dict set near [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] 1
}
set path_itr   [odb::dbWirePathItr]
set path_item  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path_item]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
        continue
      }
      set column [expr {[$shape xMin] / $bin}]
      set row    [expr {[$shape yMin] / $bin}]
      set close  0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
            set close 1
          }
        }
      }
      if {$close} {
        lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
utl::info FLW 954 "antenna_stage: [llength $blockages] clock net shapes kept clear of the diodes"

remove_fillers
set new [dict create]
foreach inst $diodes {
  dict set new [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set under 0
foreach blockage $blockages {
  set area [$blockage getBBox]
  foreach inst $diodes {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr under
    }
  }
  odb::dbBlockage_destroy $blockage
}
if {$under > 0} {
  utl::error FLW 949 "antenna_stage: $under diodes placed under clock wires"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Distance of each input diode from its pin, centre to centre
set farthest 0
set farthest_pin ""
dict for {name bterm} $input_pins {
  set a [[$block findInst $name] getBBox]
  set b [$bterm getBBox]
  set distance [expr {(abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0) +
                       abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0)) / $dbu}]
  if {$distance > $farthest} {
    set farthest     $distance
    set farthest_pin [$bterm getName]
  }
}
utl::info FLW 958 [format "antenna_stage: input diodes at most %.1f um from their pins (%s)" $farthest $farthest_pin]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The nets that gained a diode lose their wires, to be routed again
set out [open $out_dir/antenna_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out $name
}
close $out
utl::info FLW 959 "antenna_stage: [dict size $changed] nets to route"

write_db  $out_dir/6_0_edit.odb
write_def $out_dir/6_0_edit.def
