Integration notes
=================

``ubd`` is one flat hard block in ASAP7 at 1.0625 GHz. The hub chip places two copies, one for
each optical line, and each copy has its own clocks, resets, register port and pins. Both copies
take the same views. The ``ID`` register reads 0x5542_4401 in both, so software tells the copies
apart by where their register ports are connected. The ports, formats and registers are given in
the interface document, and the structure, floorplan and budgets in the specification.

The block is not signed off. Its routed database is ``final-8``, which carries the current RTL
(six of the seven faults that simulation at the ports found mended, the run record Ninth pass),
the eight-stage designed core clock tree, and the flow's repair on the global route's wires ahead
of the one detailed route (which also buffers every scan port that meets a flop, bounds fanout at
56 loads and pads hold on the reset inputs as the ``shift`` mode times them). The current RTL
passes the testbench (``function-15``). The hand-off views are built from ``final-8``
(``handoff-8``). ``final-8`` reads setup -86.0 ps at SS and hold -0.3 ps at FF on one scan input in
the flow's own timing of its extraction, with one detailed route violation (the run record Tenth
pass).

The sign-off run on ``final-8``, ``full-6``, ended SIGNOFF OPEN: 23 checks passed, and slack,
electrical, clocks, routing and size are open on the items listed in the last section. Among the
passing checks are equivalence, the RTL check, every gate-level run of the testbench, coverage,
mutants, the crossings, the structure check, placement, the macros, the grid, parasitics, corners,
LVS, drc, power, IR drop, sdc, constrained, exceptions and goals. Every physical figure below is of
``final-8`` unless it names another run; a few figures of ``final-7`` (the RTL before the mends)
and of ``eco-3`` (the frozen RTL with the stock tree) are given for comparison. The ports, the pin
map and the port budgets are the same for all three.

Outline and pins
----------------

The block is a rectangle 1.5 times as tall as it is wide, with the long edges west and east. The
outline was frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 173.502 by 259.200 um (44,971.7 um2)
   * - Core
     - 171.342 by 257.04 um, inside a margin of 1.08 um (four rows)
   * - Utilization
     - 70.6% of the core on ``final-8`` (``checks-8``), over the bound of 70% (68.1% on ``final-7``)
   * - Orientation
     - the LEF allows mirroring in x and y (``SYMMETRY X Y``); edges and coordinates below are
       those of the unmirrored block, with the origin at its south-west corner

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Place
   * - West
     - lane groups 0 to 3: ``fclk<g>``, ``lg<g>_data``, ``lg<g>_valid``, ``lg<g>_slot``, 134 pins
       a group
     - M4, M6
     - groups 0 and 1 above the keep-out, 2 and 3 below it
   * - East
     - ``cl_data``, ``cl_tag``, ``cl_valid``, ``cl_lanes``, 524 pins
     - M4, M6
     - y = 258.2 um down to 1.0 um
   * - North
     - ``core_clk``
     - M7
     - centre, x = 86.75 um
   * - North
     - ``scan_clk``, ``test_mode``, ``scan_en``, the five resets, ``scan_in``, ``scan_out``,
       40 pins
     - M5, M7
     - west of ``core_clk``, x = 86.27 um down to 67.55 um
   * - North
     - ``gc_sync`` and the register port, 80 pins
     - M5, M7
     - east of ``core_clk``, x = 87.23 um to 125.15 um
   * - South
     - none
     -
     -

Pins are spread evenly along their span, each on the nearest track of its layer, so the
positions given here move by up to half a track pitch. Neighbours alternate between the two
layers of their edge, starting with the lower one (M4 at the north end of each west and east run,
M5 next to ``core_clk``). Each pin reaches 0.2 um into the block. North pins are 0.48 um apart,
lane group pins about 0.44 um and client pins about 0.49 um.

.. list-table:: West edge
   :header-rows: 1

   * - Span
     - North end (y)
     - South end (y)
   * - lane group 0
     - 258.2 um
     - 199.9 um
   * - lane group 1
     - 197.9 um
     - 139.6 um
   * - monitor keep-out, no pins
     - 138.6 um
     - 120.6 um
   * - lane group 2
     - 119.6 um
     - 61.3 um
   * - lane group 3
     - 59.3 um
     - 1.0 um

Within a group the pins run from north to south in subcarrier order: ``lg<g>_data[0]`` to
``[31]``, ``lg<g>_valid[0]``, ``lg<g>_data[32]`` to ``[63]``, ``lg<g>_valid[1]``, ``fclk<g>``,
``lg<g>_slot``, ``lg<g>_data[64]`` to ``[95]``, ``lg<g>_valid[2]``, ``lg<g>_data[96]`` to
``[127]`` and ``lg<g>_valid[3]``. The forwarded clock is at the middle of its group.

On the east edge the lanes run from north to south: ``cl_data[0]`` to ``[255]`` (lanes 0 to 7),
then ``cl_tag[5]`` to ``[0]``, ``cl_valid`` and ``cl_lanes[4]`` to ``[0]``, then ``cl_data[256]``
to ``[511]`` (lanes 8 to 15).

On the north edge, going west from ``core_clk``: ``scan_clk``, ``test_mode``, ``scan_en``,
``rst_core_n``, ``rst_lg0_n`` to ``rst_lg3_n``, then ``scan_in[0]``, ``scan_out[0]``,
``scan_in[1]`` and so on to ``scan_out[15]``. Going east: ``gc_sync``, ``reg_req``, ``reg_we``,
``reg_ack``, ``reg_addr[0]`` to ``[11]``, then ``reg_wdata[0]``, ``reg_rdata[0]`` and so on to
``reg_rdata[31]``. The register port lies over the grant maps.

Layers and supplies
~~~~~~~~~~~~~~~~~~~

Signals and clocks inside the block use M1 to M7. The LEF obstructs M1 to M7 over the whole
outline, so the chip crosses the block on M8 and M9 only, and M8 is free outside the supply
pins.

There is one supply pair. ``VDD`` and ``VSS`` are pins on M8, which are the top straps of the
block's grid: horizontal straps across the block, 1.6 um wide, a ``VDD`` and a ``VSS`` strap
0.4 um apart, repeated at a pitch of 21.6 um. Below them the grid has straps on M7, M6 and M5
and rails on M1 and M2, and the SRAM macros are fed on their M4 pins from the M5 straps. The
chip's grid must connect to each M8 strap.

Monitor keep-out
----------------

The chip's process and thermal monitor sits in a keep-out on the block's west edge, centred on
the edge's height. The rectangle runs 24 um into the block from the die edge and 18 um along it
(flow settings ``KEEPOUT_WIDTH`` and ``KEEPOUT_HEIGHT``), from x = 0 to 24 um and from y = 120.6
to 138.6 um. The lane group pins stop 1 um short of it, so the west edge carries no block pin
from y = 119.6 to 139.6 um.

.. list-table::
   :header-rows: 1

   * - Resource in the rectangle
     - Monitor
     - Block
   * - Placement sites
     - free
     - no cells (its rows stop at the rectangle's east side)
   * - M1 to M4
     - free
     - no wires
   * - M5 and above
     - not available
     - signal wires and supply straps may cross

The rectangle is open to the west, so the monitor's wires reach it across the block's edge on M1
to M4. The block offers it no supply or signal inside the rectangle.

Note that the hand-off LEF does not show the rectangle as free. Its obstructions cover the whole
outline on M1 to M7, with the keep-out's own blockage inside them, so a chip tool that reads the
LEF alone will neither place nor route the monitor there. The rectangle must be taken from this
section until the LEF opens it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source and relation
     - Inside the block
   * - ``core_clk``
     - north, centre
     - 1.0625 GHz (941 ps)
     - hub PLL
     - scan multiplexer at the pin, then the core tree to 25,324 flops (``final-8``) and 18 macro
       clock pins
   * - ``fclk0`` to ``fclk3``
     - west, middle of group ``g``
     - 781.25 MHz (1280 ps)
     - forwarded by the coherent DSP with its lane group, asynchronous to ``core_clk`` and
       mesochronous to each other
     - scan multiplexer at the pin, then a local tree to the group's write side, which works on
       the falling edge
   * - ``scan_clk``
     - north, next to ``core_clk``
     - 200 MHz (5 ns)
     - test controller, shift only
     - the five scan multiplexers

The constraints take 30 ps of setup uncertainty on ``core_clk`` and ``scan_clk``, 40 ps on the
forwarded clocks and 8 ps of hold uncertainty on all.

Each clock pin enters a multiplexer that selects ``scan_clk`` while ``test_mode`` is high, so the
chip connects ``scan_clk`` once and drives ``test_mode`` from its test controller. The
multiplexers are plain logic and not glitch-free switches, so ``test_mode`` must change only
while the clocks on both inputs are held low.

``core_clk`` must run whenever the lanes carry traffic. It may stop only while the lanes carry
no valid word and no strobe, and it must run for at least 16 ``fclk`` cycles before the next
strobe reaches the pins. A strobe within that time can be lost, and its group then stays one
slot behind the map until it is reset. A stop of two to four ``fclk`` cycles can
reorder up to three words in a lane group's elastic buffer before its overflow is seen (the
specification, Capture and elastic buffer).

Core clock
~~~~~~~~~~

The core tree is designed for the block, not left to the flow's stock builder (the design
review, C4). On ``final-8`` it has eight stages from the port: the clock multiplexer, a driver,
three levels of an H-tree, a tap for each region, a clock gate or a buffer of the same delay, and
a leaf buffer. The H-tree's nets carry a triple-width rule for M6 and M7, but the global route puts
over 90% of their length on M4 and M5. The flow's tree script now builds seven stages (no leaf
buffer: each gate or matching buffer clocks at most 16 flops), which no routed database has yet. Insertion is the latest arrival of the rising edge at a core flop and skew the
spread between the latest and the earliest, as the project's clock tree report reads them. Both
include the SDC's driving cell at the port and the wire to the clock multiplexer (17.8 ps at SS,
11.3 ps at TT and 7.9 ps at FF on ``final-8``, ``checks-8``).

.. list-table:: Arrival of ``core_clk`` at the core flops of ``final-8``
   :header-rows: 1

   * - Corner
     - Insertion (``checks-8``)
     - Skew (``checks-8``)
     - Earliest arrival (``checks-8``)
     - Mean arrival at the registers (``full-6``)
   * - SS
     - 465.9 ps (fails)
     - 108.4 ps (fails)
     - 357.5 ps
     - 374.9 ps
   * - TT
     - 382.6 ps (fails)
     - 91.3 ps (fails)
     - 291.3 ps
     - 307.4 ps
   * - FF
     - 339.5 ps
     - 82.7 ps (fails)
     - 256.8 ps
     - 272.5 ps

The tree misses the block's target of 350 ps insertion at SS and TT and of 80 ps skew at every
corner. Its stages take about 58 ps each at SS, where the budget of 330 ps (the design review, C4)
allows about 41. The same tree read 442.2 ps and 92.4 ps at SS on ``final-7`` (``checks-7``) and
441.7 ps and 86.0 ps on ``final-6`` (``checks-6``). The flow's stock tree, which ``eco-3`` carries,
read 522.1 ps and 94.7 ps at SS (``checks-4``).

The chip does not balance against the insertion. The port budgets count from the mean arrival of
``core_clk`` at the block's registers (midway between early and late, averaged over the core
registers, as sign-off finds it), which is given in the last column.

Forwarded clocks
~~~~~~~~~~~~~~~~

The lane inputs are timed at the pins against the rising edge of their forwarded clock and are
captured inside on the falling edge, so the ``fclk`` insertion inside the block does not enter
the chip's budget. The chip holds the relation at the pins that the next section gives.

Inside, the capture window of a group is the spread over its 133 pins of the ``fclk`` latency at
the capture flop less the delay from the pin to its D input. It must be 60 ps or less at SS and
at FF. On ``final-8`` with its extraction, every group meets it at both corners (``checks-8``,
and the window report of ``handoff-8``):

.. list-table:: Capture window and ``fclk`` latency at the capture flops
   :header-rows: 1

   * - Group
     - Window, SS
     - Latency, SS
     - Window, FF
     - Latency, FF
   * - ``fclk0``
     - 9.7 ps
     - 167.3 to 170.2 ps
     - 5.4 ps
     - 101.4 to 103.9 ps
   * - ``fclk1``
     - 7.2 ps
     - 171.3 to 174.8 ps
     - 4.8 ps
     - 103.2 to 106.3 ps
   * - ``fclk2``
     - 6.1 ps
     - 175.9 to 180.8 ps
     - 3.8 ps
     - 105.0 to 108.6 ps
   * - ``fclk3``
     - 8.1 ps
     - 175.1 to 179.2 ps
     - 5.0 ps
     - 104.8 to 108.2 ps

The delay from a lane pin to its capture flop's D input is 50.1 to 58.1 ps at SS and 24.0 to
28.2 ps at FF over all four groups. On ``eco-3`` the window of ``fclk1`` had failed at SS
(73.8 ps, ``checks-4``).

Scan clock
~~~~~~~~~~

``scan_clk`` reaches all trees of the block through the five multiplexers. The ``shift``
budgets count from its mean arrival at the registers, which ``full-6`` finds at 423.5 ps at SS,
339.6 ps at TT and 294.6 ps at FF. The hand-off SDC of ``shift`` states the mean at SS and FF as
the hand-off build found it (423.3 ps and 294.7 ps, ``handoff-8``). The insertion and skew of
``scan_clk`` have not been measured.

Port budgets
------------

The budgets of the ports on ``core_clk`` count from the mean ``core_clk`` arrival at the block's
registers, not from the ``core_clk`` pin, so the block's insertion does not eat into them. The
lane inputs count from their forwarded clock at the pins. The SDC drives each input from a
``BUFx2_ASAP7_75t_R`` and loads each port with 4 fF.

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - Max delay
     - Min delay
   * - ``lg<g>_data``, ``lg<g>_valid``, ``lg<g>_slot``
     - in
     - rising edge of ``fclk<g>`` at the pin
     - 560 ps
     - 140 ps
   * - ``gc_sync``
     - in
     - mean ``core_clk`` arrival
     - 400 ps
     - 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - mean ``core_clk`` arrival
     - 480 ps
     - 0
   * - ``reg_ack``, ``reg_rdata``
     - out
     - mean ``core_clk`` arrival
     - 480 ps
     - 0
   * - ``cl_data``, ``cl_tag``, ``cl_valid``, ``cl_lanes``
     - out
     - mean ``core_clk`` arrival
     - 420 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - mean ``core_clk`` arrival
     - 100 ps
     - 0
   * - ``rst_core_n``, ``rst_lg<g>_n``
     - in
     - none, asynchronous
     - 941 ps from the pin to the first synchronizer stages inside
     - no hold check
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - held at 0
     -

In ``shift`` the outputs and the inputs other than the clock pins, ``test_mode`` and ``scan_en``
(held at 1) take 2 ns of input or output delay, with a minimum of 0, from the mean ``scan_clk``
arrival. The tester holds the functional inputs and ignores the functional outputs.

The block keeps the rest of the period less the uncertainty. Behind the client pins, for
example, it has 491 ps from the mean arrival to the pins (941 ps less the 420 ps budget and
30 ps of uncertainty). The register port and ``gc_sync`` have no synchronizer, so the register
host and the source of ``gc_sync`` must run on the hub's ``core_clk``.

For the chip's clock tree this means that ``core_clk`` must reach the block's pin earlier than
the registers of the framer and the register host by the block's mean arrival, 374.9 ps at SS,
307.4 ps at TT and 272.5 ps at FF on ``final-8`` (``full-6``), so that both sides see the same
edge. Whatever offset remains at a corner comes out of the budgets above, and since the chip's
tree and the block's scale differently between corners, the offset must be checked at SS and at
FF. The hand-off SDC names the block's register nearest the mean at both corners as the reference
pin of the budgets and states both means (374.8 ps at SS and 272.6 ps at FF, ``handoff-8``). The
timing models carry the block's insertion in their arcs, so a chip timing run with the models
sees the actual relation.

The block's port registers must lie within 47.05 ps of the mean arrival, which sign-off's clocks
check measures. On ``final-8`` 211 of its 8,856 ``core_clk`` port registers lie beyond the bound
at SS (worst 58.4 ps, ``u_output.g_row[11].g_entry[9].word[1]``) and 7 at TT (48.8 ps); all pass
at FF (43.9 ps at worst), and every lane group's port registers pass at every corner
(``full-6``). On ``eco-3`` two of 8,858 had lain beyond it at SS (``full-2``).

On ``final-8`` every port budget of ``func`` is met at every corner except output setup at SS
(``full-6``). It fails on 102 of the 573 client outputs, by up to 84.9 ps at ``cl_data[510]``. At
TT it passes with 27.7 ps to spare. Until this closes, the framer side has 335.1 ps at SS in place
of 420 ps.

Hold at the register port, which failed from ``reg_req`` by up to 24.4 ps at FF on ``eco-3``
(``full-2``), passes on ``final-8`` at every corner (``full-6``).

In ``shift``, hold from the reset pins into their synchronizers passes at every corner on
``final-8`` (``full-6``); on ``final-7`` it had 8.7 ps or more to spare at FF (``full-5``). On ``final-6`` it had failed from
``rst_lg0_n`` and ``rst_lg1_n`` by up to 21.7 ps at FF (``full-4``), and the flow's repair now
pads these paths as ``shift`` times them.

Resets
------

The block has five active-low reset pins on the north edge. Each is asynchronous at its pin and
may be driven from any domain. Inside, each reset passes a two-flop synchronizer in each domain
that it resets, and the functional flops take it as a synchronous reset, because ASAP7's scan
flops have no asynchronous reset. The clocks of a domain must therefore run for its reset to
act.

A reset acts two to three ``fclk`` cycles after its pin changes in a lane group's domain, and
three to four core cycles after in the core domain, where each unit takes the synchronized reset
through a register of its own. A pulse must last at least eight ``fclk`` periods (10.24 ns).
While ``test_mode`` is high the synchronized resets are held inactive, so a reset pin has no
effect during test. The reset pins have no arcs in the timing models.

Start-up
~~~~~~~~

1. Run ``core_clk`` and the four forwarded clocks, with ``test_mode`` and ``scan_en`` low.
2. Pulse ``rst_core_n`` low for at least 10.24 ns. The core reset also holds the write side of
   each lane group, so a chip-wide reset needs only ``rst_core_n`` and the lane group resets can
   stay high.
3. Write ``SYNC_WORD`` and ``SYNC_LIMIT`` if their reset values do not apply. Write the grant map
   into the shadow map (addresses 0x100 to 0x1FF) and write 1 to ``SWAP``. After a core reset
   map A is active and map B is the shadow. A reset does not clear the maps, so each entry that
   the walk will read must be written.
4. Pulse ``gc_sync`` for one cycle at least 48 core cycles before slot 0 reaches the pins of any
   group. The walk starts at entry 0 with the swap applied, and each group opens slot 0 at its
   next strobe and is aligned.
5. Repeat ``gc_sync`` once a grant cycle, as the traffic rules below require. A later map is
   written into the shadow and followed by a swap request, in time for the next cycle as the
   interface document states (Map swap), and ``SWAP`` must read 0 before the shadow is written
   again.

A register request raised during a core reset, or before the synchronized reset releases, is
served once the port is out of reset, since ``reg_req`` stays high until it is acknowledged. A
write whose ``reg_ack`` had not risen before a core reset has no effect. After scan test,
``rst_core_n`` must be pulsed with ``test_mode`` low before traffic starts.

Each reset alone
~~~~~~~~~~~~~~~~

While the logic behind a port is in reset, that port accepts nothing: ``reg_ack`` and
``cl_valid`` stay low and the lane inputs are ignored.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Effect
   * - ``rst_core_n``
     - ``core_clk``, each ``fclk<g>``
     - Clears all ``core_clk`` logic: registers and counters to their reset values (``SYNC_WORD``
       and ``SYNC_LIMIT`` included), the walk stopped, map A active again with both maps' contents
       kept, and all grants, queues and lane buffers. It also holds the lane groups' write sides,
       which restart at the first slot strobe after both sides are out of reset. Traffic resumes
       after steps 3 to 5 of the start-up. A map that was active in map B needs a swap request
       again.
   * - ``rst_lg<g>_n``
     - ``fclk<g>``, ``core_clk``
     - Clears lane group ``g``: its write side and read side and the delineators, queues and lane
       buffers of subcarriers ``4g`` to ``4g+3``. Grants that use those subcarriers end as losses,
       with an abort beat if all their headers had passed and without a beat otherwise. The
       group's inputs are ignored until the first slot strobe after both sides are out of reset,
       and the group rejoins the walk at slot 0 after the next ``gc_sync``, carrying traffic again
       from the fourth slot that opens after that ``gc_sync`` on at the latest, counted across
       grant cycles. The other groups, the register port and the
       counters keep running.

Traffic rules
-------------

The block keeps its latency limit of 20 core cycles for every slot that keeps the rules of the
grant cycle (the interface document, Slots and the grant cycle), also after a slot whose grants
were discarded; a slot right after one whose bursts the next strobe cut can miss it. The hub's
scheduler must keep them:

1. A slot is at least 24 subcarrier words long, from one strobe to the next at one word in
   every ``fclk`` cycle. This covers the map reads of a slot of 16 grants and bounds the beats that
   a slot of short grants can owe the output.
2. A burst, with its two sync copies and its header, ends within its slot. A burst still open at
   its subcarrier's next strobe ends its grant as a loss.
3. The last payload words of two consecutive slots, each on its slowest subcarrier, reach the
   pins at least 24 words apart (the design review, R17). Slots that end closer can owe the
   output more beats than one beat a cycle can carry. For example, 16 grants of 48 words ending a
   slot and 16 grants of 17 words ending 21 words later owe 48 beats in about 45 cycles.
4. A leaf has at most one grant in a slot (the design review, R18). A later grant of the same
   leaf sends its beats only after the earlier grant's final beat, which leaves at the end of the
   slot, so its last beat leaves about 22 cycles after its last word with any hardware. A slot
   that breaks the rule is carried in order, without the latency limit for it or for the slots
   after it on the later grant's subcarriers, whose grants can wait behind the later grant or be
   lost, and the walk can stop for it and leave later slots ungranted (the interface document,
   Slots and the grant cycle).
5. The grants of a slot have disjoint masks, a slot holds at most 16 grants and a map at most 256
   entries, and the last entry has ``end_of_map`` set together with ``end_of_slot``.
6. ``gc_sync`` arrives at least 48 core cycles before slot 0 reaches the pins of any group, and
   at least 8 core cycles after the strobe of the previous cycle's last slot has reached the pins
   of every group.
7. The slots of the four groups run in step, within one slot of each other.

At most 64 grants are in flight, from the walk's read to the last beat. The walk waits for a
free one when all are in use.

Latency
~~~~~~~

The latency of a slot runs from the rising ``fclk`` edge that launches the lane word holding the
end of the slot's last payload word or header, whichever reaches the pins later, on its slowest
subcarrier, to the rising ``core_clk`` edge
after which the slot's last final beat is on the east pins. The limit is 20 core cycles at the
pins. The testbench measures at the block's ports in RTL simulation, which has no delay from the
lane buffers to the pins, so its figures are held to 19.51 cycles. That is 20 less 0.4 cycle for
the crossbar and 0.09 cycle (80 ps) for the output registers' clock late of the synchronizers'.

.. list-table:: Worst slot of the bench at the ports, current RTL (``function-s9``, commit e46fc5d)
   :header-rows: 1

   * - Slots
     - Phases of the forwarded clocks
     - Core cycles
   * - sixteen single-subcarrier grants of one word ending together, groups on one phase
     - 96 steps over a core period
     - 19.32
   * - sixteen single-subcarrier grants of one word
     - 8 steps
     - 18.27
   * - sixteen single-subcarrier grants of one to three words
     - 8 steps
     - 17.62
   * - six grants on two and four subcarriers, one or two words on each
     - 8 steps
     - 13.21
   * - long grants, 16 to 81 words
     - 8 steps
     - 17.96
   * - sustained workload, all subcarriers at full rate
     - one
     - 12.68

The worst of these, 19.32 cycles, is 19.81 at the pins. The specification's sum for the worst
phase gives 19.49 cycles at the ports (19.98 at the pins) for a one-word grant whose word is read
in the cycle after its header, 0.02 cycle inside the limit. On ``final-8`` the output registers'
clock is at most 90.9 ps late of the synchronizers' at SS, 76.3 ps at TT and 69.4 ps at FF
(``checks-8``): at SS it exceeds the 80 ps that the sum allows by 10.9 ps, 0.012 cycle of the
sum's margin (``final-7`` read 75.4 ps at SS, ``checks-7``).

The frozen RTL, which ``eco-3`` carries, does not meet the limit for slots of short grants. In
the same eight-step sweep it read 22.27 cycles for one-word grants and 22.21 for grants on two
and four subcarriers, with long grants at 17.96 (the run record Latency over the phase sweep, RTL
of commit 51fec40). Its workload reads 12.68 cycles in ``full-2``.

Client stream
-------------

The client stream leaves on the east edge to the client framer beside the block. It has no
backpressure. The framer must take the beat in each cycle in which ``cl_valid`` is high, for as
long as the block sends one a cycle. A grant on all 16 subcarriers sends a beat each cycle,
and sixteen grants that end together send their final beats in sixteen consecutive cycles. Under
full input the output carries a beat in 73.5% of the cycles on average.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - During a beat
   * - ``cl_valid``
     - 1
     - 1
   * - ``cl_data``
     - 512
     - 16 lanes of 32 bits, lane ``m`` in ``cl_data[32m+31:32m]``, words in the valid lanes and
       zero in the others
   * - ``cl_tag``
     - 6
     - ``{final beat of the grant, leaf[4:0]}``
   * - ``cl_lanes``
     - 5
     - number of valid lanes counted from lane 15 down (1 to 16), 0 on an abort beat

Between beats the four outputs are zero. ``cl_valid`` comes from a register, and ``cl_data``,
``cl_tag`` and ``cl_lanes`` come from registers through the crossbar's AND-OR, with no register at
the pins, so the chip's hold analysis uses the early timing model.

A grant's payload words leave in order, 16 to a beat. When the length ``W`` is not a multiple of
16 the first beat is partial and carries ``W mod 16`` words in its upper lanes, and the later
beats are full. The final beat has ``cl_tag[5]`` set. Beats of different grants and leaves
interleave, but the grants of one leaf leave whole and in walk order, so the framer needs one
context for each of the 32 leaves.

A grant that meets a loss after all its headers have passed ends with an abort beat:
``cl_valid`` high, ``cl_tag`` of ``{1, leaf}``, ``cl_lanes`` of 0 and ``cl_data`` zero. The
framer must then drop the whole grant, including the beats that it has already taken, so it
holds a grant's beats until the final beat. A grant whose header failed sends no beat.

Power
-----

Sign-off takes the power in ``func`` at its typical corner (TT), with the activity of the
testbench's sustained workload run (``+test=workload``) simulated on the final netlist at the
SDC's core period, since the sign-off configuration names no other run, mode or corner (the
sign-off command's help, section power). That run drives all 16 subcarriers valid in every
``fclk`` cycle, 400 Gb/s, in slots of all widths from 1 to 16 subcarriers.

In ``full-6`` every pin of ``final-8`` took its activity from that simulation (100% annotated),
and the power check passed.

.. list-table:: Power of one copy of ``final-8`` on the sustained workload at TT (``full-6``)
   :header-rows: 1

   * - Part
     - Power
   * - Clock network
     - 16.7 mW
   * - Registers
     - 15.8 mW
   * - Combinational cells
     - 29.4 mW
   * - SRAM macros, by their typical-only Liberty views and the requirements' figures of 2.5 mW
       for each bank and 1.5 mW for each grant map (estimate)
     - 75.8 mW
   * - Total
     - 137.8 mW

The total splits into 88.8 mW of internal power, 23.9 mW of switching power and 2.1 mW of leakage
in the cells and the macros' views, and the requirements' 23 mW for the macros. The macros' views
are those of the kit's stand-in SRAMs. The sign-off configuration adds the requirements' figures
to each instance on top of them, so the macros are counted with both, and every figure that
includes them is an estimate. ``final-6`` gave 136.6 mW (``full-4``) and ``eco-3`` 136.0 mW
(``full-2``).

The static drop of the block is limited to 3% on each rail at that power, measured from its M8
supply pins. This is the block's share of the hub's drop budget. The drop of the chip's grid up
to the M8 pins adds to it and must fit in the chip's own share. Sign-off feeds each supply over
its M8 pins, so its figure assumes that the chip holds each M8 strap at the supply.

.. list-table:: Static drop
   :header-rows: 1

   * - Analysis
     - ``VDD``
     - ``VSS``
   * - sign-off on ``final-8``, 137.8 mW at the TT supply of 0.7 V (``full-6``)
     - 11.8 mV (1.68%)
     - 13.1 mV (1.87%)
   * - the flow's own analysis of ``final-8`` at SS, 0.63 V (``final-8``)
     - 5.97 mV (0.95%)
     - 6.86 mV (1.09%)
   * - sign-off on ``final-6``, 136.6 mW (``full-4``)
     - 11.7 mV (1.68%)
     - 13.0 mV (1.86%)

Both rails pass in every analysis. The worst points lie at the banks of the middle column (bank 5
on ``VDD``, bank 4 on ``VSS``).

Test
----

The block has full scan in 16 chains and two modes, ``func`` and ``shift``. In ``shift``,
``test_mode`` and ``scan_en`` are high: the clock multiplexers select ``scan_clk``, the clock
gates are open, the synchronized resets are held inactive and the scan flops take their scan
inputs. In ``func`` both are held low. The SRAM macros are not in the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Ports
     - Shift clock and edge
   * - 0 to 11
     - the ``core_clk`` flops, 25,324 on ``final-8``, stitched by location into twelve chains
       and ordered again by leaf driver after the tree: 2,111 in chains 2, 5, 8 and 11 and 2,110
       in each of the others
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``scan_clk``, rising edge
   * - 12 to 15, chain ``12 + g`` for lane group ``g``
     - the group's 532 capture flops and the flops of its write side, 555 a chain on
       ``final-8``
     - ``scan_in[12+g]`` to ``scan_out[12+g]``
     - ``scan_clk``, falling edge

Each chain stays within one clock domain, so it needs no lockup latch, and no chain ends on a
synchronizer's first stage. The lane group chains shift on the falling edge because the write
sides work on the falling edge of their forwarded clock. ASAP7's scan flops have only an inverted
output, so a chain with an odd number of flops delivers its data inverted: chains 2, 5, 8, 11
and 12 to 15 deliver it inverted and the other eight unchanged. The chain lengths are those of the
hand-off description of ``handoff-8``. The scan shift simulation of ``checks-8`` shifted all 16
chains of ``final-8`` in 2,623 cycles, the longest chain of 2,111 flops plus a margin of 512.

In ``func`` the scan ports take a budget of 100 ps from the mean ``core_clk`` arrival, which keeps
the paths to the first flop and from the last flop of each chain timed. ``scan_out[i]`` follows
the last flop of its chain in ``func`` as well, so the chip must leave the scan outputs unread
outside test.

The scan chain description of the hand-off (``ubd.scan_chains.txt``) gives, for each chain, its
length, its ``scan_in`` and ``scan_out`` ports, the clock (``scan_clk``), the edge that captures at
the first flop and the edge that launches from the last, its functional domain and whether its
data arrives inverted. Lengths and domains come from the chain report of the stitching, and the
edges from the shift arcs of the SS timing model. The description does not list the flops in
chain order, which follows from the SI connections of the netlist.

Views
-----

``make handoff`` builds the views from a final database into ``build/handoff/``, and
``make signoff`` ends with it. Once both checks below pass, it also writes a list of the files and
their checksums (``ubd.sha256``). ``HANDOFF_VARIANT`` names the flow variant, and ``make signoff``
builds the views from ``base``, the final database of the flow without the ECO stage. The views
described here are those of ``final-8`` (``handoff-8``). Each file is generated and says so in its
first line.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ubd.gds``
     - the final GDS, fill cells included
   * - ``ubd.lef``
     - outline, every pin on its edge and layer, obstructions over the whole outline on M1 to M7
       (the monitor's keep-out included), supply pins on M8, mirroring allowed in x and y
   * - ``ubd.v``, ``ubd_lvs.v``
     - netlist without and with physical cells and supplies
   * - ``ubd_ss.spef``, ``ubd_ff.spef``
     - the flow's extraction; the kit's rules hold one process corner, so both carry the same
       parasitics
   * - ``ubd.func.sdc``, ``ubd.shift.sdc``
     - clocks, port budgets against a named reference register near the mean clock arrival, with
       that mean at SS and FF, and every exception with its reason; the derates are left to the
       chip
   * - ``ubd_ss.lib``, ``ubd_ff.lib``, ``ubd_ss_early.lib``, ``ubd_ff_early.lib``
     - timing models in ``func`` with the scan ports' arcs of ``shift``; the early views carry the
       earliest clock to output and are read for hold (``read_liberty -min``)
   * - ``ubd.capture_window.txt``
     - capture window of each lane group at SS and FF
   * - ``ubd.scan_chains.txt``
     - the 16 scan chains with length, ports, clock, edges, domain and inversion

Two checks run with the build. The LEF is compared with the database (size, each pin with its
layer and shapes, the supply pins and the obstructions), and each timing model with the flat
block and its SPEF within 3 ps, at all ports in ``func`` and at the scan ports in ``shift``. On
``final-8`` (``handoff-8``) both checks passed. The LEF agreed with the database at all 1,183
pins, and each model agreed with the flat block at all 4,672 figures of ``func`` and all 128 of
``shift`` at SS and at FF, so the checksum list was written.

The ``func`` SDC bounds the paths from the lane group clocks into the read sides' synchronizer
first stages to 941 ps without clock latency. Chain 8 begins on one of these stages, the first
stage of lane group 1's overflow synchronizer. On the views of ``final-6`` (``handoff-6``) the
bound was written on the cells alone, so it also caught ``scan_in[8]`` at the stage's scan data
pin in place of its ordinary ``core_clk`` check, and the flat block read its setup 260 to 345 ps
earlier than the models. The models were right, and the bound is now taken from the lane group
clocks alone (the run record Eighth pass). The ``func`` SDC of ``handoff-8`` carries this form, so
a chip timing run times ``scan_in[8]`` like the other scan inputs.

The bad-input test (``make handoff-check-test``: a moved pin, a removed obstruction, the other
corner's model) was seen to fail both checks on the views of ``eco-3``, ``final-7`` and ``final-8``
(``handoff-check-test-8``).

The models have no arcs from the reset pins. ``write_timing_model`` leaves out the wire to the
output pin, so each clock-to-output table is set to the flat block's arrival at the 4 fF load. On
the views of ``eco-3`` it had read the scan outputs up to 11 ps early at SS, and the figure was
not recorded for ``final-6``, ``final-7`` or ``final-8``. The model check therefore compares the outputs with
the figures that they were set from, and is independent only at the inputs. The two SRAM macros
of the kit have only a typical timing view and no layout, so any figure that passes through them
is an estimate, and the block's GDS has empty cells in their place, which the chip's DRC and LVS
see as such.

Open items and what was not checked
-----------------------------------

The block is not signed off. These items are open on ``final-8``, from the sign-off run
``full-6`` and from the project's own checks (``checks-8``):

- Setup in ``func`` at SS fails by 81.6 ps over 273 of 57,058 endpoints (5.80 ns in all), on the
  cut-through cycle from the queues' closing flags and the read sides through the beat
  arbitration into the output's beat registers and row sending flags, so the routed block does
  not reach 1.0625 GHz at SS. Setup passes at TT (108.6 ps) and FF (100.1 ps).
- Output setup fails by up to 84.9 ps at SS on 102 of the 573 client outputs (Port budgets). Hold
  passes in both modes at every corner, by 0.07 ps at the worst endpoint (a scan input at FF).
- 8 pins exceed the 0.32 ns slew limit at SS in both modes (worst 0.338 ns), all on one net into
  the clock gate enables of a lane buffer entry of row 3; TT and FF pass. Every port meets a
  buffer.
- 211 port registers lie beyond 47.05 ps of the mean ``core_clk`` arrival at SS and 7 at TT (Port
  budgets). Clock pin slew passes at TT.
- The router left one spacing violation on M3 between a signal net and bank 6's SRAM, which the
  routing check finds; no open, short or wire outside the die.
- The synthesis has 154,500 logic cells against the bound of 150,000, and the core is filled to
  70.6% against 70%.
- The core tree misses 350 ps at SS and TT and 80 ps at every corner, and the output registers'
  clock offset misses 80 ps at SS (``checks-8``, Clocks).

The drc check of ``full-6`` ran the kit's deck on 94 of the die's 468 windows and found no marker
in the rules that it judges. The other windows have not been checked. The kit has no antenna
rules, so no antenna check applies.

Besides these:

- The latency margin of the current RTL is 0.19 cycle in the bench's sweep and 0.02 cycle in the
  worst-phase sum. The findings on the change that gave it (E1 to E7 in the design review) and
  the case of a third event into a delineator's two-entry event queue (D7) have directed runs,
  which pass (``function-e``).
- The latency limit holds only while the scheduler keeps the traffic rules. Slots that break R17
  or R18 are carried in order without it, and after a slot that breaks R18 the next slots on the
  later grant's subcarriers can miss it too or lose their grants, and later slots can go
  ungranted while the walk waits for a grant number.
- Timing through the SRAM macros rests on their typical-only views with a derate of 10%, and the
  power and drop figures count both the power of those views and the requirements' figures for
  the macros. These parts are estimates.
- The SS and FF SPEF are one extraction, since the kit's rules hold one process corner.
- The timing models are checked independently at the inputs only, and carry no reset arcs. The
  bad-input test fails both checks on the views of ``final-8`` as it must (Views).
- The LEF does not open the monitor's keep-out (Monitor keep-out).
- The insertion and skew of ``scan_clk`` have not been measured.
- Only ``func`` and ``shift`` are constrained. A capture cycle in test (``test_mode`` high,
  ``scan_en`` low, all clocks on ``scan_clk``) is not timed.
- The clock multiplexers are not glitch-free, and ``core_clk`` must not stop during lane traffic
  (Clocks).
