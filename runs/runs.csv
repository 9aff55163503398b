run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-lanes4,2026-12-23,48f7053^,synthesis,-113,,,,,35434,62168,LANES 4 trial; layout estimate of the synthesis tool
synth-lanes5,2026-12-23,48f7053,synthesis,-113,,,,,36591,69169,LANES 5 trial; chosen
place-1,2026-12-23,4a52930,detailed placement,31.7,0,-18.4 (FF),,,14749,100980,ideal clocks; placement parasitics; hold before repair
equiv-synth-1,2026-12-23,510ab17,equivalence,,,,,,,69228,synthesized netlist against the RTL with stages and hints; inconclusive after 2163 s (budget)
layout-1,2026-12-23,4c665dc (RTL),signoff full-1,43.7,0,4.6 (FF),,1,16890,122402,first routed layout; macros at register depth; SIGNOFF FAIL; IR 6.6%/7.1%
layout-2,2026-12-23,2113925,detailed route,4.2,0,6.1,,0,,,end of make route; extracted by the router; sign-off run full-2
layout-3,2026-12-23,54adcd3,detailed route,7.6,0,7.65,,0,,,reset bypass RTL; crossings pass (signoff --only crossings); not taken to full sign-off
layout-4,2026-12-23,714a162,signoff full-4,10.9,0,7.7 (FF),,0,16097,112085,SIGNOFF FAIL: 8 distant clock sinks (electrical; clocks); exceptions read from two SDC versions; stale drc row
layout-6,2026-12-23,27a41f3,detailed route,1.34,0,9.35,,0,,109871,distant clock sinks split; end of make route
layout-6-signoff,2026-12-24,27a41f3,signoff full-6,9.6,0,9.3,,0,16070,109871,SIGNOFF PASS; 28 checks passed; clock skew 45.3 ps; IR 2.21%
layout-7,2026-12-24,8b8e1f9,trunk repair,1.15,0,9.31,,0,,109851,trunks routed first; 0 trunk jogs; 15 trunk spacing places (make clock-spacing); full-7 stopped unfinished
layout-8,2026-12-24,599ddd0,trunk repair,2.09,0,9.25,,0,,109924,trunks held with keep-outs through route and repair; 0 jogs; 0 spacing places
layout-8-signoff,2026-12-24,599ddd0,signoff full-8,9.6,0,9.1,,0,16074,109924,SIGNOFF PASS; 28 checks passed; clock skew 43.9 ps; IR 2.21%
paths-8,2026-12-24,330c672,timing of layout 8 (worst paths),10.52,,9.10,,,,,sign-off run full-8 parasitics; sign-off 9.57 setup and 9.10 hold; 13.8 ps setup lost per 100 ps of insertion; mean core_clk insertion 438.4 ps at SS
cells-trial-a,2026-12-24,599ddd0,trunk repair,1.14,0,8.82,,0,15452,100487,global placement keeps no repair cells (-keep_resize_below_overflow 0); runs/cell-growth-layout-8.rst
cells-trial-b,2026-12-24,599ddd0,trunk repair,7.30,0,8.37,,0,16042,111704,from layout 8's 6_2; hold margins 0 0 and -0.1 ps; rejected
cells-trial-c,2026-12-24,599ddd0,trunk repair,1.94,0,8.96,,0,15980,108753,from layout 8's 6_3; no hold repair on global routes
cells-trial-d,2026-12-24,599ddd0,trunk repair,4.75,0,3.91,,0,15277,98264,trials A and C together; not signed off
cells-trial-d-signoff,2026-12-24,599ddd0,signoff slack electrical,17.7,0,4.2,,,15277,98264,trial D; --only slack,electrical passed; other checks not run
layout-9,2026-12-24,draft RTL,trunk repair,14.67,0,7.95,,0,,,first context-read draft with 256 bits to the register unit; superseded by the reviewed RTL
layout-10,2026-12-24,bc726fe,trunk repair,6.31,0,9.06,,0,,,context read; frozen outline; 58.60% starting utilization
layout-10-t10,2026-12-24,bc726fe,signoff corners slack electrical parasitics,10.6,0,9.0,,,,,parasitics failed: 6 nets of late port buffers with brackets in their names
layout-11,2026-12-24,92b9b67,trunk repair,6.31,0,9.06,,0,,115801,port buffers named without brackets
layout-12,2026-12-24,384b8b6,trunk repair,11.92,0,6.45,,0,,104649,no trial buffers kept by global placement; no hold repair on global routes; routed hold margin 6 ps
layout-12-p12,2026-12-24,384b8b6,signoff without bench checks,24.7,0,-0.08,,0,15961,104649,slack failed: ev_data[99] hold at FF aged; all layout checks passed
layout-13,2026-12-24,ff91a2b,trunk repair,2.54,0,6.37,,0,,,flow input hold 10 ps early
layout-13-r13,2026-12-24,05ca6ca,signoff size routing --record,,,,,,,,synthesized cells and wire length recorded
layout-13-release,2026-12-24,05ca6ca,signoff --release (clean clone),13.2,0,5.5,,0,15869,104185,SIGNOFF FAIL on record only (bench window and excepted endpoints moved); 29 checks passed; views-check failed on fresh rp_ack
layout-13-b13,2026-12-24,05ca6ca,signoff bench --record,,,,,,,,bench figures recorded
layout-13-x13,2026-12-24,4fa9976,signoff exceptions --record,,,,,,,,excepted endpoints 584 recorded
release-1.0,2026-12-24,bbd2442,signoff --release (make signoff in a clean clone),13.2,0,5.5,,0,15869,104185,SIGNOFF PASS; 30 checks passed; every own check passed; 173 minutes; release 1.0
eco1-rounds-1-5,2026-12-25,52a130f,ECO stages by hand on layout 13 (build/eco-dev),-216.7 to +2.54,,6.36,,,,186,rounds 1 to 5 of runs/2026-12-25-eco-1.rst; router stage timing
eco1-round-7,2026-12-25,70cb442,ECO stages through make (repair stage),2.54,0,6.37,,0,,186 added,router check clean; frozen passed; 281 nets rerouted
eco1-partial-70cb442,2026-12-25,70cb442,signoff --only parasitics electrical slack clocks,13.2,0,5.5,,,,,slack passed in 4 modes at 3 corners; electrical failed (test_mode slew 169 ps)
eco1-clone-70cb442,2026-12-25,70cb442,make signoff --record in a clean clone,,,,,,,,not finished: 15 checks passed (lock rebuilt size structure bench design coverage equiv grid frozen lvs rtl crossings placement macros); own checks stopped at reset-sim (release testbench ID 0x01)
eco1-partial-1d730bc,2026-12-25,1d730bc,signoff --only parasitics electrical frozen goals,,,,,,,182 added,electrical and parasitics passed; frozen passed; 279 nets rerouted
eco1-clone-d7d92c4,2026-12-25,d7d92c4,make signoff --record in a clean clone,13.2,0,5.5,,0,15890,104367 placed (182 added),SIGNOFF PASS grazer-eco1 (31 passed; antenna levels record n/a); every own check passed; 128 min
release-1.1,2026-12-25,176ca14,make signoff --release in a clean clone,13.2,0,5.5,,0,15890,104367 placed (182 added),SIGNOFF PASS grazer-eco1 --release (32 passed; antenna levels n/a); record 20 of 20; every own check passed; 150 min
eco2-round1,2026-12-25,uncommitted,sampled-reset ECO (flop drives handshake net),2.54,0,6.37,,0,,2 added,router clean; signoff --only rtl failed (ctx_busy and ctx_pending next states differ); fixed by ANDing with the core reset
eco2-record-5df0089,2026-12-26,5df0089,make signoff --record in the working build,13.2,0,5.5,,0,15890,104370 placed (4 added 1 removed),SIGNOFF PASS grazer-eco2 (31 passed; antenna levels record n/a); every own check passed; 115 min
release-1.2,2026-12-26,6807396,make signoff --release in the working build,13.2,0,5.5,,0,15890,104370 placed (4 added 1 removed),SIGNOFF PASS grazer-eco2 --release (32 passed; antenna levels n/a); record 20 of 20; every own check passed; 110 min
