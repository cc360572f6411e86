.. ============================================================================
.. first_eco.rst : first repair on the routed database
.. ============================================================================

==========================================
Run 7: first repair on the routed database
==========================================

1. Run
======

The routed database of run 6 and the SPEF of its final report went through
the first version of ``flow/eco.tcl`` (commit ``8ddd3a7``): slew,
capacitance and fanout repair with 10% margins, setup repair with a 0.05 ns
margin and hold repair with a 0.05 ns margin, all against the nominal
extraction, then legalization of the new cells only, incremental global
routing and detailed routing. The script was edited while the run was
reading it, so its last ``global_connect`` was skipped; the final report
runs ``global_connect`` again before it writes the database. The final
report and GDS of the flow followed in the eco variant.

2. Result
=========

.. table:: Repair steps, slow corner, nominal extraction

   ======================= ============ ============ ================
   Step                    Setup WNS    Hold WNS     Slew / cap. viol.
   ======================= ============ ============ ================
   before                  -1.771 ns    -0.244 ns    304 / 166
   slew and capacitance    -0.796 ns    -0.244 ns    18 / 41
   setup                   -0.013 ns    -0.244 ns    19 / 40
   hold                    -0.013 ns    +0.053 ns    19 / 40
   after routing           -0.37 ns     -0.31 ns     15 / 41
   ======================= ============ ============ ================

The repair changed 315 cells (143 buffers for slew and capacitance, 22
resized for setup, 44 hold buffers). The detailed router then routed every
net again, not only the 713 nets of changed cells: track assignment covered
all 360,000 wire pieces, and the first pass found 12,744 markers, which
seven passes cleared. Two antenna rounds added 87 diodes. The stage took
about 45 minutes on 6 threads.

3. Diagnosis
============

Hold at the SRAM inputs is what the routing moved. At
``u_left_memory.g_slot[1].u_sram.u_macro/A_DIN[8]`` the data arrived at
4.118 ns before the repair, behind a ``nand2b_1`` driving 247 fF with a
1.56 ns slew. The slew repair put a ``buf_8`` on that net, and the data then
arrived at 3.069 ns. The hold repair judged the new net by a placement
estimate and left it at +0.05 ns. After routing, every trunk buffer of the
clock tree was 0.03 to 0.05 ns faster, the launching register's clock came
0.24 ns earlier and the SRAM's 0.13 ns earlier, and the SRAM's hold time
rose from 0.93 to 0.99 ns with the sharper input, so the pin ended at
-0.31 ns.

The remaining capacitance violations are SRAM ``B_DOUT`` outputs, which
allow 64 fF and drive read registers up to 100 um away, and which the
resizer does not repair. The remaining fanout violations at clock buffers
count the antenna diodes of the last rounds as loads.

Sign-off's slow corner scales the nominal extraction by 1.12 and its fast
corner by 0.88. Judged so, run 6 had setup -2.726 ns and hold -0.205 ns, and
543 slew and 228 capacitance violations, so margins on the nominal
extraction are not enough.

4. Fix
======

The repair now reads the extraction scaled by 1.12 for the slow corner and
0.88 for the fast one (``flow/scale_spef.py``), buffers every SRAM output
loaded past 51 fF at the pin, and repairs hold with 0.4 ns of extra clock
uncertainty at the SRAM clock pins, which it removes before writing the
constraints. Since the router reroutes every net anyway, the repaired block
is routed again from global routing with the flow's layer settings and
antenna repair. A repair-only pass of that version on run 6 gave setup
-0.247 ns and hold +0.223 ns at the slow corner and hold +0.054 ns at the
fast corner, with 14 slew and 33 capacitance violations left.
