run,commit,stage,sync_offsets,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,threads,minutes,record
synth-1,687e656,synthesis,32,198337,28266,,,,,,4,,first_synthesis.rst
synth-2,687e656,synthesis,16,188433,26621,,,,,,4,,first_synthesis.rst
synth-3,687e656,synthesis,16,161040,24208,,,,,,4,,first_synthesis.rst
trial-1,97708b7,floorplan (stopped),16,161040,24208,-199,-203207,,,,8,40,first_flow_runs.rst
trial-2,831907a,global placement (stopped),16,,,,,,,,4,60,first_flow_runs.rst
place-1,74b32a3,detailed placement,16,171447,,-809.2,-2301181,-1.6,,,6,85,first_placement.rst
