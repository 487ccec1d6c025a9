Design review
=============

The plan was reviewed against the requirements by readers who had no part in it, each working
concrete cases through it. A second reading of the plan and the requirements added R11 to R16, and a probe of the bench
with reseeded traffic added R17, and a probe of the bench with two grants of one leaf in a slot
added R18. A review of the changes after the first full pass, by one reader against the
requirements and the plan, added C1 to C4, and a review of two changes made beyond the plan
(the direct header pass of single-subcarrier grants and the restructured cut-through cycle), by
one reader of the requirements, the plan and the specification, added D1 to D9. The fix of D4,
itself a change beyond the plan, was reviewed in the same way by one reader of the requirements
and the plan, which added E1 to E7. A review of the set-aside grant and the three-word prefetch
register with its read ahead, two changes beyond the plan, by one reader of the requirements, the
plan and the RTL, added G1 to G3.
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
       candidate in the cycle it arrives, a three-word prefetch register for each subcarrier holds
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
     - No design can carry it within 20 cycles, so a leaf has at most one grant in a slot, a
       traffic rule that the scheduler keeps; a slot that breaks it is carried in order, without
       the latency limit for it and the slots after it on the later grant's subcarriers.
     - listed as a weakness; the ``ordering`` run carries two grants of one leaf in one slot and
       checks their order, without a latency bound
   * - C1
     - With the client stream registered at the pins, the sixteenth beat of the R1 case reaches
       the pins at 19.95 cycles in the worst phase of the forwarded clocks. The phase is counted
       at the synchronizers' clock, so an output register clocked 80 ps later than the
       synchronizers, with 65 ps clock to output and a 20 ps buffer, makes it 20.03 cycles. The
       bench ran one phase, which read 17.8 cycles where the worst-phase sum is 19.3.
     - high
     - The client stream stays combinational from the entry registers (0.4 cycle). Each row's
       entries are placed as a stripe beside its write bus, and each lane's OR gathers on upper
       layers to its pins. The latency run sweeps the phase of the forwarded clocks against
       ``core_clk`` and reports the worst, and the clock tree report gives the offset of the
       output registers' clock over the synchronizers'.
     - ``latency`` run over eight phase steps of the forwarded clocks, and 96 steps for one-word
       slots (worst 19.32 cycles at the ports, 19.51 allowed there); output register offset in ``scripts/clock_tree_report.tcl``;
       output setup at sign-off
   * - C2
     - Slot n carries sixteen single-subcarrier grants of 21 words ending together, and slot
       n+1 sixteen one-word payloads whose last words arrive four words later. The 32 beats need
       32 cycles, so slot n+1 waits about 30.
     - medium
     - No output of one beat a cycle can carry it. The traffic rule of R17 (last payload words of
       consecutive slots at least 24 words apart) excludes it, and the integration notes give
       the rule to the hub's scheduler.
     - listed as a weakness under R17; the integration notes (Traffic rules)
   * - C3
     - Sixteen single-subcarrier grants with one-word payloads end together while the output is
       idle. The grant table takes one header verdict a cycle by round robin, so the sixteenth
       grant becomes eligible about 18 cycles after the last word and its beat leaves one or two
       cycles late, at 20.3 to 21.3 cycles with the combinational client stream.
     - high
     - The plan's fix (all sixteen verdicts in one cycle) reached only 20.27 cycles in a probe,
       because the verdict took three more cycles in the table. A single-subcarrier grant has
       one header and no length to compare, so its pass goes from the delineator's check
       registers straight to the grant table, all sixteen in one cycle. Passes of a wider grant
       with the picked length are taken in the same pick.
     - ``latency`` run, slots of one-word, one- to three-word and two- and four-subcarrier
       grants ending together over the phase sweep (18.27, 17.62 and 13.21 cycles)
   * - C4
     - The routed tree took 31.5 to 36 ps a stage with its wire, so a ten-stage tree gives 332 to
       378 ps and meets 350 ps with no margin.
     - medium
     - At most nine stages from the port to any flop, budgeted level by level against 330 ps (the
       mux and its driver, an unbuffered trunk and four H-tree levels, the gate or a buffer of the
       same delay, two leaf levels), checked with the tree probe before the flow depends on it.
     - tree probes of the designed tree (``runs/clock_tree_design.rst``); core insertion and
       skew in ``scripts/clock_tree_report.tcl``
   * - D1
     - A grant on two or three subcarriers of different lane groups whose headers come one or
       two cycles apart: the check of the second pass could read the entry before the apply of
       the first has written it, so the headers left would never reach zero, or a differing
       length would pass unseen, or a pass taken along with a pick could be picked again.
     - high
     - No change: the table forwards the apply stage's headers left and first length to the
       check of the same grant, and passes taken with a pick are kept from the pick until they
       leave their queues.
     - ``errors`` run, grants on 2, 3 and 16 subcarriers with header skews of 0 to 3 cycles and
       one differing length in each position
   * - D2
     - A lane group reset near the pick of a pass of a grant that spans that group and another:
       a count of headers left cannot take one group's share off, and a pass in the pipeline
       could write back flags that the reset had set.
     - medium
     - No change: the reset leaves the headers left alone and only sets the discard and lost
       flags, which nothing clears.
     - ``reset_lanes`` run, group 1 reset 0 to 6 cycles after the header launch of a grant on
       subcarriers 5 and 9, followed by a pass or a CRC failure on subcarrier 9
   * - D3
     - A loss bounds the row at once but reaches the grant table cycles later, so the beat that
       holds the bound could leave as a normal last beat, and a late loss could land on a
       reused table entry.
     - high
     - No change: a row cut short by a loss never reports itself finished, so the grant ends
       with its abort beat, and a dropped grant cannot retire while an event for it is pending.
     - ``errors`` run, early-strobe losses in the last and an earlier beat of 1-, 3- and
       16-subcarrier grants, alone and with 16 losses at one strobe; full-bank losses in the
       cycles of D7 (overflow losses not driven)
   * - D4
     - Sixteen one-word single-subcarrier grants ending together with every lane group on one
       phase: the pass reaches the table in the cycle after the header and the queue registers
       eligibility a cycle later, so the first arbitration comes three cycles after the header.
       The eight-step sweep read 19.27 cycles at the ports, a 96-step sweep 20.32 (20.81 at the
       pins).
     - high
     - A single-subcarrier grant is eligible from its queue's descriptor, which is pushed only
       after its header passed, so its headers are left out of the eligibility vector, and its
       row starts without the idle cycle when its queue was empty. The sweep reads 19.32 cycles
       at the ports; a word read in the cycle after its header can reach 19.49 by reasoning,
       0.02 cycle inside the limit at the ports.
     - ``latency`` run, sweep of 96 phase steps of 9.8 ps for that slot
       (``one_word_sweep_latency_cycles``)
   * - D5
     - Due words and the closing flag are registered at the edge that decides the arbitration,
       so a row could overwrite an unsent word, or a wide leaf at full rate could fall to half a
       beat a cycle.
     - medium
     - No change. A 16-subcarrier grant never meets an older grant's beats (nothing else shares
       its slot), so the case was driven with grants on 8 to 15 subcarriers behind older grants
       of other leaves.
     - ``widths`` run, younger grants on 8, 12 and 15 subcarriers against older beats; the
       same-cycle coincidence is not observable at the ports
   * - D6
     - A row clear and a due write meet in one cycle, and a stale word could leave under the next
       grant's repeated tag.
     - low
     - No change.
     - ``errors`` run, a 4-subcarrier grant failing a late header while its rows write, then a
       grant of the same length on the same rows
   * - D7
     - The two-entry event queue could receive a third event when losses at a strobe, the next
       grant's passes and a full-bank loss come close together.
     - low
     - No change: a loss whose pass still waits joins that pass's entry, and the pass of a
       single-subcarrier grant never queues, so each grant holds one entry at most. A third
       entry needs the grants of three slots within one least slot length (32 cycles), in which
       the round-robin pick serves every queue twice, enough for an entry of two results. Below
       the least slot length the queue has no guard and would lose a result.
     - ``errors`` run, cycles on a third map: a bank full at the strobe on 4 subcarriers, 16
       losses at that strobe and the next grant's passes 0 to 2 words behind, the strobe moved
       across the fill in 8 steps (19 of 32 grants behind the bank abort); the bench fails on a
       copy of the delineator that drops such a loss and on one that writes it over the pass
   * - D8
     - ``LENGTH_ERRORS`` can add up to 15 in one cycle, and a read, a clear or saturation in
       that cycle must lose no count.
     - low
     - No change: a clear loads the cycle's increment and the saturating sum takes an add of n.
     - ``errors`` run, 15 differing lengths taken in one pick with reads back to back (clear in
       the add cycle and saturation not simulated)
   * - D9
     - Sixteen direct passes in one cycle, and the latency of grants on several subcarriers
       behind the table's pipeline.
     - none
     - No change: the sixteen passes of one cycle go to sixteen different entries, and at most
       eight wider grants wait for picks after the slowest header.
     - ``latency`` run, two- and four-subcarrier slots (13.21 cycles)
   * - E1
     - A single-subcarrier grant counts as eligible from its allocation and its header is left out
       of the eligibility vector, which is safe only while the delineator pushes a descriptor
       after every check of the header has passed.
     - low
     - No change: the delineator pushes only after the CRC and the leaf passed and the FIFO had
       room, and the table's one-header flag agreed with the delineator's at every push of every
       run (read with a monitor outside the bench).
     - ``errors`` run, one-word single grants with length 0, a wrong leaf, a CRC error, a missing
       sync field and a strobe before the header, each meeting an empty FIFO; ``errors`` run, a
       one-word single grant whose header meets a full descriptor FIFO behind a later grant of a
       leaf that waits, in slots of 6 words; a data beat of a grant whose header fails fails as it leaves. A
       delineator that opens the payload without the leaf, or drops the strobe's sync error,
       fails ``errors``
   * - E2
     - The latency margin at the worst phase is 0.02 cycle by reasoning, and the 96-step sweep
       may not reach the bounding phase.
     - medium
     - No change: 16 steps of 1 ps around the worst step find the jump between 185 and 186 ps
       and 19.320 cycles at the ports, so the sweep's figure is within 0.002 cycle of the worst
       phase. The pins figure rests on the layout's offset of the output clock (0.09 cycle
       allowed), which the clock tree report measures.
     - ``latency`` run, fine sweep of one-word slots; not covered: a gate-level run with the
       layout's clock insertion
   * - E3
     - The plan put the direct pass's clearing of the headers left a cycle after the queue's
       eligibility.
     - low
     - Plan corrected: both happen at the edge of the push, so a loss or reset that reaches the
       table after the push finds no header left and marks the grant lost.
     - ``reset_lanes`` run, a group reset timed to a one-word grant: seen in the push cycle, no
       beat; one cycle later, an abort beat alone
   * - E4
     - A new single-cycle path runs from the header checks and the queues' descriptor counts in
       the west to the output's grant count and row state in the east.
     - low
     - No change yet. The path is among the worst of the routed block: ``u_output.counted``
       reads -20.8 ps from a queue's descriptor count on the placement estimate (``place-12``),
       -55.4 ps after the tree (``cts-11``) and -238.1 ps on the routed, extracted block before
       the ECO (``final-4``), there from a bank's reset copy through 135 ps and 77 ps wires.
     - ``place-12``, ``cts-11`` and ``final-4`` timing (``runs/fifth_pass.rst``); open on
       ``signoff/pending``
   * - E5
     - The delineator, bank and grant table must see a group or core reset in the same cycle
       around the push, or a row could send its final beat while the table discards the grant.
     - low
     - No change: each takes the reset through one register after the same synchronizer, and all
       three saw it in the same cycle in every timed case (monitor outside the bench). A reset
       seen by the push cycle gives no beat, one cycle later an abort beat alone, later the data
       beat.
     - ``reset_lanes`` and ``reset_core`` runs, 17 resets each from 4 cycles before to 4 after
       the header of a one-word grant into an empty FIFO, with ``LOSS_ERRORS`` counted per case;
       a lagging reset copy is not visible at the ports for such a grant
   * - E6
     - The head entry of an empty FIFO loads the delineator's fields every cycle: more clock
       activity on idle subcarriers, and unknown values until the first strobe.
     - low
     - No change: the row's held and starting flags mask the entry until its first load.
     - the four-state reset check of the test command (``make xcheck``) on commit 93be338; no power
       comparison with the RTL before the change was run
   * - E7
     - The saved cycle applies only when the FIFO is empty at the push, which the latency
       argument did not state.
     - low
     - Plan states it: the traffic rule of 24 words between the last payload words of
       consecutive slots empties the FIFO before the next one-word header.
     - ``latency`` run: every one-word header of the steps and sweeps met an empty FIFO (1,792 of
       1,792 in the sweeps), long slots 157 to 159 of 192 a step; not covered: 16 one-word
       grants exactly 24 words after 16 long grants
   * - G1
     - A dropped head that has reported its finish still has a word to write by its position, so
       its queue kept reading. When a ready set-aside grant took its place, a read issued in that
       cycle landed in the set-aside grant's prefetch register: a grant of leaf 5 sent a later
       grant's words as its own.
     - high
     - Fixed: while a set-aside grant is ready, a finished dropped head issues no read, as a head
       that has taken its last word did already.
     - ``widths`` run, third map: slot 13 stores 100 words on subcarrier 14 behind the grant
       dropped there in slot 12 (633 errors without the fix)
   * - G2
     - A grant set aside with no bank entry keeps the bank head of its park as its region's base.
       If later grants read entries meanwhile, its release restores that stale head, and while it
       is served the full flag compares the tail with the wrong entry: a false loss, or with a full
       bank half a later grant's entry written over.
     - medium
     - Fixed: at the release the bank head comes from the region's base only when the region
       holds entries, and otherwise stays where the grants that passed the set-aside grant left it.
     - ``widths`` run, seventh map: a two-word share set aside without bank entries is released after
       about 128 words have passed through its bank half, while a later grant's words are written
       (without the fix, 8 of 16 cycles lose words and abort, 18 errors)
   * - G3
     - A head that cannot write and holds one prefetch word reads in every other cycle and drops
       the data. As the wider grant, or as the one with more words stored, it wins the read port
       from its partner, which can halve a single-subcarrier row's drain, and a waiting head that
       keeps reading is never set aside.
     - medium
     - Fixed: a head reads at one prefetch word only when it writes lane words.
     - ``widths`` run, sixth map: a later grant of leaf 5 waits on subcarrier 2 with one prefetch
       word and 100 words in the bank, beside its leaf's 100-word share on subcarrier 3 (without the
       fix 196.47 and 91.10 cycles against 19.51 and 73.51)
