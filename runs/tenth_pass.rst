Tenth pass: the mended RTL routed and signed off
================================================

This record follows ``runs/ninth_pass.rst``. It carries the layout of the mended RTL (commit
14227eb; ``place-15`` and ``cts-15``) through the global route with its repair, the detailed
route and the final report, and runs ``make signoff SIGNOFF_BUILD=0`` on the final database. The
flow files are those of commit 14227eb; the runs ran at commit 4af9490, whose changes since then
touch only the bench, the documents and the records. Every run used the thread count named in its
row of ``runs/runs.csv``.

Global route and its repair
---------------------------

``grt-15`` ran ``make -f flow/flow.mk route`` at twelve threads on ``cts-15``'s database
(``flow/grt_repair.tcl``). Global routing left no overflow (M2 60%, M3 67%, M4 42%, M5 45%,
M6 23%, M7 25% of their resources). On the global route's wires:

.. list-table::
   :header-rows: 1

   * - Step of the repair
     - Setup at SS
     - Hold at FF
     - Slew and capacitance
   * - before the repair
     - -157.0 ps, TNS -20.6 ns
     - -9.5 ps
     - 141 slew, 1 capacitance
   * - after the design repair (fanout bound 56, slew margin 20%)
     - -262.1 ps, TNS -316.3 ns
     - -9.5 ps
     - 5,938 slew
   * - after the SLVT swap (ten rounds, 25.3% SLVT)
     - -110.4 ps, TNS -34.4 ns
     - -9.5 ps
     - 5,875 slew
   * - after the setup repair (300 iterations, at its bound)
     - -75.8 ps, TNS -7.1 ns
     - -9.5 ps
     - 5,538 slew
   * - after the hold repair (230 buffers) and the second design repair
     - -75.8 ps, TNS -7.1 ns
     - +4.0 ps
     - none

As in ``grt-14``, the nets that the fanout bound splits get fresh routes that the first design
repair reads over the slew limit, and the second design repair takes them back under it; the
setup figure of the first design repair is that of those nets before it. The stage took 56
minutes.

Detailed route and final report
-------------------------------

``final-8`` ran ``make -f flow/flow.mk final`` at twelve threads on ``grt-15``. The detailed router
went from 71,236 violations after its first iteration to 389 after the fourth and 24 after the
fifth, and then cycled between 8 and 1 until its sixteenth: one violation stays, a Metal Spacing
on M3 between net ``_027461_`` and the obstruction of bank 6's SRAM
(``g_bank[6].u_bank.u_ram_wrapper.u_ram``, box 91.440 to 91.458 by 62.384 to 62.400 um). The
detailed route took 60 minutes at a peak of 29.8 GB, and the final report 12 minutes. No ECO has
rerouted that net.

The final report reads the extracted block at each corner (``flow/final_timing.tcl``):

.. code-block:: text

   final slow: setup WNS -86.0 ps TNS -7367 ps, hold WNS 19.4 ps TNS 0 ps
   final fast: setup WNS 94.4 ps TNS 0 ps, hold WNS -0.3 ps TNS -0 ps

The worst setup endpoints at SS are the client output ``cl_data[510]`` (-86.0 ps against its
output budget) and the output's beat registers of row 0 (``u_output.beat[0][4]`` -82.6 ps,
``u_output.beyond[0]`` -81.1 ps, ``u_output.done[0]`` -67.9 ps): 21 endpoints of the core clock
miss. The flow's reset bound into the lane group synchronizers misses at one of them
(``g_group[3].u_lane_reset_fclk.u_sync.first_stage`` -10.2 ps). The one hold miss at FF is the
scan input of ``u_output.g_row[11].g_entry[9].word[1]`` (-0.3 ps). The flow's IR drop at SS reads 0.95% on VDD and 1.09% on VSS
at their worst points. Against ``final-7`` on the RTL before the mends (-112.9 ps,
TNS -30.4 ns, hold +2.2 ps), setup is 27 ps better and its total a quarter.

Later grants of a leaf that wait: a mend built, not landed
----------------------------------------------------------

The seventh fault of ``runs/ninth_pass.rst`` (a later grant of a leaf that waits for the leaf's
earlier grant keeps its place on its subcarriers) has a mend, built and tested on the RTL of
commit 4af9490 but not in the design: its cost takes the block past its frozen core.

Analysis. A row holds one grant at a time and writes at most two words a cycle, and a bank half
drains in order. A waiting share of S words may send only after its leaf's earlier grants have
ended, and then holds its row for at least S/2 cycles. In the fault's first case (slot 0 of 150
words with leaf 4 on subcarriers 0, 1 and 2, the share on subcarrier 2 of 128 words), leaf 9's
slot on subcarrier 2 meets the limit only if its grant passes the share; serving the share first
puts it at 32 cycles (``W`` of 1 on subcarrier 1) or 56 (``W`` of 64) even at two words a cycle.
Where every later slot is 24 words with a grant on the share's subcarrier, the share needs one
stretch of S/2 cycles between grants whose last words come 32.6 cycles apart, so for S over 96
words one slot misses the limit whatever the order; without knowing where the next bursts lie,
a block cannot choose that slot. The best that a design within the architecture can give there is
every grant whole and in its leaf's order, no loss, and one slot late by at most S/2 + 4 cycles.
The fault's second case (a one-word later grant behind three wide earlier ones) can meet the
limit in full.

Mend. A queue sets aside (parks) a single-subcarrier head that waits for its leaf once its burst
has ended and every stored word is its own; later single-subcarrier grants pass it; it returns
when the grant table marks it eligible or dropped, into an empty descriptor FIFO, in place of a
retiring head, or by exchange with a head that cannot start. Grants on several subcarriers are
never set aside and never pass one. A random model of the service order (20,000 cases for each
rule set) found no deadlock with these rules, 715 without the exchange and 271 when grants on
several subcarriers may pass. The change is confined to ``rtl/ubd_queue.sv``: 156 flops a queue.

Test. The fault's traffic, extended (leaf 5 with a grant on every subcarrier and fifteen single
grants passing its shares, later grants of leaf 5 and two-subcarrier grants exchanged with the
shares, a 200-word slot), is a third map of the ``widths`` run. On the RTL of 4af9490 it fails
with 29 errors (leaf 9 sends only an abort beat, leaves 10 to 12 are 92 to 152 cycles late, leaves
13 and 14 meet a full descriptor FIFO, ``LOSS_ERRORS`` reads 5). With the mend the twelve runs
pass, coverage and both mutant bars pass (26 of 30 and 18 of 20), every grant completes, and the
slots after the shared slots read 3.88 cycles at worst; the slot behind the released 128-word
share reads 46.53 cycles, held in ``widths`` to 19.51 cycles plus 68. The same traffic as
``+test=leaf_wait``, with that slot held to 19.51 cycles, fails on it (45.49 and 46.53 cycles, 2
errors) and stands as a miss. Three mutant survivors lie in the new logic.

Cost. The flow's synthesis of the block went from 169,403 cells (25,541 um2) at 4af9490 to
190,104 cells (28,058 um2) with the mend, and global placement read 72.9% of the frozen core
before any repair or tree (the floorplan check allows 70%). The test command's run of the branch
(``ci-16``) was stopped there. A cost pass, measured on ``ubd_queue`` alone in Yosys with the
flow's cell list, clock gates and delay script on the ASAP7 typical libraries, took the queue from
4,996 cells with the mend to 4,679 (3,833 without it): the grant table forms one vector of ready
grants that each queue reads at the set-aside grant's registered number, and the saved stream and
the occupancy count are replaced by the set-aside region's registers and a full flag formed from
existing registers. Scaled by the ratio of the flow's figure to this measurement (0.90), the
block would come to about 184,500 cells, still about 15,100 over the RTL without the mend. The
two-word aside register, the set-aside descriptor and the ready selection could not be removed
without giving up function. The cheaper form passes the same runs, coverage and mutant bars and
gives the same figures. The mend therefore stays out of the design; its cheaper form's change
against commit 4af9490 is kept in ``runs/patches/set_aside_grant.patch`` (written by ``git
diff``, see its header; it applies at 4af9490), and the fault stays open. In the cheaper form the
full flag feeds ``queue_full`` through about four levels of logic, on the delineator's side of the
cut-through cycle, which no layout has timed.

A probe with the bench's random numbers reseeded (a scratch copy, not committed) found the
``errors`` run failing at seeds 12 and 14, alike on the RTL of 4af9490 and with the mend: grant 478
(leaf 13, subcarrier 13) gets a wrong word in its first beat; seeds 16 and 17 fail alike. The
cause is the bench: that grant is meant to overrun its slot, its burst offset comes out negative
(-4 bits at seed 12), and the bench writes only words inside the burst's own slot, so the first
sync copy is cut off before the strobe. This breaks *Interface of the upstream burst demapper*,
Burst format (two whole sync copies, then the header), and the block's sync error on it is
allowed (Header checks); the next grant of leaf 13 then passes its header and the bench matches
its beats to the lost grant. A scratch copy of the bench that writes the bits before the strobe
passes at every seed tried. The stimulus is not yet mended; at the runs' seed the offset lands
where the second copy is found.

Sign-off of final-8
-------------------

``full-6`` is ``make signoff SIGNOFF_BUILD=0 SIGNOFF_CORES=10`` on ``final-8`` at commit b428d9b,
with the own checks (``checks-8``) and the hand-off views (``handoff-8``) beside it. Its checks, in
the order they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 62 s
   OPEN  size         1 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 1019 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  placement    4 of 4 items passed, 1328 s
   PASS  rtl          7 of 7 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  crossings    7 of 7 items passed, 1540 s
   OPEN  electrical   11 of 13 items passed, 1660 s
   PASS  parasitics   3 of 3 items passed, 1668 s
   OPEN  slack        34 of 36 items passed, 1676 s
   PASS  corners      11 of 11 items passed, 1677 s
   PASS  power        8 of 8 items passed, 1696 s
   PASS  lvs          7 of 7 items passed, 5930 s
   PASS  macros       11 of 11 items passed, 5934 s
   PASS  ir           2 of 2 items passed, 6044 s
   PASS  exceptions   3 of 3 items passed, 6490 s
   OPEN  clocks       20 of 22 items passed, 6491 s
   PASS  constrained  19 of 19 items passed, 6491 s
   PASS  sdc          25 of 25 items passed, 6492 s
   OPEN  routing      4 of 5 items passed, 7821 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubd (not signed off): 23 passed; open: size, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failures, each on its row of ``signoff/pending``:

- slack: setup at SS in ``func`` -81.6 ps over 273 of 57,058 endpoints (5.80 ns in all), worst
  from ``g_bank[1].u_bank.u_queue1.row_close_stored`` to ``u_output.beat[0][4]``; output setup
  -84.9 ps on 102 of 573 outputs, worst from ``u_output.g_row[4].g_entry[15].sending`` to
  ``cl_data[510]``. Hold passes in both modes at every corner; the flow's -0.3 ps at FF on one
  scan input does not appear in sign-off.
- electrical: 8 pins over the 0.32 ns slew limit at SS in both modes, all on one net into the
  clock gate enables of ``u_output.g_row[3].g_entry[11]`` (worst 0.338 ns).
- clocks: port skew, 211 of 8,856 port registers more than 47.05 ps from the mean core clock
  arrival at SS (worst 58.4 ps, ``u_output.g_row[11].g_entry[9].word[1]``) and 7 at TT; clock pin
  slew passes at TT with the designed tree.
- size: 154,500 logic cells against 150,000.
- routing: the one Metal_Spacing on M3 between net ``_027461_`` and bank 6's SRAM that the detailed
  router left (4 of 5 items pass).

The run took 2 hours 10 minutes at ten threads; the routing check's tiles took its last 22
minutes, and the power, macro, drop and constraint audits most of the hour before. Hold passes in
sign-off by 0.07 ps at the worst endpoint (the run's ``hold_slack_ns`` figure). The run wrote 18
figures to ``runs/signoff.csv`` (``--record``), among them 137.82 mW of power and 1,521,300 um of
wire.

Against ``full-5`` on ``final-7`` (the RTL before the mends), setup is 29.7 ps better, output setup
10.3 ps worse, and the slew misses fell from 31 pins to 8.

The own checks beside it (``build/signoff-checks.log``):

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 465.9 ps (limit 350, 17.6 ps of it before the clock mux), skew 108.4 ps (limit 80) over 25324 flops and 18 macro clock pins
     macro clock pins: 362.8 to 409.6 ps
   FAIL clock_tree_report core_clk typical: insertion 382.6 ps (limit 350, 11.3 ps of it before the clock mux), skew 91.3 ps (limit 80) over 25324 flops and 18 macro clock pins
   FAIL clock_tree_report core_clk fast: insertion 339.5 ps (limit 350, 7.9 ps of it before the clock mux), skew 82.7 ps (limit 80) over 25324 flops and 18 macro clock pins
   FAIL clock_tree_report output offset slow: the 8759 output registers' clock is 90.9 ps late of the 24 synchronizer flops' at worst (limit 80), 30.6 ps on their means
   PASS clock_tree_report output offset typical: the 8759 output registers' clock is 76.3 ps late of the 24 synchronizer flops' at worst (limit 80), 23.8 ps on their means
   PASS clock_tree_report output offset fast: the 8759 output registers' clock is 69.4 ps late of the 24 synchronizer flops' at worst (limit 80), 20.5 ps on their means
   PASS capture_window: every lane group within 60 ps at slow and fast
   PASS vt_share: SLVT 25.2% of cells, limit 28%
   FAIL placed utilization 70.6% is outside 50% to 70%
   SCAN PASS: 16 of 16 chains shift, 2623 cycles, 263 s

The capture windows read 6.1 to 9.7 ps at SS and 3.8 to 5.4 ps at FF. The core tree's skew grew
from 76.5 ps on the tree stage's placement estimate to 108.4 ps extracted, and its insertion from
436.0 ps to 465.9 ps; the latest sinks are queue flops of bank 5. The hand-off views
(``build/signoff-handoff.log``):

.. code-block:: text

   PASS check_lef: ubd.lef agrees with 6_final.odb (1183 pins, size 173.502 by 259.2 um, M1 M2 M3 M4 M5 M6 M7 obstructed)
   PASS check_timing_model: ubd_ss.lib agrees with ubd_ss_func.figures within 3 ps at 4672 figures
   PASS check_timing_model: ubd_ss.lib agrees with ubd_ss_shift.figures within 3 ps at 128 figures
   PASS check_timing_model: ubd_ff.lib agrees with ubd_ff_func.figures within 3 ps at 4672 figures
   PASS check_timing_model: ubd_ff.lib agrees with ubd_ff_shift.figures within 3 ps at 128 figures

``make handoff-check-test`` on these views (``handoff-check-test-8``) fails both checks on their
bad inputs as it must:

.. code-block:: text

   FAIL check_lef: pin cl_data[0] has M4 173302 258336 173502 258360, the database has M4 173302 258192 173502 258216
   FAIL check_lef: no obstruction on M3
   FAIL check_timing_model: output scan_out[9] fall core_clk ^ max: model 385.3 ps, flat 562.2 ps
   handoff-check-test: every broken input failed as expected

Core clock tree in seven stages
-------------------------------

The tree script now builds seven stages in place of eight: each cluster of at most 16 flops is
clocked directly by its gate or a matching buffer, sized by its load, and region buffers drive at
most five taps. On ``place-15``'s placed database it reads 416.0 ps and 67.8 ps at SS on the
placement estimate (probe ``tree2``; 443.0 ps and 76.2 ps for the eight-stage form in the same
probe), 345.1 ps at TT and 311.6 ps at FF, and no clock pin is over 60 ps; its probes are recorded
in *Designed core clock tree*, Probes toward 350 ps. ``final-8`` was built with the eight-stage
form. The seven-stage tree has not run through the tree stage's repairs, the scan reorder,
routing or extraction; its 1,623 gate copies lengthen the enable nets, and the worst clock gating
check before repair read -127.4 ps against -111.2 ps.

Test command
------------

``ci-17`` ran ``.ci/run`` with an empty HOME on a clean work tree of commit b428d9b beside the
sign-off run: it passed in 41 minutes.
