source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# delay script
# Two rounds of restructuring for delay. The stock five cost about 800 cells more for no gain
# on this block, and one round leaves the cut-through cycle about 50 ps short.
lset abc_args [expr {[lsearch -exact $abc_args -script] + 1}] [file normalize flow/synth/abc_speed.script]
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# reset copies
# Each copy of a reset stays a register of its own near its unit, instead of being merged with
# its equals.
yosys proc
setattr -set keep 1 w:*reset_copy* %ci1

# register arrays
# Arrays are mapped to flops word by word before synthesis, so that each flop keeps its word's
# name. The memory passes would merge words into wide ones (u_output.beat into two of 64 bits)
# and copy address flops into read ports, and the rtl check then pairs flops of equal name and
# different meaning.
memory_collect
memory_map

# coarse and fine passes
# FSM extraction is left out, so that found_position stays binary. Extracted, it gained 16 one-hot
# flops beside its binary ones, under the binary ones' names.
synth -top $::env(DESIGN_NAME) -nofsm -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# register names
# Flops are named after the nets they drive before mapping, so that the netlist keeps the
# RTL register names for equivalence and for the scan chain lists.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flat netlist
# The logic is mapped flat. Mapped unit by unit, ABC takes every unit input as arriving at time
# zero and leaves the cut-through cycle, which crosses five units, about 450 ps short.
flatten
opt_clean -purge

# clock gates
# Flops that share an enable load through an inferred ICG in place of their enable multiplexers.
# Its test enable is tied low here and moved to scan_en with the scan swap. The beat counters
# keep their multiplexers, because their enable is the arbitration's result and an ICG wants it
# earlier than a flop does: their enables are unmapped first, so that clockgate finds none there.
# An enable shared by fewer than 16 flops keeps its multiplexers too; each gate is a branch of
# its own in the core clock tree, and a gate of a few flops costs the tree more than it saves.
dffunmap -ce-only c:u_output.beat*
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 16

# flops, then logic
# Logic maps without the fastest flavour, which the timing repair adds where a path needs it.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
set synth_dont_use {}
foreach pattern $::env(SYNTH_DONT_USE_CELLS) {
  lappend synth_dont_use -dont_use $pattern
}
abc {*}$abc_args {*}$synth_dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
