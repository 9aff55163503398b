run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-lanes4,2026-12-23,48f7053^,synthesis,-113,,,,,35434,62168,LANES 4 trial; layout estimate of the synthesis tool
synth-lanes5,2026-12-23,48f7053,synthesis,-113,,,,,36591,69169,LANES 5 trial; chosen
place-1,2026-12-23,4a52930,detailed placement,31.7,0,-18.4 (FF),,,14749,100980,ideal clocks; placement parasitics; hold before repair
equiv-synth-1,2026-12-23,510ab17,equivalence,,,,,,,69228,synthesized netlist against the RTL with stages and hints; inconclusive after 2163 s (budget)
