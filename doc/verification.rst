.. ============================================================================
.. verification.rst : testbench, reference model and bench runs
.. ============================================================================

==================================
Wimble-STCH verification plan
==================================

1. Testbench
============

The block is verified at its ports by one self-checking top-level testbench
(``tb/stch_tb.sv``, top ``stch_tb``) written from the Wimble-STCH interface
specification. The design stands once as ``dut`` and is driven and observed
only at its ports. The bench contains no stimulus of its own. Each run reads a
script, a stream of input records and a table of expected records from
``tests/cases/``, which ``model/generate_cases.py`` writes from the reference
model ``model/stch_model.py``. Generated files are committed with their
generator and carry a header line saying so.

``core_clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at
50 ns, started 3.1 ns off the core clock so that the phase between the clocks
drifts through every value during a run. Inputs are driven at the falling edge
of their clock and outputs are sampled at the rising edge. Resets are asserted
and released away from every clock edge.

The bench is made of four concurrent parts:

- a script interpreter, which waits, starts streams, queues ring frames,
  applies resets at offsets given in picoseconds and sets ``test_mode``;
- a stream driver, which drives one row per core cycle (local record and both
  partner inputs with their valid bits) and keeps a history of what was
  sampled at each edge;
- a ring driver, which sends write, read and raw frames byte by byte, with
  optional idle cycles between bytes, and checks read replies;
- monitors of the core outputs and of the ring output, which check every
  cycle.

2. Reference model
==================

The model describes the block at record level in plain Python 3. It contains
the energy decode and saturating sum, the edge select of one side (window,
first four cells in slot order, relabel, sort, overflow count), the match and
merge with tag precedence, tag check and slot limit, the pairing of a local
record with the partner records that trail it by the lags, lag legality, the
register map with its reset values and write rules (a write of 0 to
``BIST_CONTROL`` is ignored), the forwarding of ring frames, the sequence of
BIST runs started by requests (a request that arrives during a run starts the
next run when it ends), and a cycle model of the record flow. In the cycle
model the caller places the settings loads and the BIST requests, and the
model gives the stitched valid bit of every cycle as valid, invalid or free.

The generator keeps a copy of the ring registers while it writes each script,
so every read carries its expected value, and every write that changes the
settings names the settings set it brings into force. It makes no partner
record with two cells at one address, whose outcome is free.

Cell addresses span the whole 12-bit range. The generator stops with an error
unless every address bit of every slot is seen both at 0 and at 1 among the
non-empty words of the local input, both partner inputs, both partner outputs
and the stitched output. The directed run must reach this for all slots. The
random runs must reach it for stitched slots 0 to 11 and partner output slots
0 to 2, since fuller records are rare there.

3. Checking rules
=================

The bench cannot know on which core edge a settings transfer completes, so
it checks against the settings sets that may be in force. Every settings set
that a script brings in, by a ring write or a ring reset, is an entry in an
ordered list. An entry becomes possible at the edge that samples byte 3 of its
write (or at the ring reset release) and is due 20 ``ring_clk`` cycles later,
rounded up to core cycles plus two. The rules applied on every core cycle are
listed in the table below.

.. table:: Output rules

   ========================= ====================================================================
   Output                    Rule
   ========================= ====================================================================
   ``stitch_*``              The record seen at edge t comes from the local record sampled at
                             edge t - 3D - 13 of the bench (the port latency 3D + 12 of the
                             specification) and equals the model's record for one entry
                             that may be in force for that record. Entries are used in order,
                             never back. Cells are compared as a set where the local record
                             breaks the contract. Local records leave in the order in which
                             they were sampled, each at most once. The output must be valid
                             for every record sampled at or after the due edge of the last
                             change, two edges later after a core reset, and two edges after a
                             read that shows BIST done.
   ``left_out_*``,           The record seen at edge t comes from the local record sampled at
   ``right_out_*``           edge t - 7 (latency 6), valid exactly when that record was valid
                             and accepted, and both sides match one common entry, so every
                             record is sent whole under one settings set. After a core reset
                             they may stay invalid until a settings transfer is due.
   all core outputs          Data is zero whenever valid is low. During a core reset every
                             output is invalid and zero, checked 0.5 ns after the assertion and
                             at every edge.
   ``ring_out_*``            Every byte sampled at edge n leaves after edge n + 1, with write
                             and read frames of hop count zero turned into replies (0xC0),
                             other write and read frames forwarded with one hop less, and idle
                             and reply frames unchanged. Bytes sampled during a ring reset and
                             at the first two edges after its release are dropped, and the
                             frame count restarts. With ``test_mode`` at 1 the synchronizer is
                             bypassed, so the byte sampled at the first edge after the release
                             is accepted.
   register reads            Read data equals the model's value, or one of two values where a
                             reset meets a status transfer.
   ========================= ====================================================================

A window or relabel change may apply from any record whose partner output
leaves after the write, and must apply to every record sampled at or after
the due edge. A record sampled up to six edges before the write can therefore
be sent under either settings set, but only whole.

Each SRAM port is held to the datasheet's enable rule, which the kit's model
ignores. At the last clock edge with the old ``BIST_EN`` and at the first edge
with the new one, both the functional enable (``A_MEN``, ``B_MEN``) and the
BIST enable (``A_BIST_MEN``, ``B_BIST_MEN``) must be 0. The check sits in the
project's SRAM model, which wraps the kit's behavioural core with one check
per port, so it runs unchanged on the RTL and on flat netlists. A change seen
while the bench holds ``core_rst_n`` low is counted and not judged, because
the core reset clears ``BIST_EN`` and the enables together. Only the two BIST
runs change ``BIST_EN`` (352 changes judged and 32 in reset by ``test=bist``
in run 17's sign-off). The bench fails when fewer than 32 ports carry the check.
``make sram-rule-case`` builds the BIST run with the function enable of left
queue SRAM 1 stuck at 1 (``tests/cases/sram_function_enable_stuck.patch``),
which must end in ``BENCH FAIL`` with errors at that SRAM alone.

After a change of D or of a lag made by one ring write, the first record under
the new settings must be seen exactly 3D - 1 edges after the last record under
the old ones, D being the new delay. The last old record was read from the
delay line just before the change took effect, 11 edges before it leaves, so
it also gives the edge of the change, which must lie between the write and
its due edge.

Around BIST the stitched output gives bounds on the run. BIST starts just
after the last record read before it. It ends no earlier than two edges before
the sample edge of the first record after it (valid within 3D + 14 cycles of
the end) and no later than that record's write, two edges after its sample.
The shortest length these bounds allow must not exceed 5,300 cycles per run,
and for two runs it must exceed 5,300 cycles, which one run cannot take.

Records sampled before a core reset, or in the first two edges after its
release, must never appear at any output. Records of the first five edges
after the release must never appear at the partner outputs, since the first
settings load comes no earlier than the sixth edge. The stitched output may
start with any record accepted from the third edge on.

4. Runs
=======

The bench has nine runs, each named by its plusargs. Together they simulate
in about 3 s with the full design in Verilator. The table below lists what
each run covers and which review finding it answers.

.. table:: Bench runs

   ======================== ======================================================================== ============
   Run                      Content                                                                  Findings
   ======================== ======================================================================== ============
   ``+test=workload``       Full occupancy at D = 4 with both lags 0. Every slot of all three inputs throughput
                            is valid, addresses, energies and tags alternate between two shapes
                            every cycle, 16 cells leave per record and every SRAM is written and
                            read every cycle. A 1,200-cycle window is measured.
   ``+test=random +seed=1`` Five random settings sets with D up to 12 and lags up to 3D - 1, 500     S2
                            random records each: 0 to 8 local cells, partner halves that partly
                            match, 5% foreign tags, 3% of local records out of order or with a
                            repeated address, garbage in every absent input, in ignored bits and in
                            the addresses of empty words of valid partner records. Each set draws
                            its cells and windows from one region of the address range (the whole
                            range, the top quarter or half, the bottom quarter or the middle half).
                            Counters are read after each set. A ring reset in the middle shows that
                            counters survive it.
   ``+test=random +seed=2`` The same with D up to 60 and 400 records per set.                        S2
   ``+test=alignment``      D = 1, 80 and 160 with the largest legal (3D - 2) and first illegal      R5, R7
                            (3D - 1) lag on each side and the lag error bits read. A sweep of D = 2
                            to 7 with lags spread over the three modules of a crossing, where each
                            partner half matches only its own record. Changes of D, of a lag and of
                            both under dense traffic, with the exact priming gap of 3D - 1 cycles.
   ``+test=cases``          Equal left and right addresses with and without a local match, among     R1, R2, R3,
                            them left {010, 011, 013} and right {010, 013, 014}. A relabel that      R4, S1
                            reverses 070 to 07F, seen at the partner output. Partner cells at
                            address 0 against a short local record, and empty partner words at the
                            addresses of local cells. Sparse partner records with garbage in their
                            empty words, the right lag and the tag error counters read as zero.
                            Saturation from one and from both sides. Six and eight boundary cells.
                            Foreign tags. Absent local records with partner tags 1 to 3. A present
                            record with no cell. Out-of-order and repeated local addresses. Sixteen
                            cells. Every energy code. Windows with LOW above HIGH and LOW equal to
                            HIGH, and a relabel that wraps. Records of 1 to 16 cells ending at 7FF
                            and at 800, dealt to the local record and both partners, so every slot
                            of every port holds addresses on both sides of 800. Addresses that
                            differ only in bit 11, which never match, and sums at FFF. Every
                            counter but LOST_CELLS wrapped past 65,535.
   ``+test=ring``           Reset values of every register, every writable bit, DELAY writes of 0,   S2, S3
                            161 and above, writes with upper bits set, BIST_CONTROL writes with bit
                            0 clear that start nothing, writes to read-only and unused addresses,
                            hop counts 1 to 63 on writes and reads, idle and reply frames, gaps
                            between bytes, a read right after a write, and writes in traffic that
                            must reach the partner outputs within 20 ``ring_clk`` cycles. DELAY
                            writes of 0 and 161 in traffic must not restart priming.
   ``+test=resets``         Each reset alone in mid-traffic, with records and ring bytes driven      R6
                            through the release. Minimum-length resets (two cycles of their own
                            clock), core alone, ring alone and both together, at 64 offsets from a
                            ring write that changes two registers: 24 steps of about a ring cycle
                            and 40 of about a core cycle. A core reset at 40 offsets from a counter
                            transfer, after which every counter reads old or zero. A ring reset at
                            40 offsets from a counter transfer while the tag error counters move,
                            after which every counter reads its exact total and the stitched output
                            stays valid throughout. A segment with ``test_mode`` at 1 and
                            ``scan_en`` at 0: frames in traffic, a ring reset in mid-traffic and
                            three short ones with bytes driven through the release, each accepted
                            from the first edge after it.
   ``+test=bist``           A request in traffic and a second request while it is pending, with      S3
                            pass, done, fail map and primed status read. A request written while
                            BIST runs, after the first acknowledge has cleared, stays pending
                            through a write of 0 and through the run, is acknowledged when the run
                            ends and starts exactly one more run. A request written during a core
                            reset, and one pending when a core reset starts, each run once after it.
                            A core reset after the acknowledge abandons the run and does not rerun
                            it. Partner outputs are checked throughout.
   ``+test=bist_faults``    Seventeen BIST runs at the reset settings without traffic. Runs 1 to 16  T4
                            each give one SRAM, in ``BIST_FAIL`` order, a stuck read bit and must
                            end with exactly that SRAM's bit in ``BIST_FAIL``. The last run has no
                            fault and must pass with an empty map (section 4.1).
   ======================== ======================================================================== ============

The dense traffic of the alignment, ring, resets and bist runs draws five to
eight local cells per record from the whole address range. Its windows cover
the bottom quarter, relabeled in reverse order to the top, and the top
quarter, relabeled across FFF.

The runs print the figures listed below.

.. table:: Figures

   ========================== ======== ==============================================================
   Figure                     Run      Meaning
   ========================== ======== ==============================================================
   ``throughput_pct``         workload 100 times the valid stitched records per cycle over the window
   ``workload_start_ns``      workload start of the window, for the power analysis
   ``workload_end_ns``        workload end of the window
   ``bist_cycles``            bist     longest BIST length that the stitched output allows, one run
   ``bist_two_runs_cycles``   bist     the same for two runs back to back
   ========================== ======== ==============================================================

Every run ends with lines that count what it checked (stitched and partner
records, ring bytes, register reads, settings changes and ``BIST_EN`` changes
at the SRAM ports) and then
``BENCH PASS`` or ``BENCH FAIL``. The first 40 errors are printed in full. A
watchdog ends a run after 5 ms of simulated time. ``+verbose`` adds a line for
every settings change, for each core reset release and for the first partner
record after it.

4.1 Failing SRAMs
-----------------

The run ``+test=bist_faults`` shows that a failing SRAM is reported in its own
``BIST_FAIL`` bit. The fault is made in the project's SRAM model, so the RTL
and the netlists run unchanged. The model can force one bit of its port B read
data (``B_DOUT``) to 0 or to 1. The bench selects the SRAM by its
``BIST_FAIL`` number, and the bit and its value, through a package that it
shares with the model (``tb/stch_sram_fault_pkg.sv``). Each model instance
takes its number from its own hierarchical name, from the bank
(``u_local_memory``, ``u_left_memory`` or ``u_right_memory``) and the slot
(``g_slot[k]``), in the order of the Wimble-STCH interface specification,
section 5.2. Synthesis and OpenROAD keep these names in the netlists. The
flattened netlists that sign-off simulates add a prefix to the bank name
(``u_u_local_memory``), which the model accepts. Characters other than digits
between ``g_slot`` and the slot number are skipped, so an escaped bracket is
read too. The bench fails when the number it selects is held by no model or by
more than one, or when any model's name gives no number.

The fault acts only while the SRAM's ``B_BIST_EN`` is high. Functional reads
before and after each run therefore stay correct, and the stitched output is
checked around every run as in ``+test=bist``.

The run makes one BIST request for each SRAM k from 0 to 15, with read bit
7k + 3 (modulo 32) stuck at k modulo 2, so both values and bits in every
field of the word are used. For each run the bench checks the following over
the register ring:

- ``BIST_STATUS`` shows busy, and then done with busy clear.
- ``BIST_STATUS`` then reads exactly done, with pass and acknowledge at 0.
- ``BIST_FAIL`` reads exactly bit k. The bit of the run before must have been
  cleared by the start.
- ``BIST_CONTROL`` reads 0.

A seventeenth run without the fault must read done and pass, with
``BIST_FAIL`` at 0.

Sign-off plants three faults of the BIST result path, each given as a patch of
the RTL under ``tests/cases/``, in a copy of the project (``[[fault]]`` in
``signoff/stch.toml``), and each must make this run fail. The faults are
listed in the table below. ``make bist-fault-cases`` runs that check alone.

.. table:: Planted faults of the BIST result path

   ================================== ================================================================
   Patch                              Change
   ================================== ================================================================
   ``bist_compare_stuck_pass.patch``  The collar's compare of the captured read data always matches,
                                      so no fail bit can set.
   ``bist_fail_swapped.patch``        The fail bits of SRAMs 4 and 12 change places in the status.
   ``bist_pass_ignores_fail.patch``   The pass bit follows done alone and ignores the fail map.
   ================================== ================================================================

5. Building and running
=======================

The bench is built by Verilator with the RTL, the project's SRAM model
around the kit's behavioural SRAM core, and the kit's standard-cell model
(for the clock gate cell), and runs from the project root.

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module stch_tb \
     rtl/stch_pkg.sv rtl/stch_*.sv rtl/stch.sv \
     tb/stch_sram_rule_pkg.sv tb/stch_sram_fault_pkg.sv tb/stch_tb.sv \
     tb/stch_sram_model.sv tb/stch_sram_rule_check.sv \
     $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
     --Mdir build/bench/obj -o stch_tb
   build/bench/obj/stch_tb +test=workload +period_ns=8.3167

The case files are rebuilt by ``python3 model/generate_cases.py``, which is
deterministic. The run ``+test=broken`` is not part of the sign-off list. Its
expected table holds one wrong stitched energy and one wrong partner address,
one read expects a wrong identity, and one BIST run is announced as two, so it
must end in ``BENCH FAIL`` with four errors. It shows that the checks can fail.
The test mode rule for the ring input is seen to fail on mutant 91 of the
sign-off draw, which inverts the bypass of the ring reset synchronizer.

In CI the nine runs are built and judged by the sign-off command, which adds
``+period_ns`` from the design description.

.. code-block:: sh

   signoff run signoff/stch.toml --only lock,design,bench

6. Results
==========

The table below gives the runs of ``signoff run signoff/stch.toml --only
lock,design,bench -j 3`` on the current RTL, which took 20 s in all. Times are
the simulator's own, 2.7 s together, and the rest is the Verilator build.

.. table:: Bench results

   ========================== ====== ========= ====== ========== ========= =======
   Run                        Result Simulated Wall   Stitched   Partner   Reads
   ========================== ====== ========= ====== ========== ========= =======
   ``test=workload``          pass   18 us     0.02 s 2,049      1,296     6
   ``test=random,seed=1``     pass   59 us     0.12 s 6,907      2,122     36
   ``test=random,seed=2``     pass   64 us     0.11 s 6,930      1,731     36
   ``test=alignment``         pass   142 us    0.15 s 15,156     2,112     102
   ``test=cases``             pass   170 us    0.16 s 20,329     16,571    25
   ``test=ring``              pass   85 us     0.09 s 9,594      2,112     100
   ``test=resets``            pass   2 ms      1.68 s 201,578    107,671   765
   ``test=bist``              pass   315 us    0.32 s 11,679     36,603    35
   ========================== ====== ========= ====== ========== ========= =======

The workload run gives ``throughput_pct`` 100.00 over 1,200 cycles, from
3,521.8 ns to 13,501.0 ns. The BIST run gives ``bist_cycles`` 5,125 and
``bist_two_runs_cycles`` 10,252, so the request written during a run started
exactly one more run.

The run ``test=bist_faults`` was added after the table above. With it, all
nine runs passed in ``signoff run signoff/stch.toml --only lock,design,bench
-j 2`` (run 45, commit ``e597a64``), in 3.0 s of simulation together. ``test=bist_faults`` simulated 766 us
in 0.60 s, checked 4,949 stitched records (all empty), 87 register reads and
1,088 ``BIST_EN`` changes at the SRAM ports, and read each of the 16 fail bits
set alone, with pass at 0.

In run 45, ``signoff run signoff/stch.toml --only faults`` (149 s) planted the three
faults of section 4.1 one at a time. Each failed ``test=bist_faults``, and the
other eight runs passed on every one of them. The compare stuck at pass gave
32 errors (pass set and an empty map after all 16 runs), the blind pass bit 16
errors (pass set), and the swapped fail bits 2 errors, in the runs of SRAMs 4
and 12. The run passed on the unchanged copy.

The mutant check, ``signoff run signoff/stch.toml --only coverage,mutants``,
catches 29 of 30 mutants drawn over all modules and 19 of 20 in control logic,
with 99.7% of lines and 99.5% of branches covered (run 17's sign-off). The
two survivors are listed below with the reason why no check at the ports
reaches them. Mutant 93 (the function enable of one SRAM collar stuck at 1)
survived the bench until the SRAM enable rule check was added, and
``test=bist`` now catches it. With ``test=bist_faults`` added, the same check
(``-j 2``, run 45) again caught 29 of 30 and 19 of 20 with the same two survivors,
and covered 706 of 706 lines and 219 of 219 branches. Its draw holds no
mutant of the BIST compare, which the planted faults of section 4.1 cover.

.. table:: Surviving mutants

   ====== ========================================== ================================================
   Number Change                                     Effect at the ports
   ====== ========================================== ================================================
   12     settings load on the acknowledged request  Each load comes one core cycle later and is
                                                     repeated, with the same snapshot, while the
                                                     request is held. A request that a reset cuts
                                                     to one core cycle is not loaded, and the next
                                                     transfer brings the settings. The interface
                                                     bounds a load only by 20 ``ring_clk`` cycles
                                                     and by the sixth edge after a core reset, so
                                                     both are legal.
   92     status acknowledge without reset           The acknowledge clears at the first
                                                     ``ring_clk`` edge of the reset instead of at
                                                     its assertion. A ring reset asserted within a
                                                     core cycle after the acknowledge rises then
                                                     lets the core see it, and the status transfer
                                                     goes on with another phase. Later reads can
                                                     return the counters of another core cycle,
                                                     always within the 20 ``ring_clk`` cycles that
                                                     the interface allows.
   ====== ========================================== ================================================

The effects above were found by simulating each mutant beside the design as
written, with random traffic, ring accesses, BIST requests and resets at
random offsets, and comparing every output at every clock edge. That
side-by-side bench looks inside the design and is not part of the
repository, so its figures are not quoted here.

An earlier version of the bench required that no record accepted before the
first settings load after a core reset reach any output. The design lets the
stitched output start with records of the fourth and fifth edges after the
release, whose content is correct. The Wimble-STCH interface specification,
section 6.1, now leaves the first stitched record free, and the bench checks
those records against the model instead.

On the netlists, the sign-off command runs every bench run on the
synthesized and on the final netlist, from three random starts and from all
ones, which includes BIST of all 16 SRAMs on the final netlist (16 of 16 in
runs 8 and 11). ``test=bist_faults`` is one of those runs, so it runs on the
final netlist in every sign-off run. It has not yet run on a final netlist. It
passed on the synthesized netlist from all four starts in ``signoff run
signoff/stch.toml --only gatesim``, with the build folder variable pointing
at the synthesized netlist and database, and the synthesized database standing
in for the final one (18 of 18 items). The bench found all 16 SRAMs by name in
both flattened netlists. The project adds two netlist runs of its own, each
with a case that must fail.

.. table:: Netlist runs of the project

   ============================ ================================ ==============================
   Run                          What it shows                    Failing case
   ============================ ================================ ==============================
   ``make scan-shift``          every chain of the final netlist a chain table one flop longer
                                shifts a pattern through, with   than chain 3
                                the chains read from the final
                                database
   ``make four-state``,         no control output unknown after  no reset
   ``make four-state-final``    reset, in Icarus, on the
                                synthesized and final netlists
   ============================ ================================ ==============================

In runs 8 and 11 all 16 chains of the final netlist were flushed with 0
wrong bits, and the four-state run passed on the final netlist; it passed on
the synthesized netlist in run 8.

7. Limits
=========

The bench leaves the following untested:

- Memory faults other than one stuck read bit in one SRAM at a time. The
  model applies the fault only in BIST mode and on port B, so faults in the
  array, on the write port, between addresses or in several SRAMs at once
  are not simulated, and no functional read is ever wrong.
- The exact first stitched record after a core reset, which is free. The
  bench checks the content of every record that leaves from the third edge
  on, and that none from the first two edges leaves.
- The exact edge at which new window and relabel settings apply, which is
  free. The bench accepts them for records sampled up to six edges before the
  write and requires them 20 ``ring_clk`` cycles after it.
- The exact gap after changes made by several ring writes. These pass through
  intermediate settings in transfers that the bench cannot place, so only the
  content of each record and the due edge are checked.
- The edge at which BIST or the first load ends priming. Neither is seen at
  the ports, so the output is required two edges after a read that shows BIST
  done, and two edges after the latest edge of the first load.
- A third BIST run after the held request. The bench bounds the two runs at
  10,600 cycles, which a third run exceeds only while each run takes more than
  3,533 cycles (5,125 in this design).
- Whole snapshots of status. A reset meeting a counter transfer is checked
  per register (old value or zero), not across the five counters.
- Scan shift, which stays at 0. It is covered by the scan shift simulation.
- A core reset in test mode. ``test_mode`` is at 1 only in a segment without
  a core reset and shows the bypass at the ring input alone.
- Status reads in the first 20 ``ring_clk`` cycles after a ring reset. Run
  outside the bench, a read whose byte 1 arrived at the fourth edge after the
  release returned the cleared copy (0) at 120 of 120 offsets, and after a
  40-cycle ring reset with moving counters, reads with byte 1 at the fifth,
  seventh and ninth edge returned a count from before the reset at 60, 51 and
  40 of 60 offsets. From the eleventh edge every read was fresh. The bench
  reads status 22 ``ring_clk`` cycles after a ring reset.
- Lost cells. With 16 merge slots no record can lose a cell, so ``LOST_CELLS``
  is only seen at 0.
- Equal addresses within one partner record, whose outcome is free. No case
  makes them.
- A random start state. The bench starts from both resets, and random
  starts are left to the netlist runs of sign-off.
