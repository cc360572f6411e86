# ============================================================================
# crowded.tcl : 0.9 mm2 of extra flip-flops in the core
# ============================================================================
# expect: FAIL utilization

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set dbu    [$block getDbUnitsPerMicron]
set count  [expr {int(0.9e6 / ([$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master crowded_$i
}
