Integration notes
=================

These notes are for the chip that carries the two ``ubd`` blocks, one for each optical line.
The ports, formats and registers are given in the interface document.

Clocks
------

``core_clk`` enters at the centre of the north edge and must come from the hub PLL at
1.0625 GHz. The four forwarded clocks enter on the west edge, each at the centre of its lane
group, and come straight from the coherent DSP with the group's data. The block's own scan
multiplexer sits behind every clock pin, so the chip connects ``scan_clk`` once and drives
``test_mode`` from its test controller.

The port budgets of the client stream, the register port and ``gc_sync`` count from the mean
``core_clk`` arrival at the block's port registers, not from the clock pin. The chip's clock
tree therefore balances the block's ``core_clk`` pin against the framer and the register host
with the block's insertion delay included, which the timing model gives.

Resets
------

Each reset pin is asynchronous and synchronized inside the block, so the chip may drive it from
any domain. A pulse must last at least 10.24 ns. The core reset also holds every lane group's
write side, so a chip-wide reset needs only ``rst_core_n``; the lane group resets serve a DSP
that restarts one group.

Start-up
--------

1. Release ``rst_core_n`` and the lane group resets with the clocks running.
2. Write the grant map into the shadow map (addresses 0x100 to 0x1FF) and request a swap.
3. Send ``gc_sync`` at least 48 core cycles before slot 0 reaches the lane pins. The walk starts,
   the swap is applied, and the groups align at their next strobe.
4. Repeat ``gc_sync`` once a grant cycle. A later map goes into the shadow, then a swap request;
   poll ``SWAP`` until it reads 0 before writing the shadow again.

Traffic rules
-------------

The block keeps its latency limit only for traffic that keeps the rules of the grant cycle in
the interface document: slots of 24 words or more, bursts that end within their slot, and the
last payload words of consecutive slots at least 24 words apart. A leaf's second grant in a slot
must fit in a queue (128 words a subcarrier).

Test
----

In ``shift`` mode (``test_mode`` and ``scan_en`` high) every clock is ``scan_clk`` and the 16
chains run from ``scan_in[i]`` to ``scan_out[i]``. Twelve chains hold ``core_clk`` flops and one
chain each holds the falling-edge flops of a lane group. ASAP7's scan flops have only an inverted
output, so a chain inverts its data at every stage; the chain list in the layout's run record
gives each chain's length. The SRAM macros are not in the chains.

Views
-----

The hand-off views are the GDS, LEF, a Liberty timing model, the netlist, SPEF and the SDC of both
modes. The two SRAM macros of the kit have only a typical timing view and no layout, so every
figure that passes through them is an estimate, and the block's GDS has empty cells in their
place.
