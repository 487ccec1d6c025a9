First placement of the full block
=================================

``place-1`` is the test command's flow on a clean checkout of commit 74b32a3 (the RTL, SDC and
flow of the current design), run at six threads beside the bench and mutants at eight. Every
stage ran to the end: synthesis with inferred clock gates, the outline from 54% utilization,
macros from the data flow, pins by interface, the power grid, the scan swap, global placement
with chains stitched by location, resizing and detailed placement. The floorplan check is clean
and ``signoff run --early`` on the placed database passes lock, placement, sdc, constrained and
exceptions in both modes.

.. code-block:: text

   outline: cells 21875.4 um2, macros 2949.4 um2, core 175.07 x 262.71 um at 54.0%
   [INFO FLW-0102] scan: 12 clock gates with an enable tied high taken out
   [INFO FLW-0101] scan: 26875 flops swapped, 878 clock gate test enables tied to scan_en
   utilization 60.6% of a 175.07 x 262.71 um core
   scan chain 0: 2054 flops on core_clk ... scan chain 11: 2055 flops on core_clk
   scan chain 12: 555 flops on fclk0 ... scan chain 15: 555 flops on fclk3
   check_floorplan: clean

Timing after placement (``make placed-timing``: the flow SDC, parasitics estimated from the
placement, ideal clocks with the 100 ps ``fclk`` insertion estimate):

.. code-block:: text

   worst slack max -809.2
   worst slack min -1.6
   tns max -2301181.5

   Startpoint: u_table.busy[31]$_SDFFE_PP0P_
     115.0  115.0 v u_table.busy[31]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      35.3  427.0 v _153335_/Y (AND3x1_ASAP7_75t_R)             eligibility of a grant
      45.2  747.1 v _153555_/Y (OR4x1_ASAP7_75t_L)
      64.7 1171.7 ^ _257537_/Y (OA222x2_ASAP7_75t_R)           oldest-first choice
      25.1 1697.0 v _259095_/Y (AND2x2_ASAP7_75t_L)
   Endpoint: u_output.retire_gid[1]$_SDFF_PP0_                slack -809.2

   g_group[0].u_capture.entry[3][131]$_DFFE_NP_/D (SDFLx1_ASAP7_75t_L)  669.9  772.0 -102.1

The ``core_clk`` miss is the arbitration of ``runs/arbitration_timing.rst``, 235 ps worse than
at synthesis once wires are in: the eligibility of 64 grants feeds the oldest-first choice of 16
leaders, whose result fans out to the lane buffers across the east third. The lane inputs of
group 0 miss by 102 ps: the slot and valid bits reach the capture flops through an input
buffer, the entry enable and a long wire, while the flow's 100 ps estimate of the ``fclk``
insertion is the only clock credit before the tree. Neither is fixed; placing each group's
capture flops against its pins and the arbitration restructuring are the next work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps aside)
     - 171,447 (78,504 LVT, 92,943 RVT, no SLVT)
   * - utilization after placement
     - 60.6%
   * - setup WNS, TNS (slow corner, ``func``)
     - -809.2 ps, -2,301 ns
   * - hold WNS (ideal clocks)
     - -1.6 ps
   * - stage times
     - global placement 30 min, resize 2.5 min, detailed placement 7.3 min
