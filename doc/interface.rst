Interface of the upstream burst demapper
========================================

The upstream burst demapper (``ubd``) takes the demodulated bits of 16 subcarriers from four
source-synchronous lane groups, finds the burst of each granted leaf on each subcarrier, and
forwards the payload of every grant to the client framer as a stream of 512-bit beats. This
document gives what is seen at the ports and registers. The internal structure is in the plan.

Ports
-----

Subcarrier ``s = 4g + i`` (``g`` the lane group, ``i`` from 0 to 3) travels in
``lg<g>_data[32i+31:32i]`` with ``lg<g>_valid[i]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (941 ps)
   * - ``fclk0`` to ``fclk3``
     - in
     - 1 each
     -
     - forwarded clock of lane group ``g``, 781.25 MHz (1280 ps)
   * - ``lg<g>_data``
     - in
     - 128
     - ``fclk<g>``
     - one 32-bit word for each of the group's four subcarriers
   * - ``lg<g>_valid``
     - in
     - 4
     - ``fclk<g>``
     - the word of subcarrier ``4g + i`` carries stream bits
   * - ``lg<g>_slot``
     - in
     - 1
     - ``fclk<g>``
     - slot strobe: the words of this cycle open a slot on all four subcarriers
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``rst_lg0_n`` to ``rst_lg3_n``
     - in
     - 1 each
     - none
     - lane group reset, active low, asynchronous
   * - ``gc_sync``
     - in
     - 1
     - ``core_clk``
     - grant-cycle sync, one cycle high
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``core_clk``
     - register request and direction (1 = write)
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``cl_data``
     - out
     - 512
     - ``core_clk``
     - client beat, lane ``m`` in ``cl_data[32m+31:32m]``
   * - ``cl_tag``
     - out
     - 6
     - ``core_clk``
     - ``{last, leaf[4:0]}``
   * - ``cl_valid``
     - out
     - 1
     - ``core_clk``
     - a beat is on ``cl_data``, ``cl_tag`` and ``cl_lanes`` in this cycle
   * - ``cl_lanes``
     - out
     - 5
     - ``core_clk``
     - number of valid lanes, counted from lane 15 down (1 to 16); 0 on the final beat of an
       aborted grant
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - none
     - selects ``scan_clk`` for every clock and holds the synchronized resets inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - scan chains 0 to 15

In functional operation ``test_mode`` and ``scan_en`` are held low. The client stream has no
backpressure.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Budget
   * - ``lg<g>_*``
     - rising edge of ``fclk<g>`` at the pins
     - data changes 140 ps to 560 ps after the edge, captured on the falling edge
   * - ``cl_*``
     - mean ``core_clk`` arrival at the port registers
     - 420 ps output delay
   * - ``reg_*``
     - mean ``core_clk`` arrival at the port registers
     - 480 ps input and output delay
   * - ``gc_sync``
     - mean ``core_clk`` arrival at the port registers
     - 400 ps input delay
   * - ``scan_in``, ``scan_out`` in ``func``
     - mean ``core_clk`` arrival
     - 100 ps; the ports are unread or unchanging in functional operation
   * - every port in ``shift``
     - mean ``scan_clk`` arrival
     - 2 ns input and output delay; the tester holds the functional inputs and ignores the
       functional outputs

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

Lane stream
-----------

Each subcarrier carries a serial bit stream, 32 bits in every cycle in which its valid is high.
Bit 31 of a word is the earliest bit. A cycle with valid low carries no bits, and the stream
continues in the next valid word. ``lg<g>_slot`` is sampled in every cycle, whether or not the
valids are high. Writes arrive at most once every ``fclk`` cycle, so a subcarrier offers at most
25 Gb/s.

Burst format
~~~~~~~~~~~~

A burst on one subcarrier starts at any bit position within the slot and consists of:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - first sync copy
     - 32
     - the sync word (``SYNC_WORD`` register)
   * - second sync copy
     - 32
     - the sync word
   * - header
     - 32
     - ``leaf[31:27]``, ``length[26:16]``, reserved ``[15:8]`` (zero), ``crc[7:0]``
   * - payload
     - 32 for each word
     - this subcarrier's share of the leaf's payload words

Fields follow each other without gaps in the bit stream. ``length`` is the number of 32-bit
payload words ``W`` of the whole grant, from 1 to 2047. The CRC-8 covers header bits 31 to 8, MSB
first, with the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of zero, no reflection and
no final inversion. Bits 15 to 8 of the sync word must not be zero, so that a header can never
be taken for a sync copy. Where the first ``L`` bits of the sync word equal its last ``L`` bits
(0x12341234, for one, with ``L`` of 16), the 32 - ``L`` bits before the first copy must not
equal its first 32 - ``L`` bits: they would make an earlier copy, which the delineator takes, and
the burst's header would then fail.

Every subcarrier of a grant carries its own sync field and header, with the same leaf and
length. The reserved bits must be zero; they are covered by the CRC and not checked otherwise. A leaf granted ``k`` subcarriers ``s0 < s1 < ... < s(k-1)`` stripes its ``W`` payload
words round robin: leaf word ``w`` travels on subcarrier ``s(w mod k)``, in increasing order of
``w``. Subcarrier ``sj`` therefore carries the words ``j, j+k, j+2k`` and so on below ``W``, and
none when ``j >= W``.

Header checks
~~~~~~~~~~~~~

The delineator searches for the sync word at every bit offset from the slot strobe on. A sync
copy must be found within the first ``SYNC_LIMIT`` valid words of the slot, counting the word of
the strobe as the first if it is valid. A copy counts in the word in which it ends. A slot
strobe that comes before the header of the grant has been checked also ends the search with a
sync error. A loss in the group (an overflow pulse) ends an open burst; outside a burst it has
no effect. Of the copies that end in one word, the one that ends earliest in the stream is
taken. A copy that ends in the first valid word of a slot may begin in the last valid word before
the strobe. With ``SYNC_OFFSETS`` below 32, the first copy of a sync word that differs from itself
rotated by 16 bits can be missed and the second copy found one word later, so a first copy that
ends in word ``SYNC_LIMIT`` can fail the sync check. After the header, the following checks apply in this order,
and the first that fails decides the counter:

.. list-table::
   :header-rows: 1

   * - Check
     - On failure
   * - sync copy found within ``SYNC_LIMIT`` words
     - grant discarded, ``SYNC_ERRORS`` counts
   * - CRC matches and length is not zero
     - grant discarded, ``CRC_ERRORS`` counts
   * - leaf equals the grant's leaf
     - grant discarded, ``LEAF_ERRORS`` counts
   * - length equals the length of the grant's first header to pass
     - grant discarded, ``LENGTH_ERRORS`` counts

Each failing subcarrier counts once, also on a grant that an earlier failure has discarded. The
first header to pass is the first that the grant table takes. Header results wait in sixteen
two-entry queues, one for each subcarrier, which the grant table serves in turn, one result a
cycle: a result at the head of its queue is taken within 16 cycles, one behind it within 32, and
capture, synchronizer, check and the table's own stages add about 8 cycles. A header is therefore
taken up to 40 core cycles after it reached the pins, and headers that reach the pins within 40
core cycles of each other are taken in an order that is free. A discarded grant sends no beat,
and the payload words of all its subcarriers are dropped.

Grant map
---------

The block holds two grant maps of 256 entries. One is active and is walked by the grant engine;
the other is the shadow, written and read over the register port. Each entry is one grant:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``leaf``
     - granted leaf
   * - 20:5
     - ``mask``
     - subcarriers of the grant, bit ``s`` for subcarrier ``s``
   * - 21
     - ``end_of_slot``
     - last grant of the slot
   * - 22
     - ``end_of_map``
     - last grant of the grant cycle
   * - 31:23
     - reserved
     - write zero

The grants of one slot are consecutive entries, the last with ``end_of_slot`` set. An entry with
an empty mask grants nothing and may stand alone to describe an empty slot. ``end_of_map`` marks
the last entry of the grant cycle and must be set together with ``end_of_slot``. The walk then
wraps to entry 0, which is slot 0 of the next cycle. A map holds at most 256 entries, and a slot
at most 16 grants.

Masks within one slot must be disjoint. A grant whose mask overlaps a grant taken earlier in the
same slot, or one skipped there for an unaligned group, is dropped whole and counted in
``MAP_ERRORS``. A grant dropped for an overlap does not count as earlier for the grants after it. A leaf
has at most one grant in a slot, a rule that the scheduler keeps (Slots and the grant cycle
gives what the block does with a slot that breaks it). An ``end_of_map`` entry without ``end_of_slot`` also ends the slot. A map
without ``end_of_map`` is walked through all 256 entries and back to entry 0 with no wrap: no
swap is applied and no slot is marked as slot 0.

Slots and the grant cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

Slots are counted at the lane pins: each ``lg<g>_slot`` strobe opens the next slot of group
``g``. ``gc_sync`` announces that the next strobe of every group opens slot 0 of a grant cycle.

* After a core reset the walk is stopped and the groups are unaligned. The first ``gc_sync``
  starts the walk at entry 0 (applying a pending swap first), and the next strobe of each group
  opens slot 0. The group is then aligned.
* While the walk runs, ``gc_sync`` is repeated once a grant cycle. It must arrive at least 48
  core cycles before slot 0 reaches the pins of any group, and at least 8 core cycles after the
  strobe of the last slot of the previous cycle has reached the pins of every group. An aligned
  group whose strobe after ``gc_sync`` does not open slot 0 of the map counts in ``MAP_ERRORS``.
  It keeps its slot count; a reset of the group aligns it again.
* A group that was reset alone is unaligned. The next ``gc_sync`` arms it if its reset pin rose
  at least 4 core cycles before that ``gc_sync``; a release nearer to it may leave the group to
  the following one. The armed group takes the
  same slot as the aligned groups at its next strobe, which is slot 0. Records that the walk
  wrote before the group was armed leave its subcarriers ungranted. The walk runs up to three
  slots ahead, so the group carries traffic again from the fourth slot that opens after that
  ``gc_sync`` on at the latest, counted across grant cycles.
* A grant is taken into the walk only if every group that it uses is aligned or armed and out
  of reset. Otherwise it is skipped: it sends nothing and counts nowhere. The walk stops when no
  group is aligned or armed, and the next ``gc_sync`` restarts it at entry 0.
* ``gc_sync`` is registered at the port, so one that arrives in the cycle of a strobe, before or
  after it, applies to the next strobe.
* The slots of all groups run in step, within one slot of each other.
* A slot must be at least 24 subcarrier words long (from one strobe to the next, at one word in
  every ``fclk`` cycle). This covers the reads of a slot of 16 grants and limits the beats that
  a slot of short grants can produce to what the output can carry.
* A burst must end within its slot. A burst still open at its subcarrier's next strobe ends the
  grant as a loss.
* The last payload words of two consecutive slots (each on its slowest subcarrier) must reach the
  pins at least 24 words apart. Slots that end closer can owe the output more beats than it
  carries in the time (16 grants of 48 words ending a slot, then 16 grants of 17 words ending
  21 words later, owe 48 beats in about 45 cycles), and the latency limit then cannot hold.
* A leaf has at most one grant in a slot. Two grants of one leaf in a slot cannot meet the
  latency limit with any hardware: the later grant sends its beats only after the earlier
  grant's final beat, which leaves at the end of the slot, so its last beat leaves about 22
  cycles after its last word. A slot that breaks the rule is carried in order, and neither it
  nor the slots after it on the later grant's subcarriers are bound by the latency limit or
  sure to be carried whole. The later grant's words wait in its queues until the earlier grant
  has ended. A later grant on one subcarrier is set aside once its burst has ended and it heads
  its queue with no other grant's words stored, as a grant that waits for its leaf's grant of the
  previous slot is (Order), and the single-subcarrier grants of the following slots there then
  pass it; one whose header comes before that waits behind it. A queue sets aside one grant at a
  time. A later
  grant on several subcarriers, a second waiting grant on a subcarrier, and a grant on several
  subcarriers behind a set-aside grant keep their place until they can send, so the grants of
  the following slots on those subcarriers wait behind them and are lost, with ``LOSS_ERRORS``
  counting them, when a queue or descriptor FIFO fills. The walk takes grant numbers in walk
  order (below), so such a grant can also stop the walk while most numbers are free, and the
  grants of the slots that it reaches late are ungranted and counted in ``MAP_ERRORS``.
* The walk runs up to three slots ahead of the slowest aligned group. If it has not finished a
  slot's record by the time a group opens the slot, the grants of that slot that it has not read
  yet are ungranted for the group, and ``MAP_ERRORS`` counts once for the group.
* A subcarrier takes one burst in a slot. After its burst, whether its header passed or failed,
  it ignores the rest of the slot.

At most 64 grants can be in flight, from the walk's read of a grant to its last beat. The walk
hands out their numbers in walk order and waits while the next number is still in use.

Client stream
-------------

Beats
~~~~~

Each grant that passes all its headers leaves as a sequence of beats, one beat in a cycle at
most. The payload words of a grant travel in order, 16 to a beat. The first beat is partial when
``W`` is not a multiple of 16: it carries ``W mod 16`` words in its upper lanes. Every later beat
is full. Leaf word ``w`` therefore leaves in beat ``(w + p) div 16`` at lane ``(w + p) mod 16``,
where ``p = (16 - W mod 16) mod 16`` is the number of unused lower lanes of the first beat.

.. list-table::
   :header-rows: 1

   * - Output
     - Value during a beat
   * - ``cl_valid``
     - 1
   * - ``cl_tag[4:0]``
     - the grant's leaf
   * - ``cl_tag[5]``
     - 1 on the grant's final beat
   * - ``cl_lanes``
     - ``16 - p`` on the first beat, 16 on the others, 0 on an abort beat
   * - ``cl_data``
     - words in the valid lanes; lanes below ``16 - cl_lanes`` are zero

Between beats ``cl_valid`` is low and ``cl_data``, ``cl_tag`` and ``cl_lanes`` are zero.

A grant's words are checked at the end of the sequence: a grant with ``W`` words sends
``(W + p) / 16`` beats, the last with ``cl_tag[5]`` set and ``cl_lanes`` of 16 unless the grant
has a single beat.

Order
~~~~~

* The beats of a grant leave in order.
* A leaf's grants leave whole and in order: no beat of a grant leaves before the final beat of
  every earlier grant of the same leaf (earlier in the walk, so in slot order and then in map
  order).
* No data beat of a grant leaves before every subcarrier of the grant has passed its header, and
  before the previous grant on each of its subcarriers has sent its final beat or, if it was
  lost, has dropped its words (its abort beat can follow). A single-subcarrier grant whose leaf's
  earlier grant has not ended, and whose burst has ended, is set aside once it heads its queue
  with no other grant's words stored, and a later single-subcarrier grant on its subcarrier then
  passes it. Once the set-aside grant may send, the grant that passed it stops at its next beat
  boundary, and sends its remaining beats after the set-aside grant's final beat.
* Among grants that have a complete beat and may send it, the grants of the oldest slot send
  first. Within a slot an urgent grant sends first: one with a subcarrier whose queue holds at
  least its share of a beat behind the lane buffers (``16/k`` words rounded up to a power of
  two). Among urgent grants, and among the others, the oldest (in walk order) sends first, and an
  abort beat goes in age order with the grants of its slot that are not urgent. The order between
  grants of different leaves is otherwise free.
* A beat is complete once all its words are in the lane buffers. A word whose queue is empty
  gets there 2.7 to 3.7 core cycles after the rising ``fclk`` edge that launches the lane word
  holding its end, and 4.1 at most when it is its subcarrier's first payload word and is read in
  the core cycle after its header. A beat whose words have all been at the pins for 5 core
  cycles, and whose grant may send, is therefore complete, and from then on no younger grant
  sends ahead of it except an urgent grant of its slot, unless some of its words waited in their
  queue.
* A queue holds its words while its subcarrier's previous grant has not ended, or while the lane
  buffers still hold an unsent word of an earlier beat of the grant. It then passes them on in
  order at up to two a cycle, one where ``k`` is a multiple of 4, and fewer in cycles in which the
  other subcarrier of its bank reads too (the grant that comes first in the order above reads
  first). Two or three of them are
  held ready and pass in the cycle in which the earlier beat leaves, so a grant on both
  subcarriers of one bank whose beat is not held back by other grants' beats sends it, if its
  words were all stored when the earlier beat left, at most 6 cycles after that beat. Each word waiting ahead
  of the beat's last word adds to the 5 cycles, counted from when the queue can pass words on
  again: a 16-word beat of a single-subcarrier grant can take 16 cycles.

A beat leaves once all its words have arrived. The words of a beat travel on up to 16
subcarriers, so beats of different grants interleave freely.

Losses and aborted grants
~~~~~~~~~~~~~~~~~~~~~~~~~

A loss in mid-burst ends a grant early. Losses are: a burst still open at its next slot strobe,
a reassembly queue that is full, an elastic buffer overflow in the lane group, and a lane group
reset, and a descriptor FIFO that is full when a header passes. A grant that had passed all its
headers then ends with an abort beat: ``cl_valid`` high, ``cl_tag`` of ``{1, leaf}``,
``cl_lanes`` of 0 and ``cl_data`` zero. Complete beats of the grant that had not left by then are
dropped, so the framer drops the whole payload. A grant that had not passed all its headers is
discarded without a beat. A header counts as passed when the grant table takes it, up to 40 core
cycles after it reached the pins (Header checks). Each grant whose first cause of ending early was a loss counts once in
``LOSS_ERRORS``, when it ends. Dropped grants also end in the order of their leaf. An abort beat
waits only for the earlier grants of its leaf.

Register port
-------------

Handshake
~~~~~~~~~

A transfer is four-phase:

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
   A write takes effect in the cycle in which ``reg_ack`` rises.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` in the next cycle. ``reg_rdata`` returns to zero.

Address, direction and data must hold while ``reg_req`` is high. The block raises ``reg_ack``
within 8 cycles of seeing ``reg_req``, except for a map window access while a swap is pending,
which waits for the swap. A new request is accepted once ``reg_ack`` is low again.
``reg_rdata`` is zero while a write is acknowledged. Register bits that the map below does not
name read as zero.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as zero, and writes to them are
acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5542_4401
     - block identifier
   * - 0x001
     - ``SWAP``
     - RW
     - 0
     - write bit 0 = 1 requests a swap of the maps; bit 0 reads as pending
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - bit 0 swap pending, bit 1 active map (0 = map A, 1 = map B), bit 2 walk running,
       bits 7:4 group aligned (bit 4 + g)
   * - 0x003
     - ``SYNC_WORD``
     - RW
     - 0x1ACF_FC1D
     - sync word
   * - 0x004
     - ``SYNC_LIMIT``
     - RW
     - 8
     - bits 5:0, valid words after the slot strobe within which a sync copy must be found; 0
       discards every grant
   * - 0x010
     - ``SYNC_ERRORS``
     - RW
     - 0
     - counter
   * - 0x011
     - ``CRC_ERRORS``
     - RW
     - 0
     - counter
   * - 0x012
     - ``LEAF_ERRORS``
     - RW
     - 0
     - counter
   * - 0x013
     - ``LENGTH_ERRORS``
     - RW
     - 0
     - counter
   * - 0x014
     - ``LOSS_ERRORS``
     - RW
     - 0
     - counter
   * - 0x015
     - ``MAP_ERRORS``
     - RW
     - 0
     - counter
   * - 0x016
     - ``OVERFLOWS``
     - RW
     - 0
     - counter of elastic buffer overflows, all groups; a reset is not counted
   * - 0x017
     - ``GRANTS``
     - RW
     - 0
     - counter of grants that sent their final beat, aborted ones included
   * - 0x100 to 0x1FF
     - ``MAP[n]``
     - RW
     - none
     - entry ``n`` of the shadow map

Counters are 16 bits wide and saturate at 0xFFFF. A write of any value clears a counter. Events in
the cycle of the clearing write are counted after it, so the counter then reads their number.

Map swap
~~~~~~~~

Writing 1 to ``SWAP`` bit 0 requests a swap, and ``SWAP`` bit 0 and ``STATUS`` bit 0 read 1 until
it is applied. The swap is applied when the walk wraps from the ``end_of_map`` entry to entry 0,
so the next grant cycle runs entirely on the new map from slot 0. With the walk stopped, it is
applied when ``gc_sync`` starts the walk. The maps' contents are kept: the old active map
becomes the shadow. ``STATUS`` bit 1 changes in the cycle in which the swap is applied.

The walk runs up to three slots ahead of the lanes, so the wrap can come before the last slots
of the current cycle have opened at the pins: the walk may wrap out of a cycle of N slots as soon
as its slot N - 4 has opened. A swap applies to the next cycle when it is requested after slot 0
of the cycle has reached the pins of every group and before slot N - 4 reaches the pins of any
group: in slot 0 of a cycle of five slots, in slots 0 and 1 of one of six, and so on. A cycle of
four slots or fewer leaves no such time, and a swap requested in it applies to the cycle after
the next. Software polls ``SWAP`` and writes the new
shadow only once bit 0 reads 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Swap request while a swap is pending
     - no effect; one swap is applied
   * - Map window access while a swap is pending
     - held without ``reg_ack`` until the swap is applied (with the walk stopped, until
       ``gc_sync`` starts it), then performed on the new shadow map
   * - Map reads by the walk and by the register port
     - never meet: they use different macros, and the roles change only while no register
       access is in progress
   * - Counter clear and counter events in one cycle
     - the counter reads the number of events
   * - ``SYNC_WORD`` or ``SYNC_LIMIT`` write during traffic
     - used from the next cycle; a burst that is being acquired meanwhile may be missed
   * - Two subcarriers of one bank
     - the bank's write port alternates between them every cycle and its read port serves both,
       so neither loses words at full rate
   * - Header checks of several subcarriers within 40 core cycles at the pins
     - taken by the grant table in an order that is free (Header checks)
   * - Complete beats of several grants in one cycle
     - the oldest slot's grants send first, within it the oldest urgent grant, then the oldest of
       the others (Order)

Resets
------

Each reset input is synchronized in every clock domain that it resets. It takes effect two to
three cycles of that clock after the pin changes in the ``fclk`` domains, and three to four in the
``core_clk`` domain, where each unit takes the synchronized reset through a register of its own. A reset pulse must last at least eight
``fclk`` periods (10.24 ns). While ``test_mode`` is high the synchronized resets are held
inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears all ``core_clk`` logic: registers to their reset values, the walk stopped, the
       maps' roles back to map A active (their contents are kept), all grants, queues, lane
       buffers and counters. Through a synchronized copy in each ``fclk<g>`` domain it also
       holds every lane group's write side, which restarts at the first slot strobe after both
       sides are out of reset. ``reg_ack`` and ``cl_valid`` stay low meanwhile.
   * - ``rst_lg<g>_n``
     - Clears lane group ``g``: its write side, and through a synchronized copy its read side,
       the delineators, reassembly queues and lane buffers of subcarriers ``4g`` to ``4g+3``.
       Grants that use those subcarriers end as losses. The group's lane inputs are ignored
       until the first slot strobe after both sides are out of reset, and the group rejoins
       the walk at slot 0 after the next ``gc_sync``. Other groups, the register port and the
       counters keep running.

A request on ``reg_req`` during a core reset, or in the cycles before the synchronized reset
releases, is served once the port is out of reset, since ``reg_req`` stays high until
acknowledged. A write whose ``reg_ack`` had not risen before a core reset has no effect.

Latency
-------

The latency of a slot runs from the rising ``fclk`` edge that launches the lane word holding
the end of the slot's last payload word or header, whichever reaches the west pins later, on its
slowest subcarrier, to the rising ``core_clk`` edge after which
the slot's last final beat is on the east pins, in ``core_clk`` periods. It is at most 20
cycles for every slot that keeps the rules of the grant cycle above, also after a slot whose
grants were discarded. A slot right after one whose bursts the next strobe cut can miss it. A
slot in which a leaf has several grants, and the slots after it on their subcarriers, have no
limit (Slots and the grant cycle). The testbench measures it at
the pins and prints the worst slot as ``FIGURE latency_cycles``. Simulation of the RTL has no delay from the lane buffers to the pins,
so its figure is about 0.4 cycles lower than the layout's.

Throughput
----------

With every subcarrier valid in every ``fclk`` cycle, the lane inputs carry 512 bits a cycle, or
400 Gb/s, and the block delivers every payload word without loss. The testbench prints the
lane input rate over a window in which every payload word arrived intact as
``FIGURE sustained_gbps``.
