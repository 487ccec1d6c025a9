Design review
=============

The plan was reviewed against the requirements by readers who had no part in it, each working
concrete cases through it. A second reading of the plan and the requirements added R11 to R16, and a probe of the bench
with reseeded traffic added R17, and a probe of the bench with two grants of one leaf in a slot
added R18.
Each row gives the failing case, its severity, the fix now in the specification (or the reason
for none), and the bench run or flow run that covers it. Bench runs are named as in
``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sixteen single-subcarrier grants end in the same cycle. With an 11-cycle path for the last
       word, the sixteenth final beat leaves at 26 cycles; with 16j+1 words a full beat is also
       pending, 32 beats in all.
     - high
     - Partial beat first, so only the final full beat waits at the end. Capture flops are the
       buffer entries on the falling edge. The last word goes from the entry read to the lane
       buffer, and its beat is arbitrated, in one cycle. A cap on grants that end together was
       not taken, because it would ease the requirement.
     - ``latency`` run; timing of the cut-through path at placement and sign-off
   * - R2
     - A leaf on subcarriers 0, 1 and 2: lane 0 of beat 1 carries word 16, from subcarrier 1,
       while a fixed select takes subcarrier 0. Every width that does not divide 16 is corrupted
       from beat 1.
     - high
     - Each word is written into lane ``(w + p) mod 16`` of its subcarrier's row with its beat
       tag, and the crossbar takes for each lane the grant's row whose entry carries the beat's
       tag, which is the rotation of the plan.
     - ``widths`` run, every k from 1 to 16
   * - R3
     - A leaf on eight subcarriers whose subcarrier 5 fails its CRC, or whose lane group is reset
       in mid-burst: lanes 5 and 13 never load, no beat leaves, and the other queues overflow.
     - high
     - No beat leaves before every header of the grant has passed. A failed header discards the
       whole grant; a loss after all headers ends it with an abort beat. A group reset clears the
       group's rows, queues and descriptors and ends every grant that uses them.
     - ``errors`` and ``reset_lanes`` runs
   * - R4
     - An 8-cycle core reset during traffic: the write side keeps writing while the read pointer
       restarts, and the lane port accepts words while the core is in reset.
     - high
     - A synchronized copy of the core reset holds every write side, which restarts at the next
       slot strobe.
     - ``reset_core`` run, with a register access in the first cycle after the reset
   * - R5
     - One leaf on all 16 subcarriers at full rate needs 0.735 beats a cycle; with one lane entry
       and a shared read edge only two beats in three cycles leave, and bursts over about 1,370
       words overflow.
     - high
     - Cut-through carries full-rate traffic past the banks. Bank read data is a lane write
       candidate in the cycle it arrives, a 64-bit prefetch register for each subcarrier holds
       the rest, and an entry may be rewritten in the cycle in which its beat leaves, so a
       16-subcarrier grant sends a beat every cycle.
     - ``widths`` run, a 16-subcarrier leaf of 2,047 words
   * - R6
     - With 16 offsets and each window searched over two cycles, only 17 of 25 windows are
       searched and sync words in the skipped half are missed.
     - medium
     - Two sync copies; successive words search alternate halves of the shifts, and the second
       copy is found when the first falls in the skipped half. A least value of 24 offsets was
       not taken, because the requirements accept 16.
     - ``sync`` run at the chosen ``SYNC_OFFSETS``
   * - R7
     - A swap at ``gc_sync`` ran slot 0 on the old map, and slot 0 with 16 grants was known only
       17 cycles after ``gc_sync``, after its headers were checked.
     - medium
     - The walk wraps at ``end_of_map`` and reads slot 0 during the last slot; a pending swap is
       applied at the wrap. The specification states the least lead of ``gc_sync`` (48 cycles)
       and the least slot length.
     - ``swap`` run, 16 grants in slot 0
   * - R8
     - Rising-edge capture with 140 ps least input delay allows about 125 ps of ``fclk``
       insertion at SS; a scan mux and a tree over 700 sinks give 135 to 200 ps.
     - medium
     - Capture on the falling edge, near the centre of the data eye.
     - sign-off timing of the lane inputs at SS and FF; capture window report
   * - R9
     - At 32 offsets the units come to about 57,000 cells and 15,500 um2 with the macros; the
       west third of a 130 by 195 um outline would be 78% full.
     - medium
     - The outline follows from the first synthesis, regions are sized from their units' area,
       the banks sit east of the centre line and the maps above them. ``SYNC_OFFSETS`` is set
       after the first synthesis.
     - first synthesis count in ``runs/``; floorplan check
   * - R10
     - ``reg_ack``, ``reg_rdata`` and ``cl_*`` appeared to miss setup by up to 40 ps at SS with
       350 ps of clock insertion.
     - none
     - No change: the port budgets count from the mean clock arrival at the port registers, so
       insertion does not add to them.
     - sign-off timing (sdc, clocks and slack)
   * - R11
     - Leaf 3 sends W = 17 on one subcarrier: the first beat has one word in lane 15 and 15
       stale lanes, and W = 32 gives the same ``cl_valid`` and ``cl_tag`` sequence. The framer
       cannot recover the payload, nor tell an aborted grant's final beat from a good one.
     - high
     - New output ``cl_lanes``: the number of valid upper lanes (1 to 16), 0 on the final beat
       of an aborted grant. Invalid lanes are zero.
     - every run checks ``cl_lanes`` and the zero lanes; ``errors`` run for abort beats
   * - R12
     - Leaf 3 on subcarriers 0 and 4 in slot n, with subcarrier 0 late; leaf 7 alone on
       subcarrier 4 in slot n+1 finds lane 15 loaded with leaf 3's word and sends it under its
       own tag.
     - high
     - A row holds the words of one grant at a time: a subcarrier's queue moves to its next grant
       only when the current grant has retired, and completion requires every row of the grant
       to hold it as its current grant.
     - ``ordering`` run, consecutive slots with skewed subcarriers
   * - R13
     - Leaf 3 on subcarrier 0 in slot n and on subcarrier 8 in slot n+1, with subcarrier 0 late:
       the first beat of slot n+1 leaves inside the payload of slot n under the same tag.
     - high
     - A grant may send only after the previous grant of its leaf has retired, so a leaf's
       grants leave whole and in walk order. Several grants of a leaf in one slot are allowed and
       leave in map order.
     - ``ordering`` run
   * - R14
     - The least slot length covered only the map reads. Back-to-back slots of 20 words with 16
       single-subcarrier grants of 17 words give 32 beats in 27.2 cycles, so the queues overflow.
     - high
     - Least slot length of 24 words (32.6 core cycles for 32 beats).
     - ``short_slots`` run, 24-word slots with W = 21 and 36-word slots with W = 33
   * - R15
     - A header whose length overruns the slot, with a CRC that passes: the realigner takes the
       next leaf's sync words, header and payload under the first leaf's tag.
     - high
     - A burst still open at its subcarrier's next slot strobe ends as a loss: the grant ends
       with an abort beat, the loss is counted and the search restarts for the new slot.
     - ``errors`` run, overlong length with a valid CRC
   * - R16
     - Sixteen single-subcarrier grants of 320 words in phase: after each contended beat the next
       word is queued, words arrive faster than they pass through the bank, and cut-through never
       resumes, so the last word misses 20 cycles by three.
     - high
     - While a subcarrier's bank half is empty, its staged words are lane write candidates ahead
       of the arriving word, two a cycle where the grant's ``k`` is odd, so the backlog drains
       past the bank and cut-through resumes.
     - ``latency`` and ``short_slots`` runs, latency after many contended beats
   * - R17
     - One slot's 16 single-subcarrier grants of 48 words end at its last word; the next slot is
       24 words long and its 16 grants of 17 words end 21 words later. 48 beats are then due in
       about 45 cycles, and the last leaves 20.4 to 22 cycles after its word, with a beat in
       every cycle.
     - medium
     - No design can carry it, so the specification adds a traffic rule: the last payload words
       of consecutive slots reach the pins at least 24 words apart. With 22 and 21 words the
       worst latency was 20.5 and 22.0 cycles, with 24 words 18.3 (40 reseeded runs).
     - listed as a weakness; the ``latency`` and ``short_slots`` runs keep the rule
   * - R18
     - In the short slots, subcarriers 13 and 14 carry two grants of one leaf. The later grant
       waits for the earlier grant's final beat, which leaves at the end of the slot, so its last
       beat leaves about 22 cycles after its last word even with ideal hardware. In the RTL its
       words also back up in the bank behind the earlier grant, and the worst latency was 35.6
       cycles in 36-word slots and 23.3 in a 24-word slot.
     - medium
     - No design can carry it within 20 cycles, so the specification states that the limit holds
       for slots in which each leaf has one grant, and that other slots are carried in order.
     - listed as a weakness; the ``ordering`` run carries two grants of one leaf in one slot and
       checks their order, without a latency bound
