Sixth pass: the ECO stage on the routed block, and the designed tree through the tree stage
=========================================================================================

This record follows ``runs/fifth_pass.rst``. It reads the ECO run ``eco-4`` on ``final-4``, finds
why it left the block far slower than it found it, and changes the ECO stage; it then runs the
ECO again (``eco-5``) and the full sign-off run on its result. Timing is at SS for setup and FF
for hold with the flow's SDC, 5% derates and the clock uncertainty, from the extraction of the
routed block unless a line says otherwise. Every run used the thread count named in its row of
``runs/runs.csv``.

``eco-4``: the reroute among fixed wires
-----------------------------------------

``eco-4`` is the ECO stage of commit 7dacb24 on ``final-4``, with ``ECO_RECONNECT`` putting
``load_slew68480/A`` back on ``_017022_`` (the scan reorder fault of ``runs/fifth_pass.rst``). Its
repairs read, on the extraction of ``final-4``:

.. code-block:: text

   before eco slow: setup WNS -238.1 ps TNS -92381 ps, hold WNS -73.7 ps TNS -1221 ps
   before eco fast: setup WNS 101.2 ps TNS 0 ps, hold WNS -93.9 ps TNS -10892 ps
   vt swap round 1: 1295 failing paths read, 286 cells swapped, SLVT 41439 (22.0%), WNS -212.9 ps
   after setup repair slow: setup WNS -174.5 ps TNS -40365 ps
   after hold repair fast: setup WNS 101.2 ps TNS 0 ps, hold WNS -17.2 ps TNS -67 ps
   repair_design -verbose -slew_margin 64
   [INFO RSZ-0038] Inserted 6157 buffers in 3363 nets.
   eco: 11300 cells changed, 16 violating net names read, 18457 nets to route again

The first detailed route stopped on a pin without an access point (DRT-1231); the second routed
19,128 nets in 48 minutes and stopped after its fourth iteration with 47 violations. The final
report on the new extraction then read:

.. code-block:: text

   final slow: setup WNS -1489.0 ps TNS -1231786 ps, hold WNS -423.3 ps TNS -3202 ps
   final fast: setup WNS -1015.9 ps TNS -403491 ps, hold WNS -401.1 ps TNS -7235 ps

The worst path (``g_bank[2].u_bank.u_queue0.row_close_stored`` to ``u_output.beyond[3]``,
-1489.0 ps) has two wires of over 500 ps. ``wire74112`` (83.9, 143.6 um) drives ``wire74111``
(106.7, 163.9 um), 43 um away, through net74097: 92.7 fF and 12.4 kOhm in the SPEF, 223
resistors, 663.4 ps. ``place58766`` to ``place58765`` takes 534.6 ps the same way. The routed
wire length rose from 1,559,268 um (``final-4``) to 1,688,157 um, 8.3% for 6,157 buffers among
188,000 cells. The first guess was that the ECO's nets, routed among the fixed wires of the other
176,000, took long detours where those filled the short way; ``eco-5`` (below) disproved it. The
hold misses at FF (-401.1 ps at ``g_bank[3].u_bank.u_queue0.entry_k[10]``) show the same kind of
delay on the clock side: the capture flop's clock arrives about 400 ps late. Sign-off's layout check on ``eco-4``
(run ``eco4-lvs``) found 6 shorts against one on ``eco-3``.

The capture windows held (``capture-window`` on ``eco-4``: 6.5 to 9.5 ps at SS, 4.3 to 6.3 ps
at FF), since the lane group trees and capture flops were not touched.

Fixes in the ECO stage
----------------------

- ``ECO_REROUTE_ALL = 1`` (tried in ``eco-5``, then left off): the ECO removes the wires of every
  signal net, and the detailed router routes the whole block again, the unchanged nets from the guides that the
  block's own global route left in the database (187,496 of 187,799 signal nets hold guides in
  ``final-4``; the rest have fewer than two pins) and the changed ones from the incremental
  global route's. This costs a full detailed route (44 minutes for ``final-4`` at 14 threads)
  against 48 minutes for the partial one of ``eco-4``.
- ``DETAILED_ROUTE_END_ITERATION = 16`` (was 4): ``final-4`` and ``eco-4`` stopped after the
  fourth iteration with 16 and 47 violations (453 and 360 after the third). Later iterations
  work on a few regions each.
- ``ECO_VT_SWAP_SHARE = 26`` (was the placement's 22): ``eco-4``'s first swap round stopped at
  the bound after 286 cells at -212.9 ps with 1,295 failing paths. Only hold and design repair
  cells come after the ECO's swap, so it may take the share nearer the specification's 28%.

The designed core tree through the tree stage (``cts-12``)
----------------------------------------------------------

The routed tree of ``final-4`` was the slowest part of its worst paths. A survey of its clock
buffers by level (buffer name, worst slew at the buffer's loads, SS, run ``clk-survey-final4``)
shows where: the register tree's fifth level, 32 buffers that drive its 567 leaf buffers, reads
a mean of 77.4 ps and a worst of 210.7 ps on the placement estimate, and 83.2 ps and 300.0 ps
extracted (p90 88.7 and 126.4 ps). The tree builder joined leaf buffers far apart under one
driver, and the estimate already showed it, so the tree stage can judge a fix. Every other level
stays under 30 ps at p90.

``cts-12`` is the tree stage on ``place-12`` with ``CORE_CLOCK_TREE=designed`` (the plan's tree
of ``runs/clock_tree_design.rst``: clock mux at the north pin, trunk, three H-tree levels on
double width and spacing, regional taps, gates or matching buffers, leaves) and the fixed scan
reorder of commit 7dacb24, at six threads in 38 minutes. Both tree stages read the calibrated
estimate:

.. list-table:: Tree stage on ``place-12``, calibrated estimate
   :header-rows: 1

   * - Figure
     - ``cts-11`` (stock tree)
     - ``cts-12`` (designed tree)
   * - core insertion and skew at SS
     - 513.9 ps, 107.8 ps
     - 433.2 ps, 72.4 ps
   * - core insertion and skew at FF
     - 356.6 ps, 94.8 ps
     - 327.2 ps, 62.2 ps
   * - output registers' clock over the synchronizers' (SS, worst)
     - 77.8 ps
     - 67.1 ps
   * - stages from the port to every flop
     - not fixed
     - 8 (21 H-tree buffers in three levels, 106 taps, 2,575 leaf buffers)
   * - setup before repair
     - -159.6 ps, TNS -34,524 ps
     - -153.3 ps, TNS -32,466 ps
   * - setup after repair
     - -82.3 ps, TNS -12,325 ps
     - -85.8 ps, TNS -17,987 ps
   * - hold at FF after repair
     - +9.7 ps
     - +9.9 ps
   * - scan inputs with a delay cell
     - 2,734
     - 1,635
   * - macro inputs with a delay cell
     - 998
     - 134
   * - capture windows at SS (fclk0 to fclk3)
     - 6.2, 6.5, 6.3, 8.0 ps
     - 6.2, 6.5, 6.2, 7.7 ps

The designed tree meets the skew bound at both corners on the estimate and takes 80 ps off the
insertion at SS, which stays 83 ps over the 350 ps target. Setup after repair is 3.5 ps worse
and its total larger; the worst paths are the same cut-through and output classes. The designed
tree is judged on the routed block before it becomes the default.

Sign-off on ``final-4`` (``full-3``, stopped)
---------------------------------------------

``signoff run -D variant=base`` on ``final-4`` (commit 396d644, seven threads) was stopped after
29 minutes, to give the ECO's detailed route the machine's memory; it had judged 22 of its
checks:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, coverage, grid, macros, parasitics,
         corners, mutants, drc
   FAIL  crossings    unlisted/func: u_output.g_row[2].g_entry[13].sending (core_clk) to
                      g_group[0].u_capture.u_read_pointer_sync.first_stage[0] (fclk0)
   FAIL  equiv, rtl   3 registers of group 0's read pointer differ
   FAIL  gatesim      12 of 24 items; every test fails on the final netlist
   ERROR power, ir    the workload fails on the final netlist
   FAIL  lvs          nothing fails under the pending row ubd:lvs (no short on final-4)
   OPEN  slack        setup/func/SS -235.3 ps (g_bank[5].bank_reset_copy to u_output.counted[11]),
                      1,218 of 54,745 endpoints, 89.86 ns in all; output setup -89.8 ps
                      (u_output.abort_taken to cl_tag[0], 31 of 573); hold -42.8 ps at SS,
                      -60.1 ps at TT, -93.3 ps at FF (g_bank[0] write data, 388 endpoints)
   OPEN  electrical   slew: 391 pins over 0.32 ns at SS (worst 0.531 ns, _272115_/B), 188 at TT,
                      192 at FF; 4 scan ports meet logic without a buffer
   not judged: clocks, routing, antenna, sdc, constrained, exceptions, frozen, rebuilt,
               levels, goals, faults, record

The crossing, equivalence, gate-level and workload failures are all the scan reorder fault of
``runs/fifth_pass.rst``: the new last flop of chain 10 drives four gates of group 0's read
pointer, which the bench sees as lane data read from the wrong entry. The ECO's reconnection
(``ECO_RECONNECT``) mends it on this routed block, and the fixed reorder in every new tree stage
(``cts-12`` on). Sign-off's setup figure agrees with the flow's final report within 3 ps
(-235.3 against -238.1 ps); output setup reads -89.8 ps against -149.2 ps on ``eco-3``.

The designed tree routed (``final-5``)
--------------------------------------

``final-5`` is the global route (two threads, 42 minutes, 32 of them pin access), detailed route
(ten threads, 59 minutes, peak 29.7 GB) and final report of ``cts-12``, with the router's new
bound of sixteen iterations. It is the first routed block of the designed tree.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1893315 um        (no overflow on any layer)
   [INFO DRT-0199]   Number of violations = 630.       (third iteration)
   [INFO DRT-0199]   Number of violations = 6.         (fifth and sixth)
   [INFO DRT-0199]   Number of violations = 0.         (seventh)
   final slow: setup WNS -296.2 ps TNS -90926 ps, hold WNS 18.2 ps TNS 0 ps
   final fast: setup WNS 100.4 ps TNS 0 ps, hold WNS 1.8 ps TNS 0 ps

The own checks on its extraction (``checks-5``):

.. code-block:: text

   PASS clock_tree_report core_clk slow: insertion 242.6 ps (limit 350, 17.8 ps of it before the clock mux), skew 54.0 ps (limit 80) over 24515 flops
   PASS clock_tree_report core_clk typical: insertion 182.0 ps (limit 350, 11.4 ps of it before the clock mux), skew 40.7 ps (limit 80) over 24515 flops
   PASS clock_tree_report core_clk fast: insertion 150.4 ps (limit 350, 7.9 ps of it before the clock mux), skew 34.2 ps (limit 80) over 24515 flops
   PASS clock_tree_report output offset slow: the 8759 output registers' clock is 52.6 ps late of the 24 synchronizer flops' at worst (limit 80)
   PASS capture_window: every lane group within 60 ps at slow and fast (7.8 to 10.3 ps at SS, 5.0 to 6.0 ps at FF)

The routed designed tree meets the core insertion and skew targets at every corner, which no
stock tree did (``final-4``'s stock tree read 513.9 ps and 107.8 ps on its estimate and drove
its fifth level at 300 ps of slew). Its estimate at the tree stage (433.2 ps) reads the routed
tree 190 ps slow: the H-tree levels route on M6 and M7 at double width and spacing, and the
estimate prices every clock wire at the calibrated average of the stock tree. A path from the
port to a flop reads, at SS:

.. code-block:: text

   core_clk (in) 17.8, _293770_ (clock mux) 46.3, core_clock_driver 69.9, core_clock_h1 93.3,
   core_clock_h2_0_0 117.5, core_clock_h3_1_0 138.9, core_clock_tap_6 169.3,
   core_clock_match_23 192.3, core_clock_leaf_93 211.0 ps at u_output.active_previous[13]/CLK

Hold is met at both corners before any ECO (``final-4``: -93.9 ps at FF), since the SRAMs and
the registers now share the tree's taps. Setup is 58 ps worse than ``final-4``'s, and the cause
is on the data side: the worst path (``u_output.active_previous[13]`` to ``u_output.beat[11][0]``,
-296.2 ps) takes 1,161 ps of data between clocks 92 ps apart, through a BUFx2 that drives
43.8 fF at 288.6 ps of slew (291 ps into the next gate), an AND5x1 at 235 ps of slew and a
203 ps wire; the placement's repair sized these on estimates that read such nets short. This is
what the ECO stage's sizing on the extraction repairs; it has not yet run on ``final-5``.

The designed tree becomes the flow's default (``CORE_CLOCK_TREE = designed``).

``eco-5``: the whole block routed again
---------------------------------------

``eco-5`` is the ECO stage on ``final-4`` with ``ECO_REROUTE_ALL = 1``, ``ECO_VT_SWAP_SHARE = 26``
and ``ECO_RECONNECT`` as in ``eco-4`` (three threads for the repairs, twelve for the route). A
first attempt removed every wire before the incremental global route, which was still in its
maze routing (``updateDirtyRoutes``) after 70 minutes and was stopped; the wires of the
unchanged nets are now removed after it. The repairs read:

.. code-block:: text

   vt swap round 2: 837 failing paths read, 450 cells swapped, SLVT 42856 (22.8%), WNS -195.5 ps
   after setup repair slow: setup WNS -158.6 ps TNS -29475 ps
   after hold repair fast: setup WNS 101.2 ps TNS 0 ps, hold WNS -17.2 ps TNS -67 ps
   eco: 11837 cells changed, 16 violating net names read, 19096 nets to route again
   eco: the wires of 171897 unchanged nets removed as well, for a detailed route of the whole block

The detailed route of the whole block ended with no violation, and the final report read:

.. code-block:: text

   final slow: setup WNS -1450.2 ps TNS -1050750 ps, hold WNS -340.0 ps TNS -1495 ps
   final fast: setup WNS -1073.7 ps TNS -211344 ps, hold WNS -325.0 ps TNS -5119 ps
   Total wire length = 1687440 um.

The wire length is that of ``eco-4`` within 0.05%, so the fixed wires were not the cause of its
detours. What is left is what both runs share: the guides that the incremental global route
gave the changed nets, and the design repair's 6,157 buffers placed on placement estimates.
Which of them makes a 43 um connection take 93 fF was not found in this pass; the next step is
to compare one such net's guide with its route and with the distance between its pins, and to
run the ECO once without the design repair. ``ECO_REROUTE_ALL`` is off by default, the router's
clean result here notwithstanding, since it costs a full detailed route and did not help.
