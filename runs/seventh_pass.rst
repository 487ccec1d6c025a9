Seventh pass: the repair moves ahead of the detailed route
===========================================================

This record follows ``runs/sixth_pass.rst``. Its build folder was lost with the machine, so the
block is built again from its sources at a fixed thread count of 12, and the repair after routing
moves from the ECO on the routed database to the global route stage (``flow/grt_repair.tcl``).
Timing is at SS for setup and FF for hold with the flow's SDC, 5% derates and the clock
uncertainty; a line says whether it reads the global route's wires or the extraction of the
routed block. Every run used the thread count named in its row of ``runs/runs.csv``.

Why the ECO on the routed database is left out
----------------------------------------------

``eco-4`` and ``eco-5`` (``runs/sixth_pass.rst``) both routed the nets that the ECO changed with
detours of several hundred micrometres on single two-pin nets (net74097: 43 um between its pins,
92.7 fF and 12.4 kOhm extracted), whether the unchanged wires stayed (``eco-4``) or went
(``eco-5``). What the two share is the incremental global route in a session that loaded the
routed database: its guides for the changed nets come from a router that did not route the
block in that session. Which of its inputs misleads it was not found. The repairs that the ECO
made (slew and capacitance, the SLVT swap, setup, hold) do not need the extraction to be made
well: the global route's wires read the extracted setup slack within 10 to 30 ps on the last two
routed blocks (final-4: -228.8 against -238.1 ps; final-5: -268.0 against -296.2 ps). The repair
is therefore made on them, in the global route stage, by the router that holds every route, and
every net that it changes is then routed afresh by the block's one detailed route.

The repair (``flow/grt_repair.tcl``) runs in five bounded steps: design repair at a slew margin
of 20% (``GRT_SLEW_MARGIN``), the SLVT swap of the failing paths up to 26% of cells
(``GRT_VT_SWAP_SHARE``, the ECO's bound), setup repair over 300 endpoints to a margin of 20 ps
(``GRT_SETUP_MARGIN``, about final-5's 28 ps between the global route's reading and the
extraction), hold repair with the delay cells under its buffer bound, and design repair again
after the hold cells; each is followed by legalization and the incremental global route of the
nets it moved, as the stock stage does. The port budgets stay as the tree stage set them (the
written SDC's input delays have reference pins, which OpenSTA cannot replace).

``place-13`` and ``cts-13``: the build again
--------------------------------------------

``place-13`` (synthesis to detailed placement with the placement repair, 12 threads, 54 minutes)
read the same figures as ``place-12``: -51.2 ps and TNS -2,411 ps after the placement repair, the
SLVT swap stopping at 16.7% after ten rounds. ``cts-13`` (the designed tree, 12 threads, 49
minutes) read:

.. code-block:: text

   core clock tree before legalization: insertion 441.5 ps, skew 73.3 ps over 24515 flops
   scan hold round 1: 1622 scan inputs got a HB4xp67_ASAP7_75t_R, hold WNS -27.7 ps at fast
   macro hold round 1: 125 macro inputs got a HB1xp67_ASAP7_75t_R, 0 passed over, hold WNS -27.7 ps at fast
   after repair slow: setup WNS -88.5 ps TNS -18683 ps, hold WNS 26.1 ps
   after repair fast: setup WNS 83.4 ps TNS 0 ps, hold WNS 9.6 ps

against ``cts-12``'s 433.2 ps, 72.4 ps and -85.8 ps at 6 threads (capture windows 6.2 to 7.7 ps at
SS, as in ``cts-12``).

``grt-13``: the repair on the global route's wires
--------------------------------------------------

The first run of the stage (``grt-13a``) stopped in its setup repair with ``EST-0104
inconsistent parasitics state``: the SLVT swap changes masters outside the resizer, which marks
their nets in the parasitics estimator, and the global route's estimate that followed each round
does not clear the marks. A probe on ``cts-13``'s database (a global route, twenty swaps, the
placement estimate and the global route's estimate again, then ``repair_timing``) went past the
point of the error, so the hook now makes both estimates after each swap round and each
legalization (``grt_refresh``). The second run (``grt-13``, 12 threads, 62 minutes: pin access
10, global route 8, the repair 42) read, on the global route's wires:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1878111 um        (no overflow on any layer)
   grt repair before slow: setup WNS -222.5 ps TNS -58068 ps, hold WNS 20.6 ps TNS 0 ps
   grt repair before fast: setup WNS 104.1 ps TNS 0 ps, hold WNS 1.5 ps TNS 0 ps
   grt repair before: 222 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 287 buffers in 155 nets.            (slew margin 20%)
   grt repair after design repair slow: setup WNS -148.8 ps TNS -38213 ps
   grt repair after design repair: 21 slew and 0 capacitance violations
   vt swap round 10: 505 failing paths read, 2 cells swapped, SLVT 41623 (22.5%), WNS -108.1 ps, TNS -20527 ps
   [INFO RSZ-0040] Inserted 161 buffers.
   [INFO RSZ-0051] Resized 415 instances: 415 up, 0 up match, 0 down, 0 VT
   grt repair after setup repair slow: setup WNS -96.6 ps TNS -24320 ps
   [INFO RSZ-0032] Inserted 297 hold buffers.
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   grt repair after repair slow: setup WNS -96.6 ps TNS -24322 ps, hold WNS 26.7 ps TNS 0 ps
   grt repair after repair fast: setup WNS 102.9 ps TNS 0 ps, hold WNS 10.0 ps TNS 0 ps
   grt repair after repair: 0 slew and 0 capacitance violations

The design repair gave the most: 74 ps of setup with 287 buffers, on the long nets whose slew the
placement estimate had read short, which is the cause that final-5's worst path showed. The
SLVT swap gave 41 ps more and stopped at 22.5%, under its bound, since the paths left have no
LVT or RVT logic cell to swap. The setup repair read -85 ps in its own view at its end and -96.6
ps after legalization and the incremental route of the moved nets: its 885 iterations (one for
each failing endpoint, though the bound was 300; the bound does not count as its name says) left
a total slack 3.8 ns worse than it found. The remaining failing paths are read on the routed
block below.

