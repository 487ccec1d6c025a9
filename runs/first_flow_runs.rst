First flow runs on the real netlist
===================================

``trial-1`` and ``trial-2`` took the RTL of commits 97708b7 and 831907a (with the inferred
clock gates of ``synth-3``) into the flow at four threads. Both stopped early; each stop changed
the flow.

trial-1: timing repair at the floorplan
---------------------------------------

The stock floorplan step repairs timing when the netlist's own buffers are kept. With the
cut-through cycle 552 ps short (``runs/arbitration_timing.rst``), the repair crawled:

.. code-block:: text

   2200* |  0 | 1923 | 0 | 0 | 276 | +0.2% | -208.284 | -217978.0 | ... | u_output.beat\[1\]\[54\]$_SDFF_PP0_/D
   2380* |  0 | 2063 | 0 | 0 | 316 | +0.2% | -199.145 | -203207.1 | ... | u_output.beat\[1\]\[15\]$_SDFF_PP0_/D

The run was stopped after 40 minutes. Repair cannot close a path that is a third too deep, and
the RTL is where it must be fixed, so the flow now removes the netlist's buffers at the
floorplan (``REMOVE_ABC_BUFFERS = 1``) and leaves repair to placement.

trial-2: macro names, then unconstrained scan inputs
----------------------------------------------------

The macro placer looked for ``u_bank_b<b>`` while the RTL names the banks by their generate
index:

.. code-block:: text

   [ERROR FLW-0110] bank macro g_bank\[0\].u_bank.u_ram_wrapper.u_ram has no bank number in its name

The placer and the floorplan check now take the number from ``g_bank[<b>]``. The run then placed
the macros, built the grid and stitched the chains, and the constraint check after global
placement stopped it:

.. code-block:: text

   Warning: There are 144 unconstrained endpoints.
     u_regs.counter[7][8]$_DFFE_PP_/SI
     u_engine.record_include[0][1]$_DFFE_PP_/SI
   [ERROR FLW-0150] check_setup found unconstrained endpoints, unclocked registers or loops

The flops behind twelve of the inferred clock gates had no clock at all: synthesis had tied the
gates' enables high (``TIEHIx1`` on ``ENA``), and OpenSTA passes no clock edge through an ICG
whose enable is held at 1. The scan swap hook now takes such gates out and hangs their flops on
the gate's clock; the check then passes on the same database, and ``signoff run --early`` on
it passes lock, placement, sdc, constrained and exceptions in both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Outcome
   * - ``trial-1``
     - floorplan (stopped)
     - worst slack -199 ps and falling slowly in floorplan repair
   * - ``trial-2``
     - global placement
     - 144 unconstrained endpoints behind clock gates tied on; fixed in the scan swap hook
