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
