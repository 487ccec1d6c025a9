Eighth pass: the listed misses of full-4 at their causes
========================================================

This record follows ``runs/seventh_pass.rst``. ``full-4`` on ``final-6`` failed slack, electrical
and drc, and the hand-off views of ``final-6`` (``handoff-6``) failed the timing model check at
one input. This pass finds the causes of the misses that are not setup, fixes them in the
constraints and the flow, and routes the block again from the tree stage of ``cts-13``. Every
run used the thread count named in its row of ``runs/runs.csv``.

Timing model at ``scan_in[8]``
------------------------------

``handoff-6`` read the setup of ``scan_in[8]`` in ``func`` 345.2 ps later in the SS model than
in the flat block (260.4 ps at FF)::

   FAIL check_timing_model: input scan_in[8] rise - - setup: model 1048.7 ps, flat 703.5 ps
   worst input setup difference +345.18 ps over 1190 figures (input scan_in[8] rise - - setup)

The gap equals the core clock's latency at the first flop of chain 8, which is the first stage
of group 1's overflow synchronizer (``g_group[1].u_read.u_overflow_sync.first_stage``). The
read sides' synchronizer bound in the ``func`` SDC was written on the cells alone
(``set_max_delay 941 -ignore_clock_latency -to [get_cells {g_group*u_read.u_*_sync.first_stage*}]``),
so it also caught the scan input at that flop's scan data pin, and the flat block timed it
against 941 ps with no clock latency in place of its core clock check. ``write_timing_model``
subtracts the clock latency at the endpoint even where the path ends on such a bound, so the
model kept the core clock check and was right. No other chain begins on a first stage.

The bound is now taken from the lane group clocks alone (``-from [get_clocks fclk*]``), which is
the crossing it was written for. On the hand-off files of ``final-6`` the flat figures of
``scan_in[8]`` then equal the model's (1048.7 and 1028.9 ps at SS, 1064.4 ps at FF, falling), all
2,380 input figures of the SS ``func`` model agree within 0.1 ps, and the overflow toggle's path
into the first stage keeps its bound (slack 812.5 ps). ``handoff-6b`` built the views of
``final-6`` again with the changed SDC, and both view checks pass::

   PASS check_lef: ubd.lef agrees with 6_final.odb (1183 pins, size 173.502 by 259.2 um, M1 M2 M3 M4 M5 M6 M7 obstructed)
   PASS check_timing_model: ubd_ss.lib agrees with ubd_ss_func.figures within 3 ps at 4672 figures
   PASS check_timing_model: ubd_ss.lib agrees with ubd_ss_shift.figures within 3 ps at 128 figures
   PASS check_timing_model: ubd_ff.lib agrees with ubd_ff_func.figures within 3 ps at 4672 figures
   PASS check_timing_model: ubd_ff.lib agrees with ubd_ff_shift.figures within 3 ps at 128 figures

``signoff run --early`` on the placed database of ``place-13`` with the changed SDC
(``early-s14``) passes sdc, constrained and exceptions (11 exceptions, 33,958 excepted
endpoints).

``cts-14``: a fanout bound at the tree stage
--------------------------------------------

The 75 pins over the slew limit at SS in ``full-4`` lie on three nets, of fanout 57, 73 and 107,
each driven by a BUFx10 from the placement repair (``net67976``, a scan enable branch into the
output's lane buffer entries, 34 pins; ``net67031``, 32 pins; ``net63471``, 18 pins). Their
drivers' slew is about 48 ps; the far pins take up to 0.367 ns on the extracted wires. The
placement estimate of the routed block reads no pin over the limit, and the repair at global
route read them under its 20% margin. No net of lower fanout goes over.

``cts-14`` set a fanout bound of 48 in the flow SDC, with the tree stage otherwise as in
``cts-13``. The tree stage's last design repair, after its setup and hold repairs, split 349
nets and inserted 548 buffers, and the stage ended at setup -168.3 ps (TNS -119,722 ps) at SS
and hold -4.9 ps at FF, against -88.5 ps (TNS -18,683 ps) and +9.6 ps for ``cts-13``::

   [INFO RSZ-0035] Found 349 fanout violations.
   [INFO RSZ-0038] Inserted 548 buffers in 375 nets.
   after repair slow: setup WNS -168.3 ps TNS -119722 ps, hold WNS 13.0 ps
   after repair fast: setup WNS 83.4 ps TNS 0 ps, hold WNS -4.9 ps

The buffers came after the setup repair, which never saw them. The bound moves to the repair at
global route, at 56 loads (the three nets and no more than needed), ahead of its setup repair,
and ``cts-14`` is not used.

``grt-14``: the global route stage with the fixes
--------------------------------------------------

``grt-14`` starts from the tree database of ``cts-13`` (the same placement and tree as
``final-6``), with the trunk rule widened to three times the minimum width on M6 and M7 ahead of
the global route, and the repair at global route extended by three steps: a buffer on each scan
port that meets a flop (five ports: ``scan_in[9]`` to ``scan_in[12]``, whose first cell was a
hold delay cell, and ``scan_out[12]``), a fanout bound of 56 for the design repair, and hold on
the reset inputs into the core-domain synchronizers as the shift mode times it. 12 threads, 78
minutes (``grt-13``: 62).

.. list-table:: The repair at global route, setup at SS and hold at FF on the global route's wires
   :header-rows: 1

   * - Step
     - ``grt-13``
     - ``grt-14``
   * - before the repair
     - -222.5 ps, 222 slew violations
     - -222.5 ps, 222 slew violations
   * - design repair
     - -148.8 ps, 287 buffers
     - -263.8 ps, 486 buffers in 324 nets (179 over the fanout bound), 6,015 pins over the slew
       limit on the fresh global route
   * - SLVT swap
     - -108.1 ps, 22.5% SLVT
     - -137.0 ps, 24.2% SLVT
   * - setup repair
     - -96.6 ps
     - -113.6 ps
   * - hold repair and design repair again
     - -96.6 ps, hold +10.0 ps, no slew violation
     - -135.2 ps (TNS -39,010 ps), hold +7.1 ps, no slew violation, 281 more buffers in 143 nets

The design repair chose the buffers of the split nets on its own estimate, ahead of their global
route. Routed afresh, 158 of these nets went over the slew limit (5,678 pins), and the setup
repair ran with them. The second design repair fixed them after it, at a cost of 21.6 ps of
setup that nothing repaired again. The hold repair first met the new reset checks (-9.6 ps at
``g_group[0].u_lane_reset_core.u_sync.first_stage``) and padded them. The fanout bound belongs
ahead of the first global route, where the placement repair builds these trees; that needs the
placement stage again and was not run in this pass. ``grt-14`` went on to the detailed route as
it was.

``final-7``: detailed route, final report and GDS
--------------------------------------------------

The detailed route of ``grt-14`` ended with no violation after eight iterations (69 minutes at
12 threads, 29.7 GB), and the final report and GDS followed (83 minutes from the end of the
global route stage). On the extraction the block reads better than the global route's estimate
and worse than ``final-6``::

   final slow: setup WNS -112.9 ps TNS -30363 ps, hold WNS 25.0 ps TNS 0 ps
   final fast: setup WNS 99.1 ps TNS 0 ps, hold WNS 2.2 ps TNS 0 ps

.. list-table:: Routed and extracted, flow timing
   :header-rows: 1

   * - Figure
     - ``final-6``
     - ``final-7``
   * - setup at SS
     - -103.3 ps (TNS -28,597 ps)
     - -112.9 ps (TNS -30,363 ps)
   * - hold at FF
     - +1.4 ps
     - +2.2 ps
   * - detailed route violations
     - 0 after eight iterations
     - 0 after eight iterations
   * - IR drop, flow's analysis at SS
     - 1.03%
     - 1.04%

The worst paths are still the cut-through cycle, now into row 4's sending flags
(``u_output.g_row[4].g_entry[0].sending``, -112.9 ps). The flow's own bound on the reset inputs
into the lane group synchronizers (the shift mode's setup with 50 ps kept for the extraction,
which sign-off does not share) reads -20.3 ps at ``g_group[3].u_core_reset_fclk``: the hold
repair's delay cells on the reset nets serve both synchronizers of a group.

``checks-7``, ``full-5`` and ``handoff-7``: ``make signoff`` on ``final-7``
---------------------------------------------------------------------------

``make signoff SIGNOFF_BUILD=0`` signed off ``final-7`` as built (``full-5``, eleven cores) and ran
the own checks (``checks-7``) and then the hand-off views (``handoff-7``) beside it. The flow's
finish step was left out because it merges the GDS again on every call, which would have
rewritten the GDS under the running checks.

.. list-table:: Own checks, ``final-6`` against ``final-7``
   :header-rows: 1

   * - Check
     - ``checks-6``
     - ``checks-7``
   * - ``core_clk`` at SS, insertion and skew
     - 441.7 ps, 86.0 ps
     - 442.2 ps, 92.4 ps (fail)
   * - ``core_clk`` at TT
     - 361.9 ps, 72.6 ps
     - 362.0 ps, 77.3 ps (insertion fails)
   * - ``core_clk`` at FF
     - 321.6 ps, 66.9 ps
     - 321.1 ps, 70.3 ps
   * - output register clock offset at SS
     - 73.0 ps
     - 75.4 ps
   * - capture windows at SS and FF
     - 7.8 to 11.7 ps, 4.9 to 7.1 ps
     - 8.0 to 12.3 ps, 5.6 to 7.4 ps
   * - SLVT share
     - 22.4%
     - 24.1%
   * - utilization
     - 67.9%
     - 68.1%
   * - scan shift
     - 16 of 16 chains
     - 16 of 16 chains, 2,555 cycles

``full-5`` printed these verdicts before this record was written (the shift mode's timing audit at SS was still running)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    6 of 6 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  grid         7 of 7 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  gatesim      24 of 24 items passed, 800 s
   PASS  lvs          7 of 7 items passed, 806 s
   PASS  macros       11 of 11 items passed, 848 s
   FAIL  drc          3 of 4 items passed, 1283 s
   PASS  placement    4 of 4 items passed, 1398 s
   PASS  crossings    7 of 7 items passed, 1475 s
   PASS  rtl          7 of 7 items passed, 1566 s
   PASS  parasitics   3 of 3 items passed, 1852 s
   OPEN  electrical   7 of 13 items passed, 1852 s
   OPEN  slack        34 of 36 items passed, 1861 s
   PASS  corners      11 of 11 items passed, 1861 s
   PASS  power        8 of 8 items passed, 6887 s
   PASS  ir           2 of 2 items passed, 7146 s

Slack fails on setup in ``func`` at SS alone (-111.3 ps over 479 endpoints, 29.34 ns in all, the
cut-through cycle into row 4's sending flags) and on client output setup at SS (-74.6 ps, 49 of
573 outputs); hold passes in both modes at every corner, the shift mode's reset inputs included.
Electrical fails on 31 pins at SS and TT and 32 at FF, all on ``net63889`` (fanout 47, a BUFx10
of the placement repair, worst 0.338 ns at SS), which the fanout bound of 56 did not reach; the
scan ports are all buffered. The drc deck finds nothing in the 94 windows it ran on, and the
check failed only because its pending row named the double-width H-tree; the row is removed.
Both pending rows that failed for the same reason are handled likewise (``signoff/pending``).
While the sign-off run was in its first 14 minutes, each own check target of ``make signoff``
called the flow's finish step, which merged the GDS again four times (the same size, from the
same DEF); the drc check's comparison of the GDS with the database passed. The checks are now
called by their ``do-`` targets, which do not touch the flow. ``make handoff-check-test`` on the
views of ``handoff-7`` shows both view checks failing on bad inputs (an obstruction removed from
the LEF, the FF model against the SS flat block). ``full-5`` took over 2 hours 14 minutes (unfinished when recorded) at eleven cores, the
own checks and views beside it.

