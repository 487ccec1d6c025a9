# geyserite-ubd

The upstream burst demapper (`ubd`) of a 400G point-to-multipoint coherent hub DSP. It takes the
demodulated bits of 16 subcarriers from four source-synchronous lane groups, finds the burst of
every granted leaf, and forwards the payload to the client framer as a 512-bit beat stream with
a 6-bit tag and a lane count. One flat block in ASAP7 at 1.0625 GHz (941 ps), with eight
two-port 128x64 reassembly banks and two 256x32 grant maps.

![routed layout](doc/img/routed.png)

*The routed block (run `final-1`, flow of commit e6aaded): the banks and grant maps stand in the
middle column, the lane groups enter on the west edge and the client stream leaves on the east.*

The design is not signed off. The RTL is complete at full size and passes its testbench, its
coverage and its mutant bars, and it is frozen (below). `make signoff`'s stages have built the
block from synthesis to a routed GDS once (`runs/full_pass.rst`, runs `synth-19` to `final-1`,
flow of commit e6aaded). The full sign-off command has run on that GDS twice and reached no
verdict either time: `signoff-1` was stopped after 157 minutes with its timing audit
unfinished, and `signoff-2`, with a longer patience, was ended by a shutdown of the machine
before its timing audit finished, so `runs/signoff.csv` has not been recorded. Since then the flow swaps the logic of failing setup paths to
SLVT after placement and after the clock tree (`runs/vt_swap.rst`), and the placed block now
meets its setup target (`place-8`, -45.9 ps against -47 ps). The routed and sign-off figures
below are those of `final-1`, whose flow had neither the swap nor the later fixes. The figures
below name the run and commit that made them, and `runs/runs.csv` lists every run.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained input | 400 Gb/s | 400 Gb/s | bench `workload`, `signoff-1`, e6aaded |
| Slot latency | 20 core cycles | 17.8 cycles (RTL, without the crossbar's 0.4 cycles to the pins) | bench `latency`, 05ae424 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | `function-2`, 05ae424 (passes again in `signoff-1`) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `function-3`, 1767bf7 (passes again in `signoff-1`) |
| Cells | about 50,000 (size bar 150,000 logic cells) | 154,139 at synthesis, 140,434 of them logic; size check passes | `synth-19`, e6aaded |
| Cells, current synthesis | as above | 153,210 at synthesis, 139,446 of them logic; size check passes | `synth-20` and `synth-21` (the same netlist), 968e60f and 0af45b9 |
| Setup at SS, `func`, placed | -47 ps or better | -45.9 ps after the SLVT swap and the placement repair (208 endpoints on the cut-through cycle); -396.8 ps after detailed placement | `place-8`, flow of 1fcb848 |
| SLVT share, placed | 28% | 15.9% after the swap (26,167 of 164,947 cells) | `place-8`, 1fcb848 |
| Setup at SS after the clock tree | 0 ps | -235.0 ps (placement parasitics) | `cts-4`, e6aaded |
| Setup and hold, routed, extracted | 0 ps | flow: setup -358.0 ps at SS; hold -65.3 ps at SS, -67.2 ps at FF | `final-1`, e6aaded |
| `core_clk` insertion, skew | 350 ps, 80 ps | SS 596.0 ps, 118.3 ps; FF 373.6 ps, 91.6 ps; TT 453.7 ps, 101.3 ps | `final-1`, e6aaded |
| Capture window | 60 ps | SS: fclk0 61.7 ps, fclk1 88.6 ps, fclk2 66.3 ps, fclk3 50.8 ps; FF 26.7 to 46.2 ps | `final-1`, e6aaded |
| SLVT share | 28% | 2.7% | `final-1`, e6aaded |
| Utilization | 50% to 70% placed | 65.5% of a 171.77 x 257.58 um core, keep-out and pin sides clean | `final-1`, e6aaded |
| Global route overflow | 0 | 0, 1,741,657 um of wire | `grt-2`, e6aaded |
| Detailed route | clean | 6 violations (2 shorts) after five iterations | `drt-2`, e6aaded |
| IR drop | 3% | 0.85% worst on VDD at SS in the flow's analysis (`doc/img/ir_drop.png`) | `final-1`, e6aaded |
| Scan shift | 16 chains | 16 of 16 chains shift on the routed netlist | `final-1`, e6aaded |
| Full sign-off | SIGNOFF PASS | not signed off: lvs, slack and electrical fail and rtl is open; sdc, constrained, exceptions, clocks, routing and the project checks had no verdict when the run was stopped after 157 minutes, so no `runs/signoff.csv` was recorded | `signoff-1`, e6aaded |

## RTL freeze

The RTL is frozen at commit 739320b, the last that changed a file under `rtl/`; every run of
`runs/full_pass.rst` is of that RTL. A later change of the RTL needs a reason from a report, a
review finding or a failing test, recorded in `runs/`. The timing reports of `runs/full_pass.rst`
give such a reason for the cut-through cycle, which misses the placed setup target; a prefetch
register on the lane read side was tried and not adopted, because the worst path does not pass
through it. The outline that 54% utilization gives for the frozen RTL is stated in
`doc/plan.rst` (Floorplan): a core of 171.34 by 257.04 um and a die of 173.502 by 259.200 um
(44,971 um2) from the synthesis of commit 968e60f, against 171.77 by 257.58 um and 173.934 by
259.740 um for `final-1`, whose synthesis predates the register-name change above.

## Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes and the review table
  with R1 to R18.
- Reference model in Python with its self-test, and the shared case that the bench checks
  against it.
- RTL of every unit at full size; `SYNC_OFFSETS` set to 16 after the first synthesis
  (`runs/first_synthesis.rst`).
- Testbench: twelve runs, all passing under `signoff run signoff/ubd.toml --only
  lock,design,bench,mutants,coverage`, which also passes its coverage and mutant bars; CI runs
  the coverage.
- Four-state reset check in Icarus (`make xcheck`), seen to fail on a copy whose client valid
  loses its reset.
- Size: with the clock gates inferred, the synthesized netlist has 140,434 logic cells and the
  size check passes.
- Scan: 16 chains stitched by location, each within one clock; the scan shift simulation
  through all 16 chains passes on the placed and on the routed netlist (`make scan-shift`) and
  is seen to fail on a copy with two chains broken (`make scan-shift-test`).
- Constraints for `func` and `shift`, and the flow through placement with its own floorplan,
  macro placement, pin placement, power grid, scan swap and chain stitching; `signoff run
  --early` passes on the placed database. The floorplan check is seen to fail on a bank turned
  the wrong way and a cell in the keep-out, and passes on the final database.
- A routed GDS of the full block from `make signoff`'s stages (`final-1`), with no global route
  overflow, and the full sign-off run on it (`signoff-1`).
- SLVT share: 2.7% of the cells on the final database of `final-1`, and 15.9% on the placed
  database of `place-8`, limit 28%.
- Placed setup timing: -45.9 ps at SS in `func` on `place-8`, inside the target of -47 ps, with
  scan flops, clock gates, 5% derates and the clock uncertainty in (`runs/vt_swap.rst`).
- The flow's SDC after the scan swap keeps the synchronizer bound on its flops (commit f3b1f90);
  up to `final-1` the swap had left a bare `set_max_delay 941` on every path of the flow's own
  timing (sign-off reads the source SDC and was not affected).

## Open

- Setup timing after the tree and on the routed block. The cut-through cycle (a queue's closing
  write through the arbitration into `u_output`'s beat counters and `cl_valid`, 27 cells across
  the block) is the worst path at placement (-45.9 ps, `place-8`); on `final-1`, whose flow had
  no SLVT swap, the routed and extracted block read -358.0 ps. The flow after the tree does not
  repair setup beyond the swap (`SETUP_REPAIR_PASSES` = 0).
- Clock tree: the `core_clk` insertion (596.0 ps at SS) and skew (118.3 ps at SS, 91.6 ps at
  FF) miss their targets on the extracted database, worse than the placement parasitics gave
  (537.1 ps and 87.8 ps at `cts-3`). The capture window misses
  60 ps at SS in three groups (fclk1 88.6 ps), with the pin-to-D delays spread over 49.7 to 126.8 ps.
- Hold: repair after the tree stalls on a few scan inputs and is ended by a buffer bound; on the
  routed database the flow reads -67.2 ps at FF (scan inputs in the queues and the output, and
  the register files' read addresses and write data). The ECO stage (`flow/eco.tcl`), which
  repairs hold on the routed database, was not run.
- Detailed routing leaves 6 violations, two of them shorts, in the final database.
- The full sign-off run did not finish: its timing audit (sdc, constrained, exceptions) took over
  two hours on the extracted database, so those checks, clocks, routing and the project checks
  have no verdict, and `runs/signoff.csv` does not exist yet. A second run with a longer
  patience (`signoff-2`) was ended by a shutdown of the machine, with the `final-1` build folder,
  before its verdict (`runs/vt_swap.rst`, Runs ended by the machine's shutdown). `make signoff` has not been run
  end to end on the synthesis of 968e60f.
- The worst setup path ends at a clock gate's enable: the gates hang high in the core tree and
  are clocked up to about 180 ps before their registers' launching flops.
- Full sign-off (`signoff-1`, `signoff/pending`): LVS finds the two routing shorts; slack
  fails on the setup and hold figures above, and on output setup to `cl_lanes` (-236.4 ps at
  SS); electrical finds 497 pins over the slew limit at SS, since no design repair runs after
  placement, and 7 scan ports without a buffer; and the `rtl` check finds
  the `final-1` netlist's flops paired with the wrong RTL registers (outputs `cl_lanes[0]` to
  `cl_lanes[4]`, 895 next states and the grant maps' `ce_in`), whose cause lies in synthesis
  (`signoff/pending`).
- Mutant survivors: an inverted stage of the overflow synchronizer, which cancels after the
  first cycle of power-up, and `test_mode` ignored in a reset synchronizer, which a run with
  `test_mode` high would show at about twice the simulation time.
- Latency holds only for traffic that keeps the grant-cycle rules, including the rules that the
  last payload words of consecutive slots arrive at least 24 words apart (R17) and that a leaf
  has one grant in a slot (R18).
- The elastic buffer can reorder up to three words when `core_clk` stops for two to four
  `fclk` cycles before its overflow is seen; four entries with two-bit pointers cannot prevent
  it (`doc/plan.rst`, Capture and elastic buffer).
- Size: the block is about three times the planned 50,000 cells. The locked cell limit of
  100,000 is twice the plan, so the size check bars synthesis at 150,000 logic cells, where the
  planned 50,000 would bar it at 75,000.

## Running

The sign-off command `signoff` (the machine's sign-off tool, version 1.6d) judges the design;
the project also needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

    make ci              # the test command (.ci/run): model self-test, four-state check and its
                         # self-test, bench, mutants and coverage, flow through placement,
                         # floorplan check and its bad-input test, signoff --early on the placed
                         # database, scan shift simulation and its broken-chain test
    make place           # synthesis, floorplan and placement in build/flow
    make place-repair    # setup repair on the placed database, into 3_6_place_repair.odb
    make cts route final # clock trees with hold repair, routing, fill, final database and GDS
    make clock-tree-report capture-window vt-share final-floorplan-check
                         # own checks on the final database
    make signoff         # from a clean build folder: everything to GDS with the placement
                         # repair inside the placement stage, the own checks, then
                         # signoff run --record
    make bench           # the bench alone under signoff
    make coverage        # line and branch coverage under signoff

The test command (`.ci/run`) of commit d3588e8 passed in 33 minutes on a clean work tree with an
empty HOME, at six flow threads and eight sign-off cores (run `ci-1`, `runs/vt_swap.rst`). `make signoff` was run as
`make -f flow/flow.mk final PLACE_REPAIR_ITERATIONS=600 FLOW_CORES=12` followed by the own checks
and `signoff run signoff/ubd.toml -j 12 --record`: 262 minutes to GDS at twelve threads
(synthesis 8.5, placement with its repair 72, clock tree 24, global route 27, detailed route 111,
fill, reports and GDS 17), then the sign-off run, which was stopped after 157 minutes at twelve cores with its timing
audit, routing check and project checks unfinished.

## Repository

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro models |
| `tb/` | testbench and its runs (`tb/README.rst`) |
| `model/` | Python reference model and the shared-case generator |
| `tests/` | the shared case, the four-state check and the scan shift bench |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | flow settings and hooks |
| `scripts/` | own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | run table and records |
