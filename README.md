# geyserite-ubd

The upstream burst demapper (`ubd`) of a 400G point-to-multipoint coherent hub DSP. It takes the
demodulated bits of 16 subcarriers from four source-synchronous lane groups, finds the burst of
every granted leaf, and forwards the payload to the client framer as a 512-bit beat stream with
a 6-bit tag and a lane count. One flat block in ASAP7 at 1.0625 GHz (941 ps), with eight
two-port 128x64 reassembly banks and two 256x32 grant maps.

![placed layout](doc/img/placed.png)

The design is not signed off. It has reached global placement; the figures below come from the
runs named in `runs/runs.csv`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained input | 400 Gb/s | 400 Gb/s | bench `workload`, 97708b7 |
| Slot latency | 20 core cycles | 17.8 cycles (RTL, no crossbar delay) | bench, worst of `latency` and `short_slots`, 97708b7 |
| Cells | about 50,000 (ceiling 100,000) | 161,040 at synthesis | `synth-3`, 687e656 |
| Setup at SS, placed, `func` | -47 ps or better | open | |
| Capture window | 60 ps | not measured yet | |
| `core_clk` insertion, skew | 350 ps, 80 ps | not measured yet (no clock tree) | |
| SLVT share | 28% | not measured yet | |
| Static IR drop | 3% | not measured yet | |

## Closed and open

Closed: the specification and review table, the reference model, the RTL of every unit at
full size, the testbench (twelve runs, all passing), the four-state reset check.

Open: see `signoff/pending` and `tb/pending`, and the weaknesses below.

## Running

The sign-off command `signoff` (the machine's sign-off tool, version 1.6d) judges the design;
the project also needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and Python 3.

    make ci          # the test command: model self-test, four-state check, bench and mutants,
                     # flow through global placement, floorplan check, signoff --early
    make place       # synthesis, floorplan and placement in build/flow
    make signoff     # the full sign-off run

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the macro models |
| `tb/` | testbench and its runs |
| `model/` | Python reference model and the shared-case generator |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | flow settings and hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
