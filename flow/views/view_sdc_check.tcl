# ============================================================================
# view_sdc_check.tcl : worst slack of one view SDC in plain OpenSTA
# ============================================================================

# Reads only the hand-off views and the kit's Liberty, as a chip team would:
# the netlist, the corner's parasitics and the view SDC. Recovery, removal
# and clock gating checks are enabled, as in sign-off.

set mode   $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)

read_liberty $::env(VIEW_CHECK_CELL_LIB)
read_liberty $::env(VIEW_CHECK_MACRO_LIB)
read_verilog $::env(VIEW_CHECK_NETLIST)
link_design stch
read_sdc $::env(VIEW_CHECK_SDC)
read_spef $::env(VIEW_CHECK_SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Every net with a load must carry parasitics. Drivers of unused SRAM read
# data, dummy clock loads and unread inputs drive nothing, so they are left
# out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "Error: report_parasitic_annotation gave no count"
  exit 1
}
set unannotated 0
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "Error: unannotated driver $name not found"
    exit 1
  }
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr unannotated
    puts "view_sdc_check unannotated $name"
  }
}
puts "view_sdc_check $mode $corner unannotated loaded drivers $unannotated"

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "view_sdc_check %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]

# Paths from the scan enable, where it is timed
foreach side {max min} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst ne ""} {
    puts [format "view_sdc_check %s %s scan_en %s %.4f at %s" $mode $corner $side $worst $end]
  }
}
