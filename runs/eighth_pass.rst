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
into the first stage keeps its bound (slack 812.5 ps). The views themselves have to be built
again to show the check passing.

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
