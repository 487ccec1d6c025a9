run,commit,stage,sync_offsets,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,threads,minutes,record
synth-1,687e656,synthesis,32,198337,28266,,,,,,4,,first_synthesis.rst
synth-2,687e656,synthesis,16,188433,26621,,,,,,4,,first_synthesis.rst
synth-3,687e656,synthesis,16,161040,24208,,,,,,4,,first_synthesis.rst
