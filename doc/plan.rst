Upstream burst demapper: specification
======================================

The upstream burst demapper (``ubd``) receives the demodulated bits of 16 subcarriers from four
source-synchronous lane groups, finds every burst, and forwards the payload of each granted leaf
to the client framer as a 512-bit stream with a 6-bit tag. It is one flat block in ASAP7 at
1.0625 GHz with ten SRAM macros. The hub chip carries two copies, one for each optical line.
What is seen at the ports and registers is given in the interface document; this document gives
the structure that produces it, the clocking, the floorplan and the budgets.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
     - Job
   * - Lane capture
     - ``ubd_lane_capture``
     - 4
     - ``fclk<g>`` (falling edge)
     - four capture flops per pin, which are the entries of a four-entry elastic buffer
   * - Lane read side
     - ``ubd_lane_read``
     - 4
     - ``core_clk``
     - Gray pointer synchronizer, entry read, overflow report
   * - Delineator and realigner
     - ``ubd_delineator``
     - 16
     - ``core_clk``
     - sync search, header check, realignment of the payload to word boundaries
   * - Reassembly bank
     - ``ubd_bank``
     - 8
     - ``core_clk``
     - one ``fakeregfile_128x64`` shared by subcarriers ``2b`` and ``2b+1``, with their queues
   * - Subcarrier queue
     - ``ubd_queue``
     - 16
     - ``core_clk``
     - packing register, descriptor FIFO, prefetch register and the lane writer
   * - Grant engine and maps
     - ``ubd_grant_engine``
     - 1
     - ``core_clk``
     - walks the active map (``fakeram7_256x32``, two of them), aligns the groups to the slots
   * - Grant table
     - ``ubd_grant_table``
     - 1
     - ``core_clk``
     - the 64 grants in flight: header results, order between grants of a leaf, ends
   * - Lane buffers, crossbar and output
     - ``ubd_output``
     - 1
     - ``core_clk``
     - 16 x 16 lane buffers, beat completion, arbitration, crossbar and client ports
   * - Register port
     - ``ubd_regs``
     - 1
     - ``core_clk``
     - four-phase register access, counters, map window

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 133 pins of a lane group (128 data, 4 valid, 1 slot) feeds four capture flops,
written in turn on the falling edge of ``fclk<g>``. The falling edge samples near the centre of
the 140 to 1420 ps data eye, so the ``fclk`` tree needs no hold padding. The write pointer is a
two-bit Gray count that moves on the same edge, so an entry and the pointer that announces it are
written together. Every flop of the write side uses the falling edge. Each entry's 133 flops
load through one clock gate (``ubd_clock_gate_falling``), whose enable is the entry's bit of the
one-hot entry select and depends on registers only. The gate inverts ``fclk<g>`` and gates it with
an ``ICGx1``, so its rising output edges are the falling edges of ``fclk<g>``. This replaces an
enable multiplexer and an inverter on each capture flop.

From reset on, the write side writes and announces one entry in every cycle. The read side
synchronizes the write pointer with two ``core_clk`` flops. While the synchronized write pointer
differs from the read pointer, the entry at the read pointer is presented to the delineators of
the group in that cycle and the read pointer advances. The entry was written at least one core
cycle before the pointer change left the synchronizer, so it is stable when it is read. The read
side passes valid words only from the first slot strobe after its reset or after an overflow,
so the group restarts at a slot strobe.

The core reads 1.36 times faster than the group writes, so at most three entries are ever
unread. The read pointer reaches the write side through two falling-edge flops, 2 to 3 cycles
late, so comparing pointers would report a full buffer in normal operation. The write side
therefore counts unread entries (one up for each write, one down for each read step it sees) and
takes the buffer as full when the count reaches eight. It then toggles the overflow flag, stops
writing until the reader has caught up (pointers equal and no read step for three cycles), and
resumes. Outside its own reset, the read side turns a change of the synchronized toggle into a
one-cycle loss pulse for the group's subcarriers and a count. Every reset clears the toggle
together with the write side, and the cleared toggle reaches the read side while that side is
still in reset, so a reset is never counted as an overflow. This only happens when ``core_clk`` stops or runs slow: a stop of two to
four ``fclk`` cycles can reorder up to three words before the loss is seen, which the four-entry
buffer with two-bit pointers cannot prevent.

Delineation
~~~~~~~~~~~

The delineator keeps the previous valid word of its subcarrier. For each valid word it forms the
63-bit window ``{previous[30:0], current[31:0]}``. A shift ``d`` from 0 to 31 selects the 32 window
bits ``window[d+31:d]``, which is the field that ends ``d`` bits before the end of the current word.

The window always holds the previous valid word, across a slot strobe too.

Search. With ``SYNC_OFFSETS = N``, words compare in turn the shifts 0 to N-1 and the shifts 32-N
to 31, so two successive words cover all 32 shifts. The half changes on each valid word except
one in which a sync copy was found, so that the next word compares the same half as the
confirmation of that copy. It runs on over the subcarrier's valid words since reset; restarting it
at the strobe would put the strobe on the select of the search window. At N = 32 every word
compares every shift. The highest matching shift is taken, which is the match that ends earliest
in the stream. A sync copy in a shift that its word did not compare is followed by the second copy
at the same shift in the next word, which compares it, so acquisition is one word slower at worst.
The window of a word holds the last 31 bits of the valid word before it, also in the first word of
a slot.

A sync word that equals a rotation of itself equals itself rotated by 16 bits, and it also matches
inside its two copies at every multiple of its period, so a word that compares half of the shifts
could take such a match for the first copy. With such a word every word compares the shifts 0 to
N-1, and a shift ``d`` from N to 31 matches when window bits ``d+15`` to ``d`` equal the upper half
of the sync word and window bits ``d+31`` to ``d+16`` equalled its lower half in the previous
word's compare, which the delineator keeps in a register of 32-N bits. Every shift is then
compared in every word, and the first copy is always found.

Confirmation. A match at shift ``d`` in word ``t`` is followed by one comparison at ``d`` in word
``t+1``. If it matches too, the match in word ``t`` was the first copy and word ``t+2`` holds the
header. If not, word ``t+1`` holds the header.

Header. The delineator checks the header as the interface document lists and reports the result
to the grant table. On a pass it pushes a descriptor into its queue and starts the payload. The
pass of a grant on one subcarrier goes to the grant table directly, in the cycle after the header,
from the registers of the check. Every other result, and a loss, waits in a two-entry event queue
until the table takes it. The
payload words are the windows at shift ``d`` of the following valid words. The delineator counts
its share with the leaf word index ``w``, which starts at its index ``j`` in the grant and grows
by ``k`` for each word, and ends the burst when ``w`` reaches ``W``.

Slot strobe. On the first word of a slot the delineator takes the grant record of the slot from
the grant engine (granted, grant number, leaf, ``k``, ``j``). An ungranted subcarrier stays idle
for the slot. A burst still open at the strobe ends as a loss, and the search starts afresh.

Losses. A loss (slot strobe in the payload, full queue, overflow pulse of the group) ends the
burst. The delineator reports it to the grant table and writes the index of the first word that
did not reach the queue into the queue's newest descriptor as its bound, so the queue knows where
the grant's words end. The delineator also reports the end of every burst to its queue, including
one without payload at its push.

Reassembly
~~~~~~~~~~

Each subcarrier's payload words form one ordered stream. A word can be in one of these places,
from oldest to newest: the prefetch register (three words, a front word ahead of two slots that
take a bank entry), the bank (64 entries of 64 bits, the
subcarrier's half of the macro), the staging buffer (three words, which pack pairs for the bank),
and the word arriving from the delineator in this cycle. The delineator offers the arriving word
before it knows whether the staging buffer has room, because a row that can write the arriving
word has an empty staging buffer. The full flag only decides whether a word that is not written
joins the staging buffer or is a loss.

The lane writer takes the oldest words first. In each cycle it writes up to two words into the
subcarrier's row of lane buffers, each into its lane if that lane is free, and never a word before
an older one. The two words of one cycle lie in lanes ``k`` apart, which differ modulo 4 unless ``k`` is a
multiple of 4, so each row takes its words from four buses, one for each lane number modulo 4,
entry ``m`` takes bus ``m mod 4``, and an entry needs no write port mux. Grants whose ``k`` is not
a multiple of 4 write two words a cycle, the others (4, 8, 12 and 16) one. The candidates are the prefetch words, the read data
arriving from the bank, and, while the bank half is empty, the staging words and the arriving
word. A word that arrives and is not written joins the staging buffer. A pair leaves the staging
buffer for the bank on the queue's write turn, unless a staging word is written to the lanes in
that cycle, and staging words move into an emptied prefetch register while the bank half is
empty. So a subcarrier with nothing queued writes its words straight into the lane buffers
(cut-through), and a subcarrier whose backlog has drained writes its staged words ahead of the
arriving word and returns to cut-through.

Bank ports. The write port serves subcarrier ``2b`` in even cycles and ``2b+1`` in odd ones; each
offers at most 0.37 pairs a cycle. A read is requested from registers only: when the prefetch
register is empty and no read is in flight, when a read lands in an empty prefetch register, and for
a head that writes lane words whenever no read is in flight, so that the data of a row that waits
for its lanes lands in the cycle in which they free. A head that writes no lane word reads nothing
while it holds one prefetch word, since that data would not be kept. When both subcarriers ask
for rows of different grants, the read port serves first the row that comes first in the output's
order (Arbitration), which the output registers for the two rows of each bank, so that the beat
that leaves next fills first. Between the two rows of one grant that write two words a cycle, it
serves first the one with more words stored in its prefetch register, bank half and staging
buffer; otherwise it alternates. Read data
arrives in the next cycle and is a lane write candidate at once; what is not written fills the
prefetch register. Read data is kept when the prefetch register empties in its cycle, and for a head
that writes lane words also when the only word left is the one at the head slot (a single word that
the row does not take, or the last of three), which moves to the front word. Other read data is
dropped and read again, and the bank head advances only when the data is kept. A waiting row so
holds two or three words of its next beat, and a grant on both subcarriers of one bank sends its
next beat six cycles after a waiting one. A head that waits, is held back or is dropped keeps two
prefetch words at most. A full bank half
when a pair must be written is a loss; the queue reports it to the delineator from registers, so
the report does not depend on the arriving word.

Descriptors. Each queue keeps a FIFO of four descriptors, one for each burst whose header passed:
grant number, length ``W``, ``p``, ``k``, ``j``, leaf, a leader flag (the subcarrier is the lowest of
its grant) and a bound (``W``, or less after a loss). A header that passes while the FIFO is full
is a loss. The head descriptor is the queue's current grant. The lane writer puts word ``w`` into
lane ``(w + p) mod 16`` with the beat tag ``((w + p) div 16) mod 16``. When the grant table marks
the current grant as dropped, the queue clears its row and issues no bank read until it has
discarded the grant's prefetch words and any read in flight; in the next cycle with both empty it
moves the bank head past every bank entry that holds only the grant's words, and the lane writer
discards the rest (a bank entry shared with the next grant, staging words, words still arriving)
at up to two a cycle. For this each queue counts the stored words of its head grant and of each
grant behind it, and a dropped grant has taken all its words when its count is zero and its burst
has ended. When it has taken all the grant's words (``w`` reaches the bound), it reports this
to the grant table, and it moves to the next descriptor only when the grant table retires the
current grant. A row therefore holds the words of one grant at a time, so a new grant never sends
a word that an earlier grant left in a shared lane buffer.

Set-aside grant. A single-subcarrier head that waits for an earlier grant of its leaf writes no
lane word, so that its row stays free. Once its burst has ended, every stored word of the queue is
its own and no read is in flight, it leaves the FIFO and is set aside: its prefetch words move to an
aside register of three words, an odd last staging word goes to the bank with a pad, and its bank
entries stay in place as its region, which later words do not overwrite. Later single-subcarrier
grants on the subcarrier then pass it. A head on several subcarriers waits behind it and writes
nothing, so that grants on several subcarriers start in walk order on every row. When the grant
table marks the set-aside grant eligible or dropped, it returns: at once into an empty FIFO, in
place of the head that retires or of a dropped head that has finished (whose retirement may wait
for the set-aside grant), or in exchange for a head that cannot start (a waiting
single-subcarrier head or a held-back head on several subcarriers) or that has stopped for it,
which waits aside and returns as head when the set-aside grant retires. A single-subcarrier head
that passed the set-aside grant stops at its next beat boundary once the set-aside grant is ready,
and is exchanged once its row has sent every word: its writer position and gap go aside with its
descriptor, and the output starts the row's beat count from them when it returns. A head exchanged
while its burst is open counts its arriving words and takes its bound aside, and the set-aside
grant at the head is then never taken as open. While the set-aside grant is served, its region and
aside words are the queue's stream and the later stream's bank head, count and prefetch words are
held in the same registers. A region without entries starts at the current bank head, since the grants that passed
the set-aside grant have read the entries behind its park. A queue sets aside one grant at a time, and a second waiting head stays head.

Grant engine and maps
~~~~~~~~~~~~~~~~~~~~~

The two ``fakeram7_256x32`` macros are maps A and B. A role bit names the active one; the register
port reaches the other. The walk reads one entry of the active map per cycle, with two cycles of
macro latency; on a stall it drops the read in flight and issues it again. For each grant with a
non-empty mask that does not overlap the slot's earlier grants, it allocates a grant number from
the grant table and writes, for each subcarrier of the mask, the grant number, leaf, ``k`` and
the subcarrier's index ``j`` into the slot's record. At ``end_of_slot`` the record is complete.
Records sit in a ring of four, tagged with a slot sequence number, a flag for slot 0 and an
include bit for each group. The walk writes the record of slot ``n`` only while every aligned or
armed group's next slot is ``n - 2`` or later, so it runs three slots ahead of the slowest group.
At ``end_of_map`` it wraps to entry 0 and applies a pending swap.

Each group keeps the sequence number of its next slot. At a strobe of an aligned group, its
subcarriers take the record of that number if the walk has written it and the group is included,
and the number advances. After a core reset the groups are unaligned and the walk stopped.
``gc_sync`` takes effect three cycles after its port register, so that every strobe that reached
the pins before it was registered has reached the engine first (two to three cycles through the
capture entry and the write pointer synchronizer, and one more if the synchronizer resolves late).
It starts the walk when it is stopped, and arms every unaligned group that is out of
reset: the armed group takes the next slot of the first aligned group (or the walk's first slot)
at its next strobe, which is checked for slot 0 as for an aligned group. A group reset makes its
group unaligned and clears its include bit in every record, so the group never takes a record
written before its reset.

A grant is allocated only if every group that it uses is aligned or armed, out of reset and not
past the slot, and is included in the record. Otherwise the grant is skipped, because no header
would ever resolve it and its entry would never retire. The walk stops when no group is aligned
or armed.

The least slot length of 24 words gives 32.6 core cycles, which covers the 17 reads and the record
write of a slot of 16 grants with two cycles of macro latency. The least lead of ``gc_sync`` of 48
cycles covers its delay of three cycles and the first walk after a core reset, which must read slot 0 before the groups open it.

Grant table
~~~~~~~~~~~

The table holds up to 64 grants, allocated in walk order from a ring and freed in any order; the
oldest busy entry gives the age of every grant. Each entry holds the leaf, the mask, the headers
still to be checked, whether the grant has a single header, the queues still to finish, the length
of the first header to pass, the slot number modulo 4 and the drop flags. The finish reports of
the 16 queues are picked one a cycle by round robin, and the reports of the same grant from the
other queues are taken with the picked one, so a dropped grant whose queues finish together
retires a few cycles later.

Header results reach the table in two ways. The passes of single-subcarrier grants, up to 16 in a
cycle, each set the headers still to be checked of its grant to zero. Such a grant has one header
and no length to compare, so nothing else of the entry changes. The other results wait in the
delineators' event queues and go through a pipeline of three cycles: pick, check and apply. The
pick takes one result by round robin, and with a pass it also takes every other waiting pass of the
same grant with the same length, which leave their queues in the next cycle. The check compares
the length with the grant's first passing header, and the apply stage writes the entry: the
headers left less the number taken, the length of a first pass, and the drop flags. A mismatch of
the picked pass fails the passes taken with it as well, and each counts in ``LENGTH_ERRORS``. A
grant on k subcarriers whose headers wait together is therefore checked in one pass of the
pipeline, not in k.

A grant may send beats once all its headers have passed and the previous grant of its leaf has
retired. The table keeps the newest grant number of each leaf for this, and gives the queues a
vector with the eligibility of every entry. For a single-subcarrier grant the vector leaves out the
header, because a queue holds the descriptor of such a grant only once its header has passed: the
entry counts as eligible while it is busy, not dropped and not waiting for its leaf, none of which
depends on the header. The queue registers the eligibility at the edge of the push, the same
edge at which the direct pass clears the headers left. That pass is still needed, since the headers
left decide whether a later loss or group reset marks the grant lost or discards it. A failed header discards
the grant; a loss after all headers passed marks it lost, and before that discards it. Either
drops the grant's words in every queue. A dropped grant retires once all its headers are resolved
and all its queues have finished; a lost one sends an abort beat first. A normal grant retires with
its final beat. One grant retires in each cycle at most, and the retirement is broadcast to the
queues. The searches for the next lost and the next discarded grant leave out the grants already
in their pipeline, so that while such grants wait, an abort beat is offered and a discarded grant
retires in every cycle.

A lane group reset clears the group's subcarriers from every entry's pending sets and marks every
grant that uses them as lost (or discarded, if a header was still pending).

Lane buffers, beats and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane buffers form 16 rows of 16 entries, row ``s`` for subcarrier ``s`` and entry ``m`` for
output lane ``m``. An entry holds a 32-bit word, a loaded bit and the 4-bit beat tag.

Completion. The queue that leads a grant (its lowest subcarrier) holds the grant's beat state: the
next beat ``b``, the last beat and the first beat's lane count. Beat ``b`` is complete when every
row of the grant held the grant as its current grant in the previous cycle and has written all
its words of beat ``b``, counting the words that it writes in this cycle. A row reports the
beat of its next word (eight bits, since a row may run more than 15 beats ahead of a waiting
beat with its next word) or that it has finished, so the check is a comparison for each row and a
count of the matching rows against ``k``. A row is idle for one cycle when it changes grant, and
a grant's first beat leaves at the earliest in the second cycle in which its leader holds it.
A single-subcarrier grant pushed into an empty descriptor FIFO is the exception. The queue reports
the push as a starting row, which the output counts as holding its grant in the previous cycle and
as the grant's only row, so the first beat may leave in the first cycle in which the row holds the
grant. No other row can share the grant, so the registered membership misses nothing. An empty
FIFO keeps the delineator's descriptor in its head entry before the push, so that the row's grant
number and ``k`` are registered for the age order and the count at the same edge as for a row that
already held its grant.

Arbitration. Among the leaders with a complete beat whose grant may send, and a pending abort beat,
the first in the order wins. A grant is urgent when one of its rows has at least its share of a
beat stored in its queue (``16/k`` words rounded up to a power of two, from the head's stored word
count). Such a row writes at most one word a cycle where ``k`` is a multiple of 4, and shares its
bank's read port with the other subcarrier, so while it waits behind an unsent beat it gains words
faster than it can place them once the beat has left; sending its grant first keeps it from falling
further behind in each run of older beats. The order goes by slot, oldest first, so that the
complete beats of an older slot never wait for a younger slot's urgent grant. Within a slot it puts
urgent grants first and the others after them, each class oldest first, and the abort beat in age
order among the grants of its slot that are not urgent. Each grant's slot is its slot number
modulo 4 from the grant table, counted from the slot of the oldest grant, so the order stays a
total order.
Everything but the rows' lane writes of the cut-through cycle comes from
registers: grant membership, the order between the current leaders, the count of rows that
hold each grant and the grant's eligibility are registered a cycle ahead, and whether a row's
write closes its share of beat ``b`` follows from its lane index and ``k``. The membership and the
count are formed from the rows' heads without the retirement match, which arrives late. Rows that
retire a grant do so together and hold nothing in the next cycle, so the difference never reaches
a sender. Each queue registers the drop and eligibility flags of its next head grant from the
grant table's vectors, so a drop reaches the lane writes, the row clear and the arbitration in the
same cycle. The lane of a row's second word is registered with the writer position. The writes enter last, through an AND over each grant's rows. A row counts as holding its
grant when it held it in the previous cycle and is not cleared in this one. A row that retires its
grant belongs to a grant that has finished or may not send. Only the winner is registered at the
arbitration edge, which is the cut-through cycle. Its tag, lane count and retirement are formed
after the edge from the row state, in which the winner's beat count has just advanced and its done
flag marks a final beat.

Crossbar. In the next cycle the crossbar selects, for each lane ``m``, the entry of the row that
belongs to the winning grant, is loaded and carries the beat's tag. Exactly one row matches for
each lane of the beat, because a row can run at most 15 beats ahead on a lane. Each entry has its
own select register, set at the arbitration edge when its row belongs to the winning grant and the
entry, counting a word written into it in that cycle, holds the tag of the row's current beat. The
selection is then an AND-OR of 16 rows, from registers straight to ``cl_data``, within the 420 ps
output budget, and the queues' lane-free check reads the same registers. The selected entries are
freed at the end of that cycle, and a row may write a new word into an entry in the cycle in which
it leaves, so a grant on all 16 subcarriers sends a beat in every cycle.

Throughput and latency
----------------------

The inputs carry 512 bits per ``fclk`` cycle, or 400 Gb/s. The output carries one beat per core
cycle, or 544 Gb/s, so the output runs at 73.5% load under full input with full beats.

The least slot length bounds the load of short grants. A slot of 24 words with 16 single-subcarrier
grants of 21 words (two sync words and a header besides) gives two beats a grant, 32 beats in 32.6
core cycles.

.. list-table:: Last word of a grant, worst phase
   :header-rows: 1

   * - Step
     - Core cycles
   * - West pins to the falling-edge capture (640 ps less the 140 ps least input delay, plus
       ``fclk`` insertion)
     - 0.8
   * - Gray pointer through two synchronizer flops, with up to one cycle of phase
     - 2.05
   * - Entry read, realignment, lane buffer write and the beat's arbitration, registered at one
       edge
     - 1
   * - Crossbar from the lane buffers to the east pins, within the 420 ps output budget
     - 0.4
   * - Total
     - 4.25

Sixteen single-subcarrier grants can end in the same cycle. Each needs a final beat of its own and
the output carries one a cycle, so the sixteenth reaches the east pins about 19.3 cycles after the
last word reached the west pins, against the limit of 20.

When those grants carry one payload word each, the header arrives just before the last word. The
check registers load at the end of the header's cycle ``h``, and the descriptor push in ``h+1``
stands for the pass, so the queue's eligibility and the starting row are registered at the end of
``h+1`` and the final beat can be arbitrated in ``h+2``. The payload word is read in ``h+1`` or
``h+2``, since the core reads 1.36 times faster than a group writes. A word read in ``h+2`` is
arbitrated in its own cycle, as for a long grant. A word read in ``h+1`` left the synchronizer at
most 1.69 cycles after it was written, and its beat waits one cycle: 0.8 + 1.69 + 1 + 1 = 4.49
cycles to the ports for the first final beat, and 19.49 for the sixteenth. With the 0.4 cycle of
the crossbar and the 0.09 cycle of the output registers' clock offset that is 19.98 at the pins.
With the four groups on one phase, swept in 96 steps over a core period, the bench reads at most
19.32 cycles at the block's ports for sixteen one-word grants, or 19.81 at the pins, and 16 steps of
1 ps around the worst step read 19.320. The push saves the idle cycle only where the queue's FIFO is
empty, which the traffic rule of 24 words between the last payload words of consecutive slots
ensures for one-word grants: the previous slot's final beats have left before the next headers
are checked. A grant on several subcarriers
waits for the table's pipeline of three cycles, but all its waiting passes go through it at once,
and a slot holds at most eight such grants.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Sinks
     - Structure
   * - ``core_clk``
     - north edge, centre
     - all core registers, 18 macro clock pins
     - scan mux at the pin, tree from the north trunk, clock gates on the lane buffer entries
   * - ``fclk<g>``
     - west edge, centre of group ``g``
     - the group's write side, falling edge
     - scan mux at the pin, local tree along the group's pins
   * - ``scan_clk``
     - north edge
     - the five scan muxes
     - shift only, 200 MHz

The ``fclk`` clocks are asynchronous to ``core_clk`` and mesochronous to each other; no path
joins two ``fclk`` domains. Crossings are the Gray pointers, the entries that they announce, the
overflow toggles and the resets, each through a two-flop synchronizer (``ubd_sync``) or the
pointer protocol.

Resets are synchronous. Each reset input has a synchronizer (``ubd_reset_sync``) in each domain
that it resets: ``rst_core_n`` in ``core_clk`` and in every ``fclk<g>``, ``rst_lg<g>_n`` in
``fclk<g>`` and ``core_clk``. ``test_mode`` holds the synchronized resets inactive. In
``core_clk`` every unit (each lane read side, delineator and bank, the register port, the grant
engine, the grant table and the output) takes its reset through a register of its own, so that
no reset net has to cross the die in one cycle. Synthesis keeps these copies apart.

Each lane buffer entry loads through a clock gate (``ubd_clock_gate``, an ``ICGx1`` with its test
enable on ``scan_en``), and so does each capture entry (``ubd_clock_gate_falling``). Flops that
share an enable elsewhere are meant to get inferred clock gates of the same cell, except the
beat counters of the output, whose enable is the arbitration's result. The flat synthesis of
the current flow infers none of them, which is open. In ``shift`` mode ``test_mode`` selects ``scan_clk`` at every clock mux
and ``scan_en`` opens every clock gate. Flops are swapped for ``SDFHx1`` (``SDFLx1`` on the
falling edge) after the floorplan and stitched by location into 16 chains after global placement:
one chain for each ``fclk`` group and twelve on ``core_clk``. No chain ends on a synchronizer's
first stage. The macros are not in the chains.

Constraints
-----------

The SDC of each mode (``constraints/ubd.func.sdc``, ``constraints/ubd.shift.sdc``) is arranged by
clock and interface. ``core_clk`` has a period of 941 ps, the four ``fclk`` clocks 1280 ps and
``scan_clk`` 5 ns, with 30 ps of setup uncertainty on ``core_clk`` and ``scan_clk``, 40 ps on
``fclk`` and 8 ps of hold uncertainty on all. Cells and nets take a derate of 5% early and late;
the two SRAM macros, which have only a typical view, take 10%.

The lane inputs are timed at the pins against the rising edge of their forwarded clock (560 ps
and 140 ps of input delay) and are captured on the falling edge, so setup has 640 ps less the
input delay plus the capture flops' ``fclk`` insertion, and hold has the rest of the eye. The
client stream, the register port and ``gc_sync`` count from the mean ``core_clk`` arrival at the
port registers (``at_mean_arrival``), so the clock tree's insertion does not eat their budgets.

Every exception has a written reason:

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - ``fclk<g>`` to ``core_clk``
     - 1882 ps, no hold check
     - an entry is written with the pointer step that announces it, and is read only in the
       cycle after the step has left the two-flop synchronizer
   * - into the read sides' synchronizer first stages
     - 941 ps, no hold check
     - Gray pointer and overflow toggle into two-flop synchronizers
   * - ``core_clk`` to ``fclk<g>``
     - 901 ps, no hold check
     - Gray read pointer into the write side's two-flop synchronizer: its bits can step in
       consecutive core cycles, so each bit's delay is held below one core period less the
       ``fclk`` setup uncertainty, and the two bits never differ by a core period
   * - from the reset pins
     - 941 ps, no hold check
     - asynchronous pins into two-flop reset synchronizers
   * - ``test_mode``, ``scan_en``
     - case analysis
     - held by the mode: 0 in ``func``, 1 in ``shift``

The flow uses the ``func`` SDC with ``scan_en`` left free, so that the scan paths between flops
get hold repair, and with an estimate of 150 ps for the ``fclk`` insertion until the tree is
built.

Floorplan
---------

The planned size is that of the first synthesis at 16 sync offsets: about 153,000 cells, of
which about 140,000 are logic and 26,700 are flops. The requirements' figure of 50,000 cells was
an estimate made before any unit was written, and the queues, delineators, output and grant
table each came out larger (ASAP7's flops have only an inverted output, which adds
inverters). ``SYNC_OFFSETS`` stays at 16, the setting nearest that estimate, and
nothing is added or cut to move the count. The size check bars the logic at 150,000 cells. The
mends of faults found at the ports take the current RTL to about 154,500 logic cells, over that
bar, which stays a listed miss.

The outline is frozen with the RTL: a die of 173.502 by 259.200 um (44,971 um2) and a core of
171.342 by 257.04 um inside a margin of four rows (1.08 um). The floorplan hook takes these
figures as they stand, so a later RTL change is placed inside the same outline, and the
floorplan check fails a database whose core or die differs from them. They came from the
synthesis of the frozen RTL (run ``place-7``, the flow's floorplan log): 20,832.9 um2 of standard
cells once the netlist's own buffers are removed, before the scan swap, and 2,949.4 um2 of
macros, 23,782.3 um2 in all, over 54% utilization on a core 1.5 times as tall as it is wide, on
the site grid. The first full pass (``final-1``) was built from an earlier synthesis on a core of
171.77 by 257.58 um and a die of 173.934 by 259.740 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Keep-out for the process and thermal monitor
     - west edge, centred, 24 um deep by 18 um tall, no cells and no routing on M1 to M4
   * - Lane groups 0 and 1
     - west edge above the keep-out, group 0 at the corner
   * - Lane groups 2 and 3
     - west edge below the keep-out, group 3 at the corner
   * - Capture, read sides, delineators
     - west third, each group's units beside its pins
   * - Banks
     - two columns of four just east of the vertical centre line, banks 0 to 3 in the north
       half and 4 to 7 in the south half, the west column facing west and the east column
       facing east
   * - Grant maps and grant engine
     - north, above the bank columns, beside the register port pins
   * - Lane buffers, crossbar, output
     - east third, lane ``m`` beside its ``cl_data`` pins
   * - Client pins
     - east edge in lane order, ``cl_tag``, ``cl_valid`` and ``cl_lanes`` at the middle
   * - Core clock, register port, sync, resets, scan
     - north edge, ``core_clk`` at the centre

Signals and clocks use M1 to M7. Pins on the west and east edges use M4 and M6, and pins on the
north edge use M5 and M7. Macro pins get a channel of at least 10 um.

Power
-----

Cells draw from M1 and M2 rails. Straps on M5 and M6 cross the banks and reach their M4 pins, and
straps on M7 and M8 carry the supply down from the block pins, which are the M8 straps. The static
drop is at most 3% on each rail, counting 2.5 mW for each bank and 1.5 mW for each grant map.

Verification
------------

The reference model (``model/``) computes the client beats of a workload from the lane stream and
the grant map, following the interface document. The testbench is self-checking and runs under
Verilator; its runs are listed in ``tb/README.rst``.
