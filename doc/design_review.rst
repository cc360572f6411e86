.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

=========================
Wimble-STCH design review
=========================

1. Method
=========

The plan was reviewed against the requirements before design work, by
working concrete cases through it step by step: ordinary operation, limits
and mode changes, and budgets across boundaries and corners. A second round
of cases was worked through the plan later. Each finding below was shown with
a failing case. The plan was then fixed, and each finding names the test or
run that covers it. Bench runs are named by their plusargs, as listed in the
Wimble-STCH verification plan, section 4. Every bench run passed in run 33's
sign-off, on the RTL and on the synthesized and final netlists (bench 12 of
12, gate level 16 of 16), and again in runs 36 and 41. Every finding is closed.

2. Findings
===========

The table below holds every finding, its severity, the fix and its cover.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An odd-even merge on addresses alone is not stable. Left {010, 011, 013} and right {010, 013, 014} put right 013 before left 013.
     - The merge key is {empty, address, source}, with source 0 local, 1 left, 2 right.
     - bench ``test=cases``: equal left and right addresses with and without a local match
   * - R2
     - high
     - Boundary cells sorted before relabeling reach a neighbour numbered the other way out of order.
     - The four relabeled cells are sorted (five compare-exchanges in three levels) ahead of the partner output register.
     - bench ``test=cases``: a reversing relabel, checked at the partner output
   * - R3
     - medium
     - Empty local slots hold address 0, so a partner cell at 0 matches every empty slot and is added several times.
     - Compares count only between non-empty cells, after the tag check.
     - bench ``test=cases``: partner cells at address 0 against a short local record
   * - R4
     - medium
     - Counting tag errors on empty partner words gives false counts on nearly every cycle.
     - Only non-empty partner words are checked and counted. Every sent word carries the tag.
     - bench ``test=cases``: sparse partner records with a correct lag, tag-error counter zero
   * - R5
     - high
     - Unequal stage counts from the local and partner ports to the write put partner cells against the wrong module.
     - Local and partner inputs pass two stages each to the write, and the index is taken at the write.
     - bench ``test=alignment``: D and L sweep across the three modules of a crossing
   * - R6
     - high
     - A ring reset inside a settings transfer, or a core reset alone, leaves the core with mixed or reset settings indefinitely.
     - The transfer runs continuously and restarts after either reset. Holding registers have no reset. The output waits for the first load.
     - bench ``test=resets``: each reset alone in mid-traffic, and each alone and both together at minimum length at 64 offsets across a settings transfer
   * - R7
     - high
     - Extra write-side stages make the latency at D = 160 exceed 12 + 480.
     - D counts 1 to 160, residence is 3D - 1, and the latency is exactly 3D + 12. L <= 3D - 2.
     - bench ``test=alignment``: latency at D = 1, a middle value and 160, largest legal and first illegal lag
   * - R8
     - high
     - Back-to-back SRAM rows abutting at their top edges give about 8,300 Metal2 and NWell spacing errors.
     - Back-to-back rows keep at least 2 um, and every macro edge keeps a halo.
     - ``make check-final-layout`` (back-to-back gaps of 2 um or more, 10 um halos): pass, run 33. DRC of the filled GDS in sign-off, the kit's main and density rules: 0 markers, run 33, again in run 36 (main rules first finished on run 11, 0 markers). The kit's extra rules, outside sign-off by 35 windows with a 30 um halo: 0 markers, run 35 on run 33's GDS, again in run 36. On the hand-off of release 1.0 (run 41): check-final-layout pass, sign-off DRC 0 markers, extra rules 0 markers in 35 windows, antenna deck 0 markers
   * - R9
     - high
     - Five taps sharing current evenly understate the mid-east and mid-west taps by up to 35%.
     - Taps sized for 75 mA (9.4 um TopMetal2, 15 TopVia2 cuts, 10 um TopMetal1).
     - ``make check-supply-em`` at 1.25 times the workload peak, fed at the five taps of each rail: pass at 388.0 mW, worst 44.2% of the DC limit (Metal1 rail), TopMetal2 24.8%, run 33, again in runs 36 and 41 (worst tap 68.8 mA in run 41)
   * - R10
     - medium
     - Without horizontal supply above Metal1 in the north band, the drop at mid north edge is 27.7 mV against 24 mV.
     - Horizontal supply in the band, TopMetal1 at about 30% per rail, about 150 Via4 cuts per SRAM rail.
     - ``make ir-floorplan`` on the full-size floorplan, in CI: 4.69 mV (VDD) and 4.83 mV (VSS) at the plan's 250 mW, worst at mid north edge (Wimble-STCH floorplan and power grid description, section 6). Sign-off IR drop at the workload power: 0.66% at 310.43 mW, run 33; 0.66% at 310.4 mW, run 41
   * - R11
     - medium
     - SRAM input hold (1.01 ns at slow) exceeds what a staging register beside the pin gives.
     - Hold met by delay cells from hold repair, counted in the cell budget, kept after the clock tree's repair inserted 1,304 hold buffers, about 4% of the cells (run 3). SRAM clock advance within 0.3 ns.
     - the cell count after the clock tree's hold repair (run 3). Sign-off hold met at every corner and mode, +0.058 ns worst, run 33; SRAM clock advance 0.282 ns at slow, 0.193 ns typical, 0.139 ns fast (``make check-clock-latency``), run 33, again in run 36; hold +0.059 ns worst and the same advance, run 41
   * - R12
     - medium
     - Scanned registers at 63.5 um2 put the cells at 0.73 to 0.79 mm2, so the 5.59 mm2 outline starts at 57%.
     - The outline estimate is 6.0 mm2, fixed from the first synthesis.
     - utilization at the first synthesis, 53% at global placement (run 1); ``make check-floorplan`` in CI holds the floorplan within 3 points of 53%, and ``make check-final-layout`` the final layout at 63% or less: 57.3%, run 33, again in run 41
   * - S1
     - high
     - With the local record absent, the record has no tag, so partner cells in crossings with a tag other than 0 fail the tag check and are lost.
     - An absent record is stored as empty words at address 0xFFF. The record tag is taken from the first record present: local, left, right.
     - bench ``test=cases``: absent local record with partner cells in a crossing whose tag is not 0
   * - S2
     - high
     - No rule said which addresses are boundary cells or how they are relabeled, so the RTL and a model sharing one guess could pass.
     - Each side has a window and a one-to-one relabel map set over the ring. The three modules share one numbering and one map.
     - bench ``test=random`` (seeds 1 and 2) and ``test=ring``, against the reference model, with windows and maps set over the ring
   * - S3
     - medium
     - A BIST start bit carried by the repeated settings snapshot is either lost between snapshots or reruns BIST after a core reset.
     - The request is held until the core acknowledges it, BIST starts on the rising edge of the core's copy, and a new request is accepted only after the acknowledge clears.
     - bench ``test=bist``: one run per request, a pending request across a core reset, no rerun after the acknowledge; ``test=ring``: writes with bit 0 clear start nothing
