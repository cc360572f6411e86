# ============================================================================
# uncut_strap.tcl : the southern VSS strap closed across a VDD pin
# ============================================================================
# expect: FAIL taps

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# The south-west VDD pin and the VSS strap piece that ends at its gap
set pin ""
foreach bpin [[$block findBTerm VDD] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMin] == 0 && ($pin eq "" || [$box xMin] < [$pin xMin])} {
    set pin $box
  }
}
set vss   [$block findNet VSS]
foreach candidate [$vss getSWires] {
  foreach sbox [$candidate getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox xMax] < [$pin xMin] && [$sbox xMax] > [$pin xMin] - 10000} {
      odb::dbSBox_create $candidate $layer [$sbox xMax] [$sbox yMin] [expr {[$pin xMax] + 10000}] [$sbox yMax] STRIPE
    }
  }
}
