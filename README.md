# geyserite-ubd

The upstream burst demapper (`ubd`) of a 400G point-to-multipoint coherent hub DSP. It takes the
demodulated bits of 16 subcarriers from four source-synchronous lane groups, finds the burst of
every granted leaf, and forwards the payload to the client framer as a 512-bit beat stream with
a 6-bit tag and a lane count. One flat block in ASAP7 at 1.0625 GHz (941 ps), with eight
two-port 128x64 reassembly banks and two 256x32 grant maps.

![routed layout](doc/img/routed.png) ![units](doc/img/units.png)

*Left: the routed block of the RTL of commit 5e9d753 (run `final-10`, flow of commit dd123c9 with the
seven-stage designed clock tree and the repair on the global route's wires; `make routed-image
ROUTED_IMAGE_ODB=build/flow/results/asap7/ubd/base/6_final.odb`): the banks and grant maps stand in the middle column, the lane groups enter on the
west edge and the client stream leaves on the east. Right: the same database with the registers
and named cells coloured by unit (capture, read sides and delineators green, queues and banks
yellow, grant engine, table, maps and registers cyan, lane buffer entries magenta, the rest of the
output red; `make unit-image` on the same database); the gates of the flat synthesis carry no unit name and stay grey.*

The design is not signed off. The current RTL holds every mend of the faults that simulation at
the ports reported, each with its test in the bench, with the limits listed under Open. It last
changed at commit 1f0b072 (a declaration moved at 7f65d2c) with three mends of slots that kept
every rule yet missed the latency limit (`runs/sixteenth_pass.rst`): grants now go in slot order
before the urgent order, so that a younger slot's urgent grant no longer passes an older slot's
complete final beats; a set-aside grant that becomes ready takes its row back at the next beat
boundary of the grant that passed it; and the grant table takes a discarded grant's finish reports
from all its queues at once, while each bank's read port follows the output's order. All twelve
bench runs pass on it (`ci-27`). Its layout was started from a clean build folder with the flow of
commit d342025: synthesis gives 208,851 cells (`synth-33`, about 11,000 more than the RTL of
5e9d753), and placement 79.4% of the frozen core with setup -59.1 ps at SS after its repair (TNS
-4.3 ns, the output's beat registers first; `place-19`, against -83.7 ps on `place-18`). Its tree
stage built the seven-stage tree, reordered all 16 scan chains and read setup -223.2 ps at SS and
hold -41.4 ps at SS and -44.1 ps at FF before its repairs, and -90.0 ps (TNS -19.1 ns) after its
setup repair (`cts-19`; `cts-18`: -84.2 ps after both); its hold repair had not ended when these
figures were recorded, so the current RTL has no routed database and no sign-off
run.

The layout and sign-off of record are still those of the RTL of commit 5e9d753, before these
mends, and the rest of this section is about them. The RTL of 5e9d753 holds the earlier mends: the
six of `runs/ninth_pass.rst`, the later
grant of a leaf that waits (set aside and passed by later single-subcarrier grants), the grant
whose beats wait and then refill at the bank's read pace (three prefetch words and a read ahead),
the review's findings G1 to G3 on those two changes, the head of a queue after a set-aside that
empties its descriptor FIFO, and the urgent order of the output, which sends first the grants
whose rows hold a beat's share of stored words, each with its test in the widths run
(`runs/eleventh_pass.rst`, `runs/twelfth_pass.rst`, `runs/thirteenth_pass.rst`). A leaf has at
most one grant in a slot: the documents make this a traffic rule for the scheduler and say how a
slot that breaks it is carried. Its layout ran the
flow of commit dd123c9 from a clean build folder: synthesis 197,851 cells (`synth-32`), placement
76.0% of the frozen core and -83.7 ps after its repair (`place-18`), the tree stage -84.2 ps
(`cts-18`), and the global route stage -95.6 ps at SS (TNS -17.3 ns) with hold +10.0 ps at FF and
no slew violation on the global route's wires (`grt-20`); there the setup repair stalled at -64.2
ps on its own estimate, and its legalization and the incremental global route of the nets it
changed cost 31 ps. The detailed route left no violation after eight iterations, and the flow's
final report of `final-10` reads setup -114.9 ps at SS (TNS -26.4 ns; the output's beat registers
and row 5's sending flags first, the cut-through cycle) and hold +2.0 ps at FF on the extraction,
against -74.0 ps and +1.8 ps on `final-9`.

`final-10` had one full sign-off run, `full-7` (`make signoff SIGNOFF_BUILD=0` on it, commit
75e1fe4's configuration), which ends SIGNOFF FAIL with 23 checks passing: routing and clocks fail
only on pending rows that nothing failed under any more (no routing violation; port register skew
and clock pin slew pass). Those rows are now removed, so every failure that `full-7` found outside
them (slack, electrical and size) is on the pending list; no sign-off run has read the list since,
so the verdict of record stays SIGNOFF FAIL. Setup misses by 113.5 ps at SS on 484 endpoints and client output
setup by 73.7 ps on 262 of 573 outputs; hold passes in both modes at every corner; 12 pins on one
net are over the slew limit (0.3252 ns); the size check reads 179,980 cells against 150,000; drc,
lvs, ir, power, equivalence, the 24 gate-level runs, crossings and the constraint checks pass. The
own checks beside it (`checks-9`) fail on the core tree's insertion at SS (409.1 ps) and on the
utilization of the final database (78.7%); the tree's skew, the output register clock offset, the
capture windows, SLVT share and scan shift pass, and so do both hand-off view checks (`handoff-9`).
Every miss stands in `signoff/pending`, the own checks' under keys without a colon. An ECO stage
on `final-10` that bypasses the repairs' buffer chains on the failing paths (`eco-6`,
`runs/fourteenth_pass.rst`) takes setup at SS to -93.3 ps in the flow's final report and to -91.0
ps in sign-off's slack group run alone, with hold met and no slew violation; it has had no full
sign-off run.

The figures of the RTL of commit 14227eb, before the set-aside grant and the read pace mend, stand
further below: its block `final-8` had one full sign-off run, `full-6`
(`make signoff SIGNOFF_BUILD=0` on `final-8`, commit b428d9b's configuration), which ends SIGNOFF
OPEN with every failure on the pending list (23 checks pass; size, routing, slack, clocks and
electrical are open). There setup misses by 81.6 ps at SS on 273 endpoints and client output
setup by 84.9 ps on 102 of 573 outputs; hold passes in both modes at every corner; 8 pins are over
the slew limit; the size check fails at 154,500 logic cells against 150,000; port register skew
misses at SS and TT; the routing check finds one spacing violation beside bank 6's SRAM; drc, lvs,
ir, power, equivalence, gate-level runs, crossings and the constraint checks pass. The own checks
fail there on the core tree (465.9 ps and 108.4 ps at SS extracted), the output register clock
offset at SS (90.9 ps) and the placed utilization (70.6%); the capture windows, SLVT share, scan
shift and both hand-off view checks pass. The own checks' misses stand in `signoff/pending` as
well, under keys without a colon (since replaced by those of `full-7`).

## Release

Release 1.0 has not been made. It needs one `make signoff` run from a clean checkout that the
release commit's figures come from, and `make signoff` from a clean checkout takes over six hours
on this machine (Running), so it has not run end to end. The last `make signoff` run is `full-7`
on `final-10` with `SIGNOFF_BUILD=0`: the final database was built by the same flow stages
beforehand (`make -f flow/flow.mk final` from a clean build folder: `synth-32`, `place-18`,
`cts-18`, `grt-20`, `final-10`), so its figures are not those of one run of `make signoff`. The
hand-off views of `final-10` (`handoff-9`) pass the LEF and timing model checks. What stays open is listed under Open and in `signoff/pending`, each with its best figure
and cause.

## Targets

### Current RTL

Figures of the current RTL (commit 7f65d2c). Its layout has not been signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Faults found at the ports | none | the three cases of `runs/sixteenth_pass.rst` mended, each with a map that fails without its mend: final beats of one-word grants beside a younger slot's wider grant 23.76 to 19.26 cycles (spread 20 to 15 cycles), a set-aside grant after a discard of its leaf's earlier grant 32.95 to 12.57 (twenty cycles, over the twelve subcarriers outside the late group), slots behind a sixteen-subcarrier grant discarded at the late group's strobe 23.18 to 9.18; in traffic that breaks the rule of one grant a leaf in a slot, the two slots after a released 128-word share read 58.03 and 29.22 cycles (`make known-misses`, run `leaf_wait`, 3 errors) | `ci-27`, d342025 |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | twelve runs pass (47 s in all under the sign-off command); 99.66% of lines and 99.25% of branches; mutants 28 of 30 and 19 of 20 (survivors 11, 14 and 94) | `ci-27`, d342025 |
| Slot latency | 20 core cycles | 19.32 cycles for sixteen one-word grants over 96 phase steps; 19.26 for sixteen one-word grants beside a younger slot's grant on eight subcarriers over 16 steps; slots of fourteen singles and a grant on one bank's two subcarriers 17.65 cycles (17.62 with a one-word skew between its bursts), twelve singles and a grant on four subcarriers 15.68, eight singles and a grant on eight subcarriers 11.65, as before (the widths run's ninth map); slots after discarded grants 3.63, 9.18 and 12.57 cycles | `ci-27`, d342025 |
| Cells | 150,000 logic cells | 208,851 cells in synthesis (30,035 um2), 11,000 more than the RTL of 5e9d753; not yet read by the size check | `synth-33`, 7f65d2c |
| Utilization | 50% to 70% | 79.4% after placement and its repair (79.3% in the test command's placement without the repair); a listed miss | `place-19`, `ci-27` |
| Setup, `func`, SS, placed estimate | 0 ps | -124.6 ps after the SLVT swap (22.0%), -59.1 ps after the placement repair (TNS -4.3 ns), into the output's beat registers (the cut-through cycle) | `place-19`, d342025 |
| Setup and hold, tree stage | 0 ps | setup -223.2 ps at SS (TNS -52.8 ns) before its repairs and -90.0 ps (TNS -19.1 ns) after its setup repair; hold -41.4 ps at SS and -44.1 ps at FF before its hold repair, which had not ended when recorded | `cts-19`, d342025 |
| Routed block, sign-off | SIGNOFF PASS | not yet built | none yet |

### RTL of 5e9d753, routed

Figures of the RTL of commit 5e9d753 and of its layout
(`synth-32`, `place-18`, `cts-18`, `grt-20`, `final-10`; the flow of commit dd123c9). `full-7` is
the sign-off run of `make signoff SIGNOFF_BUILD=0` on `final-10` (commit 75e1fe4); `checks-9` and
`handoff-9` are the own checks and hand-off views that the same command ran beside it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Faults found at the ports | none | all mended with their tests in the widths run; the slot after a set-aside share of 128 words reads 44.53 cycles, which no order of a row's grants can avoid, in traffic that breaks the rule of one grant a leaf in a slot (`make known-misses`, run `leaf_wait`, 2 errors); review findings G1 to G3, the head after a set-aside that empties the FIFO and the read pace of grants behind older singles' beats mended, each with a phase of the widths run | `function-22` |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | twelve runs pass; 99.7% of lines and 99.4% of branches; mutants 28 of 30 and 17 of 20 | `ci-23`, 7a05bf3 |
| Slot latency | 20 core cycles | 19.32 cycles for sixteen one-word grants over 96 phase steps; slots of fourteen singles and a grant on one bank's two subcarriers 17.65 cycles (17.62 with a one-word skew between its bursts); twelve singles and a grant on four subcarriers 15.68 cycles; eight singles and a grant on eight subcarriers 11.65 cycles; slots after the shared slots of a leaf 4.25 cycles; slots that pass a waiting grant with one prefetch word 4.48 cycles | `function-22` |
| Cells | 150,000 logic cells | 179,980 logic cells in the size check, with buffers and ties aside (fails); 197,851 cells in synthesis (169,403 on 14227eb, which the size check read as 154,500 logic cells) | `synth-32`, 5e9d753; `full-7` |
| Utilization | 50% to 70% | 76.0% after placement and its repair; the test command's check after placement reads a listed miss | `place-18`, 5e9d753 |
| Setup, `func`, SS, placed estimate | 0 ps | -83.7 ps after the placement repair (TNS -13.4 ns), into the output's beat registers (the cut-through cycle) | `place-18`, 5e9d753 |
| Setup, `func`, SS, tree stage | 0 ps | -84.2 ps (TNS -23.2 ns) after its repairs on the placement estimate; hold +7.4 ps at FF | `cts-18`, 5e9d753 |
| Setup, `func`, SS, global route's wires | 0 ps | -95.6 ps (TNS -17.3 ns) after the repair at global route (-64.3 ps after its SLVT swap; the setup repair stalled, and its legalization and incremental route cost 31 ps); hold +10.0 ps at FF; no slew or capacitance violation; no overflow | `grt-20`, 5e9d753 |
| `core_clk` tree, placement estimate | 350 ps and 80 ps | 416.5 ps and 71.6 ps at SS with the 18 SRAM clock pins (insertion fails); output offset 55.9 ps; not read on `cts-18` | `cts-17`, the RTL before 5e9d753 |
| Setup and hold, routed and extracted, flow's final report | 0 ps | setup -114.9 ps at SS (TNS -26.4 ns; `u_output.beat[0][7]`, then the sending flags of row 5, the cut-through cycle); hold +2.0 ps at FF | `final-10`, 5e9d753 |
| Setup and hold after the ECO stage on `final-10` | 0 ps | flow's final report: setup -93.3 ps at SS (TNS -14.9 ns; row 5's sending flags), hold +9.8 ps at FF; sign-off's slack and electrical groups alone: setup -91.0 ps at SS (401 endpoints, 12.79 ns), client output setup -59.8 ps (112 of 573 outputs), hold met in both modes at every corner, no slew violation; detailed route of the changed nets clean; no full sign-off run | `eco-6`, `eco6-partial`, fa6cf23 |
| Detailed route | clean | 0 violations after eight iterations (93,540 after the first) | `final-10` |
| IR drop, flow's analysis at SS | 3% | 6.24 mV on VDD and 5.94 mV on VSS, about 0.9% and 0.8% | `final-10` |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL with 23 checks passing; routing and clocks failed only on pending rows with nothing left under them (removed since; no run has read the list since); slack, electrical and size open on their rows | `full-7`, 75e1fe4 on `final-10` |
| Setup, `func`, SS, sign-off | 0 ps | -113.5 ps (484 of 63,607 endpoints, 20.41 ns in all; `g_group[2].u_read.read_select[3]` to `u_output.beat[0][7]`) | `full-7` |
| Client outputs, setup at SS | 420 ps for the framer | 262 of 573 outputs miss by up to 73.7 ps (`cl_data[22]` from row 13's sending flag) | `full-7` |
| Hold, both modes | 0 ps | met at every corner in `func` and `shift` (worst +2.1 ps) | `full-7` |
| Slew | 0.32 ns | 12 pins over at SS in both modes, all on `net81276` (a BUFx5 into 32 loads; worst 0.3252 ns) | `full-7` |
| `core_clk` insertion and skew, extracted | 350 ps and 80 ps | SS 409.1 ps and 73.7 ps, TT 337.2 ps and 61.5 ps, FF 301.2 ps and 56.3 ps (insertion fails at SS) | `checks-9` |
| Clocks in sign-off (clock pin slew 60 ps at TT, port register skew) | as stated | pass at every corner | `full-7` |
| Output register clock offset | 80 ps | 69.0 ps at SS, 58.7 ps at TT, 54.5 ps at FF | `checks-9` |
| Capture window | 60 ps | 11.2 to 32.5 ps at SS, 7.0 to 16.0 ps at FF, every group | `checks-9` |
| SLVT share | 28% | 25.4% | `checks-9` |
| Utilization, final database | 50% to 70% | 78.7% of the frozen core (fails) | `checks-9` |
| Routing check, DRC deck, LVS | clean | no routing violation; no judged marker in the 94 of 468 windows that the deck ran on; LVS passes (metal traced to pins) | `full-7` |
| IR drop, power, equivalence, RTL, gate-level runs, crossings, structure, grid, placement, parasitics, corners, constraint checks | pass | pass (24 gate-level runs) | `full-7` |
| Scan shift | 16 chains | 16 of 16 chains shift on the routed netlist in 2,848 cycles | `checks-9` |
| Hand-off views | LEF and timing model checks pass | pass at SS and FF in both modes (4,672 and 128 figures within 3 ps) | `handoff-9` |
| `make signoff` run time | 5 hours | 248 minutes to GDS at twelve threads from a clean build folder (`final-10`) and 228 minutes of sign-off with the own checks and views beside it and the ECO stage beside it for part of the time (the two timing audits at SS 86 and 75 minutes, one after the other); over the bound | `final-10`, `full-7` |

### RTL of 14227eb, routed

Figures of the RTL of commit 14227eb, before the set-aside grant and the read pace mend, on its
routed block `final-8`.
`full-6` is the sign-off run of `make signoff SIGNOFF_BUILD=0` on `final-8` (commit b428d9b);
`checks-8` and `handoff-8` are the own checks and hand-off views that the same command ran beside
it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, every failure on the pending list (23 checks pass; size, routing, slack, clocks and electrical are open) | `full-6`, b428d9b on `final-8` |
| Setup, `func`, SS | 0 ps | -81.6 ps in sign-off (273 of 57,058 endpoints, 5.80 ns in all; `g_bank[1].u_bank.u_queue1.row_close_stored` to `u_output.beat[0][4]`); -86.0 ps in the flow's final report | `full-6`; `final-8` |
| Client outputs, setup at SS | 420 ps for the framer | 102 of 573 outputs miss by up to 84.9 ps (`cl_data[510]` from row 4's sending flag) | `full-6` |
| Hold, both modes | 0 ps | met at every corner in `func` and `shift` in sign-off, by 0.07 ps at the worst endpoint; -0.3 ps at FF on one scan input in the flow's final report | `full-6`; `final-8` |
| Slew | 0.32 ns | 8 pins over at SS in both modes, on one net into the clock gates of `u_output.g_row[3].g_entry[11]` (worst 0.338 ns) | `full-6` |
| `core_clk` insertion and skew | 350 ps and 80 ps | SS 465.9 ps and 108.4 ps, TT 382.6 ps and 91.3 ps, FF 339.5 ps and 82.7 ps (insertion fails at SS and TT, skew at every corner) | `checks-8` |
| Clocks in sign-off (clock pin slew 60 ps at TT, port register skew) | as stated | clock pin slew passes at TT; port skew fails at SS (211 of 8,856 port registers more than 47.05 ps from the mean, worst 58.4 ps at u_output.g_row[11].g_entry[9].word[1]) and at TT (7, 48.8 ps) | `full-6` |
| Output register clock offset | 80 ps | 90.9 ps at SS (fails), 76.3 ps at TT, 69.4 ps at FF | `checks-8` |
| Capture window | 60 ps | 6.1 to 9.7 ps at SS, 3.8 to 5.4 ps at FF, every group | `checks-8` |
| SLVT share | 28% | 25.2% | `checks-8` |
| Utilization | 50% to 70% | 70.6% of the 171.34 by 257.04 um core (fails) | `checks-8` |
| Detailed route, routing check | clean | 1 violation after sixteen iterations (M3 spacing to bank 6's SRAM); the routing check finds it (Metal_Spacing on M3, net _027461_), 4 of 5 items pass | `final-8`; `full-6` |
| DRC deck | clean | pass; no marker in the 94 of 468 windows that the deck ran on | `full-6` |
| LVS | clean | pass (metal traced to pins; the kit has no device deck) | `full-6` |
| IR drop | 3% | pass in sign-off; 0.95% on VDD and 1.09% on VSS in the flow's analysis at SS | `full-6`; `final-8` |
| Power, equivalence, RTL, gate-level runs, crossings, structure, grid, placement, parasitics, corners | pass | pass (24 gate-level runs) | `full-6` |
| Scan shift | 16 chains | 16 of 16 chains shift on the routed netlist in 2,623 cycles | `checks-8` |
| Bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | twelve runs pass; coverage and mutant bars pass (two survivors, both listed under Open) | `full-6`; `function-15`, 45b6ebf |
| Faults found at the ports | none | six mended with their tests; one open at that commit (`make known-misses`: 25 errors, next slots up to 190.79 cycles late behind a waiting grant), since mended | `runs/ninth_pass.rst`, `runs/tenth_pass.rst` |
| Slot latency | 20 core cycles | 19.32 cycles at the ports for sixteen one-word grants over 96 phase steps; slots behind a discarded grant 5.87 cycles; slots of grants on two subcarriers 14.68 and 17.68 cycles; one-word slots after sixteen cut grants 18.24 cycles | `function-15` |
| Cells | 150,000 logic cells | 154,500 logic cells; the size check fails (148,434 at d004bf8; the mends of the faults found at the ports add about 6,000) | `synth-29`, 14227eb; `full-6` |
| Hand-off views | LEF and timing model checks pass | pass at SS and FF in both modes (4,672 and 128 figures within 3 ps) | `handoff-8` |
| `make signoff` run time | 5 hours | about 4 hours to GDS at twelve threads (synthesis and `place-15` about 68 minutes, `cts-15` 41, `grt-15` 56, `final-8` 73) and 2 hours 10 minutes of sign-off with the own checks and views beside it; over the bound | `final-8`, `full-6` |

### RTL before the mends

Figures of the RTL before the mends (commit 90047dd) on its best routed block, `final-7`, unless a
row names another run. `full-5` is the sign-off run of `make signoff SIGNOFF_BUILD=0` on `final-7`
(commit 9daef62); `checks-7` and `handoff-7` are the own checks and hand-off views that the same
command ran beside it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: full-5 had judged 25 checks when recorded; slack and electrical fail on their pending rows, drc on its stale pending row (the deck finds nothing), 20 pass; clocks, routing, sdc, constrained, exceptions, goals and record unjudged | `full-5`, 9daef62 on `final-7` |
| Setup, `func`, SS | 0 ps | -111.3 ps in sign-off (479 of 55,388 endpoints, the cut-through cycle into row 4's sending flags); -112.9 ps in the flow's final report | `full-5`; `final-7` |
| Client outputs, setup at SS | 420 ps for the framer | 49 of 573 outputs miss by up to 74.6 ps (`cl_lanes[1]`) | `full-5` |
| Hold, both modes | 0 ps | met at every corner in `func` and `shift` (the shift-mode reset inputs of `full-4` now padded); +2.2 ps at FF in the flow | `full-5`; `final-7` |
| Slew | 0.32 ns | 31 pins over at SS, 32 at FF, all on one net of fanout 47 (worst 0.338 ns at SS) | `full-5` |
| Port buffers | every port | met (five scan ports buffered by the repair at global route) | `full-5` |
| `core_clk` insertion and skew | 350 ps and 80 ps | SS 442.2 ps and 92.4 ps, TT 362.0 ps and 77.3 ps, FF 321.1 ps and 70.3 ps (insertion fails at SS and TT, skew at SS) | `checks-7` |
| Clocks in sign-off (clock pin slew 60 ps at TT, port register skew) | as stated | not judged on final-7 (full-5 unfinished); full-2 on eco-3: 156 clock pins over 60 ps at TT, 2 port registers 0.8 ps past the bound | `full-5` |
| Output register clock offset | 80 ps | 75.4 ps at SS, 62.7 ps at TT, 57.3 ps at FF | `checks-7` |
| Capture window | 60 ps | 8.0 to 12.3 ps at SS, 5.6 to 7.4 ps at FF, every group | `checks-7` |
| SLVT share | 28% | 24.1% | `checks-7` |
| Utilization | 50% to 70% | 68.1% of the 171.34 by 257.04 um core | `checks-7` |
| Detailed route, routing check | clean | 0 violations after eight iterations; routing check not yet judged (full-5 unfinished) | `final-7`; `full-5` |
| DRC deck | clean | no marker in the 94 of 468 windows that the deck ran on (the H-tree now triple width); the check failed only on its stale pending row | `full-5` |
| LVS | clean | pass (metal traced to pins; the kit has no device deck) | `full-5` |
| IR drop | 3% | pass in sign-off (full-5); 1.04% in the flow's analysis at SS | `full-5`; `final-7` |
| Power | recorded | power check passes; 113.9 mW from the cells and the macros' views at TT on the sustained workload, before the 23 mW that the configuration adds for the macros (estimate) | `full-5` |
| Equivalence, RTL, gate-level runs, crossings, structure | pass | pass (24 gate-level runs) | `full-5` |
| Scan shift | 16 chains | 16 of 16 chains shift on the routed netlist in 2,555 cycles | `checks-7` |
| Bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; coverage and mutant bars pass | `full-5` |
| Slot latency | 20 core cycles | 19.32 cycles at the ports for sixteen one-word grants ending together over 96 phase steps (RTL unchanged since) | bench `latency`, `function-s9`, e46fc5d |
| Sustained input | 400 Gb/s | 400 Gb/s | bench `workload`, `full-5` |
| Cells | 150,000 logic cells | 148,434 logic cells; size check passes | `synth-28`, 90047dd; `full-5` |
| Hand-off views | LEF and timing model checks pass | LEF and timing model checks pass at SS and FF in both modes; both fail on bad inputs (make handoff-check-test) | `handoff-7` |
| `make signoff` run time | 5 hours | about 4.4 hours to GDS at twelve threads (place-13, cts-13, grt-14 and final-7 stage times) and over 2 hours 14 minutes (unfinished when recorded) of sign-off with the own checks and views beside it; over the bound | `final-7`, `full-5` |

### Earlier results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained input | 400 Gb/s | 400 Gb/s | bench `workload`, `signoff-1`, e6aaded |
| Slot latency | 20 core cycles (19.51 at the block's ports, less 0.4 cycle of crossbar and 0.09 of output clock offset) | 19.32 cycles at the ports for sixteen one-word grants ending together over 96 phase steps of the forwarded clocks; 18.27 for short-grant slots and 17.96 for long grants over eight steps | bench `latency`, `function-s9`, e46fc5d |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | `function-e`, 50019f4 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `function-e`, 50019f4 |
| Cells | about 153,000 planned, 140,000 of them logic (bar 150,000 logic cells) | 154,139 at synthesis, 140,434 of them logic; size check passes | `synth-19`, e6aaded |
| Cells, current synthesis | as above | 148,434 logic cells (`synth-28`, the one-word fix); 164,107 cells in all for the RTL before that fix (`place-10`); size check passes | `synth-28`, 90047dd; `place-10`, 70ec418 |
| Setup at SS, `func`, placed | -47 ps or better | -45.9 ps after the SLVT swap and the placement repair (208 endpoints on the cut-through cycle); -396.8 ps after detailed placement | `place-8`, flow of 1fcb848 |
| Setup at SS, `func`, placed, new RTL | -47 ps or better | -67.2 ps (TNS -1,364 ps) on the calibrated wire values, which read the routed block about 35 ps closer than the platform's; not met | `place-10`, 70ec418 |
| Setup at SS, `func`, placed, current RTL with the preplacement | -47 ps or better | -51.2 ps (TNS -2,411 ps), the worst core path -46.5 ps; worst client output -17.3 ps (calibrated estimates) | `place-12`, 4400f87 |
| After the clock tree, current RTL | 0 ps | setup -82.3 ps at SS, hold +9.7 ps at FF; capture windows 6.2 to 8.0 ps at SS; `core_clk` 513.9 ps and 107.8 ps at SS (calibrated estimates) | `cts-11`, 4400f87 |
| Routed, extracted, current RTL, before the ECO | 0 ps | setup -238.1 ps at SS (row 11 of the output; routed leaf clock nets and long data wires), hold -93.9 ps at FF (bank write data); no overflow; 16 detailed route violations | `final-4`, 4400f87 |
| Sign-off on the routed current RTL, before the ECO | SIGNOFF PASS | stopped after 22 checks: setup -235.3 ps at SS (1,218 endpoints), output setup -89.8 ps, hold -93.3 ps at FF, 391 slew pins at SS; equiv, rtl, crossings and gatesim fail and power and ir error on the scan reorder fault (fixed since); lvs clean; drc passes | `full-3`, 396d644 on `final-4` |
| ECO on `final-4` | 0 ps | failed: setup -1489.0 ps and hold -401.1 ps at FF (detours of over 500 ps on single nets); routing the whole block again did not help (-1450.2 ps, -340.0 ps, `eco-5`, bbeba18 work tree); cause not found | `eco-4`, 7dacb24 |
| After the clock tree, designed tree | 350 ps, 80 ps | `core_clk` 433.2 ps and 72.4 ps at SS, 327.2 ps and 62.2 ps at FF on the estimate; setup -85.8 ps at SS, hold +9.9 ps at FF; 1,635 scan and 134 macro delay cells | `cts-12`, 396d644 (work tree) |
| Routed, extracted, designed tree, before the ECO (void: clock nets named as their drivers, parasitics partly unread) | 0 ps; 350 ps, 80 ps | setup -296.2 ps at SS (undersized drivers on long nets in the output's row beat logic), hold +18.2 ps at SS and +1.8 ps at FF; `core_clk` 242.6 ps and 54.0 ps at SS, 182.0 and 40.7 ps at TT, 150.4 and 34.2 ps at FF (pass); capture windows 7.8 to 10.3 ps at SS, 5.0 to 6.0 ps at FF (pass); no overflow, 0 detailed route violations | `final-5` and `checks-5`, 233c7c3 (work tree) |
| Global route with the repair on its wires, designed tree | 0 ps | setup -222.5 ps at SS before the repair and -96.6 ps after it (design repair 287 buffers, SLVT swap to 22.5%, setup repair 161 buffers and 415 resizes), hold +10.0 ps at FF, 0 slew violations, no overflow (global route estimate) | `grt-13`, a4efc66 (work tree) |
| Routed, extracted, designed tree with the repair at global route | 0 ps | setup -103.3 ps at SS (TNS -28,597 ps; the cut-through cycle into row 0's sending flags), hold +22.7 ps at SS and +1.4 ps at FF; 0 detailed route violations after eight iterations; IR drop 1.03% on VDD and VSS | `final-6` with `do-net-names`, 11f370d |
| Own checks on the routed designed tree | 350 ps, 80 ps; 60 ps; 28%; 50% to 70%; 16 chains | `core_clk` 441.7 ps and 86.0 ps at SS, 361.9 ps and 72.6 ps at TT (insertion and skew fail at SS, insertion at TT), 321.6 ps and 66.9 ps at FF (pass); output offset 73.0 ps at SS (pass); capture windows 7.8 to 11.7 ps at SS and 4.9 to 7.1 ps at FF (pass); SLVT 22.4%; utilization 67.9%; scan shift 16 of 16 chains | `checks-6`, 65199b1 on `final-6` |
| Sign-off on the routed current RTL, designed tree | SIGNOFF PASS | stopped unfinished after 23 checks: equiv, crossings, rtl, gatesim (24 runs), structure, placement, power, grid, ir, macros, parasitics, corners, size, bench, coverage and mutants pass; lvs finds no short; setup -101.8 ps at SS (491 endpoints), output setup -70.2 ps (32 of 573), hold only in `shift` (-21.7 ps at FF, `rst_lg1_n`); 75 slew pins at SS and 2 unbuffered scan ports; drc: 4 markers of M6.W.3 on the H-tree's double-width wires; clocks, routing, sdc, constrained, exceptions and goals not judged | `full-4`, 65199b1 on `final-6` |
| SLVT share, placed | 28% | 15.9% after the swap (26,167 of 164,947 cells) | `place-8`, 1fcb848 |
| Setup and hold at SS after the clock tree | 0 ps | setup -60.0 ps, hold +8.9 ps at FF (placement parasitics) | `cts-7`, eda280c |
| Setup and hold after the clock tree, new RTL | 0 ps | setup -94.5 ps at SS, hold +9.5 ps at FF (calibrated estimates); 2,075 delay cells on scan inputs after the reorder, against 13,698 in `cts-8` | `cts-9`, 70ec418 |
| Setup and hold, routed, extracted | 0 ps | flow: setup -142.0 ps at SS (cut-through cycle); hold +21.6 ps at SS, +7.7 ps at FF (before the ECO: -149.2 ps, -0.5 ps, -24.7 ps) | `eco-3` on `final-3`, ba3f1c4 |
| `core_clk` insertion, skew | 350 ps, 80 ps | SS 522.1 ps, 94.7 ps; FF 336.4 ps, 80.8 ps; TT 400.7 ps, 85.1 ps | `eco-3`, ba3f1c4 |
| `core_clk` insertion, skew, new RTL | 350 ps, 80 ps | after the tree stage on the calibrated estimate: SS 534.6 ps, 108.9 ps; FF 358.5 ps, 83.9 ps; TT 419.6 ps, 91.9 ps (stock tree); the designed tree's probe read 427.6 ps and 67.9 ps at SS before repair | `cts-9`, 70ec418; probe `designed4`, 2713260 |
| Capture window | 60 ps | SS: fclk0 47.9 ps, fclk1 73.8 ps, fclk2 41.3 ps, fclk3 41.5 ps; FF: 24.4, 39.5, 22.3, 24.0 ps | `eco-3`, ba3f1c4 |
| SLVT share | 28% | 19.6% of the cells | `eco-3`, ba3f1c4 |
| Utilization | 50% to 70% placed | 68.0% of a 171.34 x 257.04 um core, keep-out and pin sides clean | `eco-3`, ba3f1c4 |
| Global route overflow | 0 | 0, 1,772,889 um of wire | `grt-4`, a7fad4f |
| Detailed route | clean | 43 violations after five passes (`drt-4`); 4 (3 spacing, 1 short) after the ECO's reroute | `eco-3`, ba3f1c4 |
| IR drop | 3% | 0.95% worst on VDD at SS in the flow's analysis (5.97 mV) | `final-3`, a7fad4f |
| Scan shift | 16 chains | 16 of 16 chains shift on the routed netlist after the ECO | `eco-3`, ba3f1c4 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 23 checks pass (the function group, size, structure, equiv, gatesim, rtl, crossings, grid, drc, power, ir, placement, macros, parasitics, corners, sdc, constrained, exceptions and goals among them); every failure is on the pending list: slack (setup -142.0 ps and output setup -149.2 ps at SS, a reg_req hold miss up to -24.4 ps), clocks (156 clock pins over 60 ps at TT, 2 port registers 0.8 ps over the port skew bound at SS), electrical (282 slew pins at SS), lvs (1 short) and routing (4 violations); antenna is not applicable (no antenna rules in the kit) | `full-2`, f1eaeff on `eco-3` |

## RTL changes after the freeze

The RTL was frozen at commit 739320b, and the outline with it (`doc/plan.rst`, Floorplan). A later
change needs a reason from a report, a review finding or a failing test, recorded in `runs/`.
Eighteen were made, and the block must still fit the frozen outline:

| Change | Reason | Record |
|---|---|---|
| Queues register their due words and closing writes a cycle ahead; the output registers both outcomes of the arbitration | routed setup -142.0 ps at SS on the cut-through cycle (`full-2`) | `runs/arbitration_timing.rst` |
| A single-subcarrier grant's header pass reaches the grant table directly, sixteen in a cycle | the latency run's short-grant slots at 22.27 cycles (review C3) | `runs/latency_sweep.rst` |
| A single-subcarrier grant is eligible from its queue's descriptor and its row starts without an idle cycle | a 96-step phase sweep at 20.32 cycles (review D4) | `runs/latency_sweep.rst` |
| `gc_sync` takes effect three cycles after its port register | a `gc_sync` just after a strobe aligned every group one slot early | `runs/ninth_pass.rst` |
| The searches for lost and discarded grants leave out those in their pipeline | sixteen abort beats took 61 cycles, the next slot 41.3 | `runs/ninth_pass.rst` |
| The delineator takes the copy that ends earliest, and compares every shift for a sync word equal to its 16-bit rotation | such sync words lost every burst | `runs/ninth_pass.rst` |
| The read side reports an overflow toggle change only outside its own reset | a lane group reset counted as an overflow | `runs/ninth_pass.rst` |
| A queue drops a discarded grant's stored words at once | the next slot 29 to 47 cycles late | `runs/ninth_pass.rst` |
| Four lane buses a row, and the bank's read port serves the wider grant first | grants on even numbers of subcarriers at 21.77 cycles | `runs/ninth_pass.rst` |
| A single-subcarrier grant that waits for an earlier grant of its leaf is set aside, and later single-subcarrier grants pass it | the next slots' grants 130 to 191 cycles late or lost behind a waiting share | `runs/tenth_pass.rst`, `runs/eleventh_pass.rst` |
| Three prefetch words a queue, and a read ahead for a row that waits for its lanes | a grant on one bank's two subcarriers sent one beat where it received two: 33.6 cycles, and a grant of 1,152 words lost | `runs/eleventh_pass.rst` |
| A set-aside grant without bank entries is released at the current bank head, and a head that writes no lane word reads nothing while it holds one prefetch word | review findings G2 (a false full bank half and lost words) and G3 (a waiting head never set aside, its partner's drain halved) | `runs/twelfth_pass.rst` |
| The queue's late terms into its drop, eligibility and bank-empty flags choose last (proved equal) | placed setup -164.5 ps at SS on the queues (`place-16`) | `runs/eleventh_pass.rst`, `runs/twelfth_pass.rst` |
| A queue's head is present in the next cycle when its next descriptor count is not zero, counting a set-aside and a release into an empty FIFO | after a set-aside that emptied the FIFO, the next grant's first word went to a stale lane and its words one lane off | `runs/thirteenth_pass.rst` |
| Grants with a row that holds its share of a beat stored behind it send first (urgent), each class in age order | grants on 4 or 8 subcarriers and on both subcarriers of a bank fell behind older singles' beats: 23.68, 21.65 and 85.94 cycles | `runs/thirteenth_pass.rst` |
| A leaf has at most one grant in a slot, a traffic rule for the scheduler; the documents say how a slot that breaks it is carried | two grants of a leaf in a slot cannot meet the latency limit (R18), and behind a later grant on several subcarriers the next slots' grants were lost or the walk stopped | `runs/thirteenth_pass.rst` |
| Grants go in slot order before the urgent order (the grant table keeps each grant's slot modulo 4) | a younger slot's urgent grant passed the complete final beats of sixteen one-word grants: 23.76 cycles, final beats over 20 cycles | `runs/sixteenth_pass.rst` |
| A set-aside grant that becomes ready takes its row back at the next beat boundary of the single grant that passed it, which goes on from its saved position when it returns | a set-aside grant waited for the grant that passed it to retire after its leaf's earlier grant was discarded: 32.00 cycles | `runs/sixteenth_pass.rst` |
| The grant table takes a grant's finish reports from all its queues at once, and a bank's read port follows the output's order | the slot behind a sixteen-subcarrier grant discarded at the late group's strobe: 23.18 cycles | `runs/sixteenth_pass.rst` |

## Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes and the review table
  with R1 to R18, C1 to C4 and D1 to D9 (`doc/design_review.rst`).
- Reference model in Python with its self-test, and the shared case that the bench checks
  against it.
- RTL of every unit at full size; `SYNC_OFFSETS` set to 16 after the first synthesis
  (`runs/first_synthesis.rst`).
- Testbench: twelve runs, all passing on the current RTL under `signoff run signoff/ubd.toml --only
  lock,design,bench,mutants,coverage`, which also passes its coverage and mutant bars; CI runs
  the coverage. The errors run's last cycles discard a grant in the second place of a full
  descriptor FIFO with two descriptors behind it, which a queue whose second-place stored-word
  count takes the third place's while the FIFO stands fails with 69 errors (a scratch copy; the
  runs before that phase passed with it). The latency run sweeps the phase of the forwarded clocks against `core_clk`
  (eight steps for every slot, 96 steps of 9.8 ps for sixteen one-word grants ending together),
  and the directed cases of the review's D findings ride on four runs (`tb/README.rst`).
- The review of the set-aside grant and the three-word prefetch (G1 to G3 in the review table):
  all three fixed, each with a phase of the widths run that fails without its mend (633 errors,
  18 errors with 8 grants lost, and 2 errors at 196.47 and 91.10 cycles; `runs/eleventh_pass.rst`,
  `runs/twelfth_pass.rst`).
- The head of a queue after a set-aside that empties its descriptor FIFO, and the read pace of a
  grant whose rows refill behind its own beat while older singles' beats complete together
  (grants on four and eight subcarriers, and on both subcarriers of a bank): mended, each with a
  map of the widths run that fails without its mend (922 errors; 23.68, 21.65 and 85.94 cycles;
  `runs/thirteenth_pass.rst`), and the beat spacing of a grant on one bank's two subcarriers
  checked, which catches the read port's tie-break stuck in any bank.
- The three cases of slots that kept every rule yet missed the latency limit
  (`runs/sixteenth_pass.rst`): final beats of one-word grants passed by a younger slot's urgent
  grant, a set-aside grant held by the grant that passed it after a discard, and the slot behind a
  discarded grant that a late group's strobe decides. Each is mended, with a map of the latency,
  errors or ordering run that fails without its mend, and the two mutant survivors of the new
  logic have tests that the sign-off command's mutation check sees fail (`ci-27`).
- Four-state reset check in Icarus (`make xcheck`), seen to fail on a copy whose client valid
  loses its reset.
- Outline: frozen at a die of 173.502 by 259.200 um (44,971 um2, inside the locked 44,972 um2)
  and a core of 171.342 by 257.04 um; the floorplan hook takes these figures, and the floorplan
  check fails any other outline (seen to fail on a die 0.54 um wider).
- Scan: 16 chains stitched by location, each within one clock, and ordered again by leaf
  driver once the tree is built (`flow/scan_reorder.tcl`; on `cts-8`'s tree the scan inputs
  under the hold margin fell from 13,728 to 2,398); the scan shift simulation
  through all 16 chains passes on the placed and on the routed netlist (`make scan-shift`) and
  is seen to fail on a copy with two chains broken (`make scan-shift-test`).
- Constraints for `func` and `shift`, and the flow through placement with its own floorplan,
  macro placement, pin placement, power grid, scan swap and chain stitching; `signoff run
  --early` passes on the placed database. The floorplan check is seen to fail on a bank turned
  the wrong way and a cell in the keep-out, and passes on the final database.
- Routed GDS of the full block from `make signoff`'s stages three times (`final-1`, `final-2`,
  `final-3`), with no global route overflow, and the ECO stage on the routed database to its own
  GDS (`eco-3`).
- Hold on the routed and extracted block after the ECO: +21.6 ps at SS and +7.7 ps at FF in the
  flow's timing (`eco-3`); sign-off agrees on every register-to-register path, and fails one
  input, `reg_req` (Open).
- SLVT share: 19.6% of the cells on the final database of `eco-3`, limit 28%.
- Utilization and keep-outs on the final database: 68.0%, floorplan check clean (`eco-3`).
- The `rtl` check passes on the final netlist of `final-2`: its flops pair with the RTL
  registers since the synthesis change of commit 968e60f (`signoff-3`).
- IR drop in the flow's analysis: 0.95% on VDD at SS (`final-3`).
- Placed setup timing: -45.9 ps at SS in `func` on `place-8`, inside the target of -47 ps, with
  scan flops, clock gates, 5% derates and the clock uncertainty in (`runs/vt_swap.rst`).
- Port budgets in the flow: the ECO stage sets them again from the routed tree's mean clock
  arrival, and reads the `reg_req` hold miss as sign-off does (-19.2 ps at FF on `eco-3`,
  `ports-1`); the ECO stage with this change has not yet run end to end.
- Capture windows of every lane group on the routed RTL of that time: 7.8 to 11.7 ps at SS and 4.9
  to 7.1 ps at FF (`checks-6` on `final-6`), within 60 ps; the output clock offset passes at every
  corner (73.0 ps at SS, limit 80).
- Scan shift through all 16 chains on the routed netlist of `final-6` (`checks-6`).
- Repair ahead of the detailed route on the global route's wires (`flow/grt_repair.tcl`): it took
  the designed tree's block from -296.2 ps (`final-5`, void figure) and -222.5 ps on the global
  route's estimate to -103.3 ps extracted (`final-6`), with no slew violation on its estimate and
  no detailed route violation.
- Detailed routing without violations on `final-5` (seven iterations of the sixteen allowed),
  `final-6` and `final-7` (eight each); LVS passes on `final-6` and `final-7`.
- Hand-off views: `make handoff` builds the GDS, LEF, netlists, SPEF, SDC, timing models,
  capture window and scan chain description from the final database; its LEF and timing model
  checks pass on `eco-3` and on `final-6` (`handoff-6b`) and are seen to fail on bad inputs
  (`make handoff-check-test`). The timing model check's failure at `scan_in[8]` on `handoff-6`
  came from the read sides' synchronizer bound, which also caught chain 8's scan input at its
  first flop (a synchronizer first stage); the bound now comes from the lane group clocks alone.
- Hold in both modes at every corner in sign-off (`full-5`): the shift mode's hold on the reset
  inputs into the core-side synchronizers is now timed and padded in the repair at global route.
- Port buffers: the repair at global route buffers every scan port that meets a flop (`full-5`).
- DRC: the H-tree's non-default rule takes triple width (the kit bars even multiples of the
  minimum width on M6, M6.W.3), and the deck finds nothing on `final-7` (`full-5`).
- The flow's SDC after the scan swap keeps the synchronizer bound on its flops (commit f3b1f90);
  up to `final-1` the swap had left a bare `set_max_delay 941` on every path of the flow's own
  timing (sign-off reads the source SDC and was not affected).
- The RTL of 14227eb routed and judged by one complete sign-off run (`full-6` on `final-8`): SIGNOFF OPEN
  with 23 checks passing and every failure on the pending list; hold met in both modes at every
  corner, clock pin slew met at TT, LVS, drc, IR drop, power, equivalence, the 24 gate-level runs,
  crossings and the constraint checks pass; the hand-off views of `final-8` pass both view checks
  (`handoff-8`), and the scan shift passes on its routed netlist (`checks-8`).
- The current RTL routed and judged by one complete sign-off run (`full-7` on `final-10`): 23
  checks pass, among them hold in both modes at every corner, clocks (port register skew and clock
  pin slew at every corner), the routing check with no violation, drc, LVS, IR drop, power,
  equivalence, the 24 gate-level runs, crossings and the constraint checks; the own checks pass
  the core tree's skew (73.7 ps at SS), the output register clock offset (69.0 ps at SS), the
  capture windows, the SLVT share (25.4%) and the scan shift, and both hand-off view checks pass
  (`checks-9`, `handoff-9`).

## Open

- A slot that gives a leaf several grants breaks the traffic rule of one grant a leaf in a slot
  (R18), and the block carries it in order without the latency limit for it and for the slots
  after it on the later grant's subcarriers (the interface document, Slots and the grant cycle).
  A later single-subcarrier grant is set aside and passed, and once the earlier grants have ended
  it takes its row back at the next beat boundary of the grant that passed it and holds the row
  for up to half its words in cycles (58.03 and 29.22 cycles for the two slots after a 128-word
  share in the widths run; strict in `make known-misses`, run `leaf_wait`, 3 errors). A
  later grant on several subcarriers, a second waiting head and a grant on several subcarriers
  behind a set-aside grant keep their place, so the following slots' grants there wait or are
  lost, and the walk, which hands out grant numbers in walk order, can wait for the number of
  such a grant while most are free and leave later slots ungranted; no run of the bench drives
  that wait. The patch in `runs/patches/set_aside_grant.patch` (against 4af9490) is the
  set-aside grant's first change and is now in the design.
- The urgent order lets a younger grant of the same slot pass an older grant's complete beats and
  the abort beat while one of its rows holds a beat's share of stored words; grants of an older
  slot now go first. No bound on that delay within a slot has been derived. The slot number is
  kept modulo 4, so grants four slots apart share a place in the order; no run holds grants that
  far apart at one time.
- The errors run's ninth map shows the set-aside grant's return only while a discarded grant's
  retirement comes no earlier than one cycle before the passing grant's push: with the single
  grants of its slot B placed otherwise, a scratch copy of the bench showed the fault in 0 to 14
  of 16 cycles (`runs/sixteenth_pass.rst`). A head exchanged with its burst open meets no bound
  write in any run while it waits aside.
- Mutant survivors in the queue logic (`ci-27`): the `~dropped` term of the read ahead (94),
  which only a dropped head with three prefetch words would show; the release in place of a
  finished dropped head relies on that term. The release of a set-aside grant without its
  empty-FIFO term, and the two survivors that the new logic brought in `ci-25` (the abort beat's
  age order in row 4 and the open-burst mark of subcarrier 0's queue), are caught since
  (`runs/sixteenth_pass.rst`); the open-burst mark is reached in the twelve queues outside group 1
  only. The two survivors
  that the restructure and the mends brought (the bank-empty prediction of a released share, and
  the stored count of the fourth descriptor entry) are caught by two phases of the errors run; the
  first kill rests on the cycle timing of a shared read port, in the first of its four cycles. The release's case of a dropped head of another leaf that waits for
  the set-aside grant through another row rests on reasoning, not on a run.
- A probe with the bench's random numbers reseeded (a scratch copy) found the `errors` run
  failing at some seeds (12, 14, 16, 17), on the current RTL as with the mend above: one grant
  of leaf 13 on subcarrier 13 gets no header and the next one's beats are matched to it. The
  cause is the bench, not the block: a grant meant to overrun its slot can get a negative burst
  offset, and the bench writes no bits before the slot's strobe, so the burst's first sync copy is
  cut off, which breaks the interface's Burst format (two whole sync copies); the block's sync
  error for that input is allowed. The stimulus is not yet fixed; with seed 1, as the runs use,
  the offset lands where the second copy is found.
- Size: the size check reads 179,980 logic cells on the RTL of 5e9d753 (`full-7`; 197,851 cells
  in synthesis, `synth-32`), over the locked bar of 150,000; the current RTL has 208,851 cells in
  synthesis (`synth-33`), about 11,000 more for the slot order's look-up of each row's slot, the
  saved writer position, gap and third prefetch word of the set-aside return and the finish
  reports taken together, and has not been read by the size check; the RTL of 14227eb gave 154,500
  (148,434 before the mends; `signoff/pending`). The set-aside grant takes each queue from 3,833 to about 4,680 cells, the
  read pace mend to about 5,020 with both, and the restructure and the G3 mend to about 5,390
  (synthesis of the queue alone). Nothing is cut to meet
  the bar, and no synthesis setting recovers the cells (`runs/eleventh_pass.rst`).
- Utilization: 76.0% of the frozen core after placement and its repair on the current RTL
  (`place-18`), and 78.7% on the final database of `final-10` (`checks-9`), over the 70% bound of
  the floorplan check. The test
  command's check after placement reports it as a miss listed in `signoff/pending`; the check on a
  final database fails on it. At this density the global route leaves no overflow once M6 keeps
  its full capacity over the macro column (`grt-20`, M3 the fullest at 69.7%).
- Setup of the current RTL: -83.7 ps after the placement repair on `place-18` (TNS -13.4 ns), -84.2
  ps after the tree stage (`cts-18`) and -95.6 ps (TNS -17.3 ns) after the repair at global route
  (`grt-20`), at the cut-through cycle into the output's beat registers; the flow's final report
  of `final-10` reads -114.9 ps (TNS -26.4 ns) on the extraction, led by `u_output.beat[0][7]` and
  row 5's sending flags, and sign-off -113.5 ps (484 endpoints, 20.41 ns in all) with client output
  setup -73.7 ps on 262 of 573 outputs (`full-7`). At global route the SLVT swap reached -64.3 ps, the setup repair then
  stalled at its own -64.2 ps, and the legalization and incremental global route of the 171
  buffers and 379 resized cells that it left cost 31 ps, which was not analysed (on the RTL before
  this pass, `grt-19`, the same stage ended at -42.1 ps). The restructure of the queue's late
  terms (proved equal by Yosys's equivalence check, written at 2e5c03f as
  `runs/patches/queue_timing.patch`) is in the design, and the queues' closing flags no longer
  lead (-164.5 ps on `place-16` without it). The reorder of the scan chains at the tree stage
  costs about 80 ps before that stage's repair (`cts-17`: -145.5 to -223.7 ps), which was not
  analysed further.
- Weaknesses of the mends, from reasoning and probes: the third cycle of `gc_sync`'s delay
  covers a synchronizer that resolves late, which simulation cannot show; the overflow mend
  relies on the least reset pulse of eight `fclk` periods (with two or three, a reset still
  counts); the read port's order can hold a younger grant's queue off while an older or urgent
  grant of the other subcarrier drains (at most its 64 pairs, no run showed a loss), and it
  follows the output's order of the previous cycle; an abort beat that loses to an
  older beat is offered again three cycles later, so a younger beat can leave ahead of it (the
  search was by grant number before as well); the mend of the discarded grants' silent
  retirement shows only in a probe, not at the ports; drops with three or more descriptors queued
  and words stored ran twice in the bench. The full descriptor FIFO case now runs in 6-word
  slots, below the least slot length, so that it does not rest on the open fault above.
- Setup on the routed RTL of 14227eb: -81.6 ps at SS in sign-off on `final-8` (273 endpoints,
  5.80 ns in all; `full-6`), -86.0 ps in the flow. The worst paths run from the queues' closing
  flags and the read sides into the output's beat registers of row 0 and the rows' sending flags,
  the cut-through cycle. The repair at global route stopped at its 300 iterations at -75.8 ps.
  Client output setup misses by up to 84.9 ps at SS on 102 of 573 outputs, from the rows' sending
  flags to `cl_data`. Not yet tried: placement that keeps the queues' closing-write logic and the
  beat arbiter together (the plan's means), the fanout bound in the placement repair, useful
  skew (an ECO on the routed database has since run on `final-10`, `eco-6`). Hold passes in sign-off by 0.07 ps at the worst
  endpoint (`full-6`'s hold slack figure), so any ECO must keep it.
- Designed core tree, routed and read in full (seven stages, `final-10`, `checks-9`): insertion
  409.1 ps at SS against 350 ps (337.2 ps at TT and 301.2 ps at FF pass); skew 73.7, 61.5 and
  56.3 ps and the output register clock offset 69.0 ps at SS pass. The eight-stage form read
  465.9 ps and 108.4 ps at SS on `final-8`. Its trunk and upper H-tree nets lie over 90% on M4 and
  M5 in the global route, so their wide rule does not act; a global route range of M6 and M7 for
  clock nets overflowed, and M5 to M7 is untried on it.
- Slew: 12 pins over 0.32 ns at SS in both modes on `final-10` (`full-7`), all on `net81276`, a
  BUFx5 into 32 loads (worst 0.3252 ns); the flow's final report reads 17 (up to 0.3284 ns). The
  global route's estimate reads such nets under the limit with its 20% margin.
- The drc check runs the kit's deck on a sample of the die's windows (94 of 468 in `full-5`),
  so a clean result covers that sample; `--seed` draws others.
- The ECO stage on the routed database (`make -f flow/flow.mk do-eco`, in its form of commit
  fa6cf23, where it ran on `final-10` of the RTL of 5e9d753; outside the test command, left out of
  `make signoff` by default, and not used for the layout of the current RTL) changes few nets:
  the SLVT swap, a bypass of the repairs' buffer chains on the failing paths, and slew repair by
  upsizing the violating nets' drivers (`runs/fourteenth_pass.rst`). Its run on `final-10`
  (`eco-6`) took setup at SS from -114.9 ps to -93.3 ps (TNS -26.4 to -14.9 ns) and hold at FF from
  +2.0 to +9.8 ps in the flow's final report, with its 2,732 rerouted nets clean; sign-off's slack
  and electrical groups alone (`eco6-partial`) read setup -91.0 ps at SS on 401 endpoints, client
  output setup -59.8 ps on 112 outputs, hold met and no slew violation. It has had no full
  sign-off run, so `final-10` stays the layout of record, and `make signoff` judges the flow's
  routed database unless `SIGNOFF_VARIANT=eco`. Its earlier form, with the resizer's design repair, routed its changed
  nets with detours of several hundred micrometres on `final-4` (`eco-4`: -1489.0 ps; `eco-5`, the
  whole block routed again: -1450.2 ps), and that cause was not found. Without an ECO, hold at FF
  is met by 2.0 ps in the flow's final report of `final-10` and by 2.1 ps in sign-off, where the
  global route's estimate read 10.0 ps.
- Reset paths: the flow's own bound on the reset inputs into the lane group synchronizers (the
  shift mode's setup, with 50 ps kept for the extraction) reads -10.2 ps on `final-8` (-20.3 ps on
  `final-7`), since the hold repair's delay cells for the core-side synchronizers sit on nets that
  feed both; sign-off's shift mode passes these paths in `full-6`.
- Frozen RTL, routed (`eco-3`, `full-2`): setup -142.0 ps at SS; core tree 522.1 ps and 94.7 ps at
  SS; `fclk1`'s capture window 73.8 ps at SS.
- Detailed routing leaves 4 violations after the ECO's reroute (3 spacing, 1 short); LVS reads
  the short (VDD to net54277) in `full-2`.
- The ECO's detailed route met DRT-1231 on a pin it had not rerouted; the stage now removes such
  nets' wires and tries again, which the second attempt needed once.
- Sign-off on `eco-3` (`full-2`, 134 minutes at twelve cores, every check and both modes,
  `signoff/pending`): setup -142.0 ps at SS over 842 endpoints and output setup -149.2 ps to
  `cl_data`; hold fails only from `reg_req` into `u_regs.request` (-4.2 ps at SS to -24.4 ps at
  FF), an input that the flow's hold repair met on its own estimate of the port; 282 pins over
  the slew limit at SS (worst 0.493 ns); 156 clock pins over 60 ps of slew at TT (worst
  139.8 ps) and 2 port registers 0.8 ps past the port skew bound at SS; 1 short and 4 rule
  violations from the router. The shift-mode reset miss and the unbuffered scan ports of
  `full-1` are gone.
- The flow's own timing lists the scan enable into the synchronizers' first stages (-101.0 ps)
  and into the `fclk3` capture entries: the flow leaves the scan enable free, and both sign-off
  modes hold it constant, so these paths are not timed at sign-off.
- Mutant survivors of the whole design (`function-15`, still in `ci-27`): an inverted stage of the overflow
  synchronizer, which cancels after the first cycle of power-up, and `test_mode` ignored in a
  reset synchronizer, which a run with `test_mode` high would show at about twice the simulation
  time. Four later survivors (the bank read port's priority, a drop on grant table entry 17, a
  full descriptor FIFO popped on subcarrier 13, and consecutive allocations that reach an entry
  in use) got tests. The test for entry 17 depends on the grant count ahead of it, and drops on a
  full FIFO reach 8 of the 64 entries.
- The twelve bench runs take 47 s together under the sign-off command (`ci-27`: widths 18.8 s,
  errors 5.4 s, sync 4.4 s, reset_core 4.1 s, latency 3.9 s), over the 40 s that it asks of them
  (80 s in `ci-23` on a machine about twice as slow); it passes the bench and notes that this slows
  the gate-level and mutant runs. The maps added here cost about 2 s of it.
- Latency margin: sixteen one-word grants ending together read 19.32 cycles at the ports over
  the bench's sweep, and a word read in the cycle after its header can reach 19.49 by reasoning,
  0.02 cycle inside the limit. The one-word fix (review D4) is a change beyond the plan that has
  had no independent review, and review D7 (a third event into a delineator's two-entry event
  queue) has no run yet.
- The hand-off timing models take the flat block's clock-to-output arrivals after
  write_timing_model, so their check is independent only at the inputs; the views of `final-7`
  come from a database that is not signed off.
- Latency holds only for traffic that keeps the grant-cycle rules, including the rules that the
  last payload words of consecutive slots arrive at least 24 words apart (R17) and that a leaf
  has one grant in a slot (R18).
- The elastic buffer can reorder up to three words when `core_clk` stops for two to four
  `fclk` cycles before its overflow is seen; four entries with two-bit pointers cannot prevent
  it (`doc/plan.rst`, Capture and elastic buffer).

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
    make cts route final # clock trees with hold repair, global route with the repair on its
                         # wires (flow/grt_repair.tcl), detailed route, fill, final database
                         # and GDS
    make -f flow/flow.mk do-eco
                         # ECO stage on the routed database (SLVT swap, buffer-chain bypass,
                         # hold and slew repair) into the flow variant eco; make signoff runs
                         # it and judges its result only with SIGNOFF_VARIANT=eco
    make clock-tree-report capture-window vt-share final-floorplan-check
                         # own checks on the final database
    make signoff         # from a clean build folder: everything to GDS at twelve flow threads
                         # with the placement repair inside the placement stage, then
                         # signoff run -D variant=base --record (SIGNOFF_VARIANT) with the own
                         # checks and the
                         # hand-off views of the same database beside it (logs in
                         # build/signoff-checks.log and build/signoff-handoff.log);
                         # SIGNOFF_BUILD=0 signs off the final database as it stands
    make handoff         # hand-off views of the ECO stage's result into build/handoff, with
                         # the LEF and timing model checks (HANDOFF_VARIANT=base names the
                         # final database of the flow without the ECO)
    make handoff-check-test
                         # both view checks on bad inputs, which must fail
    make bench           # the bench alone under signoff
    make coverage        # line and branch coverage under signoff
    make known-misses    # the leaf-wait traffic held strictly to the limit (run leaf_wait),
                         # which fails on the one slot behind a released 128-word share;
                         # not part of make ci

The test command (`.ci/run`, `make ci`) passed on a clean clone of commit d342025, whose design,
bench, constraints and flow are those of the current commit (later commits change documents,
records and the reasons of the pending rows), with an empty HOME in 81.7 minutes beside the layout
flow at twelve threads (run `ci-27`, `runs/sixteenth_pass.rst`); its placement reads 79.3% and
reports it as the miss listed in `signoff/pending`. On 7a05bf3 it had taken 145.5 minutes alone on
a machine about three times slower (`ci-23`).

`final-10` took 248 minutes at twelve threads from a clean build folder (synthesis 6, placement
about 45, the tree stage about 50, the global route stage about 73, the detailed route 64 at 32.2 GB,
the final report and GDS about 15). `make signoff SIGNOFF_BUILD=0` on it (`full-7`, nine sign-off
threads) took 228 minutes with the own checks and the hand-off views beside the sign-off run and
the ECO stage beside it for part of the time; its two timing audits at SS took 86 and 75 minutes,
one after the other, and the routing check's tiles the last 18. `full-6` on `final-8` (ten
threads) had taken 2 hours 10 minutes. From a clean checkout `make signoff` is therefore about 4
hours to GDS and 2.2 to 3.8 hours of sign-off, over the five hours asked.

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
| `runs/` | run table and records; `runs/patches/` holds changes of the RTL made against an earlier commit and kept as patches (the set-aside grant, now in the design; a restructure of the queue, not in it) |
