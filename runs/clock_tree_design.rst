Designed core clock tree
========================

The core clock tree can now be built by the project's own script, ``flow/clock_tree.tcl``, in
place of the tree builder. The tree hook (``flow/cts.tcl``) sources it when ``CORE_CLOCK_TREE`` is
``designed``; ``stock``, the default, leaves the flow as it was. The tree builder then builds the
lane clocks alone, since every net of the core tree is on its skip list. All probes ran on
``place-9`` (``3_place.odb``) with ``make -f flow/flow.mk cts-probe CORE_CLOCK_TREE=designed
CTS_PROBE_NAME=designedN``. Timing is at SS unless a corner is named.

Structure
---------

Every flop and every macro clock pin lies eight stages from the port: the clock mux, its driver,
three H-tree levels, a tap, a clock gate or a matching buffer, and a leaf buffer. The stock tree
of ``cts-8`` has fourteen to sixteen.

- The clock mux stays at the north pin as the hook places it, in SLVT (``AO21x2``). A ``BUFx24``
  beside it drives the trunk, one unbuffered wire of 128 um to the centre of the core.
- The H-tree has ``BUFx24`` buffers at the centre and at the four quadrant centres, and one
  buffer at the centre of each of sixteen regions (four by four), sized by the number of taps it
  drives. The trunk and these nets carry a rule of double width and spacing on M6 and M7.
- In each region the clock gates and matching buffers are split into sets of at most 16 within
  32 um, each driven by a tap at its centre (72 taps).
- A clock gate whose flops span more than 40 um, or lie on both sides of the bank column, is
  copied, on the same enable, once for each group: 86 of the 486 gates got 89 copies. The flops
  without a gate are cut into groups of up to 96, each under a matching buffer that stands for
  a gate (109).
- Each group's flops are split into leaves of at most 16 flops within 24 um (2,126 leaf
  buffers). Gates, matching buffers and leaves are sized by the number of inputs they drive.
- Each bank and map has a leaf of its own beside its clock pins, which also clocks the four
  nearest flops without a gate, so that the tree stage hangs the macro back on it. No group of
  sinks spans both sides of the bank column.

The script stops if any flop is at another depth. It did so on a copy that moved one flop up a
stage (``FLW-0196 ... 8 24382 7 1``).

Level budget
------------

Each figure is the mean delay of the level, cell and wire, from the input of its cells to the
input of the next level, on ``designed4``. The plan assumed the trunk and H-tree on M6 and M7 at
double width (about 6 ohm/um). Neither estimate models that rule. The placement estimate gives
every clock net above the leaves the calibrated 35 ohm/um (``flow/wire_rc.tcl``). The
global-route estimate uses the calibrated values of the layers that the router chose, within
M4 to M7.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Planned
     - Placement estimate
     - Global-route estimate
   * - port driver and wire to the mux (SDC)
     -
     - 18 ps
     - 17.7 ps
     - 18.2 ps
   * - clock mux
     - 1
     - 30 ps
     - 28.5 ps
     - 28.7 ps
   * - driver and trunk
     - 1
     - 45 ps
     - 76.7 ps
     - 65.6 ps
   * - H-tree, centre
     - 1
     - 45 ps
     - 90.2 ps
     - 80.6 ps
   * - H-tree, quadrants
     - 4
     - 40 ps
     - 60.4 ps
     - 57.9 ps
   * - H-tree, regions
     - 16
     - 30 ps
     - 35.7 ps
     - 36.9 ps
   * - taps
     - 72
     - 35 ps
     - 36.2 ps
     - 38.2 ps
   * - gates and matching buffers
     - 575 and 109
     - 30 ps
     - 30.0 ps
     - 32.5 ps
   * - leaves to the flop clock pins
     - 2,126
     - 30 ps
     - 22.7 ps
     - 23.2 ps
   * - mean arrival at the flops
     -
     - 303 ps
     - 398.1 ps
     - 381.8 ps

The five lower levels keep to the plan. The trunk and the two upper H-tree levels take 227 ps on
the placement estimate and 204 ps on the global-route estimate against 130 ps planned. On M7's
own values at single width (``designed2``) they took 155 ps.

Probe figures
-------------

The stock tree is the pre-repair snapshot of ``cts-8``. The clock tree report
(``scripts/clock_tree_report.tcl``, committed version) now reads the calibrated placement
estimate. The global-route figures come from a global route of the probe database with
``flow/global_route.tcl`` and ``estimate_parasitics -global_routing``. On ``final-3`` that
estimate read the extracted stock tree 14.8 ps late on average (record of the estimate
calibration, core clock tree table).

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Placement estimate, SS
     - FF
     - TT
     - Global route, SS
   * - ``cts-8``
     - stock tree
     - 494.8 ps, 62.2 ps
     - 337.4 ps, 60.9 ps
     - 390.5 ps, 60.3 ps
     - 585.4 ps, 106.6 ps
   * - ``designed2``
     - gates copied by 40 um span, own macro leaves
     - 431.7 ps, 63.3 ps
     - 308.5 ps, 41.6 ps
     - 349.6 ps, 48.7 ps
     - 440.4 ps, 91.1 ps
   * - ``designed3``
     - no group across the bank column, leaves within 16 um, taps within 32 um
     - 435.3 ps, 73.4 ps
     - 314.4 ps, 52.9 ps
     - 354.9 ps, 59.9 ps
     - 420.9 ps, 74.2 ps
   * - ``designed4``
     - leaves within 24 um, gates one size stronger
     - 427.6 ps, 67.9 ps
     - 309.1 ps, 48.7 ps
     - 348.7 ps, 55.1 ps
     - 414.8 ps, 71.1 ps

Each cell gives insertion and skew. On the estimates that the earlier probes used, ``designed2``
read 480.7 ps and 64.1 ps on the platform's (stock 541.1 ps and 84.5 ps) and 395.3 ps and 64.1 ps
on M5 (stock 471.7 ps and 44.9 ps).

``designed4`` by region, a three by three grid of the core, earliest and latest arrival at SS on
the placement estimate:

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - Centre
     - East
   * - north
     - 368.7 to 416.0 ps
     - 381.9 to 415.9 ps
     - 377.8 to 422.0 ps
   * - middle
     - 371.6 to 400.0 ps
     - 371.7 to 414.4 ps
     - 382.7 to 427.6 ps
   * - south
     - 359.6 to 410.5 ps
     - 378.6 to 417.8 ps
     - 380.1 to 426.8 ps

Flop arrivals run from 371.1 ps at the 1st percentile to 423.7 ps at the 99th. The latest flops
are lane buffer words under copied gates in the east. The clock pin slew is at most 43.1 ps at
SS and 33.6 ps at TT (stock 54.7 ps at TT), none over 60 ps. The output registers' clock is at
most 63.4 ps late of the synchronizers' at SS (limit 80 ps). Before any repair, ``designed4``
read hold -32.7 ps at SS and -35.6 ps at FF, and setup -207.7 ps at SS, on the calibrated
estimate.

.. code-block:: text

   core clock stages from the port to the flops (stages: flops): 8 24383
   FAIL clock_tree_report core_clk slow: insertion 427.6 ps (limit 350, 17.7 ps of it before the clock mux), skew 67.9 ps (limit 80) over 24383 flops
   PASS clock_tree_report core_clk fast: insertion 309.1 ps (limit 350, 7.9 ps of it before the clock mux), skew 48.7 ps (limit 80) over 24383 flops
   PASS clock_tree_report core_clk typical: insertion 348.7 ps (limit 350, 11.4 ps of it before the clock mux), skew 55.1 ps (limit 80) over 24383 flops

What failed and what is unchecked
---------------------------------

- The tree misses 350 ps at SS by 78 ps on the placement estimate and by 65 ps on the
  global-route estimate. The trunk and the upper H-tree levels lose the difference. Their
  double-width rule is set but appears in no estimate, and no probe has routed it in detail.
  The global route of a placed database may read high: the stock snapshot reads 585.4 ps there,
  and its routed and repaired twin read 523.7 ps extracted in ``final-3``. What this tree reads
  extracted is open until it is routed.
- The global router has no layer range for single nets, only the block's range for clock nets
  that drive no register, M4 to M7 in ``flow/global_route.tcl``. The trunk and H-tree nets carry
  the rule alone, without a restriction to M6 and M7.
- A first build on an eight by eight grid copied each gate in every region its flops touched:
  1,092 copies and 232 taps, and one third-level buffer drove 64 taps in 59 ps.
- Resizing drivers one step at a time toward the mean arrival, twice a level, took the skew from
  68 ps to 76 ps and ten minutes. It was dropped for sizing by fanout.
- Hung on a register leaf after the tree (``designed1``), a bank's two 25 fF clock pins made that
  leaf's flops the latest by 25 ps, at 118 ps of slew, with 19 clock pins over 60 ps at TT.
- The ideal clocks of ``3_place.sdc`` leave the clock nets without estimated wires. Early readings
  of this tree were low by about 150 ps. The hook propagates the clocks for its own report.
- The leaf levels are built by the script, not by ``clock_tree_synthesis -clk_nets``, so that
  every flop has the same depth.
- The flow stage with this tree, its repairs, routing and extraction have not been run. Gate
  copies lengthen their enable nets, and their clock gating checks were not examined.

Probes toward 350 ps
--------------------

These probes ran on the placed database of ``place-15`` (the mended RTL) with ``make -f
flow/flow.mk cts-probe FLOW_CORES=2 CORE_CLOCK_TREE=designed CTS_PROBE_NAME=treeN``; the typical
corner is ``scripts/clock_tree_report.tcl`` on the probe database. Figures are on the placement
estimate after the probe's legalization and count the 18 SRAM clock pins with the 25,324 flops,
unless a line names another estimate.

``tree0`` is the eight-stage tree as it stood. By level at SS (means over the level's cells: the
cell from input to output, the wire to the next level's inputs, the rising slew at the input):

=====================================  =====  ======  =======  =======  ==========
Level (``tree0``, SS)                  Cells  Fanout  Cell     Wire     Input slew
=====================================  =====  ======  =======  =======  ==========
port driver and wire to the mux (SDC)                          17.7 ps
clock mux (``AO21x2``)                 1      1       28.4 ps  0.1 ps   40.4 ps
driver and trunk (``BUFx24``, 128 um)  1      1       33.2 ps  43.2 ps  59.7 ps
H-tree, centre                         1      4       42.6 ps  47.5 ps  131.5 ps
H-tree, quadrants                      4      4       43.9 ps  16.5 ps  148.9 ps
H-tree, regions                        16     6.5     30.5 ps  11.0 ps  60.0 ps
taps                                   104    12.9    34.4 ps  3.9 ps   47.3 ps
gates (1,245) and matching buffers     1,339  2.0     23.3 ps  1.3 ps   34.7 ps
leaves                                 2,691  9.4     21.9 ps  0.9 ps   26.4 ps
=====================================  =====  ======  =======  =======  ==========

The mean flop arrival is 405.7 ps. The trunk and the two upper H-tree levels take 227 ps, 107 ps of
it in wire. Below them the levels are within about 10 ps of the plan's budget, but spread with
fanout: a region buffer took 29 ps to its taps' inputs as a ``BUFx12f`` with three taps and 48 ps
as a ``BUFx24`` with eleven, a gate 19 ps with one leaf and 35 ps with three or four. The latest
flops are lane buffer entries in the east column of regions, whose region buffers drive 10 to 13
taps. Every cell of the tree is SLVT already (the buffers by ``flow/clock_tree.tcl``, the gates by
the tree hook), and ``BUFx24`` is the kit's strongest buffer; at 35 ohm/um a repeater in the trunk
costs about what it saves (a lightly loaded ``BUFx24`` about 28 ps, half the trunk about 16 ps of
wire).

``tree1`` has seven stages:

- No leaf level. Each group's flops are split into clusters of at most 16 within 24 um as
  before, and each cluster is clocked directly by its gate (the gate itself or a copy on the same
  enable: 1,623 copies in place of 695) or by a matching buffer (518 in place of 94). Unlike the
  stock tree's direct gates of the third pass, which drove a lane buffer entry's 32 flops along
  the crossbar from one cell, no gate drives more than one cluster.
- Gates and matching buffers are sized by the load of their cluster (pins and half perimeter);
  sized by count, an ``ICGx1`` on two flops up to 24 um apart gave up to 67.6 ps of slew at SS.
- Each region's taps (189) are split into sets of at most four, each with a region buffer (54)
  halfway between the region's centre and the centre of its taps.

``tree2``, the tree of ``flow/clock_tree.tcl`` now, is ``tree1`` with sets of at most five taps
and their region buffers (44) a third of the way from the region's centre to the centre of
their taps.

The forms tried on the way, by the tree script's own report before legalization (SS, flops only):

================================================================  =========  ======
Form                                                              Insertion  Skew
================================================================  =========  ======
``tree0``, eight stages                                           442.5 ps   76.1 ps
seven stages, one region buffer for all of a region's taps        434.4 ps   81.3 ps
region buffers of four taps, at the centres of their taps         426.4 ps   90.1 ps
region buffers of four taps, at the region's centre               426.3 ps   72.3 ps
region buffers of eight taps, at the region's centre              429.4 ps   74.0 ps
four taps, at the centre, gates and matching buffers by load      425.8 ps   71.8 ps
four taps, halfway, by load (``tree1``)                           421.5 ps   76.7 ps
three taps, halfway                                               429.1 ps   77.4 ps
five taps, halfway                                                419.9 ps   75.6 ps
four taps, two thirds of the way                                  422.7 ps   79.9 ps
four taps, a third of the way                                     420.2 ps   72.1 ps
five taps, a quarter of the way                                   419.1 ps   69.9 ps
six taps, a third of the way                                      418.0 ps   70.8 ps
five taps, a third of the way (``tree2``)                         417.3 ps   69.7 ps
================================================================  =========  ======

=========  ===============  ===============  ===============  =====================  ========  =====
Probe      SS               TT               FF               Tree cells (buffers,   Area      SLVT
                                                              gates)
=========  ===============  ===============  ===============  =====================  ========  =====
``tree0``  443.0, 76.2 ps   361.6, 62.0 ps   321.8, 55.7 ps   4,156 (2,911, 1,245)   920 um2   20.1%
``tree1``  422.5, 76.9 ps   352.6, 68.7 ps   319.5, 66.2 ps   2,940 (767, 2,173)     838 um2   19.6%
``tree2``  416.0, 67.8 ps   345.1, 58.6 ps   311.6, 55.4 ps   2,930 (757, 2,173)     836 um2   19.6%
=========  ===============  ===============  ===============  =====================  ========  =====

Each corner gives insertion and skew; SLVT is ``scripts/vt_share.tcl`` on the probe database,
before the tree stage's swap. ``tree2`` by level at SS, each cell and wire: clock mux 28.4 ps,
driver and trunk 76.4 ps, centre 90.1 ps, quadrants 71.7 ps (11 loads each), regions 38.0 ps,
taps 35.9 ps, gates and matching buffers 28.5 ps; mean flop arrival 390.6 ps, flops from
348.1 ps to 416.0 ps (364.5 and 412.0 ps at the 1st and 99th percentiles), SRAM clock pins
371.2 to 411.6 ps. The latest flops are still lane buffer entries in the east column. No clock
pin is over 60 ps of slew at SS (the worst 47.8 ps), so none is at TT. The output registers'
clock is at most 46.8 ps late of the synchronizers' at SS (``tree0`` 62.6 ps, ``tree1``
56.8 ps).

Before any repair, setup at SS reads -111.2 ps (TNS -27.0 ns) on ``tree0``, -134.0 ps
(-27.4 ns) on ``tree1`` and -136.2 ps (-25.8 ns) on ``tree2``. The worst path of all three runs
from ``g_bank[0].u_bank.u_queue0.position[1]`` into row 0's entries of the output; in
``tree2`` its launch flop is clocked at 385.0 ps, 22 ps later than in ``tree0``, behind a tap
with 16 loads.

Routing layer of the trunk and H-tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk rule (triple width, double spacing on M6 and M7) does not bring its 22 nets onto M6
and M7. In a global route of the ``cts-15`` database (its ``route.guide``) they have 859 um of
guides on M4, 1,370 um on M5, 179 um on M6 and 3 um on M7: 93% on M4 and M5 at the default
width. The clock range of ``flow/global_route.tcl`` (M4 to M7) allows it, and the rule widens
the wires on M6 and M7 alone. The placement estimate's clock value (35 ohm/um, 0.150 fF/um) was
fitted on the stock tree of ``final-3``, whose trunk nets lay on M4 and M5 as well, and the routed
designed tree of ``final-6`` read within 0.2 ps of its estimate.

With the estimate's SPEF for those 22 nets taken from a second estimate on other clock wire
values (spliced into the ordinary one and read back), at SS:

=========  =======================================================  =========  =======
Probe      Wire values of the 22 nets                               Insertion  Skew
=========  =======================================================  =========  =======
``tree0``  the placement estimate's (35 ohm/um, 0.150 fF/um)        443.0 ps   76.2 ps
``tree0``  M6 and M7 at triple width (4.3 ohm/um, 0.24 fF/um)       358.9 ps   73.0 ps
``tree1``  the placement estimate's                                 422.5 ps   76.9 ps
``tree1``  M6 and M7 at single width (12.5 ohm/um, 0.20 fF/um)      347.3 ps   59.5 ps
``tree1``  M6 and M7 at triple width                                323.8 ps   57.5 ps
``tree2``  the placement estimate's                                 416.0 ps   67.8 ps
``tree2``  M6 and M7 at single width                                346.4 ps   58.4 ps
``tree2``  M6 and M7 at triple width                                321.6 ps   56.4 ps
=========  =======================================================  =========  =======

The triple-width resistance is M7's fitted value over three widths, and its capacitance an
estimate for triple width at double spacing; no wide wire has been extracted. On those values
the trunk and upper H-tree levels of ``tree2`` take 156 ps in place of 238 ps; its latest SRAM
clock pin then reads 1.5 ps after its latest flop (``tree1`` 0.5 ps).

A global route of each probe database (the settings of ``flow/global_route.tcl``, no pin access
step) timed on the global-route estimate, which takes each layer's calibrated value at single
width, at SS:

=========================  ================================  =========  =======
Probe, clock layer range   Trunk rule nets by layer          Insertion  Skew
=========================  ================================  =========  =======
``tree0``, M4 to M7        M4 38%, M5 56%, M6 5%             442.4 ps   96.5 ps
``tree1``, M4 to M7        M4 43%, M5 53%, M6 3%             398.2 ps   70.1 ps
``tree1``, M5 to M7        M5 54%, M6 45%, M7 1%             387.4 ps   64.5 ps
``tree1``, M6 to M7        not finished
``tree2``, M4 to M7        M4 40%, M5 54%, M6 6%             394.7 ps   62.3 ps
=========================  ================================  =========  =======

The four finished routes ended without overflow after 8 to 12 extra iterations (about 200 s
each at two threads). With M6 and M7 alone for the clock nets that drive no register (the taps'
and the lane trees' nets too: the global router has no range for single nets), it ran 30 extra
iterations without removing the overflow, took the rule off ``core_clock_h3_2_0_1_net`` and
``core_clock_h2_1_0_net``, started over, and was stopped after 38 minutes. On M5 to M7 the
vertical runs stay on M5.

What is open
~~~~~~~~~~~~

- ``tree2`` misses 350 ps at SS by 66.0 ps on the placement estimate (394.7 ps on the global-route
  estimate) and meets it at TT and FF, with skew under 80 ps at every corner. The difference at
  SS lies in the wires of the trunk and the two upper H-tree levels, which on M6 and M7 would
  bring it to 346.4 to 321.6 ps; but no clock range of the global route holds those nets alone
  there, and M6 and M7 for every clock net that drives no register did not route.
- No estimate models the rule's width, and no wide wire has been extracted.
- The tree stage with its repairs, routing and extraction have not been run on ``tree2``. Setup
  before repair is 25 ps worse at its worst path than on ``tree0`` (TNS 1.2 ns better). The
  clock gating checks of the 1,623 copies, whose enables now drive about four gates each in
  place of two, were examined only at the worst (``u_output.g_row[0].g_entry[15]``'s gate,
  -127.4 ps before repair on ``tree2`` against -111.2 ps on ``tree0``).
