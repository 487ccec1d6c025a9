# geyserite-ubd

The upstream burst demapper (`ubd`) of a 400G point-to-multipoint coherent hub DSP. It takes the
demodulated bits of 16 subcarriers from four source-synchronous lane groups, finds the burst of
every granted leaf, and forwards the payload to the client framer as a 512-bit beat stream with
a 6-bit tag and a lane count. One flat block in ASAP7 at 1.0625 GHz (941 ps), with eight
two-port 128x64 reassembly banks and two 256x32 grant maps.

![placed layout](doc/img/placed.png)

*The placed block of run `place-4` (commit fa72c92), drawn by `make layout-image`: the bank
columns with the grant maps on top in the middle, the keep-out on the west edge.*

The design is not signed off. The RTL is complete at full size and passes its testbench, its
coverage and its mutant bars. The flow reaches detailed placement, where setup timing still
misses its target. Clock trees, routing and the final database have been run
only as a rehearsal on an older netlist. The figures below name the run and commit that made
them, and `runs/runs.csv` lists every run.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained input | 400 Gb/s | 400 Gb/s | bench `workload`, 05ae424 |
| Slot latency | 20 core cycles | 17.8 cycles (RTL, without the crossbar's 0.4 cycles to the pins) | bench `latency`, 05ae424 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | `function-2` (`--only lock,design,bench,mutants,coverage`), 05ae424 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `function-2`, 05ae424 |
| Cells | about 50,000 (size bar 150,000 logic cells) | 169,320 at synthesis, 154,190 of them logic | `synth-13`, 739320b |
| Setup at SS, `func`, synthesis | | -21.7 ps | `synth-13`, 739320b |
| Setup at SS, `func`, placed | -47 ps or better | -439.5 ps after detailed placement; -166.1 ps after a bounded setup repair on it | `place-4`, `place-4r`, fa72c92 |
| Hold at SS and FF | 0 ps | not judged before the clock tree | |
| Capture window | 60 ps | 30 to 49 ps at SS, 17 to 32 ps at FF (rehearsal tree on the `place-1` netlist) | `cts-r1`, 74b32a3 |
| `core_clk` insertion, skew | 350 ps, 80 ps | 672 ps, 159 ps (rehearsal tree on the `place-1` netlist) | `cts-r1`, 74b32a3 |
| SLVT share | 28% | 0.0% after placement | `place-4`, fa72c92 |
| Static IR drop | 3% | not measured | |

## Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes and the review table
  with R1 to R18.
- Reference model in Python with its self-test, and the shared case that the bench checks
  against it.
- RTL of every unit at full size; `SYNC_OFFSETS` set to 16 after the first synthesis
  (`runs/first_synthesis.rst`). The cut-through cycle is built from registers except for the
  rows' closing writes, and meets the period at synthesis (`runs/arbitration_timing.rst`).
- Testbench: twelve runs, all passing under `signoff run signoff/ubd.toml --only
  lock,design,bench,mutants,coverage`, which also passes its coverage and mutant bars.
- Four-state reset check in Icarus (`make xcheck`), seen to fail on a copy whose client valid
  loses its reset.
- Scan shift simulation through all 16 chains of the placed netlist (`make scan-shift`), seen
  to fail on a copy with two chains broken (`make scan-shift-test`).
- Constraints for `func` and `shift`, and the flow through placement with its own floorplan,
  macro placement, pin placement, power grid, scan swap, chain stitching and setup repair;
  `signoff run --early` passes on the placed database. The floorplan check is seen to fail on a
  bank turned the wrong way and a cell in the keep-out.

## Open

- Setup timing after placement. The cut-through cycle meets 941 ps at synthesis but loses about
  450 ps to wires after placement, because its registers and logic spread over the block: the
  sixteen queues sit beside their banks over 140 um of height and every row's choice depends on
  all sixteen closing writes. A setup repair on the placed database (`make place-repair`)
  brings it to -166.1 ps in 600 steps, so the target of -47 ps is not met. The repair does not
  stop at its step bound, so it is not part of the test command. The next changes, a region for the arbitration beside the bank columns and
  stronger timing-driven placement, are not run yet (`runs/arbitration_timing.rst`).
- Size and clock gating. The block is about three times the planned 50,000 cells. The flat
  synthesis of this flow infers no clock gates (its exclusion of the beat counters leaves the one
  module partly selected, which the clock gate step skips), so the logic cells are 154,190,
  above the size check's 150,000 (`signoff/pending`). With the gates inferred (`synth-16`, not
  yet in the flow, not placed) they are 134,410.
- Clock trees, routing, GDS and the full sign-off run: the scripts exist (`make cts route final
  eco`, the capture window, clock tree, SLVT share and final floorplan checks), but have run only
  as a rehearsal on the `place-1` netlist, whose core tree missed its insertion and skew targets
  (`runs/backend_rehearsal.rst`). No routed database of the current netlist exists.
- Mutant survivors: an inverted stage of the overflow synchronizer, which cancels after the
  first cycle of power-up, and `test_mode` ignored in a reset synchronizer, which a run with
  `test_mode` high would show at about twice the simulation time.
- Latency holds only for traffic that keeps the grant-cycle rules, including the rules that the
  last payload words of consecutive slots arrive at least 24 words apart (R17) and that a leaf
  has one grant in a slot (R18).
- The elastic buffer can reorder up to three words when `core_clk` stops for two to four
  `fclk` cycles before its overflow is seen; four entries with two-bit pointers cannot prevent
  it (`doc/plan.rst`, Capture and elastic buffer).
- RTL freeze is not declared, and the outline is not yet stated in the specification.

## Running

The sign-off command `signoff` (the machine's sign-off tool, version 1.6d) judges the design;
the project also needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3.

    make ci              # the test command (.ci/run): model self-test, four-state check and its
                         # self-test, bench, mutants and coverage, flow through placement,
                         # floorplan check and its bad-input test, signoff --early on the placed
                         # database, scan shift simulation and its broken-chain test
    make place           # synthesis, floorplan and placement in build/flow
    make placed-timing   # setup and hold summary of the placed database
    make place-repair    # setup repair on the placed database, into 3_6_place_repair.odb
    make bench           # the bench alone under signoff
    make coverage        # line and branch coverage under signoff

The test command of this commit was not timed end to end. Its flow stages took about 47 minutes
to the placed database at six threads (`place-4`), and the checks on that database about 20
more, beside the bench, mutants and coverage at eight threads.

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
