export DESIGN_NAME = ubd
export DESIGN_NICKNAME = ubd
export PLATFORM = asap7

# sources
RTL_DIR ?= rtl
export VERILOG_FILES = $(filter-out %/ubd_clock_gate.sv,$(sort $(shell find $(RTL_DIR) -name '*.sv' -not -path '*/macro/*'))) \
                       flow/synth/ubd_clock_gate.v
export SDC_FILE = constraints/ubd.flow.sdc
# the SDC again after the scan swap (flow/scan_replace.tcl), under a name that the floorplan step keeps
export SCAN_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast

# wire estimates
# Layer and wire values fitted to the extraction of the routed block (runs/estimate_calibration.rst)
# replace the platform's in every stage. The platform's placement estimate read the worst 1,000
# routed endpoints 56.9 ps optimistic, the calibrated one 34.5 ps, the rest being detours around
# the macros that no Steiner estimate sees.
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The platform assigns DONT_USE_CELLS after this file is read, so the list is an override.
# Flops without a scan twin and the asynchronous ones are barred as well.
export ASAP7_USE_VT = LVT RVT SLVT
override DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                           DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*_ASAP7* ASYNC_DFF*_ASAP7* \
                           DHL*_ASAP7* DLL*_ASAP7*
export DONT_USE_CELLS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941
export POST_SYNTH_TCL = flow/check_sdc.tcl

# floorplan
# The netlist's own buffers are removed at the floorplan; timing repair waits for placement.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export OUTLINE_CORE_WIDTH = 171.342
export OUTLINE_CORE_HEIGHT = 257.04
export OUTLINE_DIE_WIDTH = 173.502
export OUTLINE_DIE_HEIGHT = 259.200
export KEEPOUT_WIDTH = 24
export KEEPOUT_HEIGHT = 18
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/check_macros.tcl
export MACRO_CHANNEL = 10
export MACRO_PIN_CLEARANCE = 3
export MACRO_NORTH_CHANNEL = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_grid.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Cells whose place follows from the pins are set down before the global placement and freed after
# it (runs/client_stream.rst): the client OR trees taken in row order with their port drivers at
# the pins (CLIENT_OR_ORDER), each row's lane buffer entries as a stripe of the east third
# (CLIENT_STRIPES, off: it lost 28 to 35 ps on the cut-through cycle), and the capture flops of
# every lane pin beside it (CAPTURE_COLUMNS).
export PRE_GLOBAL_PLACE_TCL = flow/preplace.tcl
export CLIENT_OR_ORDER ?= 1
export CLIENT_STRIPES ?= 0
export CAPTURE_COLUMNS ?= 1
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export SCAN_TAIL_EXCLUDE = sync
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl
export PLACE_REPAIR_ITERATIONS ?= 0
# SLVT swap of the failing paths after detailed placement and after the clock tree: the bound
# (share of cells) stays below the specification's 28% for the cells that come later
export VT_SWAP_SHARE ?= 22
export VT_SWAP_ROUNDS ?= 10
export VT_SWAP_PATHS ?= 20000
export PLACED_UTILIZATION_MIN = 50
export PLACED_UTILIZATION_MAX = 70
export SKIP_REPORT_METRICS = 1

# clock tree
# One SLVT BUFx12 type for the whole tree, on the M5 wire estimate set in the hook. The banks and
# grant maps are hung on the register tree after it is built, and timing is repaired only
# once the SDC has been read again with the built tree.
export PRE_CTS_TCL = flow/cts.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
                  -balance_levels -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
                  -apply_ndr none -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
# The chains are stitched by location at placement and ordered by leaf driver once the tree
# is built, which took the scan inputs under the hold margin from 13,728 to 2,398 on cts-8's tree.
export SCAN_REORDER ?= 1
export POST_CTS_SDC = $(SDC_FILE)
# The macros hang on register leaves (0 levels up): hung two levels up, they gained no hold on
# their write pins and gave 130 ps of hold misses on their read paths (run cts-probe-w2).
# The clock muxes are fixed at their pins and take the strongest low-threshold cell of their
# function: 530 ps of insertion at SS against 634 ps with the tree builder's placement.
export MACRO_CLOCK_LEVELS ?= 0
export CLOCK_MUX_UPSIZE ?= 1
# Hold repair stalled twice with its total slack unchanged (runs cts-1 and cts-2: after 8,000
# and 5,200 buffers); its buffer bound, as a share of the instances, stops it.
export HOLD_REPAIR_BUFFER_PERCENT ?= 3
# Neither -max_passes nor -max_iterations bounds the hold repair in this OpenROAD (tests mp-1
# and mp-2: 5,271 buffers with a pass bound of 5). What kept it going was endpoints between zero
# and the margin, one buffer an iteration, most of them scan inputs: those now take delay cells
# at the margin before it (flow/scan_hold.tcl).
export CTS_SNAPSHOTS = 1
# The tree is built on the calibrated clock wire value of flow/wire_rc.tcl. The M5 estimate that
# earlier trees were built on read the routed tree about 35 ps fast at the flops, and also puts a
# via stack from M1 at every clock pin (runs/estimate_calibration.rst); CTS_CLOCK_WIRE_LAYER
# brings it back.
export CTS_CLOCK_WIRE_LAYER ?=
# The core tree is the plan's (CORE_CLOCK_TREE = designed; stock leaves it to the tree builder),
# built in flow/clock_tree.tcl: trunk, three H-tree levels, regional taps, and gates or matching
# buffers that clock the flops, seven stages to every flop (Designed core clock tree, Probes
# toward 350 ps). Its eight-stage form, with a leaf buffer under each gate, read 465.9 ps and
# 108.4 ps at SS routed and extracted (final-8); the seven-stage form reads 409.1 ps and 73.7 ps at SS
# (final-10, checks-9).
export CORE_CLOCK_TREE ?= designed
# A buffer beside the core clock mux (CLOCK_ROOT_BUFFER) and, in the stock tree, gates that drive
# their flops directly (CLOCK_GATE_DIRECT_FANOUT) are left out: both made the stock tree worse in
# the probes of runs/third_pass.rst. The designed tree takes neither.
export CLOCK_ROOT_BUFFER ?=
export CLOCK_GATE_DIRECT_FANOUT ?= 0

# timing repair
# Hold is repaired to 10 ps, which covers the flow's parasitics against the extracted ones
# and flat timing at the top. SETUP_REPAIR_PASSES limits setup repair in the ECO to that many
# passes, and 0 skips it; empty runs it to the end. It is 0 while placement
# misses its setup target by hundreds of picoseconds: after the tree, setup repair ran at about
# one step a minute over 14,000 failing endpoints (runs/backend_rehearsal.rst), and its pass
# bound did not stop it.
export HOLD_SLACK_MARGIN = 10
export SETUP_REPAIR_PASSES ?= 0
# The ECO's SLVT swap has a bound of its own: only hold and design repair cells come after it, and
# on eco-4 its first round stopped at the placement's bound of 22% after 286 cells, at -212.9 ps
# with 1,295 failing paths (runs/sixth_pass.rst). 26% leaves two points under the specification's
# 28% for the cells that the ECO adds.
# On final-10 the logic was at 25.4% SLVT; 27.5% leaves half a point under the specification's 28%
# for the hold cells, which come after the swap in RVT.
export ECO_VT_SWAP_SHARE ?= 27.5
# rounds of the ECO stage's SLVT swap and of its deskew and delay-cell passes
export ECO_VT_SWAP_ROUNDS ?= 3
export ECO_ROUNDS ?= 2
# setup sizing on the extracted block, and the slew margin of its design repair
# (runs/fifth_pass.rst). On final-10 the sizing took 500 steps in 12 minutes after the SLVT swap
# and left the worst slack where it was (-88.0 ps in its own count; total -10.05 to -9.20 ns), so
# it is left out.
export ECO_SETUP_SIZING_ITERATIONS ?= 0
export ECO_SLEW_MARGIN ?= auto
# 1: the ECO's detailed route routes every signal net again, not only the changed ones
# (flow/eco.tcl). It did not mend eco-4's detours (eco-5 read the same wire length and -1450.2 ps),
# and costs a full detailed route, so it is off (runs/sixth_pass.rst).
export ECO_REROUTE_ALL ?= 0
# design repair of the ECO: drivers, resizer or none (flow/eco.tcl)
export ECO_DESIGN_REPAIR ?= drivers
# buffer chains on failing paths (flow/eco_moves.tcl): the failing paths read (0: none), the
# largest distance in um from a chain's buffer to the load moved onto its output, the least delay
# in ps that the move must skip, and the most loads that one net takes
export ECO_CHAIN_BYPASS_PATHS ?= 1000
export ECO_CHAIN_BYPASS_DISTANCE ?= 30
export ECO_CHAIN_BYPASS_SKIPPED ?= 25
export ECO_CHAIN_BYPASS_LOADS ?= 2
# pins to connect again by hand on the routed database, as pin net pairs (empty for a new build)
export ECO_RECONNECT ?=
# After the tree, setup repair is bounded by its iterations instead (flow/post_cts.tcl): the SLVT
# swap leaves it a few hundred failing endpoints where it had 14,000.
export CTS_REPAIR_ITERATIONS ?= 300
# A macro input gets a hold delay cell only where its setup slack at SS is at least this (ps):
# an HB1xp67 takes 25 to 35 ps there. At 100 ps the read addresses of a bank (hold -14.6 ps at
# FF, setup 70 to 92 ps at SS) were passed over and the hold repair stalled on them (cts-p1).
export MACRO_HOLD_SETUP_GUARD ?= 40
# A capture flop whose latency less pin-to-D delay at SS lies more than this (ps) above its
# group's least takes a delay cell at its D input (flow/capture_deskew.tcl); the window is 60 ps.
export CAPTURE_DESKEW_TARGET ?= 35
# and only where its setup slack at SS is at least this (ps), which covers an HB1xp67 as extracted
export CAPTURE_DESKEW_SETUP_GUARD ?= 120

# The clock tree report also times the typical corner, which the flow itself never loads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# global route
# The stock repair at global route has no bound on its setup repair, so it is left out; the
# repair of flow/grt_repair.tcl takes its place, bounded step by step, on the global route's
# wires, ahead of the one detailed route (the ECO on the routed database had routed its changed
# nets with detours, runs/seventh_pass.rst). Its slew margin covers the global route's wires
# against the extraction, its setup margin the 28 ps by which the global route read final-5
# optimistic (-268.0 against -296.2 ps), and its SLVT bound is the ECO's.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl
export GRT_REPAIR ?= 1
export GRT_SLEW_MARGIN ?= 20
export GRT_SETUP_MARGIN ?= 20
export GRT_VT_SWAP_SHARE ?= 26
export GRT_REPAIR_ITERATIONS ?= 300

# detailed route
# The router stops after DETAILED_ROUTE_END_ITERATION iterations, so that a run that does not
# converge still gives a database, whose remaining violations the routing check then lists. The
# first full pass stopped after four: its first iteration took 50 minutes in the rehearsal.
# final-4 and eco-4 then stopped with 16 and 47 violations after the fourth (453 and 360 after
# the third); an iteration over so few regions takes a minute or two, so the router now goes on
# to sixteen, and stops sooner once none are left.
export DETAILED_ROUTE_END_ITERATION ?= 16

# fill
# Fillers only: decap cells placed after detailed routing can break the spacing to its wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final database
# The final report's drop analysis needs resistance on the M8 straps, and its timing reads the
# extracted SPEF for each corner.
export PRE_FINAL_REPORT_TCL = flow/final.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
