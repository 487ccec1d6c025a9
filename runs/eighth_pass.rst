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
