Fifteenth pass: a bench phase for the stored-word count of the descriptor FIFO's second place
=============================================================================================

This record follows ``runs/fourteenth_pass.rst``. It covers one change to the bench and the test
command's run on it. The RTL, constraints and flow are those of ``final-10`` and ``full-7``; no
layout was run.

The fault
---------

A queue keeps the stored-word count of each grant behind its head: the newest grant's count in a
counter, and the counts of the grants in the second and third places of the descriptor FIFO in two
entry registers. The second place's count moves up from the third place only when the FIFO moves
up. A copy of the RTL with that condition inverted (``rtl/ubd_queue.sv``, the shift of
``entry_words[1]``) passed every run of the bench: the second place then takes the third place's
count in every cycle in which the FIFO stands, and keeps it when the FIFO moves up. The count
reaches a head only when the FIFO holds three or four grants as the head retires, and there it
matters only when that head is discarded, so that the queue drops its stored words, when a
single-subcarrier head waits to be set aside, or in the urgent order of the output, which compares
the head's count with a beat's share. The errors run's sixth map discards the grant in the third
place, whose count the fault leaves right, and no run carried a drop or a wait that showed the
second place's count.

The phase
---------

The ``errors`` run now ends with four cycles of five slots on an eighth map (``tb/README.rst``, *A
discarded grant ahead of two others*): leaf 7's grant on subcarriers 12 and 14 waits for leaf 7's
grant on subcarrier 11 and holds subcarrier 12's FIFO, while a grant on subcarriers 12 and 13 whose
header fails its CRC on subcarrier 13 (1, 4, 5 and 1 words stored on subcarrier 12), a single grant
of 3, 1, 2 and 4 words and a two-word single grant come behind it. The discarded grant comes to the
head with two descriptors behind it, in each cycle with a count other than that of the grant behind
it. Every other grant must complete.

Runs on scratch copies, built with the sign-off command's Verilator options
(``+verilator+seed+1 +test=errors +period_ns=0.941``):

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Result
   * - RTL with the fault, bench of commit 528bf67
     - ``BENCH PASS`` (6.6 s)
   * - RTL with the fault, bench of commit 7a05bf3
     - ``BENCH FAIL``, 69 errors; the first is beat 0 of leaf 8's three-word grant in the eighth
       map's first cycle (a word that is not its own), then leaves 10, 11 and 7 on subcarriers 12
       and 14 in the first three cycles, and beats of leaf 7 that match no grant
   * - RTL of commit 7a05bf3, bench of commit 7a05bf3
     - ``BENCH PASS`` (7.4 s)

Test command
------------

``.ci/run`` passed on a clean clone of commit 7a05bf3 with an empty HOME in 145.5 minutes beside
no other run (``ci-23``; ``make ci FLOW_CORES=6 SIGNOFF_CORES=8``): the model test, the four-state
check and its self-test; the function items (design, the twelve bench runs, coverage 99.66% of
lines and 99.41% of branches, mutants 28 of 30 and 17 of 20 with survivors 11, 14, 93, 95 and 105,
as in ``function-22``), with the note that the runs took 80 s in all (widths 37.9 s, errors 8.2 s);
synthesis and placement (219,229 cells placed; 76.0%, reported as the miss listed in
``signoff/pending``), the floorplan check's test, the early sign-off run (placement, sdc,
constrained and exceptions pass), the scan shift through all 16 chains (2,848 cycles) and its
self-test (chains 3 and 13 broken, both fail). The same command on 2da2ac8 had taken 50 minutes
(``ci-22``). The synthesis alone took 20.8 minutes at 103% of one core (1,264 s of CPU), against
about 6 minutes before, with no other run on the machine; this machine ran the same work about
three times slower, so the test command's time here is within the 180-minute limit by about 35
minutes.
