.. ============================================================================
.. correlation.rst : estimates before routing against sign-off's extraction
.. ============================================================================

==================================================================
Run 43: release 1.0's flow to its routed base variant, correlation
==================================================================

1. Run
======

A worktree of commit ``ac8fa6b`` (release 1.0's flow, unchanged since
``5104ad6``) ran ``make finish NUM_CORES=8`` from an empty build folder:
synthesis, floorplan, placement, the clock tree, global routing with its
repair, detailed routing with the antenna rounds and the final report of
the base variant (2 h 16 in all, beside other runs). ``make correlate``
(``flow/checks/correlate.tcl`` and ``correlate.py``) then timed that
database three ways at the slow corner, with the constraints of the clock
tree stage:

- extracted: the routed database with the final report's nominal SPEF
  scaled by 1.12, as sign-off times its slow corner;
- global: the global-route database (``5_1_grt.odb``) with
  ``estimate_parasitics -global_routing``;
- placement: the same database with ``estimate_parasitics -placement``.

The two estimate sessions ran twice, once with the platform's layer values
(``CORRELATE_RC`` set to the platform's ``setRC.tcl``, as release 1.0's flow
estimated) and once with ``flow/layer_rc.tcl`` of commit ``07852a8``. The
same routed database is judged in both. The new values were chosen from
this database's layer table, so the second run's path table checks them on
the same layout, not on a new one.

2. Layers
=========

The table below takes the signal nets that run at least 90% of their routed
length on one layer and at least 50 um long, and gives the slow extraction
per routed micron against the estimate's layer values at slow.

.. table:: Wire capacitance and resistance per routed micron, slow corner

   ====== ==== ====== ======== ======== ========== ========== ======== ======== ========== ==========
   Layer  Nets Routed Platform New      Extracted  Extracted  Platform New      Extracted  Extracted
                mm     C fF/um  C fF/um  C median   C quartile R ohm/um R ohm/um R median   R quartile
   ====== ==== ====== ======== ======== ========== ========== ======== ======== ========== ==========
   Metal2 422  77.5   0.1691   0.1762   0.1581     0.1762     2.535    1.636    1.106      1.636
   Metal3 596  143.2  0.1828   0.2186   0.1943     0.2186     1.543    1.700    1.029      1.700
   Metal4 120  24.6   0.1665   0.1938   0.1411     0.1938     0.631    1.380    1.140      1.380
   Metal5 199  145.9  0.0857   0.2590   0.2192     0.2590     0.684    1.009    0.795      1.009
   ====== ==== ====== ======== ======== ========== ========== ======== ======== ========== ==========

The platform reads Metal5 at 39% of its median extracted capacitance. Metal5
is the only signal layer over the SRAM rows and carries their long east-west
nets, so the nets that set the critical paths were estimated lightest. The
platform's Metal2 and Metal3 resistance is 1.5 to 2.3 times the extraction,
and its Metal4 and Metal5 resistance below it. Over all 45,912 signal nets
the platform's estimates gave 756.8 pF (placement) and 872.5 pF (global
route) against 1,003.5 pF extracted at slow; the new values give 924.8 pF
and 1,170.3 pF. Global routing counts 4,029 mm of wire against 3,369 mm
routed, since it rounds short nets up to whole routing cells.

The new values are the upper quartiles at slow. The fast corner takes the
medians times 0.88 / 1.12, because lighter wire is the pessimistic case for
hold there. The placement estimate (``set_wire_rc -signal``) averages the
same figures over each layer's routed length (Metal2 1,378 mm, Metal3 1,775,
Metal4 1,055, Metal5 1,135): 1.473 ohm/um and 0.2115 fF/um at slow.

3. Worst setup endpoints
========================

The 50 worst setup endpoints of the extracted session (one per endpoint,
over every path group) were timed in each session.

.. table:: Global-route and placement slack minus extracted slack, 50 worst endpoints

   ============================ ============= ============= ============ ============
   Estimate                     Global median Global worst  Placement    Placement
                                                            median       worst
   ============================ ============= ============= ============ ============
   platform's values            +1.477 ns     +3.629 ns     +2.483 ns    +4.964 ns
   ``flow/layer_rc.tcl``        -0.512 ns     +0.531 ns     +1.989 ns    +4.480 ns
   ============================ ============= ============= ============ ============

A positive difference means that the estimate read the path faster than
sign-off's extraction. The worst setup slack was -3.666 ns extracted,
against -0.655 ns (global route) and -0.490 ns (placement) with the
platform's values, the gap that release 1.0 closed with four repair rounds
after routing (run 6: -0.224 ns at global route, -1.771 ns routed and
unscaled).

With the new values the global-route estimate still reads ten of the 50
endpoints faster than the extraction, by up to 0.531 ns. Every one of the
50 paths has a stage whose slew at slow is over 1 ns. On
``u_match.compare_hit[15]``, for example, a read register drives 0.61 pF by
the estimate and 0.73 pF extracted, with a slew of 3.8 and 4.5 ns. Such a
stage's delay follows its load, and the load of a long net is where the
estimate and the extraction differ most. A second run of the same sessions over the 400 worst endpoints (380
distinct) found 144 whose stages all stay under 1 ns of slew. On every one
of them the global-route estimate was at least as slow as the extraction
(median 0.215 ns slower, the closest 0.002 ns slower).

4. Decision
===========

- ``flow/layer_rc.tcl`` sets the layer values above at both corners, and the
  flow's stages before routing read it (``LAYER_PARASITICS_FILE``), so their
  reports at slow use sign-off's scale of 1.12.
- The margin for the estimate itself is 0, since it is pessimistic on every
  near-critical path without a slow stage. The setup margin of the repairs
  after the clock tree and at global route stays 0.1 ns, for the difference
  between the repair's incremental parasitics and a fresh estimate.
- A second repair at global route runs on a fresh estimate, and upsizes each
  driver over 1 ns of slew on a path within 0.3 ns of a miss, since the
  estimate is not pessimistic there (``flow/route.tcl``).
- The placement estimate stays optimistic on the worst paths (median 1.99 ns
  fast), because it cannot see detours. It guides placement and the clock
  tree's repair only.

5. Path table
=============

Slack at slow, ns: X extracted and scaled as sign-off scales it, P and G the
placement and global-route estimates with the platform's values (old) and
with ``flow/layer_rc.tcl`` (new); wire and cell delays summed along the
data path under the new global-route estimate (G) and the extraction (X).
``make correlate`` prints the full tables of both runs.

::

   Endpoint                                                       X   P old   G old   P new   G new Wire G Wire X Cell G Cell X
   u_match.compare_tag_error[7]$_DFF_PN0_                    -3.666  -0.135  -0.496  -0.926  -4.248  1.654  1.072  9.752  9.849
   u_match.compare_tag_error[5]$_DFF_PN0_                    -2.223  -0.216   0.119  -0.970  -2.678  1.460  0.984  8.693  8.809
   u_right_memory.g_slot[1].u_sram.u_command_gate.u_cell     -2.194   0.379   1.435  -0.544  -2.762  1.256  0.859  8.065  7.873
   u_match.compare_tag_error[6]$_DFF_PN0_                    -1.927  -0.284   0.158  -1.036  -2.452  1.364  0.796  8.600  8.800
   u_right_memory.g_slot[2].u_sram.u_command_gate.u_cell     -1.913   0.479   1.479  -0.433  -2.628  1.245  0.844  7.946  7.644
   u_right_memory.g_slot[0].u_sram.u_command_gate.u_cell     -1.692   0.553   1.528  -0.410  -2.459  1.051  0.781  8.021  7.563
   u_match.compare_partner_hit[2]$_DFF_PN0_                  -1.540   2.044   0.043   1.238  -2.967  2.317  1.054  8.199  8.075
   u_local_memory.g_slot[3].u_sram.u_command_gate.u_cell     -1.435   1.196   1.521   0.240  -1.981  1.022  0.642  7.726  7.603
   u_local_memory.g_slot[7].u_sram.bist_fail$_DFFE_PN0P_     -1.351   0.648   0.256  -0.234  -1.509  0.339  0.259  8.608  8.604
   u_left_memory.g_slot[2].u_sram.bist_fail$_DFFE_PN0P_      -1.275   3.689   0.206   3.205  -2.906  2.314  1.052  8.178  7.815
   u_right_memory.g_slot[3].u_sram.u_command_gate.u_cell     -1.111   0.654   0.969  -0.180  -2.195  1.403  0.844  7.420  6.927
   u_match.compare_partner_hit[4]$_DFF_PN0_                  -1.097   1.164   0.514   0.248  -0.702  0.871  0.520  7.260  8.014
   u_match.compare_hit[42]$_DFF_PN0_                         -1.003   3.387   0.542   2.858  -2.409  2.313  1.051  7.409  7.284
   u_match.local_energy[102]$_DFF_PN0_                       -0.951   1.551   0.169   1.074  -1.446  0.530  0.368  8.388  8.137
   u_match.local_energy[105]$_DFF_PN0_                       -0.919   1.564   0.191   1.089  -1.426  0.526  0.366  8.376  8.119
   u_match.local_energy[107]$_DFF_PN0_                       -0.914   1.578   0.204   1.109  -1.406  0.526  0.366  8.364  8.115
   u_match.local_energy[100]$_DFF_PN0_                       -0.913   1.569   0.184   1.098  -1.430  0.530  0.368  8.374  8.108
   u_match.local_energy[103]$_DFF_PN0_                       -0.912   1.585   0.222   1.117  -1.388  0.529  0.368  8.341  8.106
   u_match.local_energy[104]$_DFF_PN0_                       -0.909   1.575   0.213   1.103  -1.397  0.528  0.367  8.349  8.105
   u_match.local_energy[99]$_DFF_PN0_                        -0.906   1.579   0.186   1.110  -1.428  0.530  0.368  8.372  8.102
   u_match.local_energy[101]$_DFF_PN0_                       -0.906   1.583   0.218   1.115  -1.391  0.530  0.368  8.342  8.102
   u_match.compare_partner_active[7]$_DFF_PN0_               -0.883   0.475   0.611  -0.171  -1.334  0.937  0.633  7.706  7.852
   u_match.compare_partner_hit[5]$_DFF_PN0_                  -0.865   1.474   0.575   0.606  -0.647  0.869  0.509  7.297  7.923
   u_left_edge.window_overflow[0]$_DFF_PN0_                  -0.822   0.234   0.007  -0.408  -1.822  1.992  0.557  7.239  7.635
   u_left_edge.window_overflow[1]$_DFF_PN0_                  -0.802   0.250   0.012  -0.386  -1.834  1.817  0.557  7.432  7.630
   u_match.compare_partner_hit[7]$_DFF_PN0_                  -0.761   2.125   0.754   1.387  -0.241  0.850  0.501  6.918  7.836
   u_match.compare_hit[10]$_DFF_PN0_                         -0.754   3.505   0.856   3.005  -2.142  2.310  1.052  7.352  7.268
   u_left_memory.g_slot[1].u_sram.u_command_gate.u_cell      -0.751   0.733   0.780  -0.172  -1.777  1.003  0.540  7.536  7.038
   u_match.compare_partner_hit[0]$_DFF_PN0_                  -0.742   1.437   0.866   0.531  -0.394  0.850  0.503  6.954  7.671
   u_match.compare_partner_active[6]$_DFF_PN0_               -0.728   0.568   0.766  -0.078  -1.101  0.938  0.633  7.535  7.781
   u_match.compare_partner_active[5]$_DFF_PN0_               -0.707   0.558   0.759  -0.096  -1.112  0.938  0.633  7.547  7.761
   u_match.compare_hit[13]$_DFF_PN0_                         -0.686   2.533   0.788   1.903  -0.414  0.869  0.509  6.708  7.391
   u_left_memory.g_slot[2].u_sram.u_command_gate.u_cell      -0.637   0.715   0.770  -0.192  -1.794  1.005  0.537  7.553  6.954
   u_local_memory.g_slot[1].u_sram.bist_fail$_DFFE_PN0P_     -0.599   2.999   1.089   2.419  -0.418  0.830  0.485  7.253  7.795
   u_left_memory.g_slot[0].u_sram.u_command_gate.u_cell      -0.583   1.056   1.472   0.152  -1.227  0.767  0.503  7.322  6.969
   u_match.local_energy[96]$_DFF_PN0_                        -0.577   1.877   0.538   1.419  -1.061  0.532  0.369  7.989  7.767
   u_local_memory.g_slot[7].u_sram.u_command_gate.u_cell     -0.567   2.045   0.619   1.248  -2.790  2.572  1.018  7.007  6.490
   u_match.compare_hit[50]$_DFF_PN0_                         -0.565   2.917   1.882   2.228  -0.046  0.045  0.048  7.210  7.728
   u_match.compare_hit[15]$_DFF_PN0_                         -0.560   2.931   0.961   2.298  -0.029  0.850  0.501  6.459  7.369
   u_match.compare_partner_hit[6]$_DFF_PN0_                  -0.555   2.056   0.850   1.385  -0.198  0.850  0.498  6.825  7.578
   u_left_memory.g_slot[3].u_sram.u_command_gate.u_cell      -0.549   0.735   0.687  -0.111  -1.726  1.145  0.555  7.284  6.705
   u_match.local_energy[92]$_DFF_PN0_                        -0.545   1.713   0.453   1.183  -1.225  0.575  0.385  7.996  7.658
   u_local_memory.g_slot[6].u_sram.u_command_gate.u_cell     -0.532   2.395   0.917   1.576  -2.546  2.679  1.161  6.834  6.399
   u_match.compare_hit[34]$_DFF_PN0_                         -0.525   3.012   1.001   2.381  -1.973  2.299  1.034  7.066  6.920
   u_match.local_energy[97]$_DFF_PN0_                        -0.522   1.931   0.609   1.486  -0.980  0.531  0.368  7.927  7.716
   u_match.local_energy[98]$_DFF_PN0_                        -0.516   1.936   0.626   1.493  -0.962  0.531  0.367  7.912  7.712
   u_match.local_energy[106]$_DFF_PN0_                       -0.514   1.947   0.615   1.505  -0.977  0.526  0.364  7.929  7.710
   u_local_memory.g_slot[5].u_sram.u_command_gate.u_cell     -0.472   2.339   0.750   1.510  -2.717  2.680  1.161  6.997  6.354
   u_match.local_energy[91]$_DFF_PN0_                        -0.471   1.852   0.571   1.336  -1.095  0.571  0.384  7.888  7.598
   u_match.compare_hit[12]$_DFF_PN0_                         -0.466   3.433   1.039   2.950  -0.130  0.864  0.510  6.614  7.365

6. Not checked
==============

The correlation uses one routed database, whose worst paths are unrepaired
after routing, and one extraction. The kit's extraction rules are nominal,
so the slow and fast figures are sign-off's fixed scales of them, not
corner extractions.
