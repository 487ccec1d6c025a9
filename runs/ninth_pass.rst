Ninth pass: faults at the ports, and the RTL after their mends
==============================================================

This record follows ``runs/eighth_pass.rst``. Simulation of the RTL of commit d004bf8, driven and
checked at the block's ports from *Interface of the upstream burst demapper* and the integration
notes, showed seven faults of the design, and a reading of the constraints and the own checks
against the requirements showed two eased checks. This pass mends six of the faults at their
causes, each with a test in the bench that fails on the RTL of d004bf8 and passes on the mended
RTL, restores both checks, and starts the layout of the mended RTL. The seventh fault is not
mended; its test stays in the bench as a known miss. Every run used the thread count named in its
row of ``runs/runs.csv``.

The bench allows twelve runs, so each new test is a phase of an existing run (later cycles on a
further grant map, or steps before the traffic), as the testbench notes describe.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Mend
     - Test (host run): before the mend, after it
   * - The first ``gc_sync`` within about 0.7 core cycle after a strobe aligned every group one
       slot early for good: no grant delivered, ``LEAF_ERRORS`` 64 in four slots, and
       ``MAP_ERRORS`` 4 at every later ``gc_sync``
     - the grant engine armed the groups at the edge after ``gc_sync``'s port register, while a
       strobe takes two to three core cycles from the pins to the engine
     - ``gc_sync`` takes effect three cycles after its port register (three flops), inside its
       lead of 48 cycles
     - ``reset_core``, thirty episodes of a stopped walk with the first ``gc_sync`` from -0.625
       to +3.0 core cycles against a strobe: 19 of 30 episodes delivered every grant (33
       errors); 30 of 30. With a delay of one cycle the first three episodes fail, with two
       every episode passes; the third cycle covers a synchronizer that resolves late, which
       simulation does not show
   * - Lost grants' abort beats left one in four cycles: sixteen cut at one strobe took 61
       cycles, and the next slot read 41.3 cycles
     - the grant table's search for the next lost grant kept returning the grant whose abort
       beat was in flight; the output masked the offer with its own take
     - both searches (lost and discarded) leave out the grants already in their pipeline (one
       6-bit register), and the output takes an abort offer in any cycle
     - ``short_slots``, 24 cycles of sixteen grants cut at the strobe and three slots of
       one-word grants: abort beats over 60 cycles, one-word slots 41.30 cycles (385 errors);
       15 cycles, 18.24 cycles
   * - A sync word equal to a rotation of itself (0x12341234, 0x5A5A5A5A, 0xC3C3C3C3,
       0x0F0F0F0F) lost its bursts: ``CRC_ERRORS`` counted and no grant was delivered
     - the delineator took the lowest matching shift, which ends latest in the word, and such a
       word also matches inside its two copies; at 16 offsets a word comparing one half sees
       only those inner matches
     - the highest matching shift is taken (the copy that ends earliest); for a sync word equal
       to its 16-bit rotation every word compares the lower half and completes the upper shifts
       from the previous word's lower-half compares (a register of 16 bits a delineator)
     - ``sync``, 18 cycles for each of the four words with first copies at every bit offset:
       2,749 errors at 16 offsets, 2,724 at 32; ``BENCH PASS`` at 16, 17, 24 and 32 offsets
       (the last three from scratch copies of the RTL with another default). The reference
       model had the same fault and follows the RTL now
   * - A lane group reset alone added a count to ``OVERFLOWS`` after an odd number of overflows
     - every reset clears the write side's overflow toggle, and the read side turned the change
       into a loss pulse without masking it during its own reset
     - the read side reports a toggle change only outside its own reset
     - ``registers``, five stops of the core clock and resets of each group, all groups, the core
       and both: ``OVERFLOWS`` read 5, 6, 7 and 8 after the four group resets (7 errors); exact
   * - A grant discarded at the next strobe with 47 words queued on four subcarriers held the
       next slot 29 to 31 cycles past its last word (37 to 47 behind a 57-word timeout)
     - the queue dropped a discarded grant's stored words through its ordinary word path, at
       one bank read a cycle shared by the bank's two subcarriers
     - each descriptor records where its grant's words start in the subcarrier's word stream;
       a drop counts the head's stored words in one cycle, moves the bank head past every entry
       that holds only its words in the next, and discards the rest at up to two a cycle; the
       delineator reports the end of each burst
     - ``errors``, later cycles on a fourth map: slots after a discard at 31.2 to 46.4 cycles (8
       errors); 2.7 to 8.3 cycles. The ``ordering`` run's full descriptor FIFO relied on the slow
       drop, and the case moved to the fourth map, behind a later grant of a leaf that waits
   * - Grants on an even number of subcarriers fell a beat behind at the end of a slot: 21.77
       cycles for a slot of twelve grants in which leaf 19 on subcarriers 2 and 13 comes last, and younger grants sent while an
       older beat had had its words for 24 cycles or more
     - rows wrote two words a cycle only for odd ``k``, since the lane buffers took them from an
       even and an odd bus; and a bank's read port alternated between its two subcarriers when
       both drained a backlog, so a row got one word a cycle
     - four lane buses a row by lane number modulo 4 (two words a cycle unless ``k`` is a
       multiple of 4, and the entries' tag flops move onto their clock gates), and the read port
       serves first the queue whose grant is wider, or between equal widths of two-word rows the
       one with more words stored
     - ``widths``, 32 phase steps of the twelve-grant slot and of a slot of fourteen 41-word
       single grants with an 82-word grant on subcarriers 0 and 13: 29.87 and 33.68 cycles, 35.50
       cycles of wait (299 errors); 14.68 and 17.68 cycles, 11.79 cycles of wait
   * - A later grant of a leaf that waits for its earlier grant held its subcarriers' queues:
       the next slots' grants of other leaves waited behind it (133 to 190 cycles late) or were
       lost at a full queue or descriptor FIFO
     - a queue moves to its next descriptor only when its head grant retires, and the head waits
       for the earlier grants of its leaf
     - not mended (below)
     - ``leaf_wait``, run by ``make known-misses`` and not among the twelve runs, since it fails:
       25 errors, ``FIGURE leaf_wait_latency_cycles 190.79``

The seventh fault needs later grants of other leaves to pass a waiting grant on its subcarriers.
Row writes are at most two words a cycle and a row holds one beat, so behind a waiting 128-word
share the next slot cannot meet the limit whatever the pace. A design that parks such a grant
(its words kept in its region of the bank half, every row serving the oldest descriptor that is
not parked, and a parked grant released only once none of its rows holds a younger grant, so that
no two rows start grants in opposite orders) was worked out but not built or model-checked, and
it costs several thousand cells beyond a budget that the six mends already exceed.

Eased checks restored
---------------------

The Gray read pointer crossing from the core clock into each lane group was bounded to 1280 ps,
the lane group period. Its two bits can step in consecutive core cycles and the write side counts
steps from the synchronized value, so the two bits' delays must differ by less than a core period.
The bound is now 901 ps, the core period less the lane group clock's setup uncertainty, which
OpenSTA does not take off a ``set_max_delay`` (a two-flop case with 941 ps read a required time
of 941 ps less the library setup alone). The flow's SDC keeps 1280 ps for the scan enable into the
lane groups, which the new bound caught at -15 to -33 ps on the trial tree database below and
which no mode times.

The core tree report counted only the flops' clock pins. It now counts the 18 SRAM clock pins as
sinks too and fails unless it finds all 18; ``make -f flow/flow.mk backend-checks-test`` fails it
on a copy without one grant map. The broken copy's capture flop had been looked up by a name that
no cell has, so the capture window check was never broken by that test; it is found again, and
all three checks now fail on their broken copies::

   FAIL clock_tree_report core_clk slow: insertion 422.3 ps (limit 350, 17.7 ps of it before the clock mux), skew 64.0 ps (limit 80) over 24515 flops and 18 macro clock pins
   FAIL vt_share: SLVT 47.4% of cells, limit 28%
   FAIL clock_tree_report: 17 macro clock pins found, not 18
   test_backend_checks: every broken copy failed as expected

Trial tree database
-------------------

``trial-15`` ran the flow to the tree stage at six threads on the RTL of d004bf8 with the new
SDC bound (placement repair off, as in the test command), to try the changed checks. Its tree
reads, on the placement's wire estimate at SS, 422.2 ps of insertion and 64.0 ps of skew over
24,515 flops and the 18 macro clock pins, which lie at 366.7 to 408.0 ps, inside the flops'
spread. The setup at the end of the tree stage read -115.8 ps at SS.

Size
----

The size check, on the flow's synthesis (logic cells, buffers and ties aside, bar 150,000):

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
   * - d004bf8 (``synth-28``)
     - 148,434
   * - a7e6b11: mends of ``gc_sync``, aborts, sync search and overflow count
     - 150,550
   * - d004bf8 with the queue drop mend alone, first form
     - 155,190
   * - d004bf8 with the queue drop mend alone, reworked
     - 151,812
   * - b0cec0c: all six mends, the drop in its first form
     - 158,560
   * - 14227eb: all six mends (``synth-29``)
     - 154,500

The first form of the drop mend cost about 6,800 cells (about 420 a queue), most of it in
arithmetic chained within single cycles (three 8-bit adders to count the head's stored words at
the drop, two subtractions and two multiplexers ahead of the bank count's adder), which the 941 ps
target made synthesis duplicate and upsize. The reworked form keeps the head grant's stored-word
count up to date every cycle (the newest grant counts its words from its push, the count moves
into its descriptor entry when a later grant is pushed, and the head takes it at the reload) and
jumps the bank head by one 8-bit subtraction in the first cycle in which the prefetch register and
the read in flight are empty: 3,378 cells. Equivalent versions moved the figure by about 500 cells,
so smaller differences do not show. The sync search costs about 2,100 and the lane buses with the
read port order about 600, with the lane entries' tag flops moved onto their clock gates. The
mended RTL is 4,500 cells over the bar, which is listed in ``signoff/pending``; nothing is cut to
meet it.

Bench, coverage and mutants
---------------------------

``function-15`` (``make function`` at commit 45b6ebf, four threads) passes: design, twelve bench
runs, coverage and both mutant bars. The mutants check first left six survivors on the mended
RTL; four of them (bank 7's read port priority stuck at 1, grant table entry 17 not discarded on a
full descriptor FIFO, subcarrier 13's descriptor FIFO not shifting its leaf field, and the next
ring entry taken as free while in use) changed the ports under legal traffic and got tests in the
``widths``, ``errors`` and ``short_slots`` runs. Two remain: an inverted second stage of group 1's
overflow synchronizer, which cancels after the first cycle of power-up, and ``test_mode`` ignored
in a reset synchronizer, which no run with ``test_mode`` high drives.

Layout of the mended RTL
------------------------

``place-15`` and ``cts-15`` ran ``make -f flow/flow.mk cts`` at twelve threads with the placement
repair of ``make signoff`` (600 iterations) on commit 14227eb. The run was not carried on to the
global route, which with its repair takes about 78 minutes, so nothing of the current RTL is
routed. On the placement's wire estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - placement, before its repair (after the Vt swap)
     - -86.5 ps, TNS -16.1 ns
     -
   * - placement, after its repair
     - -36.5 ps, TNS -0.11 ns
     -
   * - tree stage, after its repair
     - -52.4 ps, TNS -2.0 ns
     - +10.0 ps

The tree stage took 41 minutes. The own checks on its database, on the placement's estimate:

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 436.0 ps (limit 350, 17.7 ps of it before the clock mux), skew 76.5 ps (limit 80) over 25324 flops and 18 macro clock pins
     macro clock pins: 366.5 to 411.8 ps
   FAIL clock_tree_report core_clk typical: insertion 358.0 ps (limit 350, 11.4 ps of it before the clock mux), skew 62.0 ps (limit 80) over 25324 flops and 18 macro clock pins
   PASS clock_tree_report core_clk fast: insertion 319.4 ps (limit 350, 7.9 ps of it before the clock mux), skew 55.7 ps (limit 80) over 25324 flops and 18 macro clock pins
   PASS clock_tree_report output offset slow: the 8759 output registers' clock is 62.6 ps late of the 24 synchronizer flops' at worst (limit 80), 18.3 ps on their means
   PASS capture_window fclk0 slow: 6.0 ps over 532 flops
   PASS capture_window fclk1 slow: 6.6 ps over 532 flops
   PASS capture_window fclk2 slow: 5.7 ps over 532 flops
   PASS capture_window fclk3 slow: 6.5 ps over 532 flops

The SRAM clock pins lie inside the flops' spread at every corner, so counting them changes
neither figure; the tree misses 350 ps of insertion at SS and TT as before. Utilization after
placement is 67.6% of the core, and the floorplan check is clean on the placed database and fails
on its broken copy.

On the placed database ``signoff run --early`` passes with the new bound (``early-15``: lock,
placement, exceptions, constrained and sdc), and the scan shift runs all 16 chains in 2,623
cycles; its broken copy fails chains 3 and 13 as it must.
