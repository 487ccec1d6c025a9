First full pass: clock gates, placement, clock tree, routing and sign-off
=========================================================================

This record covers the runs from the synthesis with inferred clock gates to the first routed
database of the full-size netlist and its first full sign-off run. Unless a run says otherwise,
timing is at the slow corner (SS) with the flow's SDC, 5% derates and the clock uncertainty in.

Synthesis with clock gates (``synth-17``)
-----------------------------------------

The flat synthesis had inferred no clock gates (``runs/arbitration_timing.rst``). The beat
counters' enables are now unmapped (``dffunmap -ce-only``) before ``clockgate`` runs on the whole
netlist, and an enable shared by fewer than 16 flops keeps its multiplexers: each gate becomes a
branch of its own in the core clock tree, and the first tree (``runs/backend_rehearsal.rst``)
missed its insertion with 1,134 of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``synth-13`` (no gates inferred)
     - ``synth-17`` (this flow)
   * - Cells
     - 169,320
     - 154,139
   * - Netlist buffers and ties
     - 15,130
     - 13,705
   * - Logic cells
     - 154,190
     - 140,434
   * - Clock gates (ICG)
     - 272
     - 510
   * - Area
     - 25,110 um2
     - 23,836 um2
   * - Setup WNS / TNS, ideal clocks, no wires
     - -21.7 ps
     - -48.3 ps / -2,076 ps (177 endpoints)

``signoff run --only size`` passes on the ``synth-17`` netlist, so the size row is gone from
``signoff/pending``. Synthesis took 9 min 14 s at four threads. The worst paths at synthesis now
run from the queues' row counters and the lane read sides into the beat counters and the
``counted`` registers; the clock gates' enables are not among them.

Placement (``place-5``, ``place-5b``, ``place-5r``)
--------------------------------------------------

The placement SDC now gives the lane inputs their delays less the 150 ps insertion estimate of
the ``fclk`` trees, which the launch edge at the pins does not have. On the ``place-4`` database
this moved the lane input paths from -150 ps to within 0.3 ps of zero, without touching the core
paths.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup WNS / TNS
     - Other
   * - ``place-5``
     - ``synth-17``, lane input estimate; floorplan and placement 40 min at six threads (global
       placement 21 min)
     - -423.4 ps / -1,503 ns, 11,866 failing endpoints
     - 166,771 cells, 62.2% of a 171.77 x 257.58 um core; floorplan check, ``--early``
       (placement, sdc, constrained, exceptions) and the scan shift of all 16 chains pass
   * - ``place-5b``
     - global placement with ``-timing_driven_net_weight_max 5
       -timing_driven_nets_percentage 20``
     - identical
     - the placed database is byte for byte that of ``place-5``: the two options changed nothing
       in this version of the placer
   * - ``place-5r``
     - ``make place-repair`` on ``place-5`` (bound of 600 steps, four threads, 49 min)
     - -145.1 ps / -177.9 ns
     - 4,060 threshold swaps, 711 upsizes, 77 buffers in and 176 out, 16 clones; the repair
       ran past its bound in its total-slack phase

The worst placed path of ``place-5`` runs from a lane read side's pointer through the word
present and valid terms, the delineator, the queue's closing write and the arbitration into a
beat counter, 24 gate levels across the block:

.. code-block:: text

   fanout  cap  slew  delay  time
        3    2    43     67    67 ^ g_group[0].u_read.read_pointer_gray[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        7    5    36     77   144 v _152583_/Y (XNOR2x2_ASAP7_75t_R)          word present
        1   13   112     48   531 v _248566_/Y (OAI21x1_ASAP7_75t_L)          delineator
        6   19    28     72   602 v place41995/Y (BUFx10_ASAP7_75t_L)
        1   19   180    104  1072 v _252309_/Y (OR3x1_ASAP7_75t_L)            queue closing write
        1    3    19     83  1155 v place36301/Y (BUFx6f_ASAP7_75t_L)
        1    1    15     22  1306 ^ _259806_/Y (AND2x2_ASAP7_75t_L)
                 15      0  1306 ^ u_output.beat[0][28]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                 -423 slack (VIOLATED)

Of the 1,216 endpoints below -200 ps, 790 start at a read side's one-hot entry select, which fans
out to 133 multiplexer terms, and 366 at its read pointer. The repair brings the block to
-145.1 ps, still a hundred picoseconds from the target of -47 ps.

Clock tree (``cts-1`` to ``cts-3`` and the probes)
-------------------------------------------------

The full pass starts from the repaired placement ``place-5r``. The first tree run, ``cts-1``
(on ``place-5``), built the tree in two minutes and then spent 38 minutes in hold repair: 7,953
buffers, the total hold slack stuck at -13.5 ns and the worst at -54.6 ps on a scan input
(``u_output.pair_same[8]``), so it was stopped. The tree was then built without repair
(``cts-probe-1``) and read:

- The core clock mux stood in the middle of the block, 129 um from its pin. The tree hook had
  put it beside the pin, and the tree builder moved it back to the middle of its sinks, so the
  port's driver model drove 23 fF of wire: 114.6 ps of the 634.2 ps insertion at SS.
- The registers without a clock gate hang on a tree of their own (``clk_regs``, 9,746 sinks)
  and the 486 clock gates on another, balanced at SS. The gated branches are mostly cell delay,
  the register branches more wire, so at FF the gated flops are clocked up to 110 ps before
  the ungated ones. About 3,000 endpoints missed hold at FF: scan inputs between those branches
  (783 of them between lane buffer words), 504 bank write pins behind the staging registers
  (the register file asks 50 ps of hold), and the register port's data inputs.

Each probe below built the tree on ``place-5`` and timed it with the tree's placement parasitics,
before any repair (worst slack and total negative slack; insertion and skew from
``scripts/clock_tree_report.tcl`` at SS):

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Insertion, skew (SS)
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``cts-probe-1``
     - the flow of ``cts-1`` (slack from ``cts-1`` before its repair)
     - 634.2 ps, 83.9 ps
     - -453.1 ps
     - -84.6 ps
     - -67.1 ps
   * - ``cts-probe-v1``
     - mux upsized, macros hung two stages above a register leaf (mux still moved)
     -
     - -534.7 ps
     - -216.1 ps / -66.2 ns
     - -219.8 ps / -100.6 ns
   * - ``cts-probe-v2``
     - as v1, leaf clusters of 30 within 60 um
     -
     - -583.8 ps
     - -287.8 ps / -137.7 ns
     - -231.2 ps / -201.1 ns
   * - ``cts-probe-w1``
     - mux fixed at its pin and upsized to AO21x2 (LVT)
     - 530.3 ps, 83.7 ps
     - -453.1 ps
     - -82.5 ps / -19.8 ns
     - -64.7 ps / -50.8 ns
   * - ``cts-probe-w2``
     - as w1, macros two stages up
     -
     - -534.6 ps
     - -211.4 ps / -60.7 ns
     - -219.7 ps / -96.4 ns
   * - ``cts-probe-w3``
     - mux fixed at its pin, not upsized
     - 584.1 ps, 83.7 ps
     - -453.1 ps
     - -80.5 ps / -18.5 ns
     - -65.0 ps / -50.0 ns

Hanging the macros higher in the tree clocked their read side early and added 130 ps of hold
misses there, without curing their write side, so they stay on register leaves. The flow keeps
w1: the mux fixed at its pin saves 50 ps of insertion and its stronger cell another 54 ps. The
insertion of 530 ps is still far above the target of 350 ps; the rest is the depth of the two
trees (nine BUFx12 stages on the register tree, three of them balancing delay) and is left open.

Hold repair had only plain buffers, since the platform bars every cell with ``xp`` in its name;
the delay cells HB1xp67 to HB4xp67 are now free for hold repair alone. With them (``cts-2``, on
``place-5r``, setup after the tree -265.8 ps at SS) hold went from -84.5 ps (SS) and -61.9 ps
(FF) to a total of -32 ps with one endpoint at -17.6 ps (``u_output.beat[0][33]``, a scan input)
after about 5,200 buffers in 20 minutes, and then stalled again: 1,100 more buffers left the total
unchanged, and the step bound of 5,000 did not stop it, so it was stopped at 5,300 steps. The
flow now bounds hold repair by its buffer count (3% of the instances), whose error ends the
repair and keeps its buffers (``cts-3``).

Clock tree figures (``cts-3``)
------------------------------

``cts-3`` built the tree in about eight minutes and repaired hold until its buffer bound ended
the repair (25 minutes in all at twelve threads, 177,248 cells). With the tree's placement
parasitics, setup is -265.8 ps (TNS -648.1 ns) at SS and +87.8 ps at FF, hold +6.4 ps at SS and
-17.7 ps at FF. The own checks on its database:

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 537.1 ps (limit 350, 17.8 ps of it before the clock mux), skew 87.8 ps (limit 80) over 24689 flops
   PASS clock_tree_report core_clk fast: insertion 322.3 ps (limit 350, 7.9 ps of it before the clock mux), skew 58.4 ps (limit 80) over 24689 flops
   FAIL clock_tree_report core_clk typical: insertion 399.0 ps (limit 350, 11.4 ps of it before the clock mux), skew 68.3 ps (limit 80) over 24689 flops
   PASS capture_window fclk0 slow: 55.8 ps over 532 flops (latency 236.0 to 244.5 ps, pin to D 70.6 to 122.8 ps)
   FAIL capture_window fclk1 slow: 84.6 ps over 532 flops (latency 235.6 to 246.0 ps, pin to D 50.1 to 125.5 ps)
   PASS capture_window fclk2 slow: 56.6 ps over 532 flops (latency 232.5 to 241.2 ps, pin to D 51.9 to 105.9 ps)
   PASS capture_window fclk3 slow: 52.4 ps over 532 flops (latency 236.7 to 244.0 ps, pin to D 51.2 to 98.3 ps)
   PASS capture_window fclk0 fast: 30.3 ps over 532 flops (latency 124.7 to 132.2 ps, pin to D 33.6 to 61.7 ps)
   PASS capture_window fclk1 fast: 47.3 ps over 532 flops (latency 125.0 to 133.1 ps, pin to D 24.0 to 63.4 ps)
   PASS capture_window fclk2 fast: 30.3 ps over 532 flops (latency 123.3 to 131.7 ps, pin to D 24.9 to 52.4 ps)
   PASS capture_window fclk3 fast: 27.3 ps over 532 flops (latency 128.2 to 134.3 ps, pin to D 24.6 to 48.2 ps)
   PASS vt_share: SLVT 2.7% of cells, limit 28%

The lane trees' insertion at SS (233 to 246 ps) is well above the placement estimate of 150 ps,
and the pin-to-D delays spread more than on the rehearsal's netlist (81 to 137 ps there). A
likely cause, not yet checked, is the placement SDC of this pass: it no longer counts the
``fclk`` insertion against the lane inputs, so placement no longer pulls the capture flops'
input paths short. Own checks stop at their first failing corner no longer: ``make
clock-tree-report`` reports all three and fails if any fails.

Sign-off checks on the netlist after the tree
---------------------------------------------

While the block was routed, the logic checks ran on the ``cts-3`` database with a copy of
``signoff/ubd.toml`` that names it as the final database (run ``logic-cts``, two cores), and the
function group ran on the RTL (run ``function-3``, three cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants (``function-3``)
     - PASS: bench 20 of 20 items, mutants 28 of 30 and 20 of 20 (survivors 11 and 14 as
       before), 23 minutes
   * - structure
     - PASS, 2 minutes
   * - equiv
     - PASS with ``scan_en`` held at 0, 4 minutes
   * - gatesim
     - PASS, 24 of 24 items (the bench on the synthesized and the ``cts-3`` netlist from three
       random starts and all ones), 18 minutes
   * - crossings
     - FAIL at first: the configuration listed no crossing. With the Gray pointers and the
       overflow toggle (synchronizer), the resets (reset, ``func`` only), the elastic buffer
       entries (qualified) and the ``fclk`` chains' scan outputs (other, not verified) listed,
       7 of 7 items pass
   * - rtl
     - FAIL: 5 of 557 outputs (``cl_lanes[0]`` to ``cl_lanes[4]``), 895 of 26,538 register next
       states and the grant maps' ``ce_in`` differ from the RTL; 191 RTL registers and 409
       netlist registers have no partner. 51 minutes. The cause is not found; the bench passes
       on both netlists, so the difference lies outside what the bench drives, or in the
       check's pairing of registers, and neither is shown yet. The synthesized netlist has 66
       flops and 238 clock gates with generated names, whose outputs drive only generated nets;
       a second naming pass after the clock gating (``synth-18``, not kept) named none of them

Global route (``grt-1``)
------------------------

Global route on ``cts-3`` took 27.5 minutes at twelve threads (pin access 15 minutes), with no
overflow after its extra iterations and 1,748,858 um of wire. Its repair is left out
(``SKIP_INCREMENTAL_REPAIR``), so it reports no timing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              702474        404709           57.61%             0 /  0 /  0
   M3             1276832        820244           64.24%             0 /  0 /  0
   M4             1103006        437744           39.69%             0 /  0 /  0
   M5             1052633        448544           42.61%             0 /  0 /  0
   M6              834186        157158           18.84%             0 /  0 /  0
   M7              849538        168045           19.78%             0 /  0 /  0
   Total          5818669       2436444           41.87%             0 /  0 /  0

Detailed route, first attempt (``drt-1``)
-----------------------------------------

The first detailed route of ``grt-1`` ran at twelve threads with the router stopped after four
iterations. Its first iteration took 26.5 minutes and left 42,509 violations, the next two
9,066 and 7,366. The machine was shut down during the fourth iteration, so this attempt left no
routed database, and the whole back end was run again from synthesis (below).

Register names and the ``rtl`` check (``synth-20``)
---------------------------------------------------

The ``rtl`` check pairs the netlist's flops with the RTL's registers by name. Run again on the
synthesized netlist of ``synth-17`` (run ``rtl-synth-17``, 39 minutes at two cores), it failed as
on the ``cts-3`` netlist: ``cl_lanes[0]`` to ``cl_lanes[4]``, 1,139 of 26,532 next states and both
grant maps' ``ce_in`` differ, with 198 RTL and 416 netlist registers unpaired. Its
``points.txt`` shows three causes, all in synthesis and none in the function:

- The frontend turns the register arrays into memories, and the memory passes merge their words
  into wide ones: ``u_output.beat`` and ``u_output.next_beat_previous`` (16 words of 8 bits)
  become two words of 64 bits, and the grant table's ``groups``, ``pending``, ``headers_left``
  and ``predecessor`` (64 words each) two wide words. A netlist flop ``pending[1][0]`` then holds
  the RTL's ``pending[32][0]`` under the name of another RTL bit. ``cl_lanes`` depends on
  ``beat`` directly, which is why only those outputs differ.
- The same passes copy the grant engine's ``walk_slot`` into the read port of
  ``record_include`` as two flops with generated names, and the unpaired registers spread from
  there through the engine to the grant maps' ``ce_in``.
- FSM extraction recodes each delineator's ``found_position`` as 16 one-hot flops named after
  the binary ones, and keeps the four binary bits as 64 flops with generated names.

The synthesis script now maps the arrays to flops word by word (``memory_collect``,
``memory_map``) ahead of the coarse passes, and leaves FSM extraction out (``synth -nofsm``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``synth-17``
     - ``synth-20``
   * - Cells (logic cells)
     - 154,139 (140,434)
     - 153,210 (139,446)
   * - Flops
     - 26,909
     - 26,603
   * - Area
     - 23,836 um2
     - 23,722 um2
   * - Setup WNS / TNS at synthesis, ideal clocks, no wires
     - -48.3 ps / -2,076.5 ps
     - +24.1 ps / 0
   * - ``rtl`` check on the synthesized netlist
     - FAIL (``rtl-synth-17``)
     - PASS, 7 of 7 items (``rtl-synth-20``, 29 minutes at one core): 557 of 557 outputs,
       1,254 of 1,254 macro inputs, 26,710 of 26,795 next states proved and the other 85 with no
       difference in 64 random runs of 20,000 cycles

On ``synth-20`` the size check passes and the bench passes on the netlist (gatesim, 24 of 24
items, 13 minutes at two cores). The two changes were not tried one at a time. Every flop of
``synth-20`` carries its RTL name or a port's.

Lane read prefetch (``synth-p1``, ``place-p1``, ``place-p1r``; not adopted)
--------------------------------------------------------------------------

The placed reports of ``place-5`` call for a change on the lane read side, where 790 of the
1,216 endpoints below -200 ps start at the one-hot entry select. A probe on the RTL of 1767bf7
took the 4:1 entry multiplexer off the cut-through cycle: a 133-bit prefetch register in each
read side loads, at every core edge, the entry that the read select will point at after that
edge, and the words, valid bits and slot start come from it. An entry is written together with
the write pointer step that announces it, and a word is only read once that step has passed both
synchronizer stages, so the register samples each entry at least one core cycle after it
settled. Into the register the lane paths were bounded at one core period (941 ps) in place of
two.

The bench passed all twelve runs with the same latency (17.81, 17.75 and 12.68 cycles) and
throughput (400 Gb/s), the mutant bars passed (28 of 30, 20 of 20, the same two survivors) and
coverage stayed at 99.8% and 99.5%. Run beside the frozen RTL in all twelve runs, no block
output differed in any cycle; the word data of a read side differed only while no word was
present (after a reset), when nothing reads it.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen RTL (``place-5``, ``place-5r``)
     - prefetch (``place-p1``, ``place-p1r``)
   * - Cells at synthesis
     - 154,139
     - 154,285
   * - Setup at synthesis
     - -48.3 ps / -2,076 ps
     - -25.1 ps / -183 ps
   * - Placed WNS / TNS, failing endpoints
     - -423.4 ps / -1,503 ns, 11,866
     - -432.1 ps / -343.0 ns, 4,396
   * - Placed endpoints below -200 ps
     - 1,216 (790 from the entry select, 366 from the read pointer)
     - 457 (365 from the read pointer, 92 from the banks)
   * - After setup repair
     - -145.1 ps / -177.9 ns
     - -149.9 ps / -71.4 ns, 1,618 failing endpoints

The worst slack did not move, because the worst path never went through the entry select: it
runs from the read pointer through ``word_present`` (115 to 165 ps), the delineator, the queue's
closing write and the arbitration into a beat counter, with about 1,150 ps after
``word_present``. The change is therefore not adopted, and the RTL stays frozen. It also narrows
a crossing margin that was not checked: the one-period bound runs from the entry's own clock
pin, which lags the write pointer's clock by the falling-edge clock gate, so the bound holds
only while that lag stays below the pointer's path into the synchronizer. The probe ran at two
threads (synthesis 9 minutes, placement 43, setup repair 46), and ``signoff run --early`` passed
on its placed database.

The probe also showed a fault of the flow that predates it. The scan swap after the floorplan
destroys and recreates the flops, so the SDC that the flow writes after it (``2_floorplan.sdc``
and ``3_place.sdc``) has lost the cell lists of exceptions that name cells: the bound on the
synchronizers' first stages comes out as a bare ``set_max_delay 941``. Placement therefore timed
the ``fclk`` paths inside each lane group against 941 ps (their worst slack there is +293 ps).
The SDC read again after the clock tree, and sign-off, take the source file and are not affected.

Full pass to GDS (``synth-19`` to ``final-1``)
---------------------------------------------

The whole back end was then run again from a clean build folder with the flow of commit e6aaded,
as ``make signoff`` runs it: ``make -f flow/flow.mk final PLACE_REPAIR_ITERATIONS=600
FLOW_CORES=12``, which repairs setup inside the placement stage, then the own checks and the
sign-off command. It took 262 minutes at twelve threads; the two probes above ran beside it at
two and three threads.

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Minutes
     - Result
   * - synthesis (``synth-19``)
     - 8.5 (four threads)
     - 154,139 cells, the figures of ``synth-17``
   * - floorplan
     - 3.8
     - core 171.77 x 257.58 um
   * - placement with setup repair (``place-6``)
     - 72 (global placement 19.8, detailed placement and repair 49.6)
     - -423.4 ps / -1,503 ns before the repair, -143.7 ps / -168.3 ns after it
   * - clock tree and hold repair (``cts-4``)
     - 23.7
     - setup -235.0 ps at SS; hold -63.0 ps (SS) and -66.8 ps (FF) before the repair, +0.5 ps
       and -24.1 ps after it, ended by its buffer bound
   * - global route (``grt-2``)
     - 27.3
     - no overflow, 1,741,657 um of wire
   * - detailed route (``drt-2``)
     - 110.8
     - 59,021, 10,195, 8,389, 276 and 6 violations after its five iterations
   * - fill, final database, reports and GDS (``final-1``)
     - about 17
     - 6_final.odb and 6_final.gds; 492,840 instances with fill, 43,048 um2

The detailed route converged much further than ``drt-1``: its fourth and fifth iterations took
the violations from 8,389 to 6. What is left (``5_route_drc.rpt``):

.. code-block:: text

   violation type: Short                  M2  _113686_ and net41768 at (75.51, 192.11)
   violation type: Short                  M3  _018643_ and VDD at (155.43, 178.99)
   violation type: Metal Spacing          M3  net58923 and VSS at (22.94, 111.80)
   violation type: Metal Spacing          M4  _001812_ and VSS at (79.63, 31.33)
   violation type: Lef58SpacingEndOfLine  M3  net58923 and VSS at (22.94, 111.80)
   violation type: Lef58EolKeepOut        M3  net58923 and VSS at (22.94, 111.80)

They are left in the final database. The ECO stage (``flow/eco.tcl``) was not run on it.

The flow's own timing of the final database, with the extracted SPEF read for each corner
(``flow/final_timing.tcl``):

.. code-block:: text

   final slow: setup WNS -358.0 ps TNS -1005487 ps, hold WNS -65.3 ps TNS -1270 ps
   final fast: setup WNS 88.8 ps TNS 0 ps, hold WNS -67.2 ps TNS -9199 ps

The flow's SDC leaves ``scan_en`` free, so its worst setup endpoints are the synchronizers' scan
enables under their 941 ps bound (-148.9 ps), which the ``func`` mode holds at 0. Hold lost
about 43 ps at FF between the tree (-24.1 ps with placement parasitics) and the extracted
database; the worst hold endpoints are scan inputs in the queues and the output
(``finish_gid[4]/SI`` -67.2 ps, ``pair_earlier[11]/SI`` -56.9 ps) and the register files' read
addresses and write data (-53.8 ps and -44.9 ps).

The flow's static drop analysis at SS gives 0.85% worst drop on VDD (5.36 mV of 630 mV) at
0.123 W (``doc/img/ir_drop.png``).

Own checks on the final database
--------------------------------

With the extracted SPEF (``make clock-tree-report capture-window vt-share
final-floorplan-check`` and ``make scan-shift`` on ``final-1``, two threads each):

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 596.0 ps (limit 350, 17.6 ps of it before the clock mux), skew 118.3 ps (limit 80) over 24689 flops
   FAIL clock_tree_report core_clk fast: insertion 373.6 ps (limit 350, 7.8 ps of it before the clock mux), skew 91.6 ps (limit 80) over 24689 flops
   FAIL clock_tree_report core_clk typical: insertion 453.7 ps (limit 350, 11.3 ps of it before the clock mux), skew 101.3 ps (limit 80) over 24689 flops
   FAIL capture_window fclk0 slow: 61.7 ps over 532 flops (latency 241.9 to 254.6 ps, pin to D 61.9 to 119.0 ps)
   FAIL capture_window fclk1 slow: 88.6 ps over 532 flops (latency 229.9 to 242.6 ps, pin to D 49.7 to 126.8 ps)
   FAIL capture_window fclk2 slow: 66.3 ps over 532 flops (latency 225.6 to 236.9 ps, pin to D 51.2 to 115.7 ps)
   PASS capture_window fclk3 slow: 50.8 ps over 532 flops (latency 237.4 to 247.4 ps, pin to D 50.6 to 93.4 ps)
   PASS capture_window fclk0 fast: 34.0 ps over 532 flops (latency 126.6 to 138.3 ps, pin to D 29.6 to 58.4 ps)
   PASS capture_window fclk1 fast: 46.2 ps over 532 flops (latency 122.2 to 133.2 ps, pin to D 23.9 to 60.7 ps)
   PASS capture_window fclk2 fast: 31.1 ps over 532 flops (latency 120.2 to 131.0 ps, pin to D 24.7 to 55.4 ps)
   PASS capture_window fclk3 fast: 26.7 ps over 532 flops (latency 128.5 to 136.8 ps, pin to D 24.3 to 45.0 ps)
   PASS vt_share: SLVT 2.7% of cells, limit 28%
   utilization 65.5% of a 171.77 x 257.58 um core
   check_floorplan: clean
   SCAN PASS: 16 of 16 chains shift, 2570 cycles, 245 s

The extracted wires add about 60 ps of insertion and 30 ps of skew at SS to what the placement
parasitics gave for the ``cts-3`` tree. In every group the window is set by the pin-to-D spread
(about 45 to 77 ps at SS), not by the tree (13 ps at most), so the capture flops' input paths
need to be placed and sized to equal lengths.

Full sign-off run (``signoff-1``)
---------------------------------

``signoff run signoff/ubd.toml -j 12 --record`` on ``final-1`` (both modes, SS, TT and FF, with
the extracted parasitics), started with the four rows of ``signoff/pending`` that the earlier
runs had listed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, crossings, gatesim
     - PASS (bench 20 of 20, gatesim 24 of 24 on the synthesized and the final netlist,
       mutants and coverage at their bars, crossings 7 of 7)
   * - placement, grid, macros, power, parasitics, corners
     - PASS
   * - ir
     - PASS (static, fed over the 12 pin shapes of each supply on M8)
   * - drc
     - PASS, 3 of 3 items (94 windows of the GDS)
   * - lvs
     - FAIL: 2 shorts, VDD to ``_018643_`` and ``_113686_`` to ``net41768``, the two shorts of
       ``drt-2``
   * - slack
     - FAIL, 27 of 36 items: setup -358.1 ps at SS in ``func`` (11,204 of 55,029 endpoints),
       output setup -236.4 ps at SS and -16.6 ps at TT (``cl_lanes``), hold -65.3 ps (SS),
       -66.2 ps (TT) and -67.2 ps (FF) in both modes, 1,425 endpoints at FF
   * - electrical
     - FAIL, 6 of 13 items: 497 pins over the 0.32 ns slew limit at SS (worst 1.03 ns), 7 scan
       ports without a buffer
   * - rtl
     - OPEN (listed): the outputs ``cl_lanes[0]`` to ``cl_lanes[4]``, 895 of 26,538 next
       states and the grant maps' ``ce_in`` differ, with 191 RTL and 409 netlist registers
       unpaired, as on ``cts-3``; 70 minutes
   * - sdc, constrained, exceptions, clocks, routing, goals, levels, faults, record
     - not finished: the timing audit behind sdc, constrained and exceptions was still walking
       the ports (about 16 a minute with the extracted parasitics) when the run was stopped,
       after 157 minutes at twelve cores, so these checks have no verdict and the run wrote no
       ``runs/signoff.csv``

The worst setup path in ``func`` at SS runs from a delineator's ``event_valid`` to a clock gate's
enable. The gate hangs high in the core tree and is clocked 183 ps before the launching flop,
which costs the enable that much of its cycle:

.. code-block:: text

   0.5423 ^ g_subcarrier[0].u_delineator.event_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.6840 v g_subcarrier[0].u_delineator.event_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   1.2115 ^ _210154_/Y (AO21x2_ASAP7_75t_R)
   1.5626 ^ _275772_/ENA (ICGx1_ASAP7_75t_R)          data arrival time
   1.3000 ^ _275772_/CLK (ICGx1_ASAP7_75t_R)          capture clock, 0.941 ns later
  -0.3580   slack (VIOLATED)

The worst hold path (at SS in ``func``, and at TT and FF in both modes) is a scan hop from an
ungated flop to a gated one, whose branch of the tree is about 100 ps later at FF:

.. code-block:: text

   0.2576 ^ g_bank[2].u_bank.u_queue1.read_pending$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.2947 v g_bank[3].u_bank.u_queue0.finish_gid[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   0.3553 ^ g_bank[3].u_bank.u_queue0.finish_gid[4]$_DFFE_PP_/CLK, behind _275874_/GCLK
  -0.0672   slack (VIOLATED)

The full paths are in the run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The slew misses come from nets that no design
repair has buffered since placement: the flow skips the repair at global route, and the ECO
stage, which would repair them on the routed database, was not run.

Placement of ``synth-20`` (``place-7``)
---------------------------------------

The test command's part of the flow ran on ``synth-20`` at three threads: floorplan and
placement in 59 minutes, then the floorplan check and its bad-input test, ``signoff run
--early`` on the placed database (placement, exceptions, constrained and sdc pass, 15 minutes at
two cores), and the scan shift through all 16 chains with its broken-chain test, all passing.
The outline follows the smaller netlist: a core of 171.34 by 257.04 um at 62.0% utilization
after placement.

.. list-table::
   :header-rows: 1

   * - Figure, after detailed placement
     - ``place-5`` (``synth-17``)
     - ``place-7`` (``synth-20``)
   * - Setup WNS / TNS at SS
     - -423.4 ps / -1,503 ns
     - -509.8 ps / -1,408 ns
   * - Hold WNS
     -
     - -5.1 ps

The worst placed path of ``synth-20`` no longer starts at a lane read side. It runs from a queue's
lane index through the arbitration into the output's ``done`` and ``cl_valid`` registers, 26 gate
levels:

.. code-block:: text

    114.7  114.7 ^ g_bank[6].u_bank.u_queue0.lane_index1[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     88.0  413.3 v _149036_/Y (OR3x1_ASAP7_75t_R)
     97.3  700.3 ^ _247152_/Y (AO21x1_ASAP7_75t_L)
     99.2 1038.8 v _248981_/Y (OR5x1_ASAP7_75t_L)
    132.4 1329.4 ^ _257491_/Y (AND5x1_ASAP7_75t_L)
     62.6 1392.0 ^ _257492_/Y (OA21x2_ASAP7_75t_L)
      0.0 1392.0 ^ u_output.done[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
          -509.8   slack (VIOLATED)

The slack at synthesis, without wires, had improved by 72 ps, and placement lost it and 86 ps
more on this path, so the synthesis figure does not predict the placed one here. The change
stays, because the ``rtl`` check cannot pass without it, and the cut-through cycle needs an RTL
change either way. Its setup repair and the back end on it have not been run.
