# geyserite-ubd

The upstream burst demapper (`ubd`) of a 400G point-to-multipoint coherent hub DSP. It takes the
demodulated bits of 16 subcarriers from four source-synchronous lane groups, finds the burst of
every granted leaf, and forwards the payload to the client framer as a 512-bit beat stream with
a 6-bit tag and a lane count. One flat block in ASAP7 at 1.0625 GHz (941 ps), with eight
two-port 128x64 reassembly banks and two 256x32 grant maps.

![placed layout](doc/img/placed.png)

*The placed block of run `place-1` (commit 74b32a3), drawn by `make layout-image`: the bank
columns with the grant maps on top, the keep-out on the west edge.*

The design is not signed off. The RTL is complete at full size and passes its testbench; the
flow reaches global and detailed placement, where setup timing misses its target by far. The
figures below name the run and commit that made them; `runs/runs.csv` lists every run.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained input | 400 Gb/s | 400 Gb/s | bench `workload`, 74b32a3 |
| Slot latency | 20 core cycles | 17.8 cycles (RTL, without the crossbar's 0.4 cycles to the pins) | bench `latency`, 74b32a3 |
| Cells | about 50,000 | 161,040 at synthesis (`SYNC_OFFSETS` 16) | `synth-3`, 687e656 |
| Setup at SS, `func`, placed | -47 ps or better | -809 ps (TNS -2,301 ns) | `place-1`, 74b32a3 |
| Hold at SS and FF | 0 ps | not judged before the clock tree | |
| Capture window | 60 ps | not measured (no clock tree yet) | |
| `core_clk` insertion, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| SLVT share | 28% | 0% after placement | `place-1`, 74b32a3 |
| Static IR drop | 3% | not measured | |

## Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes and the review table
  with R1 to R17.
- Reference model in Python with its self-test, and the shared case that the bench checks
  against it.
- RTL of every unit at full size; `SYNC_OFFSETS` set to 16 after the first synthesis
  (`runs/first_synthesis.rst`).
- Testbench: twelve runs, all passing under `signoff run signoff/ubd.toml --only
  lock,design,bench,mutants`, which also passes its mutant bars.
- Four-state reset check in Icarus (`make xcheck`), seen to fail on a copy whose client valid
  loses its reset.
- Constraints for `func` and `shift`, and the flow through placement with its own floorplan,
  macro placement, pin placement, power grid, scan swap and chain stitching; `signoff run
  --early` passes on the placed database. The floorplan check is seen to fail on a bank turned
  the wrong way and a cell in the keep-out.

## Open

- Setup timing. The cut-through cycle (lane write, beat completion and the oldest-first choice
  in one cycle) is about 35 gate levels and misses 941 ps by 574 ps at synthesis and 809 ps
  after placement. `runs/arbitration_timing.rst` gives the path, the restructurings tried and
  the fix that follows; `runs/first_placement.rst` the placed paths. The lane inputs of group 0
  also miss by 102 ps before the clock tree. The target of -47 ps after placement is not met.
- Size. The block is three times the planned 50,000 cells; the queues, the grant table and the
  lane buffers are larger than planned (`runs/first_synthesis.rst`).
- Mutant survivors that the bench does not catch (the check passes with 26 of 30 and 17 of
  20): an inverted overflow synchronizer stage, which cancels after the first cycle of
  power-up; `test_mode` ignored in a reset synchronizer, which a run with `test_mode` high
  would show but at five to seven times the simulation time; four in the descriptor FIFO and
  its loss bound that need three or four bursts queued on one subcarrier behind a grant that
  cannot end; a queue compare that matters only when a grant's last word meets a stored word
  behind it.
- Latency holds only for traffic that keeps the grant-cycle rules, including the rule that the
  last payload words of consecutive slots arrive at least 24 words apart (R17).
- The elastic buffer can reorder up to three words when `core_clk` stops for two to four
  `fclk` cycles before its overflow is seen; four entries with two-bit pointers cannot prevent
  it (`doc/plan.rst`, Capture and elastic buffer).
- Not started: clock trees, routing, GDS, the full sign-off run, coverage, scan shift
  simulation, capture window and clock reports, IR drop.

## Running

The sign-off command `signoff` (the machine's sign-off tool, version 1.6d) judges the design;
the project also needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3.

    make ci              # the test command (.ci/run): model self-test, four-state check and its
                         # self-test, bench and mutants, flow through placement, floorplan check
                         # and its bad-input test, signoff --early on the placed database
    make place           # synthesis, floorplan and placement in build/flow
    make placed-timing   # setup and hold summary of the placed database
    make bench           # the bench alone under signoff

## Repository

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro models |
| `tb/` | testbench, its runs (`tb/README.rst`) and open items |
| `model/` | Python reference model and the shared-case generator |
| `tests/` | the shared case and the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | flow settings and hooks |
| `scripts/` | own checks and report scripts |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |
