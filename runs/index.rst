.. ============================================================================
.. index.rst : table of flow runs of the stitcher
.. ============================================================================

=====================
Wimble-STCH flow runs
=====================

1. Runs
=======

Each run that decided something has a record beside this table. Slack is at
the slow corner (slow_1p08V_125C) with 5% derates and 250 ps uncertainty,
ideal clocks before the clock tree. Area is the standard-cell area without
the SRAMs. A dash marks a figure that the run did not reach. (s/o) marks a
figure of the sign-off command, whose slow corner raises the nominal
extraction's capacitance by 12%; the flow's own reports use it unscaled.
(x) marks the flow's extraction scaled as sign-off scales it (``make
correlate``), and (est) the global-route estimate of ``flow/layer_rc.tcl``.
Runs 43 and 47 judge release 1.0's flow to its base variant (commit
``ac8fa6b``), unrepaired after routing; run 48 is the head's flow. The DRC count is the router's unless marked: (s/o) is the sign-off DRC,
(extra) the kit's extra rules by windows, and run 37's the gates that the
kit's antenna deck marks. The first whole sign-off run is recorded in
``first_signoff``, and the first that finished in ``whole_signoff`` (run
11). ``signoff.csv`` is written by the sign-off command
(``signoff run signoff/stch.toml --record``), not by hand; the committed
file is that of run 41's whole run.

.. table:: Runs

   == ============== ============= ============ =========== ============= ======== ========== ====== ===============
   No Record         Stage reached WNS (ns)     TNS (ns)    Hold (ns)     Overflow DRC count  Cells  Cell area (um2)
   == ============== ============= ============ =========== ============= ======== ========== ====== ===============
   1  first_place    placement     -4.72        -28,471     -             -        -          30,215 855,127
   2  second_place   placement     -0.264       -3.06       -             -        -          30,541 871,756
   3  first_cts      clock tree    -1.32        -61.38      853 endpoints -        -          30,541 966,206
   4  first_grt      global route  -            -           -             stopped  -          30,541 966,206
   5  second_grt     global route  -1.26 (tree) -61.0       853 endpoints 1        -          30,541 -
   6  first_route    GDS           -1.771       -33.1       -0.244        0        0 (router) 30,541 -
   7  first_eco      GDS, repair   -0.37        -0.42       -0.31         0        0 (router) 30,541 -
   8  clean_rebuild  GDS, repair   -0.915 (s/o) -8.6 (s/o)  met (s/o)     0        0 (router) 30,523 1,031,000
   9  read_registers GDS, repair   -1.991 (s/o) -20.8 (s/o) met (s/o)     0        0 (router) 30,523 -
   10 kept_wires     GDS, repair   -0.174 (s/o) -1.41 (s/o) -0.071 (s/o)  0        0 (router) 30,523 -
   11 repair_rounds  GDS, repair   -0.080 (s/o) -0.19 (s/o) met (s/o)     0        0 (router) 30,523 1,034,531
   12 read_clock     GDS, repair   -0.123 (s/o) -0.38 (s/o) met (s/o)     0        0 (s/o)    30,523 1,035,280
   13 final_round    GDS, repair   -0.088 (s/o) -0.12 (s/o) met (s/o)     0        0 (s/o)    30,523 1,036,523
   14 final_round    GDS, repair   +0.040 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,598
   15 final_round    GDS, repair   +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   16 second_rebuild sign-off      +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   17 fill           GDS, fill     +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   18 fill           GDS, fill     +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   19 trunk_widths   trunk, fill   +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   20 trunk_widths   trunk, fill   +0.042 (s/o) 0 (s/o)     met (s/o)     0        M5Fil.h 3  30,523 1,036,628
   21 trunk_widths   trunk, fill   +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   22 trunk_widths   trunk, fill   +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,628
   23 trunk_widths   trunk         -            -           -             0        -          30,523 -
   24 extra_drc      extra DRC     -            -           -             -        0 (extra)  30,523 -
   25 sram_leaves    sign-off fail -            -           -             0        0 (s/o)    30,523 -
   26 sram_leaves    trunk         -            -           -             0        -          30,523 -
   27 sram_leaves    sign-off      +0.042 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,900
   28 sram_leaves    trunk         -            -           -             0        -          30,523 -
   29 sram_leaves    trunk, fill   -            -           -             0        -          30,523 -
   30 sram_leaves    trunk         -            -           -             0        -          30,523 -
   31 sram_leaves    trunk         -            -           -             0        -          30,523 -
   32 sram_leaves    leaf          -            -           -             -        4 (router) 30,523 -
   33 sram_leaves    sign-off      +0.018 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,810
   34 sram_leaves    trunk         -            -           -             0        -          30,523 -
   35 extra_drc      extra DRC     -            -           -             -        0 (extra)  30,523 -
   36 single_rebuild sign-off      +0.018 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,036,810
   37 antenna        antenna deck  -            -           -             -        1 gate     30,523 -
   38 antenna        views         -            -           -             -        -          30,523 -
   39 closure        sign-off      +0.018 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,039,320
   40 closure        sign-off      +0.018 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,039,430
   41 closure        sign-off      +0.018 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,039,320
   42 closure        release       +0.018 (s/o) 0 (s/o)     met (s/o)     0        0 (s/o)    30,523 1,039,320
   43 correlation    base route    -3.666 (x)   -           -             -        -          -      -
   44 grt_repair     global route  -0.579 (est) -           -             -        -          -      -
   45 bist_faults    bench, faults -            -           -             -        -          -      -
   46 supply_pins    floorplan     -            -           -             -        -          -      -
   47 view_sdc       views, timing -3.665 (s/o) -           -0.096 (s/o)  -        -          -      -
   48 head_flow      global route  -0.928 (est) -689.8      -             GRT-0116 -          -      -
   == ============== ============= ============ =========== ============= ======== ========== ====== ===============

2. Notes on the hand-off
========================

Run 41 (commit ``2bea323``) is the hand-off of release 1.0: run 33's
routed database through the antenna stage, then fill (record
``closure``). Before it, run 33 (commit ``04446e7``) was the hand-off.
Commits after ``04446e7`` up to run 38 change no stage of the flow up to
the fill; commits ``aeb9fa4`` and ``2bea323`` add the antenna stage after
the trunk stage (runs 40 and 41). Commit ``4bcdd82``
pins the leaf and trunk stages to the 4 threads that runs 33 and 34 used,
because the detailed router's result depends on the thread count. Commits
``c963038`` and ``d3c9c84`` add the abstract's antenna entries to the views
step and the antenna deck target (run 37). The others change run records,
documents, ``signoff/pending``, ``signoff.csv``, the layout picture and the
README.

Release 1.0 is commit ``5104ad6``, signed off by runs 41 and 42. The
commits after ``ac8fa6b`` change the flow, the constraints and the sign-off
configuration: the supply pins at the die edge, the read registers beside
their SRAMs and the SRAM read clock lead, the estimates by layer and corner,
the repair in passes at global routing and the timing of ``scan_en`` in
shift mode. Runs 43 to 47 tried those changes stage by stage, and run 48,
the first run of the head's flow from an empty build folder, stopped at
global routing (record ``head_flow``). No layout of the head has been
routed or signed off.

The kit's main DRC rules passed with no marker in sign-off on run 11, the
first whole sign-off run that finished (21 minutes in all), and on runs 12
to 19, 21, 22, 25, 27, 33, 36, 40 and 41. Run 20 failed the Metal5 window density
(M5Fil.h). The two parts of the kit's extra rules that ran flat on one
thread each had finished 16 of their 179 rules in 4 h 32 min on run 8's
layout, and did not finish within the session.
