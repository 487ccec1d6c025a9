Eleventh pass: the read pace of a waiting row, the set-aside grant in the design, and its cost
=============================================================================================

This record follows ``runs/tenth_pass.rst``. It covers a correction of the latency claim after
cut bursts, the fault of a grant whose beats wait behind older beats and then refill at the bank's
read pace, the set-aside grant of ``runs/tenth_pass.rst`` joined with that mend, the cost of both
in cells and placement, and the change of the floorplan check that lets a listed utilization miss
land. Every run used the thread count named in its row of ``runs/runs.csv``.

Latency after cut bursts
------------------------

The interface (Latency) and the integration notes (Traffic rules) said that the limit holds also
after a slot whose grants were lost. A slot right after one whose bursts the next strobe cut waits
for the cut grants' abort beats on each subcarrier, and the words that it takes in meanwhile pass
through the banks' read ports: a simulation of the RTL at commit 89a8e82, reported with its inputs,
read 21.10 cycles at the ports for such a slot and 19.6 to 23.4 cycles with a pass and a loss
queued on every subcarrier. It was not run again here. Such a slot breaks the rule that a burst
ends within its slot, so both documents now state the limit after discarded grants only and say
that a slot right after cut bursts can miss it (commit 60c7a4f).

The read pace of a waiting row
------------------------------

Fault. Fourteen single-subcarrier grants of 48 words and leaf 20 on subcarriers 12 and 13 (bank
6) with 80 words, every burst ending in word 52 of slots of 53 to 60 words: the singles' beats
complete together every 16 lane words (21.76 cycles) and leave in 14 consecutive cycles, and leaf
20 sent one beat after each such run while it received two. Its slot read 32 cycles at the ports;
with 592-word singles and 1,152 words for leaf 20 its queues filled after 17 data beats and the
grant was lost.

Cause. A queue asked for a bank read only with one prefetch word or none, so after a waiting beat
left in cycle c its first read came in c + 1, and a waiting row usually held a single word of its
next beat (the other word of the pair had closed the previous beat), whose read data was dropped
and read again. The bank gives one 64-bit read a cycle to both its subcarriers, so a grant on both
needed eight reads, and eight cycles, for the beat after a waiting one. The singles' runs leave
7.76 cycles free, and the next run starts 21 or 22 cycles after the last, so the second beat had
to follow the first within six cycles.

Mend. The prefetch register takes a third word, a front register ahead of its two slots. Read
data is kept when the one word left is the one at the head slot, which moves to the front, so a
waiting row holds two or three words of its next beat, and a queue reads with two or three
prefetch words, so that data lands in the cycle in which its lanes free. A grant on one bank's two
subcarriers then needs at most six reads after its beat leaves, the first issued a cycle before.
A four-word prefetch (two bank entries) also waits with three words in its worst case and was not
taken; the order of the read port changes nothing when both subcarriers belong to one grant. The
lane writes' inputs from the arriving word and the read data are unchanged; their prefetch input
gains a 2:1 multiplexer from registers.

Test. The widths run has a map of eleven slots, eight cycles with all four groups on one phase
moved by an eighth of a core period per cycle: fourteen singles with a grant on the two
subcarriers of each bank in turn, the same on bank 6 with 592 and 1,152 words, and twice twelve
singles with leaf 0 on subcarriers 2 and 6 (sharing bank 1 with a single on subcarrier 3) and
leaf 8 on subcarriers 7 and 12. Every slot must meet 19.51 cycles at the ports with every grant
whole and no abort beat.

.. list-table::
   :header-rows: 1

   * - Slots of the new map
     - RTL before (60c7a4f)
     - With the mend
   * - fourteen singles and a grant on one bank's two subcarriers
     - 63 of 64 over the limit, worst 33.63 cycles
     - 17.67 cycles
   * - twelve singles and two grants on two subcarriers each
     - 10 of 16 over the limit, worst 24.11 cycles
     - 16.58 cycles
   * - 1,152 words on bank 6 beside 592-word singles
     - leaf 20 aborts after 17 beats in all 8 slots
     - 17.58 cycles, no abort
   * - the run
     - 91 errors, ``BENCH FAIL``
     - ``BENCH PASS`` in 4.8 s

Left open. A grant on 4 or 8 subcarriers beside many older single grants still falls behind: each
row of such a grant writes one word a cycle (four lane buses a row, two words only when ``k`` is
not a multiple of 4), so each beat after a waiting one needs four or two cycles. Probes in scratch
copies, not in the bench: twelve 48-word singles and one grant of 192 words on four subcarriers
read 35.6 cycles before the mend and 27.6 after; with 512-word shares 139.5 cycles both, without a
loss; eight singles and one grant on eight subcarriers 29.7 and 26.8. The interface's Latency
section now states it. A waiting queue also reads every cycle and drops the data until its lanes
free, which takes read port cycles that its partner could use.

Area of the block
-----------------

The frozen core is 171.342 by 257.04 um, and the test command's floorplan check read 67.6% after
placement on the RTL before this pass (``ci-17``). A synthesis of that RTL with the hierarchy kept
(Yosys, the typical RVT libraries, the flow's delay script; ``area-1``) puts the queues at 7,430
um2 (464 a queue, 337 of it logic), the output at 5,501, the delineators at 4,725, the grant table
at 3,021, the grant engine at 820 and the four capture units at 768, of 22,989 um2. Two synthesis
settings were read on the flat block for the cells that the mends need: the kit's area script in
place of the project's delay script gave 184,920 cells and 26,110 um2 (``synth-area-1``, against
169,403 and 25,541), and clock gates from four flops in place of sixteen 168,715 cells and
25,514 um2 (``synth-area-2``). Neither recovers the set-aside grant's 1,948 um2, so the flow keeps
its settings.

The set-aside grant in the design
---------------------------------

The set-aside grant of ``runs/tenth_pass.rst`` (its cheaper form, from
``runs/patches/set_aside_grant.patch``) and the read pace mend both change the queue's prefetch
register, and were joined in one merge (commit b55e606). The set-aside grant saves the prefetch
words of a grant it sets aside, exchanges or releases in place of a retiring head in a two-word
aside register; with three prefetch words the read pace mend let any queue read ahead and keep a
front word. Merged unchanged, a waiting head with words in its bank half always wanted a read, so
it never parked (the widths run's leaf-wait map: 7 errors), and a front word of a later grant could
be caught in a save and lost. The read ahead and the front word are therefore kept to a head that
writes lane words (a word left, not waiting, not held back by a set-aside grant, not dropped), so
the front word is always the head's and a head that waits, is held back or is dropped keeps two
words at most. A scratch copy with assertions counted 152 saves over the twelve runs (66, 4 and 82
holding none, one and two words) and none of three. A three-word aside register also passes and
costs 188 cells a queue more.

A probe on the merged RTL (a scratch edit of the leaf-wait map) then stopped the whole block:
when a later grant of the set-aside grant's own leaf, queued behind it on the same subcarrier, is
dropped before the set-aside grant is ready, the dropped head cannot retire before its leaf's
earlier grant, and the set-aside grant returned only into an empty FIFO, at the head's retirement
or by exchange with a head that cannot start, which excluded dropped heads. A CRC error on one
subcarrier of such a grant, an ordinary line error, is enough. A dropped head always finishes on
its own (its purge needs only its own words, its burst end and the finish report), so a ready
set-aside grant now also takes the place of a dropped head that has reported its finish, through
the same path as a retiring head (commit 51ed8f6, about ten cells a queue). With it, every wait
points to an older grant except a ready set-aside grant's wait for its row's head, and that head
either retires (an eligible single), is exchanged (a head that cannot start) or finishes and is
replaced (a dropped head), so the set-aside grant never waits for a grant that waits for it.

The widths run's third map carries the case: in its slot 12 leaf 5 has a grant on subcarriers 14
and 15 whose header fails its CRC on subcarrier 15 while leaf 5's share waits aside on subcarrier
14. On b55e606 the block stops (1,426 errors; 2,545 of 3,880 grants finish, and the later maps
complete none); with the release it passes.

.. list-table::
   :header-rows: 1

   * - Figure (bench, seed 1)
     - RTL of 14227eb
     - Current RTL (51ed8f6)
   * - slots after the shared slots of a leaf
     - 130 to 191 cycles late, leaves 13 and 14 lost (``leaf_wait``, 25 errors)
     - 3.89 cycles (4.53 with the third map's slot 13 of the review's finding G1)
   * - slot after a released 128-word share
     - no share is released early: the next slots wait behind it
     - 45.53 and 44.22 cycles (``leaf_wait`` strict: 2 errors, a known miss)
   * - fourteen singles and a grant on one bank's two subcarriers
     - 31.8 to 33.7 cycles, leaf 20 of 1,152 words lost
     - 17.67 cycles
   * - twelve runs, coverage, mutants
     - pass (``function-15``)
     - pass; 99.6% of lines, 99.4% of branches; 27 of 30 and 17 of 20 (``function-17``)

Mutants that survive in the new logic: the set-aside grant's release without its empty-FIFO term
and its exchange without its burst-closed term (both from ``runs/tenth_pass.rst``), and the
``~dropped`` term of the read ahead (only a dropped head with three prefetch words would show it,
and the release in place of a finished dropped head relies on it). A mutant that took the park
index from the current head in every cycle survived on subcarrier 1's queue, since every head
that the bench exchanged was its grant's lowest subcarrier; the third map now ends each cycle with
leaf 6 on subcarrier 0 and shares on subcarriers 2, 3 and 1, and leaf 7 on subcarriers 0 and 1
exchanged for the share on subcarrier 1, which fails that mutant with 30 errors.

Cost and placement
------------------

``ubd_queue`` synthesized alone (the flow's cell list, clock gates and delay script on the typical
RVT libraries): 3,833 cells and 464.4 um2 on the RTL of 14227eb, 4,679 cells with the set-aside
grant, 3,985 with the read pace mend, 5,008 with both and 5,018 with the release (607.1 um2). The
flow's synthesis of the block went from 169,403 cells and 25,541 um2 to 191,464 cells and
28,125 um2 (``synth-30``, b55e606).

``place-16`` placed b55e606 with the placement repair at twelve threads (synthesis and placement
55 minutes):

.. code-block:: text

   after detailed placement: setup WNS -633.8 ps, TNS -1640208 ps
   vt swap round 10: 539 failing paths read, 176 cells swapped, SLVT 45129 (21.3%), WNS -297.6 ps, TNS -25982 ps
   after placement repair: setup WNS -164.5 ps
   utilization 74.4% of a 171.34 x 257.04 um core

Against ``place-15`` on the RTL of 14227eb (-369.8, -86.5 and -36.5 ps, 67.6%), the new paths
are inside the queues: the worst runs from ``g_bank[1].u_bank.u_queue0.head_present`` through
about thirty cells of the due-word logic (the storage state at the edge, which the three-word
prefetch and the hold terms of the set-aside grant widened) into ``row_close_waiting``
(-163.0 ps on the placed estimate), then its ``row_close_stored``, ``dropped`` and ``alone``;
``cl_lanes[3]`` reads -117.1 ps. The set-aside grant alone (``place-probe-a``, commit 4f6bb0a)
read -87.7 ps after the repair, with its worst path in the cut-through cycle into the output's beat
registers. The tree stage of ``place-16`` was stopped once and then run at six threads as a probe
of the seven-stage tree on this placement (``cts-16``): 419.7 ps and 59.7 ps before legalization,
413.6 ps and 61.0 ps at SS with the 18 SRAM clock pins on the placement estimate (the insertion
fails its 350 ps, the skew passes), the output register offset 54.8 ps, and after the stage's
repairs setup -159.0 ps at SS and hold +9.5 ps at FF. Its RTL lacks the deadlock's release, and the
queue's closing logic needs restructuring before a layout is worth routing, so it is not the
block's new layout. Its global route (``grt-16``) answers whether the block routes at this
density: no overflow after the router's extra iterations, with M2 at 64.4%, M3 70.3%, M4 48.5%,
M5 49.5%, M6 30.3% and M7 29.2% of their resources (``grt-15`` at 67.6%: 60, 67, 42, 45, 23 and
25%) and 2,095,148 um of wire. Its repair on the global route's wires read -366.5 ps at SS after the
design repair and the SLVT swap, against -110.4 ps at that step on ``grt-15``, with 7,781 slew
violations on the global route's estimate; it was stopped in its setup repair, and nothing of it
was routed in detail. The queues' timing is the first work before the next layout.

Utilization and the floorplan check
-----------------------------------

The floorplan check failed any placed utilization over 70%, so the test command could not pass
on the set-aside grant (73.0% in ``ci-probe-a``). The requirements let work land with a miss of an
own check that ``signoff/pending`` lists under a key without a colon, and ``placed_utilization``
is listed there. After placement the check now reports a utilization outside its bounds as a
``MISS`` when the pending list names ``placed_utilization``, and as a fault otherwise; the check on
a final database names no pending list and still fails on it. Its test holds the placed database
to a bound of 10%, which must fail unlisted and pass listed (commit 525938f; both seen on
``place-15``'s database). The test command's runs on the merged RTL read 74.4% (``ci-18``, commit
c8c5b0e) and 74.3% (``ci-19``, commit 2e5c03f, with the deadlock's release) and reported it as the
listed miss; both passed, in 53 and 56 minutes beside other runs. On the final RTL, with the
review's finding G1 fixed, it passed in 50 minutes alone (``ci-20``, commit a1fdaff, 74.6%).

A restructure of the queue's late terms, not in the design
-----------------------------------------------------------

On ``place-16``'s worst paths the late terms were: from ``head_present`` and the hold terms
through the writer's take flags, the count of taken words (a high-fanout net), the accept and the
pair write into the bank count's adder and the empty compare, then the storage state at the edge
and the closing function; and from the retirement match through the pop, the reload and the next
head's number into a 64-to-1 lookup of the drop vector. A restructure forms the empty flag for
each of the four cases of bank write and accept from the count's base, looks the drop and
eligibility flags up for the head and for the grant that a reload brings, and evaluates the
reload's due words for the queued and for the set-aside grant, so that the late signals choose
last. A Yosys equivalence check (``equiv_make``, ``equiv_simple``, ``equiv_induct``) proves every
register's next state and every output of the queue equal to the current RTL's, and reports a copy
with one term left out as unproven; the twelve runs' logs are identical but for their run times,
and the function group passes. On ``ubd_queue`` alone it takes 17 to 15 or 16 levels from
``head_present`` into the closing flags and 14 to 7 into the drop flag, and adds 5.8% to 9.4% of
the queue's cells (5,018 to 5,310 or 5,491), about 4,700 to 7,500 on the block; ``alone`` is not
shortened (17 levels), and the gap arithmetic into the due words is then as deep. For one to two
levels at that cost, on a block that already fills 74.4% of its core, it is kept out of the
design as ``runs/patches/queue_timing.patch`` (written by ``git diff``, see its header; it applies
at 2e5c03f), and no placement has measured it.

Review of the two changes
-------------------------

The set-aside grant and the three-word prefetch register with its read ahead are changes beyond
the plan, so one reader of the requirements, the plan and the RTL, who had no part in them, worked
cases through them (the design review, G1 to G3). G1, high: a dropped head that has reported its
finish still has a word to write by its position, since its drop's jump does not shorten the gap,
so its queue kept reading, and when a ready set-aside grant took its place a read issued in that
cycle landed in the set-aside grant's prefetch register. A scratch edit of the leaf-wait map
showed it at the ports (a grant of leaf 5 sent leaf 8's words). While a set-aside grant is ready,
a finished dropped head now issues no read, as a head that has taken its last word did already.
The widths run's third map stores 100 words of leaf 8 on subcarrier 14 behind the grant dropped
there: without the fix the run ends with 633 errors, with it the run passes and the function group
passes again (``function-18``). G2, medium, traced through the RTL but not simulated: a grant set
aside with no bank entry keeps its park's bank head as its region's base, which a release restores
stale if later grants read entries meanwhile, so the full flag compares the tail with the wrong
entry while it is served. G3, low: a head that cannot write and holds one prefetch word reads
every other cycle and, as the wider grant, wins the read port from its partner. Neither G2 nor G3
is fixed yet; the README lists both. The cases that held: every save into the aside register holds
two words at most, the read ahead keeps word order, the exchange of a held-back wide head restores
its stream, a set-aside grant whose leaf's earlier grant is lost returns, and a drop of a set-aside
grant discards its words. A lane group reset while a grant is set aside holds by reasoning only,
since no run sets a grant aside in the reset runs.

What was not run
----------------

No layout of the current RTL went past placement; nothing of it was routed, extracted or signed
off, and every routed and sign-off figure of the README is still that of ``final-8``. The size
check has not run on the current RTL. The probes of grants on 4 or 8 subcarriers and the chain
case of a dropped head of another leaf are not in the bench.
