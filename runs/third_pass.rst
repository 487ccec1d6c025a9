Third pass: the core clock tree read against its extraction, and the ECO stage
=============================================================================

This record follows ``runs/second_pass.rst``. The machine had been replaced again and the build
folder was empty, so every stage ran again from the sources. Timing is at SS for setup and FF
for hold, with the flow's SDC, 5% derates and the clock uncertainty; insertion and skew of the
core tree are those of ``scripts/clock_tree_report.tcl`` (latest and earliest rising
``core_clk`` arrival over the 24,383 flops), on placement estimates unless the run names an
extraction.

Synthesis to placement (``place-9``)
------------------------------------

``make -f flow/flow.mk place PLACE_REPAIR_ITERATIONS=600 FLOW_CORES=8`` from commit cddf789 on an
empty build folder: synthesis and floorplan to 15:28, global placement 11 minutes, detailed
placement with the SLVT swap and the placement repair 26 minutes (the repair 17 of them). Every
figure repeats ``place-8`` and ``place-8b``: 23,722 um2 at synthesis, the ten swap rounds to
-128.8 ps and 15.9% SLVT cells, and -45.9 ps (TNS -3,722 ps) after the repair.

Reset inputs in ``shift``
-------------------------

``full-1`` found one setup miss in ``shift``: -42.1 ps at SS from ``rst_lg3_n`` into the first
stage of its lane reset synchronizer, which samples on the falling edge of ``scan_clk`` in that
mode. The flow times ``func`` alone, where such a path has a core period (941 ps), so nothing in
it shortened the path. On ``place-9`` the path takes 332.6 ps from the pin (an input buffer and
two placement buffers of BUFx2 over the wire to the lane group). The flow's SDC
(``constraints/ubd.flow.sdc``) now bounds the paths from the reset pins to the first stages of
the lane group reset synchronizers to 220 ps, which leaves 50 ps of the mode's 271 ps for the
difference between the flow's estimates and the extraction; on ``place-9`` that bound reads
-158.1 ps (``rst_lg3_n``) and -145.5 ps (``rst_core_n`` into ``g_group[3]``). The sign-off SDC of
both modes is unchanged. ``place-9`` was placed before the bound; the tree stage below reads it
with the SDC after the tree.

Core clock tree probes
----------------------

``scripts/cts_probe.tcl`` (``make -f flow/flow.mk cts-probe``) builds the tree on the placed
database with the tree hook and the settings that the environment gives, hangs the macros, reads
the SDC again and stops before any repair; the clock tree report then reads its database at SS
and FF. All probes ran on ``place-9``. The tree of the flow itself was read on the pre-repair
snapshot of the tree stage ``cts-8`` (below).

.. list-table::
   :header-rows: 1

   * - Probe
     - Change from the flow
     - Wire estimate of the report
     - Insertion, skew at SS
     - Insertion, skew at FF
   * - ``cts-8`` snapshot
     - none (the flow's tree, built on the M5 estimate)
     - M5
     - 471.7 ps, 44.9 ps
     -
   * - ``cts-8`` snapshot
     - none
     - platform
     - 541.1 ps, 84.5 ps
     -
   * - ``root``
     - a BUFx24 beside the core clock mux drives the tree
     - M5
     - 574.7 ps, 67.7 ps
     - 375.3 ps, 55.6 ps
   * - ``gates``
     - as ``root``, and the 482 clock gates with up to 64 flops drive them directly, sized by
       fanout (ICGx2 to ICGx5)
     - M5
     - 563.0 ps, 161.5 ps
     - 360.9 ps, 82.3 ps
   * - ``wide``
     - as ``gates``, with sink clusters of 30 within 60 um (the same tree came out)
     - M5
     - 563.0 ps, 161.5 ps
     - 360.9 ps, 82.3 ps
   * - ``rootnb``
     - as ``root``, without the tree builder's latency balancing (``-no_insertion_delay``)
     - M5
     - 588.3 ps, 257.1 ps
     - 368.3 ps, 153.9 ps
   * - ``gatesnb``
     - as ``gates``, without latency balancing
     - M5
     - 558.5 ps, 227.2 ps
     - 410.5 ps, 196.1 ps
   * - ``gatesnbw``
     - as ``gatesnb``, with clusters of 30 within 60 um and a BUFx24 root
     - M5
     - 551.6 ps, 229.6 ps
     - 409.5 ps, 199.1 ps
   * - ``platrc``
     - the tree built and balanced on the platform's clock wire estimate instead of M5
     - platform
     - 552.5 ps, 89.2 ps
     - 389.3 ps, 84.1 ps

What the probes showed:

- The tree is deep, not slow per stage. Its buffers take 20 to 36 ps each at SS; the gated
  flops sit under the port driver, the clock mux, seven H-tree levels, a leaf buffer, the clock
  gate and its own two-level subtree (every one of the 502 gates gets one, also for 34 flops),
  and the ungated register tree is padded to match them by a chain of delay buffers at its root
  (eight BUFx12 in ``root``, 165 ps) or by up to five at the gate leaves.
- The buffer beside the clock mux takes the mux from 115 ps to 35 ps, but the tree builder's
  latency balancing then pads the register tree further, and the insertion does not fall.
- Clock gates that drive their flops directly fail on the lane buffer entries: the 32 flops of
  an entry's word are spread along the crossbar, so one ICGx4 drives 59.9 fF and its flops see
  466 ps of slew and 152 ps of wire (``gatesnb``). The balancing then inserts 864 delay buffers
  (``gates``), and without it the skew reaches 227 ps.
- Without latency balancing the gated and the ungated trees differ by 150 to 260 ps.
- The estimate the tree is built on matters more than any of these: the flow's tree reads
  471.7 ps and 44.9 ps on the M5 estimate, 541.1 ps and 84.5 ps on the platform's estimate, and
  its routed and extracted twin in ``final-2`` read 573.9 ps and 124.7 ps. The M5 estimate was
  chosen on the view that the tree is routed on M5 and above; the extraction says that the
  routed clock nets are slower, and the wire-heavy register branches lose the most. The platform
  estimate is the nearer one, so the own reports now use it on placed databases. Building and
  balancing the tree on it (``platrc``) gave no better balance, so the flow keeps M5
  (``CTS_CLOCK_WIRE_LAYER``), and the root buffer and direct gates stay off
  (``CLOCK_ROOT_BUFFER``, ``CLOCK_GATE_DIRECT_FANOUT``).

The insertion target of 350 ps at SS needs a tree of about ten stages from the port, where this
one has fourteen to sixteen: fewer H-tree levels with stronger buffers, and gates whose flops
lie together, which for the lane buffer entries is a placement decision. That tree has not been
built.
