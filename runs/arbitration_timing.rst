Timing of the cut-through cycle at synthesis
============================================

The first synthesized netlist (``synth-3``) was timed in OpenSTA at the slow corner with ideal
clocks and no wires, with the flow's SDC. The worst path is the cut-through cycle itself, and it
misses the period by more than half:

.. code-block:: text

   Startpoint: u_output.band_tag[60]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_output.cl_lanes[3]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     51    51 ^ u_output.band_tag[60]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)
     50   233 v _236997_/Y (XOR2x2_ASAP7_75t_R)          crossbar tag compare
     68   792 ^ _165873_/Y (AND3x1_ASAP7_75t_R)          lane write of the row
     55  1055 v _248305_/Y (AO222x2_ASAP7_75t_L)         completion and arbitration
     28  1455 v _252559_/Y (OA21x2_ASAP7_75t_L)
    0  1455 v u_output.cl_lanes[3]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)
   -552   slack (VIOLATED)

The chain is: the registered crossbar tag, the compare that finds the entries leaving in this
cycle, the queue's check that a lane is free (an entry may be rewritten as it leaves), the lane
write of the arriving word, the completion of every leader's beat counting that write, the
oldest-first choice among 16 leaders, and the selection of the winner's tag, lane count and
retirement, about 35 gate levels. Paths from the lane capture entries into this cycle were
bounded to one core period at first; they are now bounded to two, since an entry is written
with the pointer step that announces it and is read only after the step has left the
synchronizer.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst slack (no wires)
     - Bench
     - Outcome
   * - first RTL (commit 97708b7)
     - -552 ps
     - all runs pass, latency 17.8 cycles
     - kept as the reference
   * - registered crossbar selects for each entry, so that the lanes leaving in a cycle come
       from registers; queue position and gap with both outcomes precomputed
     - -574 ps (queue paths from -120 ps to +2 ps)
     - all runs pass, latency 17.8 cycles
     - in the RTL; the arbitration itself is still about 17 levels after the lane write
   * - speculative arbitration: only the oldest leader that could complete with this cycle's
       writes is judged late, the others from registers
     - -306 ps
     - workload latency 50.6 cycles, short_slots 31.8
     - rejected: when the guessed grant does not complete, the output idles although another
       beat is ready, and grants on all 16 subcarriers starve
   * - completion from registers only (a beat takes part from the cycle after its last word)
     - not synthesized
     - latency run 19.3 cycles, short_slots 19.7, workload fails with a queue loss (latency
       186 cycles)
     - rejected: a grant on all 16 subcarriers then sends a beat every second cycle, below the
       0.735 beats a cycle that full rate needs (R5)

A fourth attempt, in a copy outside the design, gave each queue a ``lane_due`` output (the
words that it can write in this cycle, from registers and the group's present flag), took the
reset off the read sides' present flag, and let ``ubd_output`` precompute two candidates (the
oldest beat already complete and the oldest that the due words would complete), with only the
actual lane writes choosing late between them. All twelve runs passed with unchanged figures
(latency 17.80, short_slots 17.75, workload 12.68 cycles, 400 Gb/s), and the worst slack at
synthesis went from -574 ps to -448 ps. It was not taken into the design: the due logic itself
is about 12 levels from the bank count registers, the late choice still maps into about 24
levels, eligibility moves one cycle later, and the oldest-first rule is loosened in the cycle in
which a guessed beat misses a due word.

Cause and the fix that follows
------------------------------

Completion counts the word written in the same cycle, which the latency budget and the
16-subcarrier throughput both need, so the late part of the cycle must shrink rather than move.
The speculative scheme is the right shape, but it needs each row to tell, from registers at the
start of the cycle, whether it will write a word in this cycle. That is a new output of
``ubd_queue`` (a registered "word due" flag from the staging, prefetch and arriving-word state),
with the age and eligibility part of the arbitration registered one cycle ahead. The lane read
side also gates its present flag with the group reset, whose fan-out adds about 250 ps at the
start of the cycle; a local copy of the reset removes it. The fourth attempt shows that the due facts must themselves come from registers a cycle ahead
(the bank half's emptiness and the held words), and that the grant table's drop and eligibility
vectors must be registered, before the late part is short enough. None of this is done yet, so
placed timing at the slow corner stays far from the target, and the setup target of -47 ps is
open.
