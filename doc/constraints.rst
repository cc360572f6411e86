.. ============================================================================
.. constraints.rst : timing constraints, scan and synthesis settings
.. ============================================================================

=================================
Wimble-STCH timing constraints
=================================

1. Clocks and modes
===================

Wimble-STCH has two clocks. ``core_clk`` runs at 120.24 MHz (8.3167 ns),
three times the 40.08 MHz bunch clock, and clocks the data path, the core
side of the control and the BIST. ``ring_clk`` runs at 20 MHz (50 ns) and
clocks the register ring. The two clocks are asynchronous. Both are created
on their ports under their port names, and the clock gates
(``sg13g2_slgcp_1``) and the tree buffers add no clocks of their own.

The block is timed in two modes, each with its own SDC file, as listed below.

.. table:: Modes

   ====== ============== ============== ============ ============= ====================
   Mode   ``core_clk``   ``ring_clk``   ``scan_en``  ``test_mode`` SDC
   ====== ============== ============== ============ ============= ====================
   func   8.3167 ns      50 ns          0            0             ``stch_func.sdc``
   shift  40 ns          40 ns          timed input  1             ``stch_shift.sdc``
   ====== ============== ============== ============ ============= ====================

The func mode includes the BIST, which runs on ``core_clk`` at speed. The
shift mode covers scan test at the shift clock: ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` at 1 opens every clock gate and selects
the scan input of every register. ``scan_en`` is left free in this mode and
timed as an input (section 5.2), so the mode times the shift cycles, the
fall of ``scan_en`` and the capture edge that follows it.

Sign-off holds both test controls at 0 by case analysis in func mode, and
``test_mode`` at 1 in shift mode. The flow reads ``stch_func.sdc`` alone,
and there ``scan_en`` is left free (section 5.2). The two uses are told
apart by ``SIGNOFF_MODE``, which only sign-off sets. The hand-off views
carry the constraints of each sign-off mode as standalone files
(section 10).

2. Uncertainty and variation
============================

Clock uncertainty is the specification's, and is the same in both modes
because it stands for jitter and margin of the clock source, not for the
period. It is given in the table below.

.. table:: Clock uncertainty

   ============== ========== =========
   Clock          Setup      Hold
   ============== ========== =========
   ``core_clk``   0.25 ns    0.05 ns
   ``ring_clk``   1.5 ns     0.05 ns
   ============== ========== =========

On-chip variation is modelled by derates of 5% on every cell and net delay,
0.95 early and 1.05 late. The SRAM has slow, typical and fast Liberty views,
so it takes the same 5% and no typical-only derate applies. Setup is closed at
``slow_1p08V_125C`` and hold at the slow and fast corners.

Clocks are ideal until the tree is built. Each SDC propagates every clock when
``::clock_tree_built`` is 1, and the flow sources the func SDC again after
clock tree synthesis with that variable set, so that the port budgets follow
the built tree (section 3).

3. Port environment
===================

Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every
output is loaded with 10 fF. Both are the specification's integration
assumptions.

Port delays count from the mean clock arrival at the block's registers. Each
SDC takes the clock argument from ``at_mean_arrival`` of the sign-off
library, which gives the clock alone before the tree is built and adds the
register closest to the mean arrival as reference pin after it. The budgets
below are therefore the time outside the block measured from the mean clock
edge inside it.

4. Port budgets
===============

4.1 Functional mode
-------------------

The budgets in func mode are listed below. The time left inside the block
is the period less the outside budget and the setup uncertainty, and holds
the path from the port to the first register or from the last register to
the port, setup time included. Every minimum delay is 0 ns, so each port's
hold is checked against a neighbour that launches at the clock edge.

.. table:: Port budgets in func mode

   =============================== ============== =========== ============ ============
   Ports                           Clock          Input max   Output max   Inside
   =============================== ============== =========== ============ ============
   ``local_*``                     ``core_clk``   3.3 ns                   4.77 ns
   ``left_in_*``, ``right_in_*``   ``core_clk``   4.2 ns                   3.87 ns
   ``left_out_*``, ``right_out_*`` ``core_clk``               4.2 ns       3.87 ns
   ``stitch_*``                    ``core_clk``               3.7 ns       4.37 ns
   ``scan_in[14:0]``               ``core_clk``   3.33 ns                  4.74 ns
   ``scan_out[14:0]``              ``core_clk``               3.33 ns      4.74 ns
   ``ring_in_*``                   ``ring_clk``   20 ns                    28.5 ns
   ``ring_out_*``                  ``ring_clk``               30 ns        18.5 ns
   ``scan_in[15]``                 ``ring_clk``   20 ns                    28.5 ns
   ``scan_out[15]``                ``ring_clk``               20 ns        28.5 ns
   =============================== ============== =========== ============ ============

The budgets of the local record, the partner links, the stitched record and
the ring input are the specification's. Every one of these ports has a
register beside its pin, so each needs well under the time left inside.

The ring output budget is derived from the ring input budget of the next
node, which is another instance of the same interface. A hop from this
block's output register to the next node's input register must fit in one
ring period less the setup uncertainty, 48.5 ns. The next node allows 20 ns
outside itself, which covers this block's clock-to-port delay and the wire
between the nodes. An output delay of 30 ns, the period less that 20 ns,
leaves this block 18.5 ns, so 1.5 ns of the next node's allowance remains for
the wire. The ring output is registered and needs less than 2 ns.

The scan ports carry no test data in func mode but are timed all the same.
They take 40% of their clock's period outside the block, the share that the
specification gives the ring input (20 ns of 50 ns), so 3.33 ns on the 15
chains of ``core_clk`` and 20 ns on chain 15. This is tighter than in shift
mode and keeps the chain ends close to their ports.

4.2 Shift mode
--------------

In shift mode both clocks run at 40 ns. The budgets are listed below, again
with every minimum delay at 0 ns.

.. table:: Port budgets in shift mode

   =============================== ============== =========== ============ ============
   Ports                           Clock          Input max   Output max   Inside
   =============================== ============== =========== ============ ============
   ``scan_in[14:0]``               ``core_clk``   16 ns                    23.75 ns
   ``scan_out[14:0]``              ``core_clk``               16 ns        23.75 ns
   ``scan_in[15]``                 ``ring_clk``   16 ns                    22.5 ns
   ``scan_out[15]``                ``ring_clk``               16 ns        22.5 ns
   ``scan_en``                     ``core_clk``   16 ns                    23.75 ns
   ``scan_en``                     ``ring_clk``   16 ns                    22.5 ns
   ``local_*``                     ``core_clk``   3.3 ns                   36.45 ns
   ``left_in_*``, ``right_in_*``   ``core_clk``   4.2 ns                   35.55 ns
   ``left_out_*``, ``right_out_*`` ``core_clk``               4.2 ns       35.55 ns
   ``stitch_*``                    ``core_clk``               3.7 ns       36.05 ns
   ``ring_in_*``                   ``ring_clk``   20 ns                    18.5 ns
   ``ring_out_*``                  ``ring_clk``               30 ns        8.5 ns
   =============================== ============== =========== ============ ============

The scan ports reach the chip's test port over chip-level wiring whose timing
is set at the top. They take the same 40% of the period outside the block as
in func mode, 16 ns of 40 ns. ``scan_en`` comes from the tester over the
same kind of wiring and takes the same 16 ns, against each clock at that
clock's registers and clock gates (section 5.2).

The functional ports keep their func budgets in nanoseconds. A port delay
outside the block is made of a neighbour's register and the wire between, and
neither changes with the period. The neighbours shift at the same 40 ns, and
their port registers are scan registers too.

5. Resets and test controls
===========================

5.1 Resets
----------

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and release through a
two-stage synchronizer in their own domain. They are asynchronous inputs, so
they carry no input delay. Each is bounded by ``set_max_delay
-ignore_clock_latency`` from its port, and hold is not checked on them. The
bound is one period of the reset's own domain in func mode (8.3167 ns and
50 ns) and one shift period (40 ns) in shift mode. In func mode the bound
covers the path to the synchronizer's two stages. In shift mode ``test_mode``
routes each port straight to the reset pins of its registers, and the tester
holds both resets inactive while shifting, so there the bound only keeps the
reset nets buffered to a known delay.

5.2 Test controls
-----------------

``test_mode`` is static. It is 0 in operation and 1 throughout scan test,
and sign-off holds it by case analysis, at 0 in func mode and at 1 in shift
mode.

``scan_en`` is 0 in operation, and sign-off holds it at 0 in func mode. In
scan test it is 1 while shifting, falls before each capture edge and rises
again after it. A tester may change it right after the last shift edge, so
the capture edge can follow the change by one shift period. The shift mode
therefore leaves ``scan_en`` free and times it as an input of both shift
clocks, with the 16 ns of the scan ports outside the block. Each scan
register and clock gate test enable is timed against its own clock, which
gives the time inside listed below.

.. table:: scan_en in shift mode

   ============== ========== =========== =================== ============
   Clock          Period     Input max   Setup uncertainty   Inside
   ============== ========== =========== =================== ============
   ``core_clk``   40 ns      16 ns       0.25 ns             23.75 ns
   ``ring_clk``   40 ns      16 ns       1.5 ns              22.5 ns
   ============== ========== =========== =================== ============

The input delay counts from the mean clock arrival at the registers, like
every port budget (section 3). At the block's port ``scan_en`` must
therefore be stable 24 ns (40 ns less 16 ns) before the capture edge at the
mean clock arrival, and the block's own network takes from that what its
slowest scan enable needs, which sign-off's shift-mode slack on these paths
measures. The minimum input delay is 0 ns, so hold is checked against a
change at the clock edge. Paired with the other clock, ``scan_en`` would
count as a crossing under the bound of section 6.2, so there it is bounded
at one shift period, as an asynchronous input would be.

The sign-off configuration also lists ``scan_en`` as an inserted input held
at 0. That is the value at which the netlists are simulated and proved
equal to the RTL, and it does not hold ``scan_en`` in timing.

The flow has a single SDC, the func one, and leaves ``scan_en`` free in it,
because with ``scan_en`` held at 0 the timer would not time the scan shift
paths, and hold repair would not see them. There ``scan_en`` is a
``core_clk`` input with the 3.33 ns budget of the scan ports, and its paths
get three core periods by a multicycle path that only the flow reads. Three
periods less the input delay and the setup uncertainty leave 21.37 ns
(3 x 8.3167 - 3.33 - 0.25), less than the 23.75 ns and 22.5 ns of the
shift mode, and hold is checked at the launch edge in both. Paths to the
``ring_clk`` registers fall under the tighter crossing bound in the flow.
The multicycle path is therefore no statement about the functional clock,
which never sees ``scan_en`` change, and needs no proof or bench assertion.
It stands in for the shift-mode check, which sign-off makes on the same
paths, and is tighter than it, so a layout that meets the flow's form also
meets sign-off's. Without it, the first placement spent its repair on the
net to about 9,000 scan enables and still missed by 2.8 ns. ``test_mode``
is held at 0 in the flow, because the reset bypass that it selects is timed
in the shift mode.

6. Clock-domain crossings
=========================

6.1 Transfers
-------------

Settings travel from the ring domain to the core, and status from the core to
the ring, each as a held snapshot under a request and acknowledge handshake.
The crossing paths are listed below.

.. table:: Crossing paths

   ==================== ============================== ============================== ==================
   Direction            From                           To                             Scheme
   ==================== ============================== ============================== ==================
   ring to core         settings request register      first stage of ``stch_sync``   synchronizer
   core to ring         settings acknowledge register  first stage of ``stch_sync``   synchronizer
   ring to core         settings holding register      core settings registers        qualified by load
   core to ring         status request register        first stage of ``stch_sync``   synchronizer
   ring to core         status acknowledge register    first stage of ``stch_sync``   synchronizer
   core to ring         status holding register        ring status registers          qualified by load
   ==================== ============================== ============================== ==================

The sending side captures its holding register and raises its request at the
same clock edge. The receiving side loads the snapshot at the second
receiving edge after the first stage of its synchronizer has sampled the
request. That sample can come at once after the request is launched, so the
data have two receiving periods, less setup, to arrive before the load.

6.2 Bound
---------

Every path between the clocks, in both directions, is bounded at 8.3167 ns
by ``set_max_delay -ignore_clock_latency``, and hold is not checked on them.
Clock groups and full false paths are not used, since they would leave the
crossings without any bound. One core period is the shortest receiving period
in func mode, so the data arrive at least one receiving period before the load.

The same bound fixes the hold-off after each request falls. A receiving side
that is reset in mid-transfer may load once more on the old request, at most
three receiving periods plus the request path after the request falls. For
settings that is 3 x 8.3167 + 8.3167 = 33.3 ns against a hold-off of one ring
period (50 ns). For status it is 3 x 50 + 8.3167 = 158.3 ns against a hold-off
of 20 core periods (166.3 ns). A looser bound would eat this margin.

Shift mode keeps the same bound. Chains never mix clocks, so the only paths
between the clocks are the functional crossings, which shift does not
capture, and the clocks come from separate tester channels.

7. Exceptions
=============

Every exception in the two files is listed below with its reason. Each has
the same reason written above it in the file.

.. table:: Exceptions

   ==================================================== ====== ================================================
   Exception                                            Mode   Reason
   ==================================================== ====== ================================================
   ``set_case_analysis 0`` on ``scan_en``               func   held at 0 in operation; sign-off only, the flow
                                                               leaves it free (section 5.2)
   ``set_case_analysis 0`` on ``test_mode``             func   held at 0 in operation, in the flow too
   ``set_multicycle_path`` 3 setup, 2 hold, from        flow   tighter stand-in for the shift-mode check of
   ``scan_en``                                                 ``scan_en``; flow only (section 5.2)
   ``set_case_analysis 1`` on ``test_mode``             shift  bypasses the reset synchronizers through shift
                                                               and capture
   ``set_max_delay`` from each clock to the other       shift  ``scan_en`` is timed against each clock at its
   clock's ``scan_en`` pins                                    own registers; the other pairing is bounded at
                                                               one shift period (section 5.2)
   ``set_max_delay`` from ``core_rst_n``,               both   asynchronous assertion, synchronized release
   ``ring_rst_n``, with ``set_false_path -hold``               (section 5.1)
   ``set_max_delay`` between ``core_clk`` and           both   asynchronous clocks, handshake with two-stage
   ``ring_clk``, with ``set_false_path -hold``                 synchronizers (section 6)
   ==================================================== ====== ================================================

Sign-off reads no multicycle path and no false path inside one clock. The
flow's multicycle path on ``scan_en`` is the only one in the files, and it
stands in for the shift-mode check (section 5.2).

8. Scan chains
==============

Every register is a scan register. The flow synthesizes plain flip-flops,
swaps each for its scan twin after the floorplan, before the power grid, and
stitches 16 chains by placed location after global placement. The twins are
listed below. No other sequential cell may remain, apart from the clock gates.

.. table:: Scan twins

   ==================== ======================
   Synthesized          Scan twin
   ==================== ======================
   ``sg13g2_dfrbp_1``   ``sg13g2_sdfrbp_1``
   ``sg13g2_dfrbp_2``   ``sg13g2_sdfrbp_2``
   ``sg13g2_dfrbpq_1``  ``sg13g2_sdfrbpq_1``
   ``sg13g2_dfrbpq_2``  ``sg13g2_sdfrbpq_2``
   ==================== ======================

Each swapped register keeps its name. Its scan enable goes to ``scan_en``,
and its scan input to its own output until the chains are stitched, so no
scan pin is ever undriven.

Chains 0 to 14 hold the ``core_clk`` registers and chain 15 the ``ring_clk``
registers, entering at ``scan_in[k]`` and leaving at ``scan_out[k]``. A chain
never mixes clocks, so no lockup latch is needed. Each clock's registers are
cut into slabs from west to east with equal register counts, and each slab is
walked down and up an even number of columns, so that its chain starts and
ends at the north edge, where the scan ports are. The stages of a
synchronizer stay together and in order, so that no stage but the last drives
anything but the next stage.

The rules below are checked by ``flow/check_scan.tcl`` on the placed
database. ``tests/cases/scan_chains_broken.v`` breaks each of them, and the
check fails on it.

.. table:: Scan rules

   ===================================================================== ==========================
   Rule                                                                  Applies to
   ===================================================================== ==========================
   every sequential cell is a scan register or a clock gate              whole netlist
   every scan enable and clock gate test enable comes from ``scan_en``   scan registers, gates
   each chain runs from ``scan_in[k]`` to ``scan_out[k]`` through        chains 0 to 15
   buffers only, without branches
   every scan register is on exactly one chain                           scan registers
   chains 0 to 14 hold only ``core_clk`` registers, chain 15 only        chains 0 to 15
   ``ring_clk`` registers
   no falling-edge register follows a rising-edge one                    chains 0 to 15
   the ``core_clk`` chains differ in length by at most one register      chains 0 to 14
   a synchronizer's first stage is followed by its second stage and      synchronizers
   drives nothing else
   ===================================================================== ==========================

A first stage is recognized by its structure. It samples a register of the
other clock, or a tie in a reset synchronizer, and its output feeds the data
input of exactly one register of its own clock.

The chains are flushed in simulation of the netlist by
``tests/scan_shift/run.sh``. The testbench holds ``test_mode`` and
``scan_en`` at 1 and the resets inactive, runs both clocks at 40 ns, shifts a
different pseudo-random sequence into each chain, and compares 256 bits at
each ``scan_out[k]`` after exactly the chain's length in cycles. Cells are
modelled from Liberty by Yosys, except the clock gate, whose model is written
in ``tests/scan_shift/sg13g2_slgcp_1.v``, and the SRAMs, which sit on no chain
and are replaced by idle models.

9. Synthesis settings
=====================

Synthesis is the flow's Yosys script, with the settings of
``flow/synth.mk`` listed below.

.. table:: Synthesis settings

   ========================== ========== ============================================================
   Setting                    Value      Reason
   ========================== ========== ============================================================
   ``SYNTH_HDL_FRONTEND``     slang      the RTL uses packages and packed structs
   ``SYNTH_HIERARCHICAL``     0          flat, so that ABC optimizes across module boundaries
   ``ABC_AREA``               1          its script maps against the period and then sizes
   ``ABC_CLOCK_PERIOD_IN_PS`` 8316.7     the ``core_clk`` period, independent of the SDC's wording
   ``REMOVE_ABC_BUFFERS``     1          ABC's buffers are removed at the floorplan and repaired later
   ========================== ========== ============================================================

Register names keep their instance path in flat synthesis, which the scan
scripts and the equivalence check rely on. Synthesized cells are counted
without the buffers that ABC inserts, since the floorplan removes them.

10. Constraints in the hand-off views
=====================================

The files under ``constraints/`` need the sign-off library, which resolves
each port's reference register, and they branch on ``SIGNOFF_MODE``. A chip
team reads neither, so ``make views`` writes one standalone SDC for each
sign-off mode and corner, listed below.

.. table:: View SDC files

   ======================== ======= ================= ====================
   File                     Mode    Corner            Parasitics
   ======================== ======= ================= ====================
   ``stch_func_slow.sdc``   func    slow_1p08V_125C   ``stch_slow.spef``
   ``stch_func_typ.sdc``    func    typ_1p20V_25C     ``stch_typ.spef``
   ``stch_func_fast.sdc``   func    fast_1p32V_m40C   ``stch_fast.spef``
   ``stch_shift_slow.sdc``  shift   slow_1p08V_125C   ``stch_slow.spef``
   ``stch_shift_typ.sdc``   shift   typ_1p20V_25C     ``stch_typ.spef``
   ``stch_shift_fast.sdc``  shift   fast_1p32V_m40C   ``stch_fast.spef``
   ======================== ======= ================= ====================

``flow/views/view_sdc.tcl`` reads each mode's file as sign-off does, in one
OpenROAD session for each corner, on the hand-off database with that
corner's parasitics, and writes the result back with ``write_sdc``. Every
port delay is then made numeric by one rule. OpenSTA counts a delay with a
reference pin from that pin's clock arrival of the check's own kind (late
for a setup check, early for a hold check) and gives no reconvergence
credit. So the numeric delay is the budget of section 4 plus the reference
register's late clock arrival for ``-max``, or its early arrival for
``-min``, on inputs, and the budget less the same arrival on outputs. The
arrivals differ by corner, which is why each corner has its own file. Each
file names its reference registers and their arrivals in its header.

The parasitics are the views' own, the nominal extraction scaled by 1.12
at slow and 0.88 at fast, which is how sign-off extracts and scales them.
The files hold the clocks with their uncertainty and ``set_propagated_clock``,
the derates, the case analysis, every exception with its pins written out,
the driving cells and loads, in ns and pF, and
``set_operating_conditions -analysis_type on_chip_variation``. They hold no
``source``, no variable and no branch. A tool that reads them must enable
recovery, removal and clock gating checks itself, as sign-off does, because
these are tool settings and not constraints.

The view netlist ``stch.v`` keeps the antenna diodes, because the
parasitics hold their pins. Without them the worst setup slack at slow read
11 ps better than sign-off's on the test vehicle of the run record (view
SDC).

``make check-view-sdc`` times each file in a fresh OpenSTA session (the
``sta`` binary) that reads only the netlist ``stch.v``, the kit's Liberty
of the corner, the corner's parasitics and the view SDC. The session runs
under ``strace`` and must open no file of the sign-off installation, and
the file must hold no ``source``, variable, namespace or reference pin.
Every loaded net must carry parasitics. The worst setup and hold slack of
each mode and corner must then equal the sign-off run's within 10 ps.
``make check-view-sdc-case`` puts a ``source`` of the sign-off library into
a copy of ``stch_func_slow.sdc``, and the check must fail on it.
