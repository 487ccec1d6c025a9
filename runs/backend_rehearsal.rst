Back-end rehearsal on the first placed netlist
==============================================

The clock tree, timing repair and routing stages were first run on the placed database of
``place-1`` (commit 74b32a3, 171,447 cells), whose setup misses by 800 ps. The run was meant to
find the back end's own failures before the current netlist reaches it, so setup repair was
left out (``SETUP_REPAIR_PASSES = 0``, and no incremental repair at global route) while hold
repair, the tree and the router ran in full. Threads were pinned at six for the tree and five for
routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time, threads
     - Cells
     - Setup WNS / TNS at SS
     - Hold at SS / FF
     - Other
   * - ``cts-r1``: tree and post-tree repair
     - 51 min, 6 (tree 103 s, hold repair 42 min)
     - 178,158 to 195,851
     - -950 ps / -2,930 ns
     - -76.9 to -42.6 ps / -62 to -44.5 ps
     - 132 balancing buffers, 17,693 hold buffers (4.4% of area), RSZ-0064 left endpoints
   * - ``grt-r1``: global route
     - 49 min, 5 (pin access about 35 min)
     - 201,857
     - -984.5 ps / -3,260 ns
     - -48.1 ps / -55.7 ps
     - no overflow after nine extra iterations; 1,750,727 um of wire, 1.83 million vias
   * - ``drt-r1``: detailed route
     - iteration 0 took 50 min at 5 threads and left 62,311 violations; 27 GB at peak
     -
     -
     -
     - not finished when this record was written

Global route used M2 58%, M3 62%, M4 38%, M5 38%, M6 19% and M7 17% of their capacity with the
adjustments of ``flow/global_route.tcl`` (M2 0.45, M3 0.3, M4 to M7 0.2).

Clock tree
----------

The lane group trees meet their capture window at both corners, as ``make capture-window``
reports on the tree's database (placement parasitics):

.. code-block:: text

   PASS capture_window fclk0 slow: 30.7 ps over 532 flops (latency 151.6 to 154.4 ps, pin to D 81.1 to 112.0 ps)
   PASS capture_window fclk1 slow: 49.4 ps over 532 flops (latency 158.4 to 163.2 ps, pin to D 81.3 to 129.4 ps)
   PASS capture_window fclk2 slow: 46.5 ps over 532 flops (latency 184.8 to 198.6 ps, pin to D 94.6 to 137.0 ps)
   PASS capture_window fclk3 slow: 30.1 ps over 532 flops (latency 155.7 to 160.4 ps, pin to D 82.3 to 109.6 ps)
   PASS capture_window: every lane group within 60 ps at slow and fast

The core tree misses both of its targets (``make clock-tree-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
   * - SS
     - 600 ps
     - 122 ps
   * - FF
     - 353 ps
     - 84 ps
   * - TT
     - 439 ps (82 ps of it ahead of the clock mux)
     - 95 ps

The causes are the tree's shape, not its wires: 1,134 clock gates each carry a two-level
BUFx12 subtree under a six-level tree of gates, the ungated register branch is padded with about
six delay stages to match, and placement had put the core clock mux in the middle of the die,
133 um from its pin (the tree hook now moves every clock mux next to its pin). Moving the mux,
tighter clustering and ICGx3 gates without subtrees gave 414 to 649 ps, the last with 565 ps of
clock slew. The tree needs fewer and larger clock gates, which is a synthesis and RTL decision
(the lane buffer entries and the inferred gates), and the insertion figure must say whether it
counts the port's driver model. Hold repair stays slow (42 minutes) until the skew is met.

Failures met and their fixes
----------------------------

- Reading the SDC again after the tree stopped OpenSTA with signal 11 in
  ``sta::Sta::delaysInvalidFromFanin``: ``set_load 4 [get_ports *]`` reached the supply ports of
  the placed database, which have no timing vertex. The SDC now loads the signal ports by name.
- The register file clock pins were missed by ``is_register_clock`` (FLW-160, 10 of 18 pins);
  the hook now takes every clock pin of a macro.
- Dummy load buffers of the tree have no output net, which stopped the walk of the register
  leaves; they are skipped.
- ``repair_timing -max_passes 5`` did not bound setup repair, which went on at about one step a
  minute over 14,543 failing endpoints, so setup repair was left out of the rehearsal. The
  placement repair now also leaves out the last greedy sizing pass, which the iteration bound
  does not cover.
- Hold repair did not converge: total hold slack stalled near -20 ns after about 4,400 steps and
  ended at -18.7 ns, worst at scan inputs and the banks' write data.

Not run
-------

Fill, the final database, GDS, the ECO stage on a routed database and the final reports had not
run when this record was written, and the full sign-off run needs a routed database of the
current netlist. The ECO script's incremental global route was tried on the global route
database only. Decap cells are not placed. The power grid's via pitches between M6 and M7 and
between M7 and M8 follow the general notes but are not confirmed until the sign-off DRC.
