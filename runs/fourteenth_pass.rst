Fourteenth pass: sign-off of final-10, and an ECO stage that bypasses buffer chains
==================================================================================

This record follows ``runs/thirteenth_pass.rst``. It covers the full sign-off run on ``final-10``,
the routed block of the RTL of commit 5e9d753 (the head-present mend and the urgent order), with the
own checks and hand-off views beside it, and a new form of the ECO stage on that block. Timing is
at SS for setup and FF for hold unless a line says otherwise. Every run used the thread count named
in its row of ``runs/runs.csv``.

Sign-off of ``final-10`` (``full-7``)
-------------------------------------

``make signoff SIGNOFF_BUILD=0 SIGNOFF_CORES=9`` ran on ``final-10`` as the flow had left it, with the
configuration of commit 75e1fe4. It took 228 minutes, against 2 hours 10 minutes for ``full-6``; its two timing audits (``shift``
and then ``func`` at SS, one thread each, one after the other) took 86 and 75 minutes of it. For part of the run
the ECO stage below ran beside it at four to six threads.

It ends ``SIGNOFF FAIL ubd (not signed off): 23 passed; failed: routing, clocks; open: size, slack,
electrical``. Both failures are pending rows with nothing left under them: the routing check finds
no violation (the detailed route of ``final-10`` ended clean; 5 of 6 items pass, the sixth being
the row), and the clocks check passes port register skew and clock pin slew at every corner (22 of
23 items). Both rows are removed, so every other failure of the run (slack, electrical and size)
is on its row in ``signoff/pending``; no sign-off run has read the list since, and the verdict of
record is ``full-7``'s SIGNOFF FAIL.

The checks that fail or stay open:

- ``slack``: setup -113.5 ps at SS in ``func`` (484 of 63,607 endpoints, 20.41 ns in all), from
  ``g_group[2].u_read.read_select[3]`` to ``u_output.beat[0][7]``, the worst path of the flow's
  final report (-114.9 ps there); client output setup -73.7 ps at SS (262 of 573 outputs, 5.41 ns
  in all), ``u_output.g_row[13].g_entry[0].sending`` to ``cl_data[22]``. Hold passes in both modes
  at every corner. ``full-6`` on ``final-8`` read -81.6 ps and -84.9 ps (102 outputs).
- ``electrical``: 12 pins over the 0.32 ns slew limit at SS in both modes, worst ``_352231_/B2``
  at 0.3252 ns. All lie on one net, ``net81276``, which a BUFx5 (``place81277``, LVT) drives into
  32 loads; the flow's final report on the extraction reads 17 pins over, up to 0.3284 ns. The
  repair on the global route's wires saw none.
- ``clocks`` fails only on its pending row: port register skew and the clock pin slew now pass
  at every corner, so the row ``ubd:clocks`` is removed.
- ``size``: 179,980 cells with buffers and ties aside against the bar of 150,000 (197,841 cells in
  the synthesized netlist that sign-off reads); ``full-6`` read 154,500 on the RTL of 14227eb.

Everything else passes: lock, design, bench (twelve runs), structure, equivalence (compared with
``scan_en`` at 0; 18 of 92,599 compare points rest on 20,000 random cycles), coverage, gate-level
runs (24), mutants, crossings, rtl, power, placement, drc (no judged marker in the 94 of 468
windows that the deck ran on), lvs (metal traced to pins; the kit has no device deck), grid,
parasitics, corners, ir (static, ideal supplies), exceptions, constrained, sdc and macros.

The own checks beside it (``checks-9``) and the hand-off views (``handoff-9``):

- core tree: insertion 409.1 ps at SS (fails, limit 350 ps; 17.6 ps before the clock mux), 337.2 ps
  at TT and 301.2 ps at FF; skew 73.7, 61.5 and 56.3 ps (limit 80 ps, passes at every corner) over
  28,028 flops and 18 macro clock pins. The seven-stage designed tree, routed here for the first
  time, took 57 ps of insertion and 35 ps of skew at SS from the eight-stage tree of ``final-8``
  (465.9 and 108.4 ps).
- output register clock offset: 69.0 ps at SS, 58.7 ps at TT, 54.5 ps at FF (limit 80 ps, passes;
  ``final-8``: 90.9 ps at SS).
- capture windows 11.2 to 32.5 ps at SS and 7.0 to 16.0 ps at FF (limit 60 ps, passes).
- SLVT share 25.4% (limit 28%, passes).
- utilization 78.7% of the frozen 171.34 by 257.04 um core on the final database (fails, 50% to
  70%; 76.0% after placement in ``place-18``).
- scan shift: 16 of 16 chains shift on the routed netlist in 2,848 cycles.
- hand-off views: the LEF check (1,183 pins; M1 to M7 obstructed) and the timing model checks at
  SS and FF in both modes (4,672 and 128 figures within 3 ps) pass.

The ECO stage on the routed block (``eco-6``)
---------------------------------------------

The worst path of ``final-10`` carries six repair buffers in series, 106 ps, between an OR3 and
the NOR2 that reads it (``runs/thirteenth_pass.rst``). A survey of the 749 failing endpoints on
the extraction (an OpenROAD timing run of its own at SS) found 277 runs of two or more buffers in
series on their worst paths, 22.7 ns of delay in all, nearly all in the output unit. The buffers
are the placement and global route repairs' (``place``, ``rebuffer`` and ``clone`` cells); each
drives side loads, and the critical load hangs at the far end of the run.

The ECO stage (``flow/eco.tcl``, ``flow/eco_moves.tcl``, commit fa6cf23) now does, on the
extraction of both corners:

- the SLVT swap of the cells on the failing paths, bounded at 27.5% (was 26%);
- no sizing: on ``final-10`` the resizer's sizing took 500 steps in 12 minutes after the swap and
  left the worst slack where it was (-88.0 ps in its own count; its total from -10.05 to -9.20 ns),
  so ``ECO_SETUP_SIZING_ITERATIONS`` is 0;
- the chain bypass: for each failing path, worst first, and each run of buffers on it, the path's
  load after the run moves to the output of the first buffer of the run within 30 um of it, where
  that skips at least 25 ps, at most two such loads a net; buffers left without loads are
  removed. Inverters and delay cells are never skipped;
- the hold passes as before (capture deskew, delay cells at scan and macro inputs, hold repair to
  10 ps);
- for slew, the buffer that drives each violating net takes one of about twice its drive, which
  keeps the net and its parasitics, in place of the resizer's design repair on placement
  estimates, which inserted 6,157 buffers on ``eco-4`` (``runs/sixth_pass.rst``);
- legalization of the changed cells only, and the incremental global and detailed route of their
  nets.

On ``final-10`` the stage read:

.. code-block:: text

   before eco slow: setup WNS -114.9 ps TNS -26756 ps, hold WNS 27.9 ps TNS 0 ps
   before eco fast: setup WNS 87.1 ps TNS 0 ps, hold WNS 2.0 ps TNS 0 ps
   before eco: 17 slew and 0 capacitance violations
   vt swap round 1: 761 failing paths read, 710 cells swapped, SLVT 57787 (25.7%), WNS -101.7 ps, TNS -17486 ps
   vt swap round 2: 581 failing paths read, 148 cells swapped, SLVT 57935 (25.7%), WNS -101.9 ps, TNS -16633 ps
   vt swap round 3: 547 failing paths read, 55 cells swapped, SLVT 57990 (25.8%), WNS -101.9 ps, TNS -16446 ps
   eco bypass: 536 failing paths read, 55 loads moved, 10 buffers removed, 73 nets changed
   after chain bypass slow: setup WNS -101.9 ps TNS -13768 ps, hold WNS 27.9 ps TNS 0 ps
   scan hold round 1: 120 scan inputs got a HB4xp67_ASAP7_75t_R, hold WNS 2.0 ps at fast
   macro hold round 1: 7 macro inputs got a HB1xp67_ASAP7_75t_R, 0 passed over, hold WNS 2.0 ps at fast
   [INFO RSZ-0032] Inserted 15 hold buffers.
   after hold repair fast: setup WNS 90.4 ps TNS 0 ps, hold WNS 10.0 ps TNS 0 ps
   eco slew round 1: 0 buffers to upsize, 0 other drivers left alone:
   eco: 143 cells changed, 0 violating net names read, 359 nets to route again

The SLVT swap ran out of cells to swap (913, the share rose from 25.4% to 25.8%): most cells on
the failing paths were SLVT already. The timer's figures after the swap and the bypass are not
the block's: the moved loads have no place in their nets' extracted parasitics, and after the swap
no slew violation was left on ``net81276``, whose driver the swap made SLVT, which the extraction
after the route has to confirm. The detailed route had 2,732 nets to route, not 359: the
incremental global route also reroutes the nets of every swapped cell, whose wires the detailed
router then routes again.

The detailed route of ``eco-6`` stopped twice on a pin without an access point (DRT-1231: the scan
enable pins of ``u_table.apply_count[1]`` and ``u_output.pair_earlier[4]``, beside new delay
cells), so the retry of ``flow/flow.mk`` removed those nets' wires too. The first retry failed at
once: the ECO route stripped the escaped brackets from the pin's name, which the database keeps,
so it now looks the name up as the router gives it first (commit fa6cf23). One attempt was
stopped by the kernel at 30.5 GB for want of memory, since the sign-off run beside it held about
18 GB; the last attempt was paused for an hour, from its first routing iteration until the
sign-off run had ended. That attempt took about 50 minutes of running time at six threads: pin
access 17.5 minutes, then nine iterations with 15,018, 1,760, 1,016, 148, 11, 7, 4, 4 and 0
violations, at 30.9 GB at its peak. The flow's own final report and GDS steps then ran on the
variant ``eco``.

The flow's final report on the new extraction:

.. code-block:: text

   final slow: setup WNS -93.3 ps TNS -14910 ps, hold WNS 27.9 ps TNS 0 ps
   final fast: setup WNS 90.4 ps TNS 0 ps, hold WNS 9.8 ps TNS 0 ps

against -114.9 ps and -26.4 ns at SS and +2.0 ps at FF on ``final-10``: the worst slack is 21.6 ps
better, the total 11.5 ns better, and hold at FF 7.8 ps better. The worst endpoints are now the
sending flags of row 5 (``u_output.g_row[5].g_entry[12].sending``, -93.3 ps): the bypass moved no load off their runs of
buffers on ``final-10`` (``place49123`` and ``place49121``, ``place51778`` and ``rebuffer88794``),
and which of its bounds held them back was not read. The flow's own bound on the reset input of
lane group 2's ``fclk`` synchronizer reads -7.7 ps (+5.3 ps on ``final-10``); sign-off times that
input in its own way (listed under Open in the README). The flow's drop analysis reads 6.25 mV
on VDD and 5.95 mV on VSS.

A sign-off run of the slack, electrical and routing groups alone on the ECO's result (``signoff run
signoff/ubd.toml --only slack,electrical,routing -D variant=eco -j 10``, run ``eco6-partial``, into
a folder of its own; its verdict can only be PARTIAL; unfinished when recorded) read:

- ``slack``: setup -91.0 ps at SS in ``func`` (401 of 63,607 endpoints, 12.79 ns in all; from
  ``g_group[2].u_read.read_select[3]`` to ``u_output.g_row[5].g_entry[12].sending``), client
  output setup -59.8 ps (112 of 573 outputs, 1.56 ns in all; row 10's sending flag to
  ``cl_data[90]``); every other item passes, hold in both modes at every corner among them
  (``full-7`` on ``final-10``: -113.5 ps over 484 endpoints, 20.41 ns; -73.7 ps over 262 outputs,
  5.41 ns).
- ``electrical``: no pin over a limit; the worst slew at SS in ``func`` is 0.2975 ns, at a lane
  group clock gate's scan enable. The only failure is the pending row ``ubd:electrical``, which
  nothing fails under on this layout.
- ``routing``: not judged; its tiles were still running after an hour when this was recorded
  (the detailed router itself ended with no violation).

``eco-6`` is therefore better than ``final-10`` on every figure that these groups read. It has not
had a full sign-off run, so ``final-10`` and ``full-7`` stay the layout and the sign-off of record,
the pending rows stay those of ``full-7``, and ``make signoff`` still judges the flow's database by
default.


Test command
------------

The test command has not been rehearsed on this pass's commits, which change the ECO stage, the
sign-off target's choice of variant, records and documents; none of them is in the test command.
