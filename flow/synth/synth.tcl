source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse and fine passes, unit by unit
synth -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# register names
# Flops are named after the nets they drive before mapping, so that the netlist keeps the
# RTL register names for equivalence and for the scan chain lists.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# clock gates
# Flops that share an enable and have no reset load through an inferred ICG in place of their
# enable multiplexers. Its test enable is tied low here and moved to scan_en with the scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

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

# count by unit
tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME) {*}$lib_args

# flat netlist
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
