SLVT swap of the failing paths
==============================

Timing is at the slow corner (SS) with the flow's SDC, 5% derates and the clock uncertainty in,
and parasitics estimated from placement.

Cause
-----

After the placement repair of ``place-6`` the worst setup slack was -143.7 ps, and the endpoints
at the bound lay in every unit rather than on one cycle: the error counters of the register
port (-143.7 ps, from a lane group's overflow synchronizer through the count of four overflow
flags and the counter's carry), the lane buffer selects and beat counters of the output (-140.0
ps), a queue's writer gap (-140.0 ps), a delineator's descriptor from the grant engine (-132.5
ps), the grant engine's distances (-122.7 ps), the grant table's finish stage (-119.6 ps), and
``cl_data`` and ``cl_lanes`` (-142.5 and -126.4 ps). Such paths are 17 to 24 cells long, and
nearly every cell on them was LVT or RVT: synthesis maps without SLVT
(``SYNTH_DONT_USE_CELLS``), and the repair's own threshold-voltage move swaps one driver at a
time, worst endpoint first. In ``place-6`` it made 4,060 such swaps in 4,800 steps over 41
minutes and stopped at its step bound with 4,500 endpoints still failing. The final database
of that pass had 2.7% SLVT cells, against the specification's bound of 28%.

Pass
----

``flow/vt_swap.tcl`` reads the worst path to each failing endpoint and swaps every LVT and RVT
logic cell on it to its SLVT twin, which has the same footprint and pins, so the placement does
not change. Flops, clock gates, latches and clock cells keep their flavor. It repeats until no
endpoint fails, a round swaps nothing or the SLVT share reaches ``VT_SWAP_SHARE`` (22% of the
cells, which leaves room below 28% for the clock tree and the hold buffers). It runs after
detailed placement in every run, the test command's too, and after the clock tree ahead of the
timing repair.

Probe ``vt-probe-1`` (not valid): the pass on the placed database of ``place-7`` (the current
synthesis, no placement repair), at four threads, read the worst slack from -509.8 ps to 0.0 ps
in seven rounds with 13.1% SLVT cells. Those figures were wrong. Swapping a cell's master drops
the estimated parasitics of its nets in the timer, which then times them without wires, so each
round read the swapped paths as far too fast. The first placement of ``flow-b`` showed it: the
pass ended at +1.1 ps, and the same database read -185.1 ps once the parasitics were estimated
again after detailed placement. The pass now estimates the parasitics again after every round
(commit 1fcb848), and in the ECO stage it reads the extracted parasitics again.

Placement ``place-8`` (``flow-b``, flow files as of commit 1fcb848; synthesis as
``synth-20``), at eight threads: global placement 25.3 minutes, detailed placement, the pass and
the placement repair 50.3 minutes (the pass about 14 of them, the repair 31.6).

.. list-table::
   :header-rows: 1

   * - Step
     - Failing paths read
     - Cells swapped
     - SLVT share
     - Worst slack
     - Total negative slack
   * - after detailed placement
     - 
     - 
     - 0%
     - -396.8 ps
     - -1,384 ns
   * - round 1
     - 10,872
     - 18,961
     - 11.5%
     - -272.1 ps
     - -147.2 ns
   * - round 2
     - 2,629
     - 3,292
     - 13.5%
     - -220.8 ps
     - -72.7 ns
   * - round 3
     - 782
     - 1,184
     - 14.2%
     - -188.6 ps
     - -53.7 ns
   * - round 4
     - 645
     - 842
     - 14.7%
     - -155.0 ps
     - -41.4 ns
   * - round 5
     - 585
     - 648
     - 15.1%
     - -141.4 ps
     - -34.9 ns
   * - round 6
     - 548
     - 394
     - 15.4%
     - -128.9 ps
     - -32.1 ns
   * - rounds 7 to 10
     - 534 to 488
     - 359, 235, 158, 94
     - 15.9%
     - -128.8 ps
     - -27.2 ns
   * - setup repair, 600 steps for each endpoint (480 endpoints)
     - 
     - 
     - 
     - -45.9 ps
     - -3.72 ns

The placed worst setup slack at SS in ``func`` is -45.9 ps, inside the target of -47 ps, with scan
flops, clock gates, 5% derates and the clock uncertainty in, and the synchronizer bound restored
after the scan swap (commit f3b1f90). The endpoints that the pass left are on the cut-through
cycle (``u_output.beat``, a queue's ``dropped_head``), where the last rounds swapped few cells:
their paths are SLVT already, and the repair's buffering and sizing closed most of the rest.
Against ``place-6`` (same flow without the pass, earlier synthesis: -143.7 ps after 41 minutes of
repair), the pass leaves the repair 480 endpoints instead of 11,866.

The price is leakage, which the specification does not bound; the paths that got faster are
repaired for hold after the clock tree at the fast corner, as before. The RTL stays as frozen.

Worst path of ``place-8`` (``scripts/placed_timing.tcl`` and the same report with fan-outs; 208
endpoints fail, all on the cut-through cycle into ``u_output``):

.. code-block:: text

   Startpoint: g_bank[6].u_bank.u_queue0.row_k[0]$_DFFE_PP_ (core_clk)
   Endpoint: u_output.cl_valid$_SDFF_PP0_ (core_clk)
     53.9   53.9 ^ g_bank[6].u_bank.u_queue0.row_k[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     22.8  100.0 ^ place50408/Y (BUFx6f_ASAP7_75t_SL)
     43.0  282.1 ^ _148993_/Y (OA31x2_ASAP7_75t_R)      queue: closing write of the row
     95.2  469.4 v _247152_/Y (AO21x2_ASAP7_75t_SL)     across the block to the output
     23.4  571.6 v _247472_/Y (AND4x2_ASAP7_75t_SL)     completion of a grant's beat
     46.7  713.1 v _247851_/Y (OR4x1_ASAP7_75t_SL)      oldest-first choice
     54.5  796.6 v _247914_/Y (OR4x1_ASAP7_75t_SL)
     34.7  928.3 ^ _255733_/Y (OA31x2_ASAP7_75t_SL)
      0.0  928.3 ^ u_output.cl_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    882.4 required (941 less 30.0 uncertainty and 28.6 setup)
    -45.9 slack (VIOLATED)

   Endpoint                                                     Slack
   u_output.cl_valid$_SDFF_PP0_/D                               -45.9
   u_output.beat[15][4]$_SDFFCE_PN0P_/D                         -45.2
   u_output.beat[15][7]$_SDFFCE_PN0P_/D                         -44.0
   u_output.g_row[12].g_entry[6].sending$_SDFF_PP0_/D           -37.2

The path has 27 cells, 22 of them SLVT after the pass and the repair; what is left is the
cut-through cycle's depth and its wire across the block, which the RTL keeps in one cycle for
the latency bound (``runs/arbitration_timing.rst``).

Runs ended by the machine's shutdown
------------------------------------

The machine was shut down while five runs were going, and their build folders were lost with it;
what is given here was read from their logs while they ran, and nothing else of them is left.

- ``early-8``: ``signoff run --early`` on the placed database of ``place-8``. The lock and
  placement checks had passed when it was ended; its other checks have no verdict.
- ``cts-5``: the clock tree stage of ``flow-b`` (flow of commit e3ac436). Before any repair the
  slack at SS was -169.1 ps and hold -58.3 ps at FF; the SLVT swap took setup to -79.4 ps with
  20.1% SLVT cells; 2,628 scan inputs took a delay cell; the hold repair that followed had
  stalled at -17.1 ps on the read address of ``g_bank[5]``'s register file and was heading for
  its buffer bound of 3% when the machine stopped. This stall is why the macro inputs now take
  delay cells ahead of the hold repair, as the scan inputs do (``flow/scan_hold.tcl``).
- ``eco-1``: the ECO stage on ``final-1`` failed with STA-0341, because its script was edited
  while OpenROAD was reading it; stages now run from a separate work tree.
- ``eco-1b``: the ECO stage on ``final-1`` again, ended in its SLVT swap rounds, each of which
  reads the extracted parasitics again.
- ``signoff-2``: the full sign-off run on ``final-1`` at patience 8 (commit fc00d00). It was in
  its timing audit when the machine stopped, so it has no verdict and recorded nothing; no figure
  of it is used anywhere in this repository.

The test command on the swap (``ci-1``)
---------------------------------------

``.ci/run`` of commit d3588e8, on a clean work tree with an empty HOME, at six flow threads and
eight sign-off cores, passed in 33 minutes. Its function group (lock, design, bench, coverage,
mutants) passed in 7 minutes beside the flow. Its placement repeated ``place-8`` up to the
placement repair, which the test command leaves out: the same -396.8 ps after detailed placement
and the same ten swap rounds to -128.8 ps with 15.9% SLVT cells, at six threads where ``place-8``
ran at eight. ``signoff run --early`` on that placed database passed lock, placement, sdc,
constrained and exceptions (189 s), with one note: the flow SDC names the ``shift`` mode's SDC,
which the main mode does not list. The floorplan check and the scan shift through all 16 chains
passed, and both of their bad-input tests failed as they should.
