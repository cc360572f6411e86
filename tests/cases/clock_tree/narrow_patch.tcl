# ============================================================================
# narrow_patch.tcl : a clock trunk net with a minimum-width patch
# ============================================================================
# check: trunk_width
# expect: narrow: clock_root_out Metal3 width 0.200 um

# The net is routed at the trunk rule's width, with a minimum-width patch
# (RECT in the wire) 3 um long standing off the wire 20 um from the pin: the
# check must read patches as well as path segments.
set block  [ord::get_db_block]
set net    [$block findNet clock_root_out]
set layer  [[ord::get_db_tech] findLayer Metal3]
set rule   [[$net getNonDefaultRule] getLayerRule $layer]
set box    [[[$block findInst clock_root] findITerm X] getBBox]
set x      [expr {([$box xMin] + [$box xMax]) / 2}]
set y      [expr {([$box yMin] + [$box yMax]) / 2}]

odb::dbWire_destroy [$net getWire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED $rule
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder addRect -100 200 100 3200
$encoder end
