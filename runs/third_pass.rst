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

Clock tree stage ``cts-8``
--------------------------

The flow's tree stage on ``place-9`` at six threads (``make -f flow/flow.mk cts`` from commit
cddf789; the tree hook's later changes are off by default, and the SDC read after the tree is
that of commit a7fad4f with the reset bound). It took 85 minutes beside the probes and the test
command. Before repair it read -169.1 ps at SS (the reset bound among the worst) and -58.3 ps of
hold; the SLVT swap took setup to -79.4 ps in eight rounds, the bounded setup repair ran past its
300 iterations to 458 and ended near -60 ps. The capture deskew put 1,431 delay cells in four
rounds: 34.6, 77.8, 35.5 and 34.5 ps at SS, where 394 of the ``fclk1`` flops were kept from a
cell by the setup guard of 120 ps; 13,698 scan inputs and 1,201 macro input cells went in (650, 306, 173 and 72 in four rounds), and
the hold repair 185 buffers. After repair: setup -60.0 ps (TNS -7,573 ps) at SS and hold +8.9 ps
at FF, the figures of ``cts-7``.

Routing and the final database (``grt-4``, ``drt-4``, ``final-3``)
------------------------------------------------------------------

At twelve threads: global route 11.4 minutes without overflow, 1,772,889 um of wire (M2 58.6%,
M3 64.3%, M4 40.4%, M5 42.4%, M6 and M7 21% of their capacity); detailed route 43.1 minutes at a
peak of 29.4 GB, with 63,513 violations after the first pass, then 11,679, 9,272, 425 and 43
(26 of them rechecks, 8 metal spacing, 6 end-of-line keep-outs, 2 shorts); fill, the final
report with extraction and the GDS 10 minutes.

``final-3`` with the extracted SPEF of each corner (``flow/final_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-2``
     - ``final-3``
   * - setup at SS, ``core_clk``
     - -286.6 ps (TNS -112.5 ns)
     - -149.2 ps (TNS -66.3 ns with the flow-only scan enable paths)
   * - hold at SS
     - -20.5 ps
     - -0.5 ps
   * - hold at FF
     - -52.3 ps
     - -24.7 ps (TNS -2.7 ns)
   * - core insertion, skew at SS
     - 573.9 ps, 124.7 ps
     - 523.7 ps, 95.5 ps
   * - core insertion, skew at FF
     - 375.4 ps, 115.6 ps
     - 337.1 ps, 81.4 ps
   * - core insertion, skew at TT
     - 443.4 ps, 118.3 ps
     - 401.8 ps, 85.8 ps
   * - capture window at SS (fclk0 to fclk3)
     - 48.1, 171.8, 51.2, 42.2 ps
     - 52.2, 73.8, 51.4, 44.7 ps
   * - capture window at FF
     - 22.9, 74.7, 25.1, 23.3 ps
     - 25.3, 40.0, 25.1, 25.8 ps
   * - SLVT share
     - 18.4%
     - 18.5%
   * - IR drop on VDD at SS
     - 6.0 mV
     - 5.97 mV (0.95%)

Utilization is 67.7% of the 171.34 x 257.04 um core and the floorplan check passes; the scan
shift passes on all 16 chains of the routed netlist. The worst setup paths still end at
``u_output``'s beat counters and at a bank's queue entries (``reports/.../final_setup_ends.txt``).
The flow's own timing also lists the scan enable into the synchronizers' first stages (-101.0 ps)
and into the ``fclk3`` capture entries (-34.8 ps): the flow leaves the scan enable free to give
it a tree target, while both sign-off modes hold it constant, so sign-off does not time them.

The two routed passes ran the same tree settings; ``final-3`` differs from ``final-2`` by the
capture deskew with one cell a flop and its setup guard (commit af42fae), the SLVT swap and
delay-cell passes of that flow and the reset bound, and by its own placement and routing draw.
Which of these gave the 137 ps of setup and the 29 ps of core skew has not been taken apart.

ECO stage on ``final-3`` (``eco-3``)
------------------------------------

``make -f flow/flow.mk do-eco FLOW_CORES=10`` from commit e33aea9, the first run of the stage in
its two sessions (commit 9266d41). The first session (``flow/eco.tcl``, 16 minutes) read both
corners' SPEF once:

- before: setup -149.2 ps at SS (TNS -66.3 ns), hold -24.7 ps at FF, 419 slew misses;
- SLVT swap, three rounds: 1,894, 414 and 216 cells, SLVT share 19.8%, setup -130.0 ps
  (TNS -35.7 ns);
- capture deskew, two rounds: ``fclk1`` stays at 73.8 ps at SS, since 365 of its flops are kept
  from a cell by the setup guard; ``fclk0`` from 52.2 to 47.7 ps;
- 645 scan inputs and 725 macro inputs (477 and 248) took delay cells, and the hold repair 325
  buffers: hold +10.0 ps at FF and +21.6 ps at SS;
- the design repair with the test mode's constant lifted: 7 buffers on 2 nets, one cell resized;
- 9 scan ports buffered beside their pins;
- 2,027 cells changed; with the 49 net names of the router's violation report, 3,551 nets lost
  their wires, and the incremental global route gave them guides.

The second session (``flow/eco_route.tcl``) routed 9,690 nets without wires. Its first attempt
stopped 21 minutes in, in the router's third pass, with DRT-1231: the scan input of
``g_bank[4].u_bank.u_queue0.entry_bound[42]``, on a net that the ECO had not touched, had no
access point beside the new cells. The stage now removes the wires of such nets and tries again
(``do-eco-route``, at most three attempts); the second attempt routed 9,691 nets in 20 minutes
with 21,476, 1,096, 597, 33 and 4 violations after its five passes (3 metal spacing, 1 short).
The final report and GDS of the variant took 9 minutes.

``eco-3`` with its own extraction: setup -142.0 ps at SS (TNS -41.3 ns), hold +21.6 ps at SS and
+7.7 ps at FF. The new extraction takes 12 ps of the swap's gain back and 2.3 ps of the hold
margin at FF. The sign-off configuration now reads this variant (``-D variant=eco``).

Own checks on ``eco-3`` (``checks-4``)
--------------------------------------

.. code-block:: text

   FAIL clock_tree_report core_clk slow: insertion 522.1 ps (limit 350, 17.5 ps of it before the clock mux), skew 94.7 ps (limit 80) over 24383 flops
   FAIL clock_tree_report core_clk fast: insertion 336.4 ps (limit 350, 7.8 ps of it before the clock mux), skew 80.8 ps (limit 80) over 24383 flops
   FAIL clock_tree_report core_clk typical: insertion 400.7 ps (limit 350, 11.2 ps of it before the clock mux), skew 85.1 ps (limit 80) over 24383 flops
   PASS capture_window fclk0 slow: 47.9 ps over 532 flops (latency 206.5 to 212.8 ps, pin to D 79.7 to 124.4 ps)
   FAIL capture_window fclk1 slow: 73.8 ps over 532 flops (latency 199.8 to 221.7 ps, pin to D 78.7 to 139.8 ps)
   PASS capture_window fclk2 slow: 41.3 ps over 532 flops (latency 187.4 to 194.6 ps, pin to D 73.8 to 114.2 ps)
   PASS capture_window fclk3 slow: 41.5 ps over 532 flops (latency 188.1 to 198.9 ps, pin to D 77.4 to 113.2 ps)
   PASS capture_window fclk0 fast: 24.4 ps over 532 flops (latency 120.6 to 126.4 ps, pin to D 38.2 to 59.2 ps)
   PASS capture_window fclk1 fast: 39.5 ps over 532 flops (latency 115.8 to 132.6 ps, pin to D 37.7 to 68.2 ps)
   PASS capture_window fclk2 fast: 22.3 ps over 532 flops (latency 107.9 to 113.9 ps, pin to D 35.2 to 54.9 ps)
   PASS capture_window fclk3 fast: 24.0 ps over 532 flops (latency 109.1 to 121.0 ps, pin to D 36.2 to 54.8 ps)
   PASS vt_share: SLVT 19.6% of cells, limit 28%
   check_floorplan: clean (utilization 68.0% of a 171.34 x 257.04 um core)
   SCAN PASS: 16 of 16 chains shift, 2544 cycles, 140 s

The floorplan check and the scan shift first failed on the variant for want of the placed SDC and
the chain report beside its database (``STA-0340``; ``SCAN FAIL: no chain report``); the stage now
copies both from the base flow, and the two checks passed on the copies. ``fclk1``'s window is
set by its slowest input (pin to D 139.8 ps at SS) against 365 flops that the setup guard keeps
from a delay cell: the deskew can only slow the fast inputs, and this group's are short of setup.

Full sign-off run on ``eco-3`` (``full-2``)
-------------------------------------------

``signoff run signoff/ubd.toml -D variant=eco -j 12 --record`` with every check, both modes and
all corners on the extracted ``eco-3``, from commit f1eaeff, in 134 minutes. It wrote
``runs/signoff.csv`` (``setup_slack_ns`` there is the worst of all setup items, the output setup
of -149.2 ps). Its verdict: SIGNOFF OPEN, 23 checks pass, and every failure is on the pending
list:

- ``slack``: setup at SS in ``func`` -142.0 ps over 842 of 54,417 endpoints (38.0 ns in all;
  ``final-2``: -286.6 ps over 1,430), worst from a delineator's ``previous`` register into its
  header state; output setup -149.2 ps at SS (459 of 573) and -40.5 ps at TT (1) to ``cl_data``;
  hold only from ``reg_req`` into ``u_regs.request``, -4.2 ps at SS to -24.4 ps at FF in both
  modes. The ``shift`` reset miss of ``full-1`` is gone.
- ``electrical``: 282 pins over the slew limit at SS (worst 0.493 ns), 135 at TT and 155 at FF
  (``full-1``: 382, worst 1.173 ns); the scan port item passes.
- ``clocks``: 156 clock pins over 60 ps of slew at TT (worst 139.8 ps), and at SS 2 of 8,858
  port registers more than 47.05 ps from the mean core clock arrival (worst 47.8 ps).
- ``lvs``: 1 short (VDD to net54277), and ``routing``: 4 rule violations, those that the ECO's
  reroute left.

The ``signoff/pending`` rows carry these figures.
