First synthesis and the choice of SYNC_OFFSETS
===============================================

Runs ``synth-1`` to ``synth-3`` synthesized the RTL of commit 687e656 with the flow's synthesis
script at the slow corner (SS, 100 C, 0.63 V), hierarchically so that cells can be counted by
unit (``stat -top`` before flattening, reports/synth_units.txt). ``synth-1`` used the planned
``SYNC_OFFSETS`` of 32, ``synth-2`` 16, and ``synth-3`` 16 with clock gates inferred by Yosys
(``clockgate`` before flop mapping) in place of the enable multiplexers of flops without a reset.

.. list-table:: Cells (and um2) by unit
   :header-rows: 1

   * - Unit
     - Instances
     - synth-1 (32)
     - synth-2 (16)
     - synth-3 (16, clock gates)
   * - ``ubd_queue``
     - 16
     - 56,754 (6,488)
     - 56,832 (6,466)
     - 44,972 (5,428)
   * - ``ubd_delineator``
     - 16
     - 54,112 (6,990)
     - 44,193 (5,370)
     - 38,734 (4,794)
   * - ``ubd_output``
     - 1
     - 37,338 (5,776)
     - 37,279 (5,771)
     - 34,811 (5,623)
   * - ``ubd_grant_table``
     - 1
     - 24,387 (3,027)
     - 24,387 (3,027)
     - 20,006 (2,648)
   * - ``ubd_lane_capture``
     - 4
     - 11,616 (1,337)
     - 11,616 (1,337)
     - 11,616 (1,337)
   * - ``ubd_grant_engine``
     - 1
     - 8,657 (1,089)
     - 8,653 (1,091)
     - 5,460 (822)
   * - ``ubd_lane_read``
     - 4
     - 2,016 (229)
     - 2,016 (229)
     - 2,016 (229)
   * - ``ubd_regs``
     - 1
     - 1,524 (189)
     - 1,524 (189)
     - 1,492 (187)
   * - others (banks' glue, clock gates, synchronizers, top)
     - 
     - 1,915 (250)
     - 1,915 (250)
     - 1,915 (250)
   * - macros
     - 10
     - 18 (2,890)
     - 18 (2,890)
     - 18 (2,890)
   * - Total
     - 
     - 198,337 (28,266)
     - 188,433 (26,621)
     - 161,040 (24,208)

Of the 161,040 cells of ``synth-3``, 19,150 are buffers, 14,489 inverters, 26,655 flops and 1,130
clock gates. ASAP7's flops have only an inverted output, which costs an inverter wherever the
logic behind a flop cannot absorb it.

Every setting of ``SYNC_OFFSETS`` is far above the planned 50,000 cells: the 16 comparators of 32
bits for each subcarrier are only about 2,000 cells of a delineator's 2,400 to 3,400, and the
other units (64 grants in flight, 16 queues, 256 lane buffer entries of 37 bits) do not depend
on it. ``SYNC_OFFSETS`` is therefore set to 16, the value nearest 50,000, with acquisition one
word slower than at 32 (the sync run covers it). The count stays an estimate of the flat
netlist: the flow's repair and scan insertion change it later.

The plan's estimate of about 57,000 cells rested on about 20,000 flops; the RTL has 26,655, and
the queue, output and grant table are larger than planned. These are listed as a weakness in the
README, and the next size work is the queue (2,800 cells each) and the grant table.
