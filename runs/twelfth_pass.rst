Twelfth pass: the review's findings G2 and G3, the queue's late terms, and the new layout
========================================================================================

This record follows ``runs/eleventh_pass.rst``. It covers the mends of the review's findings G2
and G3 with their tests, the restructure of the queue's late terms that now stands in the design,
and the one layout of the current RTL with its sign-off. Every run used the thread count named in
its row of ``runs/runs.csv``.

A grant set aside without bank entries (G2)
-------------------------------------------

Cause. A single-subcarrier grant of one or two words can be set aside with all its words in the
prefetch register, so its region holds no bank entry (``protect`` is 0). Its park saved the bank
head as the region's base, and its release (``stream_in``) restored that head unconditionally.
The grants that passed it had meanwhile written and read entries of the same bank half, so while
the released grant was served, ``bank_full`` compared the tail with a stale entry. A trace of
subcarrier 4's queue showed the half reading full whenever the tail had come round to the stale
entry, which needs no full half (13 to 18 entries were in use): the blocked pair filled the
staging buffer and the next word was lost.

Mend. At the release, the bank head is taken from the region's base only when the region holds
entries (``stream_out || (stream_in && protect)``); otherwise it stays where the passing grants
left it (commit 1cd8667). No register is added.

Test. The widths run's seventh map (sixteen cycles of four slots) sets a two-word share of leaf 1
aside on subcarrier 4 behind shares of 128, 128 and 40 words on subcarriers 1 to 3, lets a later
grant of leaf 2 of 96 or 98 words pass it, and releases the share while leaf 3's 56 words are
written behind it, after 124 to 132 words have passed through the bank half. With the park's bank
head restored, 8 of the 16 cycles lose words: 18 errors, 8 abort beats and ``LOSS_ERRORS`` 8. With
the mend the run passes, and leaf 3's slot reads 6.58 cycles at worst against its limit of 19.51
cycles plus half the two shares ahead of it. The fault shows only when exactly 64 entries (or 63
with a full staging buffer) have passed at the release, which the sweep of leaf 2's length and
leaf 3's start meets in half the cycles; a later change of the read pace or the release timing
must be checked against the old line again. The overwrite form, a really full half while the
share is served, is not driven: within the traffic rules it needs a second set-aside grant's
words as well.

A head that writes no lane word and holds one prefetch word (G3)
----------------------------------------------------------------

Cause. A read is kept when the prefetch register empties or when the head writes lane words. A
head that could not write (it waited for its leaf, was held back, or had taken its last word) and
held one prefetch word still asked for a read whenever none was in flight, and dropped the data.
Its queue thus always had a read in flight or wanted, so the head was never set aside while its
words lay in the bank, and as the grant with more words stored (or the wider one) it took the
bank's read port from the other subcarrier.

Mend. ``read_wanted`` asks, with one prefetch word, only for a head that writes lane words
(commit 1cd8667). A form in which the set-aside and the exchange test the read of a head that
writes nothing, proved equal, was not taken, since it gained no logic level on the queue alone.

Test. The widths run's sixth map (two cycles of five slots) leaves a later grant of leaf 5 on
subcarrier 2 waiting with one prefetch word and 100 words in the bank, beside its leaf's 100-word
share on subcarrier 3, the other subcarrier of bank 1. Without the term the waiting head is never
set aside, the slot that must pass it reads 196.47 cycles (limit 19.51), and it takes the read port
in 49 cycles in which subcarrier 3 asked, so the next slot on subcarrier 3 reads 91.10 cycles
(limit 73.51): 2 errors. With the term they read 4.48 and 42.11 cycles. Only the second of the two
cycles forms the shared bank entry that leaves one prefetch word; the win of the port as the wider
grant, and a held-back wide head with one prefetch word, are not driven.

The two maps were first written as a sixth map each. With the share map ahead, the waiting-grant
map's swap had to be requested in the last cycle of a four-slot map, which the bench's swap rule
(at least four slots ahead) cannot meet, so the waiting-grant map became the sixth and the share
map the seventh. Both fail without their mends and pass with them in the merged bench (scratch
copies of the queue, commit a61e915).

The queue's late terms in the design
------------------------------------

``runs/patches/queue_timing.patch`` (against 2e5c03f; ``runs/eleventh_pass.rst``) is now in the
design with the two mends (commit 953342c). Yosys's equivalence check (``equiv_make``,
``equiv_simple``, ``equiv_induct``) proves the queue with it equal to the queue with the mends
alone, and reports a copy with one storage term changed as unproven. On the queue alone
(synthesis with the flow's cell set and the speed script, levels without buffers and inverters):

.. list-table::
   :header-rows: 1

   * - Queue
     - Cells
     - Closing flags
     - Drop flag
     - Eligibility flag
     - ``alone``
   * - commit 4af5661
     - 5,084
     - 17
     - 16
     - 17
     - 17
   * - with the mends and the restructure
     - 5,390
     - 18
     - 14
     - 13
     - 18
   * - with the restructure and the G2 mend alone
     - 5,273
     - 17
     - 13
     - 14
     - 17

The G3 term costs a level on the closing flags and ``alone``, through the park and the exchange.
Forming the storage state for each count of taken words and selecting last by the take flags (a
further rewrite, also proved equal) left the closing flags at 18 levels, since the option terms
themselves hang on ``head_present`` through the park, the accept and the refill; it was not
taken. The queue of 14227eb reads 16 levels into the closing flags with 3,926 cells. Synthesis of
the block reads 197,237 cells and 28,710 um2 (191,464 and 28,125 on b55e606).

The layout of the current RTL
-----------------------------

The layout runs the flow of the repository at twelve threads from synthesis (commit 953342c for
synthesis to the tree stage, commit 80547fc from the global route on).

Synthesis and placement. ``synth-31`` reads 197,237 cells and 28,710 um2 (``synth-30``, on
b55e606: 191,464 and 28,125). ``place-17`` reads -253.9 ps after detailed placement and the SLVT
swap and -73.4 ps (TNS -9.8 ns) after the placement repair, against ``place-16``'s -164.5 ps
(TNS -16.9 ns). Its worst paths are the cut-through cycle, from the read sides' select registers
through the delineators and the queues into the output's beat registers, and the queues' closing
flags no longer lead. Utilization reads 75.9% of the frozen core (74.4% on ``place-16``), outside
the floorplan check's bound, which reports it as the listed miss.

Tree stage. ``cts-17`` reads -145.5 ps at SS before its repairs. The reorder of the scan chains by
leaf driver (``flow/scan_reorder.tcl``) then took it to -223.7 ps (TNS -52.8 to -98.7 ns), as on
``cts-16`` (TNS -33.4 to -187.0 ns), and the SLVT swap found the share (23.0%) over its bound for
the stage (22%). After the setup and hold repairs it reads -99.4 ps (TNS -25.6 ns) at SS, and hold
+24.8 ps at SS and +7.1 ps at FF. The cost of the reorder was not analysed further. The core tree
reads 416.5 ps and 71.6 ps at SS with the 18 SRAM clock pins on the placement estimate (insertion
over its 350 ps, skew within 80 ps), the output offset 55.9 ps, and the capture windows 10.9 to
19.4 ps at SS.

Global route. With the layer adjustments of the earlier layouts (M2 0.45, M3 0.3, M4 to M7 0.2),
``grt-17`` needed the extra iterations to clear its overflow and read -719.5 ps at SS and
-411.7 ps at FF before its repair. The worst path's nets ran across the column of banks and maps
with pins 36 to 83 um apart and 63 to 70 fF of wire, at 197 to 242 ps of wire delay each:

.. code-block:: text

     2   66.3   29.0   35.2  461.5 v place83170/Y (BUFx6f_ASAP7_75t_SL)
               722.3  241.7  703.2 v place83169/A (BUFx2_ASAP7_75t_L)
     4   70.2  395.1  102.8 1568.3 ^ _327795_/Y (AND5x2_ASAP7_75t_SL)
               753.3  233.1 1801.4 ^ _328038_/B (AND3x1_ASAP7_75t_SL)

The congestion reports of the iterations put the overflow on horizontal edges between x = 80 and
100 um, the macro column. The macros block M1 to M4, so M6 is the only horizontal layer over them,
and its 20% cut left too few tracks there. The repair at global route then read -795.7 ps after
its design repair and -354.4 ps (TNS -71.3 ns) at its end, and the stage was stopped before
detailed routing. Two probes on the same tree database, with the first probe's pin access, read
-92.1 ps (TNS -17.5 ns) before any repair with M6 at 0 and M7 at 0.05, and -88.6 ps with M2 at
0.35 and M4 at 0.1 as well, both without overflow; the first, which leaves the crowded lower
layers as they were, went into ``flow/global_route.tcl`` (commit 80547fc), and the global route
stage ran again from the tree database.

A probe of ``grt-16`` (b55e606) with the old setting showed where the repair at global route loses
time (``grt-probe-1``): its design repair with the fanout bound of 56 took setup from -409.2 to
-325.1 ps before legalization but the slew violations from 523 to 8,432, 6,660 of them on scan
enable pins of the split nets, and the incremental route after it took setup to -368.3 ps. The
last design repair of the stage clears those slews (59 left on ``grt-17``). No change was made
for it.

With M6 at full capacity, ``grt-18`` routed without overflow in 242 seconds (twelve threads) and
read -92.1 ps before its repair, as the probe did. Its design repair, with the fanout bound of 56
loads that the stage had set since ``full-4``, then took setup to -430.9 ps (TNS -17.5 to
-406.5 ns) and the slew violations from 131 to 8,553, and the SLVT swap brought it back to only
-189.4 ps. The same step had cost ``grt-15`` -157.0 to -262.1 ps, which its later steps had
recovered. The stage was stopped, the bound was removed from ``flow/grt_repair.tcl`` (commit
dd123c9), so that its design repair works on slew and capacitance alone with the 20% margin, and
the stage ran again from the tree database. The three nets of fanout 57 to 107 whose far pins
went over the slew limit in ``full-4`` are thus left to that margin; sign-off's electrical check
will show whether it holds. ``doc/img/placed.png`` is the placed block of ``place-17``.

A change of branch in the work tree rewrote the RTL files with unchanged content, and the next
call of the flow started again from synthesis. Synthesis gave the same netlist statistics (197,237
cells, 28,710.2895 um2), and that call was stopped in its global placement; the placed and tree
databases of ``place-17`` and ``cts-17`` were dated after the new floorplan databases, so that the
global route stage ran again on ``cts-17``'s tree database. The flow repeats exactly at a fixed
thread count, so the floorplan and the placement would have been the same; this was not checked
against the stopped placement.

Without the bound, the stage (``grt-19``) read:

.. list-table::
   :header-rows: 1

   * - Step of the repair at global route
     - Setup at SS
     - TNS
     - Slew violations
   * - before the repair
     - -92.1 ps
     - -17.5 ns
     - 131
   * - after the design repair (144 buffers)
     - -91.9 ps
     - -17.2 ns
     - 0
   * - after the SLVT swap (25.3% of the cells)
     - -50.1 ps
     - -5.2 ns
     - 0
   * - after the setup repair (240 buffers)
     - -42.1 ps
     - -5.2 ns
     - 0
   * - after the hold repair (156 buffers) and the last design repair
     - -42.1 ps
     - -5.4 ns
     - 0

Hold reads +30.0 ps at SS and +10.0 ps at FF on the global route's wires. ``grt-15``, the stage of
``final-8``, ended at -75.8 ps with the old settings, on the RTL before the set-aside grant.

Detailed route and final database
---------------------------------

``final-9`` routed ``grt-19`` in detail without violation after eight iterations (92,215,
20,755, 18,352, 1,080, 192, 13, 9, 9, 0; 61 minutes, 33.4 GB at twelve threads; ``final-8``
needed sixteen and left one). Its final report, on the extraction, reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-9`` (current RTL)
     - ``final-8`` (RTL of 14227eb)
   * - setup at SS
     - -74.0 ps (TNS -14.3 ns)
     - -86.0 ps (TNS -7.4 ns)
   * - hold at FF
     - +1.8 ps
     - -0.3 ps
   * - IR drop at SS, VDD and VSS
     - 7.01 and 7.48 mV
     - 5.97 and 6.86 mV
   * - detailed route violations
     - 0
     - 1

The worst endpoints of the core clock's group are client data outputs (``cl_data[10]`` -74.0 ps).
Sign-off has not run on ``final-9``; it is the next step, with the own checks and the hand-off
views beside it (``make signoff SIGNOFF_BUILD=0``).

What was not run
----------------

Sign-off has not run on this layout, so no figure above is a sign-off figure; the sign-off
figures of the README are still those of ``full-6`` on ``final-8``. The probes of grants on 4 or 8
subcarriers and of later grants on several subcarriers behind a waiting grant are not in the
bench. The overwrite form of finding G2 and the port win of finding G3 as the wider grant are not
driven. The cost of the scan reorder at the tree stage was measured, not analysed.
