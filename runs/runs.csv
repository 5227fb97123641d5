run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,placed cells,notes
001,2026-12-25,uncommitted,6_final,22.0,0.0,5.0,0,0,,,first run to GDS; the finish stage timed it without parasitics and printed +50.2 ps setup and -8.1 ps hold; figures here are from its own SPEF read at each corner
002,2026-12-25,uncommitted,6_final,29.1,0.0,11.0,0,0,9431.0,59644,repair on extracted wires after routing (1242 hold buffers); sign-off timing group PASS with setup +34.1 ps (SS) and hold +10.6 ps (FF)
003,2026-12-25,uncommitted,7_eco,34.1,0.0,11.7,0,0,9281.6,57896,first ECO stage run: no edits; a copy with the ECO margins raised added 523 hold buffers and rerouted 2268 nets with no router violation
004,2026-12-25,uncommitted,7_eco,30.0,0.0,10.9,0,0,9306.4,57727,RTL with the slot buffer fix; hand-off views written; sign-off timing group PASS with setup +36.9 ps and hold +10.7 ps
005,2026-12-25,uncommitted,7_eco,30.0,0.0,9.9,0,0,9216.8,56525,post-route repair in OpenROAD commands with router options from the tool hook; 50 hold buffers after routing in place of 1252; sign-off setup +36.9 ps and hold +9.2 ps
006,2026-12-25,uncommitted,7_eco,30.0,0.0,11.7,0,0,9231.4,56724,routed hold margin 12 ps: 249 hold buffers after routing; sign-off timing group PASS with setup +37.0 ps (SS) and hold +11.2 ps (FF); views and picture from this run
007,2026-12-25,2aafd7f,7_eco,30.0,0.0,11.7,0,0,9231.4,56724,full sign-off of run 006's layout after the outline was frozen: SIGNOFF PASS with setup +36.95 ps (SS) and hold +11.21 ps (FF)
008,2026-12-25,b2cd7ff,7_eco,25.9,0.0,10.4,0,0,9231.7,57328,RTL of the second review (offset and period pair, period floor, discard until strobe) on the frozen outline: SIGNOFF PASS with setup +30.5 ps (SS) and hold +9.7 ps (FF)
009,2026-12-25,2cfc38b,7_eco,25.9,0.0,10.4,0,0,9231.7,57328,recording run from a fresh clone with an empty build folder: SIGNOFF PASS with --record; the layout is byte-identical to run 008's and every recorded figure equal; die-area goal met; 14 of 14 planted faults caught
010,2026-12-25,37e1796,7_eco,25.9,0.0,10.4,0,0,9231.7,57328,release 1.0 from a fresh clone with an empty build folder: SIGNOFF PASS with --release (record 17 of 17); views check 36 of 36 figures within 0.5 ps; own checks and their damaged twins as they must be
011,2026-12-26,333fafc,8_eco,25.9,0.0,10.4,0,0,9245.8,57459,release 1.1 ECO recorded with signoff run signoff/ddc_eco.toml --record in the working build: SIGNOFF PASS (30 passed); cells_added 139 removed 8 resized 0 moved 0 nets_rerouted 348; setup +30.5 ps (SS) hold +9.1 ps (FF); 3 of 3 planted faults caught
012,2026-12-26,2e08e34,8_eco,25.9,0.0,10.4,0,0,9245.8,57459,release 1.1 from a fresh clone with an empty build folder (make signoff RELEASE=1): SIGNOFF PASS with --release on ddc (30 passed) and ddc_eco (31 passed; record 17 of 17; frozen and goals: 139 cells added 0 moved); own checks on both layouts and their damaged twins as they must be; 79 minutes
