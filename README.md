# geyserite-ubd

The upstream burst demapper (`ubd`) of a 400G point-to-multipoint coherent hub DSP. It takes the
demodulated bits of 16 subcarriers from four source-synchronous lane groups, finds the burst of
every granted leaf, and forwards the payload to the client framer as a 512-bit beat stream with
a 6-bit tag and a lane count. One flat block in ASAP7 at 1.0625 GHz (941 ps), with eight
two-port 128x64 reassembly banks and two 256x32 grant maps.

![routed layout](doc/img/routed.png)

*The routed block (run `final-2`, flow of commit eda280c): the banks and grant maps stand in the
middle column, the lane groups enter on the west edge and the client stream leaves on the east.*

The design is not signed off. The RTL is complete at full size and passes its testbench, its
coverage and its mutant bars, and it is frozen (below). `make signoff`'s stages have built the
block from synthesis to a routed GDS twice: `final-1` (`runs/full_pass.rst`, flow of commit
e6aaded) and `final-2` (`runs/second_pass.rst`, flow of commit eda280c), whose flow swaps the
logic of failing setup paths to SLVT after placement and after the clock tree
(`runs/vt_swap.rst`) and gives the capture flops, the scan inputs and the macro inputs delay
cells after the tree. The placed block meets its setup target (`place-8`, -45.9 ps against
-47 ps), but the routed and extracted block misses setup by 286.6 ps and hold by 52.3 ps, since
the flow's placement estimates read the long wires and the routed clock tree far more
favourably than the extraction does. The full sign-off run on `final-2` (`full-1`, commit 5a9d6cd, recorded in
`runs/signoff.csv`) ends SIGNOFF FAIL: 23 checks pass, routing fails on 20 rule violations (6
shorts), and lvs, slack, clocks and electrical stay open (`signoff/pending`).
The figures below name the run and commit that made them, and `runs/runs.csv` lists every run.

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
| Setup and hold at SS after the clock tree | 0 ps | setup -60.0 ps, hold +8.9 ps at FF (placement parasitics) | `cts-7`, eda280c |
| Setup and hold, routed, extracted | 0 ps | flow: setup -286.6 ps at SS (cut-through cycle); hold -20.5 ps at SS, -52.3 ps at FF | `final-2`, eda280c |
| `core_clk` insertion, skew | 350 ps, 80 ps | SS 573.9 ps, 124.7 ps; FF 375.4 ps, 115.6 ps; TT 443.4 ps, 118.3 ps | `final-2`, eda280c |
| Capture window | 60 ps | SS: fclk0 48.1 ps, fclk1 171.8 ps, fclk2 51.2 ps, fclk3 42.2 ps; FF: 22.9, 74.7, 25.1, 23.3 ps | `final-2`, eda280c |
| SLVT share | 28% | 18.4% (34,508 of 187,304 cells) | `final-2`, eda280c |
| Utilization | 50% to 70% placed | 67.7% of a 171.34 x 257.04 um core, keep-out and pin sides clean | `final-2`, eda280c |
| Global route overflow | 0 | 0, 1,783,528 um of wire | `grt-3`, eda280c |
| Detailed route | clean | 36 spacing violations after five passes | `drt-3`, eda280c |
| IR drop | 3% | 0.95% worst on VDD at SS in the flow's analysis (6.0 mV) | `final-2`, eda280c |
| Scan shift | 16 chains | 16 of 16 chains shift on the routed netlist | `final-2`, eda280c |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 23 checks pass (the function group, timing audit, size, structure, equiv, crossings, grid, drc, power, placement, macros, parasitics, corners, ir, rtl, gatesim and goals among them); routing fails (20 rule violations, 6 shorts, `ubd:routing`); lvs (3 shorts), slack, electrical and clocks are open in `signoff/pending`; antenna is not applicable (no antenna rules in the kit) | `full-1`, 5a9d6cd on `final-2` |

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
- Routed GDS of the full block from `make signoff`'s stages twice (`final-1`, `final-2`), with no
  global route overflow; `final-2` took about 175 minutes from synthesis to GDS.
- SLVT share: 18.4% of the cells on the final database of `final-2`, limit 28%.
- Utilization and keep-outs on the final database: 67.7%, floorplan check clean (`final-2`).
- The `rtl` check passes on the final netlist of `final-2`: its flops pair with the RTL
  registers since the synthesis change of commit 968e60f (`signoff-3`).
- IR drop in the flow's analysis: 0.95% on VDD at SS (`final-2`).
- Placed setup timing: -45.9 ps at SS in `func` on `place-8`, inside the target of -47 ps, with
  scan flops, clock gates, 5% derates and the clock uncertainty in (`runs/vt_swap.rst`).
- The flow's SDC after the scan swap keeps the synchronizer bound on its flops (commit f3b1f90);
  up to `final-1` the swap had left a bare `set_max_delay 941` on every path of the flow's own
  timing (sign-off reads the source SDC and was not affected).

## Open

- Setup timing on the routed block: -286.6 ps at SS with the extracted parasitics (`final-2`),
  against -60.0 ps after the tree and -45.9 ps at placement with placement estimates. The worst
  path is still the cut-through cycle (a queue's closing write through the arbitration into
  `u_output`'s beat counters, 27 cells across the block). The flow optimizes on wire estimates
  that read the routed block's long wires far too fast; neither a calibration of those
  estimates nor a repair on global-route parasitics has been made (`runs/second_pass.rst`).
- Hold on the routed block: -52.3 ps at FF and -20.5 ps at SS (`final-2`), on the delineators'
  inputs and on scan inputs that the tree stage had left above its 10 ps margin; the routed
  clock tree spreads more than its estimate.
- Clock tree: the `core_clk` insertion (573.9 ps at SS, 375.4 ps at FF) and skew (124.7 ps at
  SS, 115.6 ps at FF) miss 350 ps and 80 ps on `final-2`, little better than `final-1` with SLVT
  buffers and clock gates. The tree's structure (stage count, clock gates, the macro hook) has
  not been changed.
- Capture window: `fclk1` reads 171.8 ps at SS and 74.7 ps at FF on `final-2`; the other three
  groups pass at both corners. The cause is the capture deskew itself: it slows the fast inputs
  toward the single slowest one, and gave one input of `fclk1` three HB1xp67 cells that the
  extraction reads at 65 to 79 ps each, so that input's capture misses setup by 56.2 ps at SS.
  The deskew now keeps a setup guard (commit after eda280c), which no routed run has used yet.
- Detailed routing leaves 36 spacing violations in `final-2` after its five passes.
- The ECO stage (`flow/eco.tcl`) has not completed on a routed database: on `final-2` it closed
  hold to +10.0 ps at FF and +23.0 ps at SS with the extracted parasitics, then OpenROAD was
  killed for memory (24.4 GB) in the detailed router (`eco-2`). The stage now runs its detailed
  route in a session of its own (`flow/eco_route.tcl`, commit 9266d41), which has not been run
  yet. Until it completes, the sign-off configuration reads the base flow's final database.
- Sign-off on `final-2` (`full-1`, every check, `signoff/pending`): routing fails on 20 rule
  violations, 6 of them shorts, where detailed routing left its last violations; LVS finds 3
  shorts; slack fails on setup (-286.6 ps at SS, 1,430 endpoints), output setup to `cl_data`
  (-105.0 ps), hold (-52.3 ps at FF) and, in `shift`, a lane reset input (-42.1 ps at SS);
  electrical finds 382 pins over the slew limit at SS and 8 scan ports without a buffer;
  clocks finds 124 clock pins over 60 ps of slew at TT and 17 port registers more than 47.1 ps
  from the mean core clock arrival. The whole run takes 126 minutes at eight cores.
- The worst setup path ends at a clock gate's enable: the gates hang high in the core tree and
  are clocked up to about 180 ps before their registers' launching flops (`final-1`; not re-read
  on `final-2`).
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
empty HOME, at six flow threads and eight sign-off cores (run `ci-1`, `runs/vt_swap.rst`). `make signoff`'s
build to GDS (`make -f flow/flow.mk final PLACE_REPAIR_ITERATIONS=600`) took about 175 minutes
for `final-2` (`runs/second_pass.rst`): synthesis 3.8, floorplan 1.6, global placement 9.4 and
detailed placement with the swap and repair 22 at eight threads, the tree stage 72 at six,
global route 11, detailed route 42 and the final database 12 at fourteen. The sign-off command
has not completed on this block: its timing audit alone took over two hours on `final-1`
(`signoff-1`, twelve cores).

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
