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

``final-6``: detailed route and extraction
------------------------------------------

The detailed route of ``grt-13`` (12 threads) ended with no violation after its eighth iteration
(72,724, 14,179, 11,546, 506, 56, 9, 8, 8, 0); ``final-5`` had read 630 after its third. The
final report on the extraction read:

.. code-block:: text

   final slow: setup WNS -86.9 ps TNS -22597 ps, hold WNS 20.4 ps TNS 0 ps
   final fast: setup WNS 99.1 ps TNS 0 ps, hold WNS 0.1 ps TNS 0 ps
   Worstcase IR drop: 6.48e-03 V          Percentage drop  : 1.03 %     (VDD and VSS)

against ``final-5``'s -296.2 ps and TNS -90,926 ps with the same placement and tree: the repair on
the global route's wires took 209 ps off the worst path, and the extraction read 9.7 ps better
than the global route's estimate after the repair (-96.6 ps), where it had read 28 ps worse
before. Hold at FF is met with 0.1 ps to spare (the flow repairs to 10 ps on the global route's
wires, which read it 9.9 ps optimistic here).

The worst path (-86.9 ps) runs from ``g_group[0].u_read.read_select[1]`` to
``u_output.g_row[9].g_entry[14].sending``: the cut-through cycle, from a read side's select
through the beat arbitration into row 9's sending flags, 32 cells from the launch to the capture
flop, fifteen of them buffers that placement and the repairs added across the die. Its single
largest delay is a wire of 112 ps (``place54361`` driving 35.7 fF to ``rebuffer71197``); its
capture clock arrives 19.4 ps earlier than its launch clock (184.9 against 204.3 ps). The
970 ps from the launch clock pin to the capture flop's D pin are spread over many stages: no
one stage or wire would close the path alone.

The netlist written from ``final-6`` was unreadable to Yosys and Verilator: sign-off's
equivalence check and the scan shift simulation stopped on ``Cannot add cell `\_293789__copy_0'
because a signal with the same name was already created``. Every net of the designed tree was
named as the cell that drives it (3,446 nets: 2,575 leaf nets, 346 and 297 clock gate copies,
106 taps, 100 matching buffers, the H-tree and the driver), and Verilog keeps one name space for
a module's nets and instances; ``final-5``'s netlist had the same fault, and no check had read it.
The tree now names each net with the suffix ``_net`` (``flow/clock_tree.tcl``), the global
route's hook renames any net that still carries an instance's name (``flow/net_names.tcl``), and
``final-6`` had the same renaming made on its filled database (``make -f flow/flow.mk
do-net-names``), with its final report, extraction and GDS made again from it. Names carry no
geometry, so the layout is the same, but the timing is not: the first final report had read its
SPEF with over 1,000 warnings of the kind

.. code-block:: text

   [WARNING STA-1652] build/flow/results/asap7/ubd/base/6_final.spef line 653190, pin core_clock_leaf_248:72 not found.

and none after the renaming, which then read:

.. code-block:: text

   final slow: setup WNS -103.3 ps TNS -28597 ps, hold WNS 22.7 ps TNS 0 ps
   final fast: setup WNS 99.1 ps TNS 0 ps, hold WNS 1.4 ps TNS 0 ps

The clock nets' parasitics had been read in part, and the capture clock of the worst endpoints
arrives far later with all of them (the required time of ``u_output.g_row[0].g_entry[11].sending``
is 1242.5 ps, against 1087.8 ps for the worst endpoint before). ``final-5``'s figures, its tree's
242.6 ps and 54.0 ps at SS among them (``checks-5``), were read the same way and are void.
The worst paths are the same kind: the cut-through cycle into the output's row sending flags
(row 0 now, -103.3 ps), and hold at FF is met by 1.4 ps at a bank's write address.

A sign-off run on this database (``full-4``) then failed its structure check on one net:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 93 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[10]

and the scan shift simulation shifted 15 of 16 chains (chain 10's pattern took 1,659 cycles for
2,043 flops). The port ``scan_out[10]`` has one driver in the database (``wire70707``), but the
scan reorder had given it a new net (``scan_out[10]70692``) and left its old net, which still
feeds the read pointer's logic through ``load_slew68480``, under the port's name: a netlist reader
joins a net named ``scan_out[10]`` to the port's bit, which then has two drivers. The renaming
now also covers a net that carries the name of a port that it is not connected to (one net
here), and ``do-net-names`` ran again; ``full-4`` was stopped and started again on the result.

``checks-6``: the own checks on ``final-6``
-------------------------------------------

On the renamed database with its new extraction (one corner to a session for the tree):

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 441.7 ps (limit 350, 17.8 ps of it before the clock mux), skew 86.0 ps (limit 80) over 24515 flops
   FAIL clock_tree_report core_clk typical: insertion 361.9 ps (limit 350, 11.4 ps of it before the clock mux), skew 72.6 ps (limit 80) over 24515 flops
   PASS clock_tree_report core_clk fast: insertion 321.6 ps (limit 350, 7.9 ps of it before the clock mux), skew 66.9 ps (limit 80) over 24515 flops
   PASS clock_tree_report output offset slow: the 8759 output registers' clock is 73.0 ps late of the 24 synchronizer flops' at worst (limit 80), 28.6 ps on their means
   PASS capture_window: every lane group within 60 ps at slow and fast      (7.8 to 11.7 ps at SS, 4.9 to 7.1 ps at FF)
   PASS vt_share: SLVT 22.4% of cells, limit 28%
   utilization 67.9% of a 171.34 x 257.04 um core                          (floorplan check passes)
   SCAN PASS: 16 of 16 chains shift, 2555 cycles, 210 s

The designed tree reads 441.7 ps and 86.0 ps at SS routed, within 0.2 ps of the tree stage's own
estimate before legalization (441.5 ps and 73.3 ps, ``cts-13``): the 242.6 ps that ``checks-5``
read on ``final-5`` came from clock nets whose parasitics were read in part. The tree meets
neither 350 ps nor 80 ps at SS, nor 350 ps at TT; it meets both at FF. Its eight stages from the
port (the clock mux, the driver, three H-tree levels, the tap, the gate or matching buffer and
the leaf buffer) take 423.9 ps after the 17.8 ps before the mux, about 53 ps a stage at SS,
where the plan's budget of 330 ps allows about 41. This is the first measure of the designed tree routed and
read in full; the tree itself was not changed in this pass.

``full-4``: sign-off on ``final-6``
-----------------------------------

``signoff run signoff/ubd.toml -D variant=base -j 11`` on the renamed ``final-6`` (commit 65199b1
with the pending rows of 4cee259), started beside the own checks and the hand-off build; the
session ended before it finished, so it has no record of its own. The lines below are all the
verdicts that it printed: the last came 31 minutes in, and none followed in the 22 minutes after
it, while the timing audits of ``func`` and ``shift`` at SS ran on one thread each; the checks
still running (among them clocks, routing, sdc, constrained, exceptions and goals) have no
verdict here:

.. code-block:: text

   PASS  size, bench, structure, placement, coverage, equiv, crossings, mutants, gatesim,
         power, grid, rtl, macros, parasitics, ir, corners       (design and lock as well)
   FAIL  drc          3 of 4 items passed, 1235 s
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (162.57, 198.48) in ubd, (162.36, 198.48) in ubd, (112.75, 161.49) in ubd and 1 more; stock blocks have none
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
   FAIL  lvs          7 of 8 items passed, 1379 s
           fail pending/*: nothing fails under the pending row ubd:lvs: remove the row
   OPEN  electrical   6 of 13 items passed, 1870 s
           fail slew/func/SS: 75 pins over; worst u_output.g_row[9].g_entry[12].word[3]$_DFF_P_/SE 0.3667 ns (at most 0.32)
           fail slew/func/TT: 63 pins over; ...   fail slew/func/FF: 96 pins over; ... 0.38 ns
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[12], scan_out[12]
   OPEN  slack        31 of 36 items passed, 1881 s
           fail setup/func/SS: -0.10184 ns (at least 0), g_group[0].u_read.read_select[1]$_SDFFE_PP0P_/QN to u_output.g_row[0].g_entry[11].sending$_SDFF_PP0_/D; 491 of 55388 endpoints miss, by 27.52 ns in all
           fail output_setup/func/SS: -0.070211 ns (at least 0), g_bank[4].u_bank.u_queue0.row_length[3]$_DFFE_PP_/QN to cl_lanes[1]; 32 of 573 endpoints miss, by 0.4055 ns in all
           fail hold/shift/SS: -0.007568 ns (at least 0), rst_lg1_n to g_group[1].u_lane_reset_core.u_sync.first_stage$_DFF_P_/D; 2 of 55348 endpoints miss
           fail hold/shift/TT: -0.01588 ns ...   fail hold/shift/FF: -0.021699 ns ...

What it shows, against ``full-3`` on ``final-4``:

- The netlist is sound again: equivalence, crossings, rtl and all 24 gate-level runs pass, which
  ``full-3`` failed on the scan reorder fault; structure passes once the nets are named apart.
- LVS finds no short: the row for it goes from ``signoff/pending``.
- Sign-off reads setup as the flow does (-101.8 ps against -103.3 ps), on 491 endpoints where
  ``full-3`` had 1,218; hold in ``func`` passes at every corner, where ``full-3`` read -93.3 ps at
  FF. Hold fails only in ``shift``, at one reset input into group 1's synchronizer (-21.7 ps at
  FF): the flow times one SDC with the scan enable free and did not repair this input.
- Slew: 75 pins at SS where ``full-3`` had 391, the worst on the output's scan enable fan-out,
  which the repair's estimate read under its margin. Two scan ports are unbuffered, which only
  the ECO stage had mended.
- drc: four markers of M6.W.3 on the designed tree's H-tree, whose non-default rule took double
  width on M6 and M7; the rule bars a width that is an even multiple of the minimum. The tree now
  takes triple width (``flow/clock_tree.tcl``); no block has been routed with it yet.

``handoff-6``: the hand-off views of ``final-6``
------------------------------------------------

``make handoff HANDOFF_VARIANT=base`` built every view of ``final-6`` into ``build/handoff``
(GDS, LEF, both netlists, SPEF at SS and FF, both SDC files, the four timing models, the capture
window and scan chain reports). Its own checks:

.. code-block:: text

   PASS check_lef: ubd.lef agrees with 6_final.odb (1183 pins, size 173.502 by 259.2 um, M1 M2 M3 M4 M5 M6 M7 obstructed)
   PASS check_timing_model: ubd_ss.lib agrees with ubd_ss_shift.figures within 3 ps at 128 figures
   PASS check_timing_model: ubd_ff.lib agrees with ubd_ff_shift.figures within 3 ps at 128 figures
   FAIL check_timing_model: input scan_in[8] rise - - setup: model 1048.7 ps, flat 703.5 ps
   FAIL check_timing_model: input scan_in[8] rise - - setup: model 1075.1 ps, flat 814.7 ps
   FAIL check_timing_model: ubd_ss.lib against ubd_ss_func.figures, tolerance 3 ps
   FAIL check_timing_model: ubd_ff.lib against ubd_ff_func.figures, tolerance 3 ps

The ``func`` models disagree with the flat block at one input, ``scan_in[8]`` (setup 260 to 345
ps apart, rise and fall, at both corners), and agree elsewhere; the cause was not read. The
target fails on it, and the views stay uncommitted, as every build's do.

