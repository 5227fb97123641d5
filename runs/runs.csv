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
013,2026-12-26,9c43c59,7_eco,29.4,0.0,11.7,0,0,9312.0,58013,first layout of the folded sources with the release 1.0 flow; read for hold buffers by class (2602: 2091 on scan hops and 270 on SRAM inputs); 28.26 mW at full load at TT
014,2026-12-26,uncommitted,7_eco,30.2,0.0,12.0,0,0,9224.0,56646,scan chains stitched by clock gate and leaf: gate crossings 2792 to 92 and scan-hop hold buffers 2091 to 251
015,2026-12-26,uncommitted,7_eco,22.8,0.0,11.9,0,0,9219.1,56555,SRAM clock led 70 ps at SS against its earliest register: SRAM-input hold buffers 429 to 62; the tree builder made 621 tree cells
016,2026-12-26,uncommitted,7_eco,30.1,0.0,11.9,0,0,9224.0,56410,sink clusters of 32 within 50 um: 709 tree cells and 28.79 mW; not kept
017,2026-12-26,uncommitted,7_eco,25.1,0.0,11.9,0,0,9186.8,56515,tree root cell BUFx12: 382 tree cells and 28.20 mW
018,2026-12-26,uncommitted,7_eco,32.7,0.0,12.0,0,0,9168.4,56210,root BUFx12 without BUFx16f: 391 tree cells and 28.15 mW
019,2026-12-26,ea6965d,7_eco,31.9,0.0,11.1,0,0,9133.9,55823,root BUFx8: 409 tree cells, 536 hold buffers and 27.90 mW; kept
020,2026-12-26,uncommitted,7_eco,32.2,0.0,11.9,0,0,9304.5,57535,1215 spare cells (ties of four) with the east band column: the tree builder balanced the tree in 690 cells; 28.83 mW; spares over 2%
021,2026-12-26,uncommitted,7_eco,17.5,0.0,11.5,0,0,9281.4,57463,990 spare cells (ties of eight): at skew bounds of 25 32 40 and 50 ps the tree builder left 374 cells and the link port registers 38 ps behind the mean at FF; five hold buffers on every link bit; 28.09 mW
022,2026-12-26,uncommitted,7_eco,17.5,0.0,7.4,0,0,9269.8,57304,as 021 with routed hold repair aimed at 6 ps: one hold buffer after routing in place of about 160
023,2026-12-26,uncommitted,7_eco,31.5,0.0,6.9,0,0,9261.0,56829,skew bound 15 ps: balanced tree of 417 cells; 449 hold buffers; 28.36 mW on run 013's activity
024,2026-12-26,0da8b7d,7_eco,24.4,0.0,7.1,0,0,9195.5,56828,power recovery after routing (2957 and 912 cells downsized and 8832 swapped to RVT); 27.75 mW at full load on its own activity; recorded by make signoff RECORD=1 in the working build: SIGNOFF PASS (29 passed) with setup +27.2 ps (SS) and hold +7.0 ps (FF); own checks and damaged twins as they must be; 63 minutes
025,2026-12-26,cd9f67c,7_eco,6.0,0.0,7.2,0,0,9195.6,56828,recovery judged with scan_en and test_mode held low: the flow's constraints then read setup at +6.0 ps; reverted
026,2026-12-26,96f9962,7_eco,24.4,0.0,7.1,0,0,9195.5,56828,release 1.2 from a fresh clone with an empty build folder (make signoff RELEASE=1): SIGNOFF PASS with --release (30 passed; record 17 of 17; faults 17 of 17); own checks and damaged twins as they must be; layout the same as run 024; 70 minutes
027,2026-12-26,f546f0a,7_eco,24.4,0.0,7.1,0,0,9195.5,56828,timing of run 026's layout against sign-off in functional mode: flow 13.2 ps at SS; 24.6 ps with joint-input timing off (11.4 ps); 27.2 ps on sign-off's extraction as well (2.6 ps); sign-off 27.2 ps; tools/timing.tcl written for the ECO stage; layout unchanged
028,2026-12-26,7f3a448,8_eco,24.6,0.0,7.1,0,0,9195.5,56828,release 1.3 metal-only ECO on run 026's layout in the working build: 9 spares wired in and 25 nets routed again; 0 cells added removed moved or resized; recorded by signoff run signoff/ddc_eco.toml --record: SIGNOFF PASS (30 passed; faults 4 of 4) with setup +27.2 ps (SS) and hold +7.0 ps (FF); ECO own checks and twins as they must be
029,2026-12-26,5effece,8_eco,24.6,0.0,7.1,0,0,9195.5,56828,release 1.3 from a fresh clone with an empty build folder (make signoff RELEASE=1): release 1.2 database rebuilt byte for byte as run 026 and the ECO as run 028; SIGNOFF PASS with --release on ddc (30 passed; faults 17 of 17; record 17 of 17) and ddc_eco (31 passed; faults 4 of 4; record 17 of 17; 0 cells changed; 25 nets rerouted); own checks and twins on both layouts as they must be; make eco-equiv afterwards: equivalent; 119 minutes
030,2026-12-26,0a4dde5,8_eco,24.6,0.0,7.1,0,0,9195.5,56828,clock edges against value changes by register group on run 029's release 1.3 layout and workload activity (make clock-activity): 1100 of 11444 clk_dsp registers never gated; 6.04 mW in clock pins and 3.14 mW of tree behind them; 5.81 mW on edges that change nothing (2.28 mW in never-gated groups); layout unchanged
031,2026-12-26,a9822ba,8_eco,24.6,0.0,7.1,0,0,9195.5,56828,FF hold through the 1850 RVT XOR2/XNOR2 cells of release 1.3: sign-off's timer +14.8 ps (func and shift; XOR2x2 _089738_ into u_hb1.acc_i[0]) against the router's +14.8 ps; the FF RVT file's unconditional A/B-to-Y groups that the router drops cost up to 9.9 ps at 287 endpoints in sign-off (least +47.8 ps); the router cannot map them; layout unchanged
032,2026-12-26,97c4a39,7_eco,17.5,0.0,6.0,0,0,9173.3,56595,first release 1.4 layout (17 new clock gates) in the working build: sign-off slack run setup +26.5 ps (SS) and hold +5.9 ps (FF) and +19.0 ps (SS); full load 26.564 mW at TT with idle 6.85% and partial 19.05%; 352 registers never gated; SRAM taps short of the 70 ps lead (38 to 66 ps) and 176 SRAM-input hold buffers (497 in all)
033,2026-12-26,58077fa,7_eco,20.1,0.0,6.9,0,0,9169.0,56593,release 1.4 layout with the SRAM taps at the first net past the 70 ps lead (98 to 131 ps) built again from the clock tree in the working build; make signoff RECORD=1: 28 checks passed and runs/signoff.csv written with setup +29.4 ps (SS) and hold +6.9 ps (FF); faults 17 of 18 because fault_disable_cuts_slot no longer applied to the gated read counter (rebased and caught alone afterwards); 26.565 mW at TT with idle 6.88% and partial 19.12%; 274 hold buffers (0 on SRAM inputs); own checks and twins as they must be
034,2026-12-26,1f96ebd,7_eco,20.1,0.0,6.9,0,0,9169.0,56593,release 1.4 from a fresh clone with an empty build folder (make signoff RELEASE=1): final DEF byte-identical to run 033; SIGNOFF PASS with --release (30 passed; faults 18 of 18; record 17 of 17); own checks and damaged twins as they must be (rtl-equiv and its two twins included); 26.565 mW with idle 6.88% and partial 19.12%; 89 minutes
035,2026-12-26,7edde5c,7_eco,-97.8,-118100.0,6.9,0,0,9169.0,56593,release 1.4 layout (run 033's build) timed by sign-off's timing group against the 1.2288 GHz grade's limits (signoff/ddc_fast.toml); figures are sign-off's at 813.8 ps: 1996 failing setup endpoints at SS in functional mode and nothing else; make path-classes sorted them into classes (runs/035-release-1.4-at-813.8-ps.rst)
036,2026-12-26,b443f47 with 87d233b's layout SDC,7_eco,15.6,0.0,5.7,0,0,9425.8,58985,first layout built against 813.8 ps in the working build; flow figures at 813.8 ps; sign-off timing group passed both grades (setup +18.2 ps at 813.8 ps and +66.0 ps at 941 ps; hold +5.6 ps at FF); 15.0% SLVT; full load 28.107 mW at 1.0625 GHz (over the 27.9 mW goal) and 32.375 mW at 1.2288 GHz; tree builder 19.3 ps against its 15 ps bound
037,2026-12-26,87d233b,7_eco,17.5,0.0,5.4,0,0,9375.8,58857,as run 036 with the tree builder's skew bound at 20 ps (half of the port register window at 813.8 ps) in a fresh clone; the same tree (19.3 ps); sign-off setup +15.5 ps at 813.8 ps and hold +5.2 ps at FF; 13.9% SLVT; full load 27.556 mW at 1.0625 GHz; 490 hold buffers (0 on SRAM inputs); the release 1.5 layout
038,2026-12-27,uncommitted (87d233b with recovery_setup_margin 12),7_eco,7.5,0.0,5.1,0,0,9367.4,58857,power recovery margin 12 ps in place of 27 ps on run 037's settings; sign-off (--only slack) setup +13.0 ps at 813.8 ps and hold +4.5 ps at FF; full load 27.41 mW at 1.0625 GHz (0.15 mW below run 037); not kept
039,2026-12-27,72aaf64,7_eco,15.5,0.0,5.2,0,0,9375.8,58857,make signoff RECORD=1 on run 037's build; figures are sign-off's at 813.8 ps (setup +82.9 ps at 941 ps); SIGNOFF PASS on signoff/ddc.toml (29 passed; faults 18 of 18) and signoff/ddc_fast.toml (28 passed) and runs/signoff.csv written for both; own checks and twins as they must be; full load 27.556 mW at 1.0625 GHz and 31.743 mW at 1.2288 GHz with idle 6.82% and 6.79% and partial 19.03% and 19.02%; SLVT 13.85%; IR 0.34%/0.29% (0.39%/0.34% at 1.74 mW per SRAM); 118 minutes
040,2026-12-27,bf4227f,7_eco,15.5,0.0,5.2,0,0,9375.8,58857,release 1.5: fresh clone with an empty build folder; make eco views at b9fa742 during run 039 then make signoff RELEASE=1 at bf4227f (record and documents only added) with every layout stage up to date; final DEF byte-identical to runs 037 and 039; SIGNOFF PASS with --release on signoff/ddc.toml (30 passed; faults 18 of 18; record 17 of 17) and signoff/ddc_fast.toml (29 passed; record 17 of 17); own checks and twins as they must be; make exit 0 after 107 minutes
041,2026-12-27,ef390a3 (flow as committed there),7_eco,21.4,0.0,7.3,0,0,9512.0,58921,ddc_wide first layout at 941 ps with the base design's repair margins (10 ps repair; 27 ps recovery); flow +18.8 ps; sign-off (--only timing) setup +21.4 ps at SS and hold +7.3 ps at FF; data path classes at +21 to +26 ps; full load 26.782 mW with idle 6.36% and partial 18.81%; SLVT 8.28%; every own check and twin as they must be; under the +25 ps goal
042,2026-12-27,8990e07,7_eco,28.8,0.0,6.0,0,0,9506.5,58949,ddc_wide with repair at 30 ps and recovery stopped at 30 ps; flow +25.0 ps (downsizing to +30.0 ps then the reroute of its nets -4.5 ps); sign-off setup +28.8 ps at SS and hold +6.0 ps at FF; full load 26.840 mW with idle 6.38% and partial 18.80%; SLVT 9.01%; kept
043,2026-12-27,uncommitted (8990e07 with recovery_setup_margin 35),7_eco,34.7,0.0,6.2,0,0,9509.1,58950,ddc_wide trial with downsizing stopped at 35 ps; flow +31.0 ps; sign-off (--only slack) setup +34.7 ps and hold +6.2 ps; power not measured; not kept since run 042 meets the goal
044,2026-12-27,6bc661e,7_eco,28.8,0.0,6.0,0,0,9506.5,58949,signoff run signoff/ddc_wide.toml --record on run 042's build: SIGNOFF PASS (29 passed; faults 9 of 9); runs/signoff.csv takes the derivative's figures; own checks of the derivative and their twins as they must be (28 minutes); IR 0.45%/0.38% at 3.0 mW per SRAM (estimate)
045,2026-12-27,148c92a,7_eco,28.8,0.0,6.0,0,0,9506.5,58949,release 1.6: fresh clone with an empty build folder; make layouts begun at 6bc661e and finished at c529df8 (views after each ECO); make signoff RELEASE=1 at 148c92a (record and documents only added) with every layout stage up to date; SIGNOFF PASS with --release on signoff/ddc.toml (30 passed; faults 18 of 18; record 17 of 17) and signoff/ddc_fast.toml (29 passed; record 17 of 17) and signoff/ddc_wide.toml (30 passed; faults 9 of 9; record 17 of 17); figures here are the derivative's; final DEFs byte-identical to runs 040 (base) and 042 (derivative); own checks and twins as they must be; no changed: or mv error lines; make exit 0 after 163 minutes
046,2026-12-27,d1d2e6d,7_eco,32.3,0.0,6.1,0,0,9196.0,56548,ddc_landscape first layout at 941 ps with ddc_wide's repair margins; floorplan count 59.4%; first global route overflow 337 tracks cleared by the reroute; flow +28.0 ps after recovery; sign-off figures from run 047; every goal met; kept; base and ddc_wide DEFs rebuilt byte-identical to runs 040 and 045 after the spare script change
047,2026-12-27,d1d2e6d,7_eco,32.3,0.0,6.1,0,0,9196.0,56548,signoff run signoff/ddc_landscape.toml --record on run 046's build: SIGNOFF PASS (28 passed; no faults of its own); hold +20.6 ps at SS; shift +3.25 ns; port skew 17.6 ps; IR 0.38%/0.32% (estimate); full load 26.83 mW with idle 6.49% and partial 18.82%; SLVT 9.30%; 1056 spares 1.87% farthest 15.5 um; own checks and twins as they must be; 48 minutes
048,2026-12-27,ebc1c2d,7_eco,32.3,0.0,6.1,0,0,9196.0,56548,release 1.7: fresh clone with an empty build folder; the three layouts built at d1d2e6d; make signoff RELEASE=1 at ebc1c2d (no stage input changed) with every layout stage up to date; SIGNOFF PASS with --release on signoff/ddc.toml (30 passed; faults 18 of 18; record 17 of 17) and signoff/ddc_fast.toml (29 passed; record 17 of 17) and signoff/ddc_wide.toml (30 passed; faults 9 of 9; record 17 of 17) and signoff/ddc_landscape.toml (29 passed; record 17 of 17); figures here are ddc_landscape's; final DEFs byte-identical to runs 040 and 042 and 046; own checks and twins as they must be; no changed: or mv error lines; make exit 0 after 226 minutes
