Sixteenth pass: slot order, the set-aside grant's return and the slot after a discard
=====================================================================================

This record follows ``runs/fifteenth_pass.rst``. Simulation at the block's ports showed three
cases in which a slot that keeps every rule of the grant cycle missed the latency limit, with no
data wrong or lost. The RTL changed at commit 1f0b072 (with a declaration moved at 7f65d2c), each
case got a map of its own in the bench, and the block was laid out again.

Final beats passed by a younger slot's urgent grant
---------------------------------------------------

The output sent a grant first when one of its rows held a beat's share of stored words (the urgent
order of ``runs/thirteenth_pass.rst``), whatever its age. Sixteen one-word single grants ending slot
A, beside a grant of the next slot on subcarriers 0 to 7 whose rows fill behind them, lost their
place: once two words a subcarrier waited behind that grant's rows, its beats went between the
final beats of slot A.

The grant table now keeps each grant's slot number modulo 4, from the walk, and the output orders
the grants by slot, counted from the oldest grant's slot, before the urgent class and the age. The
abort beat takes its slot's place. The cases for which the urgent order was made are grants of one
slot, and the widths run's ninth map reads 17.65 cycles (17.62 with a one-word skew), 15.68 and
11.65 for its three kinds of slot, as before.

Latency run, third map (``tb/README.rst``, *Final beats beside a wider grant*), sixteen phase
steps:

.. list-table::
   :header-rows: 1

   * - RTL
     - Slot A
     - Spread of slot A's final beats
     - Slot B
   * - commit 13a5e04
     - 21.32 to 23.76 cycles, every step over 19.51
     - 18 to 20 cycles
     - 9.72 to 11.66 cycles
   * - commit 1f0b072
     - 18.32 to 19.26 cycles
     - 15 cycles in every step
     - 9.72 to 11.66 cycles

A set-aside grant held by the grant that passed it
--------------------------------------------------

A set-aside grant that became ready returned at once only into an empty FIFO; otherwise it took the
place of a head that retired or was exchanged for a head that could not start. A single grant that
had passed it and could send kept the queue until its own retirement, at the end of a burst of the
next slot. After its leaf's earlier grant was discarded, leaf 7's grant of slot B so waited for
leaf 30's grant of slot C.

A single-subcarrier head now stops at its next beat boundary once the set-aside grant is ready, and
is exchanged for it when its row has sent every word. Its writer position and gap go aside with
its descriptor, and the output starts the row's beat count from them when it returns, so it goes
on where it stopped. A head exchanged with its burst still open counts its later words and takes
its bound aside, and the set-aside grant at the head is not taken as open meanwhile. The aside
register keeps a third prefetch word, since a head that stops at a beat boundary can hold three.

Errors run, ninth map (``tb/README.rst``, *A set-aside grant after a discard*), its first four
cycles:

.. list-table::
   :header-rows: 1

   * - RTL
     - Slot B
     - Leaf 7's beat against leaf 30's final beat
   * - commit 13a5e04
     - 31.55 to 32.00 cycles, every cycle over 19.51
     - 10 cycles after it
   * - commit 1f0b072 without this change (the other two changes only, scratch copy)
     - 31.55 to 32.00 cycles
     - 10 cycles after it
   * - commit 1f0b072
     - 9.78 to 10.55 cycles
     - 11 to 12 cycles before it

The map's single grants of slot B outside group 1 end in words 23 to 26. With other placements, in
a scratch copy of the bench, the fault showed in 4 of 12 cycles (random header words 20 to 23), 14
of 16 (bursts ending in words 22 to 29) and 0 of 16 (words 24 to 26, where the discard retires
before their final beats start), so the map's check rests on the discard's retirement coming no
earlier than one cycle before leaf 30's push.

The change moves time between slots in traffic that breaks the rule of one grant a leaf in a slot.
In the widths run's third map, leaf 4's 128-word share takes row 2 back from leaf 9's grant at its
beat boundary, so leaf 9's slot (the first after the shared slot) reads 58.03 cycles, and leaf 10's
slot 29.22 (42.53 and 44.53 before). The interface sets no limit on either slot; the run holds
both to 19.51 cycles plus the share's 68 cycles on the row, and ``make known-misses`` holds both to
19.51 (3 errors: 42.53 in the first cycle, 58.03 and 29.22 in the second).

The slot after a discard that a late group's strobe decides
-----------------------------------------------------------

A grant on all sixteen subcarriers discarded at the late group's strobe kept the head of each
queue until the grant table retired it, which waited for all fifteen finish reports, taken one a
cycle by round robin. Of the 21 cycles from the drop flag to the pop, about 15 were that wait. The
next slot's words were stored meanwhile, and at the bank's read port the wider grant then read
first, so that an older single grant beside it got its 25 words only after the wider grant had
taken most of its own.

The grant table now takes every finish report of the grant that the round robin picks in the same
cycle. A bank's read port serves first the row that comes first in the output's order, which the
output registers for the two rows of each bank; two rows of one grant keep the backlog and
alternation rules.

Ordering run, second map (``tb/README.rst``, *Words stored behind a discarded grant*), eight
cycles:

.. list-table::
   :header-rows: 1

   * - RTL
     - Slot B
   * - commit 13a5e04
     - 18.49 to 23.18 cycles, five of eight over 19.51
   * - commit 13a5e04 without the wider-first term (scratch copy)
     - 14.49 to 20.18 cycles, one over
   * - commit 13a5e04 with the finish reports of a grant taken together (scratch copy)
     - 7.49 to 11.18 cycles
   * - commit 1f0b072
     - 5.49 to 9.18 cycles

The errors run's fourth map, whose slots follow discarded grants with words queued, reads 3.63
cycles at worst (``discard_backlog_latency_cycles``, 5.87 before).

Surviving mutants of the new logic
----------------------------------

The sign-off command's mutation check on commit 7f65d2c (``ci-25``) passed its bars with 28 of 30
and 16 of 20, and two survivors lay in the new logic:

- 93, the register that marks a head exchanged with its burst open never set (``reset`` inverted in
  ``reset || push``). While the set-aside grant was served, the passing grant's later words then
  counted as the served grant's, and a bound write went to the served grant.
- 91, the abort beat's age order within its slot inverted (``abort_age <= age[a]``).

The check mutates one instance or one bit of the elaborated design: 93 sits in the queue of
subcarrier 0 only, and 91 in the comparison of row 4 only. Each got a test that reaches it there:

- The errors run's ninth map now runs twenty cycles and moves leaf 7's set-aside grant and leaf
  30's passing grant to another subcarrier in each cycle, over the twelve outside group 1. In
  fifteen cycles leaf 30's grant has ``W`` of 48 and is cut at the next strobe, its loss reaching
  the queue while it waits aside, in the cycle of its return, or one or two cycles after it.
- ``short_slots`` ends with two cycles of four pairs of slots on a third map. In each pair a
  different group runs 20 words late, its four subcarriers carry older one-word grants, and the
  twelve others carry single grants that overrun slot A and are cut while the older grants' beats
  are complete. The scoreboard fails an abort beat that leaves after the beat of an older single
  grant of its slot, which cannot be urgent, was surely complete (``tb/README.rst``, *Abort beats
  among older beats*).

The sign-off command's mutation check in scratch clones (``--only lock,design,bench,mutants``)
caught 93 in the errors run (33 errors, the first on leaf 11's grant on subcarrier 0 in the cycle
after that subcarrier's loss) and 91 in ``short_slots``, where with the one inverted row neither
row 4's beat nor the abort beat leaves and the output stops in the third pair (105 errors). With the fault in every queue or every row (scratch copies of the RTL), the
errors run fails for each subcarrier outside group 1 (10 to 223 errors) and ``short_slots`` with
the abort-order message itself (56 errors). Group 1's queues stay uncovered for 93.

Bench on commit d342025
-----------------------

All twelve runs pass (Verilator with the sign-off options, ``+verilator+seed+1 +period_ns=0.941``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 13a5e04
     - Commit 7f65d2c
   * - ``one_word_sweep_latency_cycles``
     - 19.32
     - 19.32
   * - ``final_beats_latency_cycles``
     - (no such map)
     - 19.26
   * - ``set_aside_discard_latency_cycles``
     - (no such map)
     - 12.57 (11.95 in the cycles without a loss)
   * - ``discard_wait_latency_cycles``
     - (no such map)
     - 9.18
   * - ``discard_backlog_latency_cycles``
     - 5.87
     - 3.63
   * - ``leaf_wait_release_latency_cycles``
     - 44.53
     - 58.03
   * - ``latency_cycles`` (latency run, short slots, workload)
     - 18.27, 18.24, 12.68
     - 18.27, 18.24, 12.68

Test command
------------

``.ci/run`` passed on a clean clone of commit d342025 with an empty HOME in 81.7 minutes, beside
the layout flow at twelve threads (``ci-27``; ``make ci FLOW_CORES=6 SIGNOFF_CORES=8``): the model
test, the four-state check and its self-test, the function items (design, the twelve runs in 47 s,
coverage 99.66% of lines and 99.25% of branches, mutants 28 of 30 and 19 of 20 with survivors 11,
14 and 94), synthesis (208,851 cells, 10.0 minutes at one core) and placement, the floorplan check
(79.3%, reported as the miss listed under ``placed_utilization``) and its test, the early sign-off
run, and the scan shift through 16 chains (2,936 cycles) with its self-test. Two earlier attempts
were stopped: ``ci-24`` at the four-state check, where Icarus Verilog could not bind the queue's
gap after a bound write, used before its declaration (moved at 7f65d2c), and ``ci-25`` and
``ci-26`` by hand once the bench changed, after their function items (survivors 91 and 93 in
both).

Layout
------

The flow of commit d342025 ran from a clean build folder at twelve threads (``make -f
flow/flow.mk final PLACE_REPAIR_ITERATIONS=600 FLOW_CORES=12``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic of 5e9d753
     - Logic of 1f0b072
   * - synthesis
     - 197,851 cells, 28,738 um2 (``synth-32``)
     - 208,851 cells, 30,035 um2 (``synth-33``)
   * - placement, utilization of the frozen core
     - 76.0% (``place-18``)
     - 79.4% (``place-19``)
   * - placement, setup at SS after the SLVT swap
     - -174.4 ps
     - -124.6 ps
   * - placement, setup at SS after its repair
     - -83.7 ps, TNS -13.4 ns
     - -59.1 ps, TNS -4.3 ns (the output's beat registers first)

The tree stage (``cts-19``) built the seven-stage tree and reordered all 16 scan chains; before
its repairs it read setup -223.2 ps at SS (TNS -52.8 ns) and hold -41.4 ps at SS and -44.1 ps at
FF (``cts-18``: -212.4 ps after the tree), and -90.0 ps (TNS -19.1 ns) after its setup repair
(``cts-18``: -84.2 ps after both repairs). Its hold repair had not ended when this record was
written.

The about 11,000 cells come from the output's look-up of each row's slot number (a 64-way choice
for each of sixteen rows), the set-aside return's saved writer position and gap and third aside
word in each queue, and the finish reports taken together. The current RTL has no routed
database, no flow final report and no sign-off run; ``final-10`` and ``full-7`` stay the layout and sign-off of record for the RTL of
5e9d753.

A first attempt (``flow-void-1``) ran in a build folder that a flow of the RTL before 1f0b072 also
wrote to: its ORFS make had not stopped with its parent. The two placements interleaved, the later
global placement rewrote the scan chain file under the earlier one's detailed placement, and the
tree stage stopped at the scan reorder (``FLW-0188``, scan_in[1] reaches no scan input). None of
its figures is used.

Not checked
-----------

- The slot number is kept modulo 4, so grants four slots apart share a place in the order. No run
  holds grants that far apart at one time.
- A head exchanged with its burst open runs in the errors run's ninth map only, where no bound
  write comes while it waits aside; the bound path rests on reasoning.
- The read port's order comes from the output's registered order, so a row whose grant changes
  reads by the order of the previous cycle for one cycle.
