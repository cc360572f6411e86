# ============================================================================
# layer_rc.tcl : wire parasitics of the estimates, by corner
# ============================================================================

# The estimates before routing read the slow corner as sign-off times it:
# the kit's nominal extraction with its capacitance times 1.12. Each layer
# takes the upper quartile, per routed micron, of the slow extraction of
# the signal nets that run at least 90% on that layer in release 1.0's
# routed base variant (run 43, make correlate). The platform's values read
# Metal5 at 0.086 fF/um, against 0.219 median extracted; Metal5 carries the
# long nets over the SRAM rows. The fast corner takes the medians times
# 0.88 / 1.12, since a lighter wire is the pessimistic one for hold there.
# Resistance is extracted alone, without corner scale, and vias are counted
# in the per-micron figures as well as below.
set layer_rc {
  Metal2 1.636E-03 1.762E-04 1.581E-04
  Metal3 1.700E-03 2.186E-04 1.943E-04
  Metal4 1.380E-03 1.938E-04 1.411E-04
  Metal5 1.009E-03 2.590E-04 2.192E-04
}

# Placement estimates: the same figures averaged over the routed length of
# each layer in that run (Metal2 1,378 mm, Metal3 1,775, Metal4 1,055,
# Metal5 1,135)
set wire_rc {slow {1.473E-03 2.115E-04} fast {1.473E-03 1.412E-04}}

foreach corner {slow fast} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 -corner $corner
  foreach {layer resistance slow_capacitance median_capacitance} $layer_rc {
    set capacitance [expr {$corner eq "slow" ? $slow_capacitance : $median_capacitance * 0.88 / 1.12}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner $corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3 -corner $corner
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3 -corner $corner
  set_layer_rc -via TopVia2 -resistance 0.22E-3 -corner $corner

  lassign [dict get $wire_rc $corner] resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance -corner $corner
  set_wire_rc -clock -layer Metal4 -corner $corner
}
