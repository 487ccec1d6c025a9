Second pass to GDS: the back end on the SLVT swap
==================================================

This record follows ``runs/vt_swap.rst``. The machine had been replaced and the build folder was
empty, so every stage ran again from the sources. Timing is at SS for setup and FF for hold,
with the flow's SDC, 5% derates and the clock uncertainty, from placement estimates up to the
tree stage and from the extracted SPEF after routing.

Synthesis to placement (``flow-b2``)
------------------------------------

``make -f flow/flow.mk final PLACE_REPAIR_ITERATIONS=600 FLOW_CORES=8`` from a work tree of
commit d3588e8: synthesis in 3.8 minutes, floorplan in 1.6, global placement in 9.4,
resizing in 1.1, and detailed placement with the SLVT swap and the placement repair in 22.0
(the repair 13.8 of them), about half of ``place-8``'s times on the machine before. Every figure repeats ``place-8``:
-396.8 ps after detailed placement, the same ten swap rounds to -128.8 ps and 15.9% SLVT
cells, and -45.9 ps after the repair (``place-8b`` in ``runs/runs.csv``). The test command's run
``ci-1`` at six threads had given the same figures up to its end, so the flow repeats across
runs and thread counts up to the placement.

Clock tree stage: what the probe showed (``cts-p1``)
----------------------------------------------------

The probe built the tree on ``ci-1``'s placed database (no placement repair) with the flow of
commit ade5a72 and the setup repair after the tree left out, to reach the new steps early.

- Capture deskew (``flow/capture_deskew.tcl``, new): 1,924 delay cells in four rounds took the
  capture windows at SS from 51.6, 101.7, 46.1 and 53.7 ps to 34.2 to 35.0 ps, and to 17.4 to
  24.1 ps at FF. In ``fclk1`` 522 of the 532 capture flops were more than 35 ps above the least
  one, which is a single slow input.
- Scan inputs: 2,702 took a delay cell in the first round and none was left in the second.
- Macro inputs (new): 573, 178 and 39 inputs took an HB1xp67 in three rounds; 8 were passed over
  with their setup slack under the guard of 100 ps, among them six read addresses of
  ``g_bank[5]`` (hold -1.3 to -14.6 ps, setup 69.8 to 92.4 ps) and the grant maps' ``ce_in``
  (hold -16.6 and -3.2 ps, setup 57.2 and 41.8 ps).
- Hold repair: 11,498 endpoints below the margin of 10 ps; the worst slack rose from -46.7 to
  -13.4 ps within 80 iterations and then stayed on ``g_bank[5]``'s ``raddr_in[3]``, while the
  repair went on adding one buffer an iteration. The probe was stopped there.

Two short tests on the probe's tree snapshot (``4_1_pre_repair_hold_setup.odb``, without the
macro clock hook's reconnection) read how the hold repair ends:

- ``mp-1``: ``repair_timing -hold -max_passes 5`` ran 5,280 iterations in 21 minutes, one buffer
  each, to its 3% buffer bound (RSZ-0060), with the worst slack at +3.2 ps and no negative slack
  left: the iterations served endpoints between 0 and the 10 ps margin, most of them scan inputs.
- ``mp-2``: ``-max_iterations 40`` instead; still going after 3,762 buffers at 15 minutes, when
  the test's time-out ended it.

Neither bound stops the hold repair in this OpenROAD, so the flow now gives the scan and macro
inputs their delay cells down to the repair's margin (commit eda280c), and lowers the macro
guard to 40 ps, which an HB1xp67's 25 to 35 ps at SS leaves positive.

Clock tree stage ``cts-6`` (``flow-b2``)
----------------------------------------

On ``place-8b``'s placed database, at eight threads, with the flow of commit ade5a72 and the
macro guard at 40 ps (the margin change of commit eda280c came after it had started). It took
90.5 minutes, the setup repair and the hold repair about 40 of them.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Cells added
   * - tree built, clock gates in SLVT
     - -169.1 ps / -48.5 ns
     - -58.5 ps
     -
   * - SLVT swap, ten rounds
     - -79.4 ps / -11.0 ns
     - -58.5 ps
     -
   * - setup repair (ended after about 640 iterations, not at its bound of 300)
     - -60.1 ps / -7.4 ns
     - -58.5 ps
     - 136 buffers, 557 resized
   * - capture deskew, four rounds
     -
     -
     - 1,948 delay cells
   * - scan inputs below 0 ps, three rounds
     -
     - -58.5 ps
     - 2,624 delay cells
   * - macro inputs below 0 ps, four rounds
     -
     - -25.9 ps
     - 883 delay cells
   * - hold repair, to its 3% buffer bound
     -
     - +5.5 ps
     - 5,445 buffers
   * - design repair and legalization
     - -60.9 ps / -7.5 ns
     - +4.8 ps (+15.0 ps at SS)
     -

The capture windows after the deskew were 34.5 to 35.5 ps at SS and 17.5 to 25.8 ps at FF. The
hold repair had no negative slack left early and spent nearly all of its 5,445 buffers on scan
inputs between 0 and its margin of 10 ps, one an iteration, as in ``mp-1``; commit eda280c,
which serves those inputs with delay cells first, came too late for this run. The setup repair's
iteration bound did not end it either: it ran one step for each of its 342 failing endpoints
past the bound.

Clock tree stage ``cts-7`` (``flow-c``)
---------------------------------------

The same placed database and the flow of commit eda280c, at six threads beside ``cts-6``, in
72.4 minutes. Up to the setup repair it repeated ``cts-6`` to the picosecond (-60.1 ps). The
scan inputs below the 10 ps margin took 13,698 delay cells in two rounds (13,685 and 13), the
macro inputs 1,201 in four rounds (650, 306, 173, 72; two passed over under the 40 ps guard), and
the capture deskew 1,948 as before. The hold repair then found 179 endpoints below its margin
and ended by itself after 185 buffers.

.. list-table::
   :header-rows: 1

   * - Figure after the stage
     - ``cts-6``
     - ``cts-7``
   * - Setup WNS / TNS at SS
     - -60.9 ps / -7.5 ns
     - -60.0 ps / -7.7 ns
   * - Hold WNS at FF / SS
     - +4.8 ps / +15.0 ps
     - +8.9 ps / +20.7 ps
   * - Setup WNS at FF
     - +60.2 ps
     - +41.6 ps
   * - Delay cells and hold buffers (HB cells)
     - 10,900
     - 17,032
   * - Standard cells, their area
     - 181,172, 26,108 um2
     - 187,304, 26,720 um2

``cts-7`` goes on to routing: its hold is better by 4 ps, its setup the same, it is the
committed flow, and it cost 2.3% more cell area, nearly all in the scan inputs' delay cells. Its
stage ran 18 minutes less. ``cts-6`` had begun global route and was stopped.

Routing and the final database (``grt-3``, ``drt-3``, ``final-2``)
------------------------------------------------------------------

From ``cts-7``'s database with the flow of commit eda280c, ``make -f flow/flow.mk final`` at
fourteen threads, 65 minutes in all:

- global route 10.9 minutes: no overflow, 1,783,528 um of wire (``grt-2``: 1,741,657 um);
- detailed route 41.8 minutes: 64,236 violations after the first pass, then 12,179, 9,500, 403
  and 36 after the fourth optimization pass, where ``DETAILED_ROUTE_END_ITERATION`` ends it;
  the 36 are spacing violations, among them wires against VSS (``5_route_drc.rpt``);
- fill, final report with extraction and GDS 12 minutes.

The whole build, synthesis to GDS, thus took about 175 minutes: 38 to placement at eight
threads, 72 for the tree stage at six, 65 for routing and the final database at fourteen.

Timing of the final database with the extracted SPEF read for each corner
(``flow/final_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - SS
     - -286.6 ps / -112.5 ns
     - -20.5 ps / -0.1 ns
   * - FF
     - +29.0 ps / 0
     - -52.3 ps / -12.0 ns

Against the tree stage's placement estimates (-60.0 ps setup at SS, +8.9 ps hold at FF), the
extracted block is 227 ps slower on its worst setup path and 61 ps worse in hold. The worst
setup endpoints are the cut-through cycle's again (``u_output.beat[5][6]``, arrival 1,615.2 ps
against a required 1,328.7 ps), then a delineator's ``bound_value``. The worst hold endpoints at
FF are functional D inputs of the delineators (``in_payload``, ``tail_event``) and scan inputs in
the grant engine and the queues, which the tree stage had left above its 10 ps margin. So the
placement estimates under-read both the data wires of the long paths and the spread of the
routed clock tree; the flow optimizes on figures that the routed block does not keep. Making the
estimates agree with the extraction (or repairing on global-route parasitics) is the next step
for timing; the ECO stage on the extracted block is the other (below).

The flow's own setup report also lists the scan enable's paths into the synchronizers' first
stages and the capture flops' ``SE`` pins (-134.2 ps): the flow SDC leaves ``scan_en`` free and
bounds the first stages by ``set_max_delay``, which covers every pin of those flops. Sign-off
holds ``scan_en`` at 0 in ``func`` and does not time those paths there.

Own checks on ``final-2`` (``make clock-tree-report capture-window vt-share
final-floorplan-check`` and the scan shift on the routed netlist):

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 573.9 ps (limit 350, 17.6 ps of it before the clock mux), skew 124.7 ps (limit 80) over 24383 flops
   FAIL clock_tree_report core_clk fast: insertion 375.4 ps (limit 350, 7.8 ps of it before the clock mux), skew 115.6 ps (limit 80) over 24383 flops
   FAIL clock_tree_report core_clk typical: insertion 443.4 ps (limit 350, 11.3 ps of it before the clock mux), skew 118.3 ps (limit 80) over 24383 flops
   PASS capture_window fclk0 slow: 48.1 ps over 532 flops (latency 206.2 to 211.6 ps, pin to D 70.7 to 120.2 ps)
   FAIL capture_window fclk1 slow: 171.8 ps over 532 flops (latency 199.9 to 224.1 ps, pin to D 96.3 to 277.7 ps)
   PASS capture_window fclk2 slow: 51.2 ps over 532 flops (latency 183.7 to 190.8 ps, pin to D 59.5 to 107.8 ps)
   PASS capture_window fclk3 slow: 42.2 ps over 532 flops (latency 191.1 to 201.4 ps, pin to D 67.7 to 109.2 ps)
   PASS capture_window fclk0 fast: 22.9 ps over 532 flops (latency 119.9 to 125.2 ps, pin to D 33.1 to 57.2 ps)
   FAIL capture_window fclk1 fast: 74.7 ps over 532 flops (latency 115.1 to 133.6 ps, pin to D 46.2 to 122.7 ps)
   PASS capture_window fclk2 fast: 25.1 ps over 532 flops (latency 105.9 to 111.8 ps, pin to D 28.2 to 51.2 ps)
   PASS capture_window fclk3 fast: 23.3 ps over 532 flops (latency 109.9 to 121.4 ps, pin to D 32.0 to 51.3 ps)
   PASS vt_share: SLVT 18.4% of cells, limit 28%       (34,508 of 187,304; LVT 52,196, RVT 100,600)
   utilization 67.7% of a 171.34 x 257.04 um core; check_floorplan: clean
   SCAN PASS: 16 of 16 chains shift, 2544 cycles, 169 s

The capture deskew holds three groups inside 60 ps at both corners on the routed block, where
``final-1`` had missed at SS in ``fclk0`` and ``fclk2`` as well, but ``fclk1`` reads 171.8 ps at
SS, with one input's pin-to-D delay at 277.7 ps. The core tree's insertion is 22 ps shorter than
``final-1``'s with SLVT buffers and clock gates, and still 224 ps over its limit at SS.

ECO stage on ``final-2`` (``eco-2``, stopped by the kernel's out-of-memory killer)
---------------------------------------------------------------------------------

``make -f flow/flow.mk do-eco FLOW_CORES=6`` with the flow of commit 1e45c30 (three swap rounds,
two rounds of each delay-cell pass, the deskew without its later bounds), beside the sign-off
run below. Its steps, on the extracted parasitics read again after each round:

.. code-block:: text

   before eco slow: setup WNS -286.6 ps TNS -112516 ps, hold WNS -20.5 ps TNS -95 ps
   before eco fast: setup WNS 29.0 ps TNS 0 ps, hold WNS -52.3 ps TNS -11988 ps
   vt swap round 3: 920 failing paths read, 296 cells swapped, SLVT 37718 (20.1%), WNS -273.7 ps, TNS -82479 ps
   capture deskew after 1166 delay cells, at slow: fclk0 34.9 ps, fclk1 63.4 ps, fclk2 34.9 ps, fclk3 34.7 ps
   scan hold rounds: 855 and 53 scan inputs; macro hold rounds: 256 and 15 macro inputs
   after hold repair slow: setup WNS -273.7 ps TNS -84005 ps, hold WNS 23.0 ps TNS 0 ps
   after hold repair fast: setup WNS 43.6 ps TNS 0 ps, hold WNS 10.0 ps TNS 0 ps
   eco: 9 scan ports buffered
   eco: 2774 cells changed, 42 violating net names read, 4893 nets to route again

With the extraction in hand, the hold repair closes hold to its margin at both corners, and the
swap gains only 12.9 ps on the worst setup path, whose cells are SLVT already. In the detailed
router's pin access, 34 minutes in, the kernel killed OpenROAD at 24.4 GB resident, while the
sign-off run held about 20 GB beside it. Each of the stage's eleven reads of the two corners'
SPEF seems to have added to the memory; the stage wrote no database. Reading the extraction
once and refreshing the timer by other means is needed before the stage can serve.

Sign-off on ``final-2`` (``signoff-3``)
---------------------------------------

``signoff run signoff/ubd.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,
routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical -j 8`` on the base
flow's final database, at commit eda280c's pending list. The function group (lock, design,
bench, coverage, mutants) passes in the test command on the same sources (``ci-1``), and the
timing audit (sdc, constrained, exceptions) passes on the placed database there; they were left
out to fit the session.

.. code-block:: text

   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  crossings    7 of 7 items passed, 318 s
   PASS  grid         7 of 7 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  power        8 of 8 items passed, 1186 s
   PASS  placement    4 of 4 items passed, 1187 s
   PASS  macros       11 of 11 items passed, 1188 s
   OPEN  lvs          6 of 7 items passed, 1290 s
   FAIL  rtl          7 of 8 items passed, 1344 s
   OPEN  electrical   6 of 13 items passed, 1623 s
   PASS  parasitics   3 of 3 items passed, 1627 s
   OPEN  slack        26 of 36 items passed, 1634 s
   PASS  corners      11 of 11 items passed, 1634 s
   PASS  ir           2 of 2 items passed, 1685 s
   FAIL  clocks       17 of 22 items passed, 6828 s

- ``rtl`` fails only on its stale pending row: every compare point of the ``final-2`` netlist
  matches the RTL (85 of 81,940 points by 20,000 random cycles, the rest by proof), so the
  synthesis change of commit 968e60f holds through the back end; the row is removed.
- ``lvs``: 3 shorts, from the router's 36 remaining violations.
- ``slack``: setup at SS in ``func`` -286.6 ps over 1,430 of 54,417 endpoints (``final-1``:
  -358.1 ps over 11,204), output setup -105.0 ps to ``cl_data`` (451 of 573), hold -52.3 ps at FF
  (811 endpoints), and in ``shift`` a setup miss of -42.1 ps from ``rst_lg3_n`` into its lane
  reset synchronizer at SS: in that mode the synchronizer's first stage samples on the falling
  edge of ``scan_clk`` (2.5 ns, plus 456 ps through the lane group's tree), while the input
  arrives 2.0 ns after the core flops' mean clock arrival (634 ps): that leaves it 271 ps after
  the uncertainty and setup time, and its port buffer, two placement buffers and wire take
  313 ps (worst path in ``timing/shift/SS/setup.rpt`` of the run).
- ``electrical``: 382 pins over the slew limit at SS (worst 1.173 ns), and 8 scan ports with no
  buffer.
- ``clocks`` (after the timing audit of both modes, 114 minutes): 124 clock pins over the 60 ps
  slew limit at TT (worst 154.6 ps), and at every corner a few port registers more than 47.1 ps
  from the mean core clock arrival (17 at SS, worst 67.1 ps); listed pending as ``ubd:clocks``.
- ``routing`` and ``antenna`` had no verdict after 116 minutes, when the run was stopped to end
  the session; they have no result here.
- The sign-off figures equal the flow's own final timing on every figure read (-286.6 ps setup
  at SS, -52.3 ps and -20.5 ps hold), so the flow's extraction and timing agree with sign-off's.

Full sign-off run on ``final-2`` (``full-1``)
---------------------------------------------
``signoff run signoff/ubd.toml -j 8 --record`` with every check, both modes and all corners on
the extracted ``final-2``, from a work tree of commit 5a9d6cd, in 126 minutes at 19.2 GB
resident. It wrote ``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL ubd (not signed off): 23 passed; failed: routing; open: lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Passed: lock, design, bench, size, structure, placement, crossings, equiv, coverage, grid,
  gatesim, mutants, power, drc, macros, ir, rtl, parasitics, corners, exceptions, constrained,
  sdc and goals. The function group and the timing audit pass on the routed block, as they had
  on the placed one.
- ``antenna`` is not applicable: the kit has no antenna rules.
- ``routing`` fails (now listed as ``ubd:routing``): 20 rule violations in the routed layout,
  6 of them shorts (3 to VDD), nearly all near 155 to 164 um by 171 to 185 um; the same places
  as the router's last violations.
- ``lvs``, ``slack``, ``electrical`` and ``clocks`` stay open with the figures of ``signoff-3``,
  which this run repeats to the picosecond: setup -286.6 ps at SS (1,430 endpoints), output
  setup -105.0 ps, hold -52.3 ps at FF, the shift-mode lane reset input -42.1 ps, 382 slew pins
  at SS, 8 unbuffered scan ports, 124 clock pins over 60 ps at TT and port skew up to 67.1 ps.

ECO stage in two sessions (commit 9266d41, not yet run)
-------------------------------------------------------
The full route of this block peaks at 28.9 GB (``5_2_route.log``), and ``eco-2`` held the
extracted parasitics of both corners beside the router. The ECO now reads the extraction once,
ends after the incremental global route with ``7_1_eco_grt.odb``, and routes that in a session of
its own (``flow/eco_route.tcl``), which fails if a net without wires has no guides. The stage has
not been run on a routed database since this change.
