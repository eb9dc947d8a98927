run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,2026-12-19,mdet_tile,36ea263,synthesis,,,,,,29008,4232,first synthesis; port budgets carried the synthesis tree estimate (missed by 80 ps)
002,2026-12-19,mdet_tile,880f61f,synthesis,,,,,,26437,3941,clock latency 0 in synthesis; met by the estimate
003,2026-12-19,mdet_tile,880f61f,placement,5.0,0,,,,28022,4537,placed at 58.7%; five chains of 1153 to 1157 flops; placed netlist proved equal to the RTL
004,2026-12-19,mdet,8fc2162,synthesis,,,,,,31766,,tiles as black boxes; well over the 20000-cell plan
005,2026-12-19,mdet,8fc2162,placement,-193.7,-12397.9,,107944,,47599,,vectoring multiplier and rotator stages 700 to 775 ps of logic
006,2026-12-20,mdet,537a050,placement,-91.7,-8087.7,,,,52532,,rotator and vectoring restaged; synthesis spends the new slack on area
007,2026-12-20,mdet,96bd9ac,placement,17.0,0,-0.02,0,,53188,146622,reset copies at their ports; synthesis aim 0.85; repair settings; 77 slew misses left
008,2026-12-20,mdet_tile,cdf6f74,eco (routed),3.8,0,15.0,0,0,32486,,"router clean; insertion 207 ps mean at SS, skew 16 ps"
009,2026-12-20,mdet_tile,cdf6f74,whole sign-off,23.4,0,14.1,0,13,32486,,"SIGNOFF FAIL on ir (1.09%),drc (13 V1.S.3),record; every timing check passes"
010,2026-12-20,mdet,6642921,route (extracted),21.1,0,10.6,0,0,,,"insertion 566 ps at a tile's registers, skew 40 ps; flow's figures, no sign-off run"
011,2026-12-20,mdet_tile,aae2be6,whole sign-off,18.5,0,14.6,0,0,31885,4888,"new grid: ir 0.33%; every check passed but the stale open-item rows, removed for the next run"
012,2026-12-20,mdet_tile,aae2be6,whole sign-off,18.5,0,14.6,0,0,31885,4888,"SIGNOFF PASS: 27 checks passed, none open"
013,2026-12-20,mdet_tile,df0e297,whole sign-off,18.5,0,14.6,0,0,31885,4888,SIGNOFF PASS fed only at the top's stack landings: ir 0.62%
014,2026-12-20,mdet,f808504,eco (routed),24.2,0,10.5,0,0,,,root delay 40 ps; flat timing passes both modes; port check against 595 ps +7.1 SS / +22.4 FF; insertion 521.5 to 586.6 ps; skew 65.1 ps
015,2026-12-20,mdet,f808504,whole sign-off,29.1,0,3.1,0,0,60135,8470,SIGNOFF FAIL on crossings (one first stage for three reset copies; unlisted ring crossings); ir (VDD 2.92%; VSS 2.53%); record; 27 passed
016,2026-12-20,mdet,0ce565b,power and ir (experiment),,,,,,,,RTL of f808504; wider tile straps; three-row stacks; 2 um mesh; bumps in shared columns: VDD 1.86% and VSS 1.48% with the tiles counted
017,2026-12-20,mdet_tile,5590d15,whole sign-off,20.6,0,14.6,0,0,31786,4872,SIGNOFF PASS with the 0.408 um straps: ir 0.40%; figures recorded
018,2026-12-20,mdet,5590d15,route,,,,0,600,,,detailed routing left 600 shorts (483 on M6 over the tiles); the route stage stops at extraction
019,2026-12-20,mdet,b514576,route,,,,0,241,,,two rows of cuts: 241 violations left; all in x 100 to 150 um and y 90 to 180 um around R store 0; root delay one buffer (latest register 582.5 ps at the clock stage)
020,2026-12-20,mdet,b514576,route (experiment),,,,0,450,,,first grid with the new reset synchronizers: about 450 violations at iteration 14; stopped
021,2026-12-20,mdet,b514576,route (experiment),,,,0,1127,,,a site of padding on each side of the small buffers: 1127 violations at iteration 6; stopped and not kept
022,2026-12-20,mdet,5dc685b,route,20.8,0,10.8,0,0,55926,146959,layout tool's net cures off from global placement: 6185 cells round R store 0 (10165 in run 019); detailed route clean in 83 s; global route +19.4 / +10.6 ps
023,2026-12-20,mdet,5dc685b,eco (routed),20.8,0,10.8,0,0,55928,,flat timing fails port setup against 595 ps by 5.7 ps (chan_valid through four hold buffers); the rest passes
024,2026-12-20,mdet,aa1980d,eco (routed),31.4,0,10.8,0,0,55928,,ECO closes the core inputs against 595 ps (13 cells resized): port setup +5.3 ps SS; flat +11.3 / +10.8 ps
025,2026-12-20,mdet,c2ab931,rebuild check,,,,,,,,top rebuilt from synthesis in a second folder: synthesized netlist; placed DEF; ECO DEF; netlist and SPEF byte for byte the same
026,2026-12-20,mdet,aa1980d,whole sign-off (stopped),,,,,,,,stopped after 45 min: crossings (ring chain ended on a synchronizer's first stage) and electrical (2 slew pins over 0.32 ns) failed; slack and 17 other checks passed
027,2026-12-20,mdet,3463152,sign-off slack electrical crossings,23.8,0,9.3,0,0,,,chains end off first stages: crossings pass; 17 scan enable pins over 0.32 ns (worst 0.404 ns) that the layout tool showed at 0.225 ns
028,2026-12-20,mdet,240224f,eco (routed),11.4,0,9.7,0,0,56322,,scan enable slew mended with scan enable free (5 buffers); flat +11.3 / +9.6 ps; port setup +5.5 ps; insertion 512.3 to 566.4 ps; skew 54.1 ps
029,2026-12-20,mdet,240224f,whole sign-off,23.8,0,9.3,0,0,34587,7372,SIGNOFF PASS: 29 checks; ir VDD 1.86% and VSS 1.48%; 195.1 mW; figures recorded
030,2026-12-20,mdet,f0f4f42,sign-off power and ir (layout of 240224f),,,,,,,,corrected limits without SRAM macro power: 174.1 mW; ir VDD 1.68% and VSS 1.47% (from 195.1 mW and 1.86%/1.48%)
031,2026-12-20,mdet,2d3b3a5,flat timing with crosstalk bound (layout of 240224f),11.3,0,9.6,0,0,,,bound: setup at SS with coupling x2 -229.1 ps (348 endpoints); hold at FF with coupling 0 -3.2 ps; tile alone +9.5 / +0.6 ps
032,2026-12-20,both,9c649d7,whole sign-off from a clean checkout (make signoff),23.8,0,9.3,0,0,34587,7379,SIGNOFF PASS at both levels (tile 27 checks: +20.6 / +14.6 ps; ir 0.40%; 8.71 mW); top 29 checks; ir 1.68% / 1.47%; 174.1 mW; every own check passed; crosstalk bound -45.9 ps setup / -3.8 ps hold; 158 min; figures recorded
033,2026-12-20,both,4e3ffbe,release bars (signoff run --release) on the layout of run 032,23.8,0,9.3,0,0,34587,7379,SIGNOFF PASS at both levels: tile 28 checks in 20 min; top 30 checks in 125 min; record of figures passed
034,2026-12-20,both,a4a45d0,make handoff from a clean checkout,,,,,,,,30 hand-off files in 15 min; layout byte for byte that of run 032; hand-off SDC read-back passed
035,2026-12-21,mdet,ac40926+changes,crosstalk ECO attempt 1 and flat timing (layout tool's reference for the ports),11.3,0,9.5,0,0,,,bound: setup at SS with coupling x2 -0.6 ps (2 ends; -45.9 before); hold at FF with coupling 0 -3.3 ps; outputs' hold against the neighbours -17.7 ps (40 outputs)
036,2026-12-21,mdet,ac40926+changes,crosstalk ECO attempt 2 and flat timing (outputs' setup counted as on release 1.0),11.3,0,9.7,0,0,,,bound: hold at FF +1.9 ps; outputs' hold -17.7 ps (31 outputs); outputs' setup under the bound -21.5 ps (70 llr_data); dropped
037,2026-12-21,mdet,ac40926+changes,crosstalk ECO attempt 3 (hold repair allowed to break setup; layout tool only),,,,,,,,outputs' hold +0.1 ps with 39 buffers; setup at SS under the bound -33.7 ps; dropped
038,2026-12-21,mdet,ac40926+changes,crosstalk ECO attempt 4 (outputs sped up against a budget 40 ps tighter; layout tool only),,,,,,,,7 ps of setup gained on the outputs before hold repair; outputs' hold -19.0 ps; dropped
039,2026-12-21,mdet,633ca1d,release 1.1 ECO layout: own checks (make xtalk-checks),11.3,0,9.7,0,0,,,120 cells resized and 9 added; every own check passed in 4.6 min; bound: setup -13.3 ps (64 llr_data; feed and minima met); hold +1.2 ps; outputs' hold -17.7 ps (39 llr_data); port setup +5.5 ps and hold +30.5 ps at FF
040,2026-12-21,mdet,633ca1d,whole sign-off of signoff/mdet_xtalk.toml with --record (stopped),,,,,,,,stopped by hand after 28 min (frozen; placement; gatesim; rtl; lvs; crossings passed) to give the release run memory
041,2026-12-21,mdet,633ca1d,release bars of signoff/mdet_xtalk.toml (killed),,,,,,,,killed by the kernel after 16 min for lack of memory beside run 040 and four DRC draws
042,2026-12-21,mdet,d2c3304,release bars of signoff/mdet_xtalk.toml on the ECO layout,23.8,0,9.3,0,0,34587,7382,SIGNOFF PASS mdet_xtalk: 31 checks in 115 min; frozen 9 added 120 resized 24 moved (listed); ir 1.68% / 1.47%; 174.1 mW; drc 0 violations
043,2026-12-21,mdet,d2c3304,clean clone: make xtalk-gds xtalk-views then make handoff,,,,,,,,release 1.0 layout and ECO rebuilt byte for byte in 12 min; 32 release 1.1 hand-off files in 5 min; hand-off SDC read-back within 0.001 ps at 960 ports
044,2026-12-21,mdet,d2c3304,signoff/mdet_xtalk.toml --only bench size placement routing power slack constrained exceptions --record,23.8,0,9.3,0,0,34587,7382,8 checks passed in 89 min; figures recorded (commit 4ca3c46)
045,2026-12-21,mdet,d2c3304,DRC draws of the ECO layout (--only drc --seed 2 to 5),,,,,0,,,four draws of 432 windows: 0 violations; with the sign-off draw 1048 distinct windows and 45.5% of the die judged; about 90 min a draw
046,2026-12-21,mdet,15fd684,flat timing detail of the core interface paths on the release 1.1 ECO layout (func ss ff; ss coupling x2; ff coupling x0),11.3,0,9.7,,,,,port setup at SS 5.5 ps (chan_index and llr_ready) 7.8 (chan_valid) 12.6 (prior_valid); bound -13.3 ps setup (64 llr_data) and -17.7 ps output hold (39); llr_data register to pin 278-380 ps at SS x2 and 84-124 ps at FF x0; four sessions of 16-21 s at 4 threads
047,2026-12-21,both,77ff33c+changes,first layout of revision 2.0 and flat timing,11.3,0,10.6,0,0,,,port setup at SS +43.6 ps (llr_ready); bound setup -1.3 ps (1 minima end) and output hold against the neighbours -0.8 ps (3 ends)
048,2026-12-21,both,77ff33c+changes,chained input hold buffers taken out where FF hold keeps 15 ps; bound round margins 5 ps setup and 2 ps hold,11.3,0,10.6,0,0,,,port setup +53.7 ps; bound met (setup +1.8 ps; output hold +4.6 ps); a first version that also took fanout buffers dropped llr_ready to +23.9 ps
049,2026-12-21,both,77ff33c+changes,LLR port register behind eight clock gates,11.3,0,11.0,0,0,,,port setup +67.9 ps; bound setup -15.0 ps at 150 ends (scaling register to R store 3; reduction to LLR port; feed; minima)
050,2026-12-21,both,77ff33c+changes,scaling register in the west region; two bound rounds; spare cells,,,,0,0,,,bound round at -26.6 ps setup and -6.9 ps hold on llr_data (inverter before each output buffer 100 um from its register)
051,2026-12-21,both,c6df482,LLR output inverters in the port region,4.9,0,10.1,0,0,,,port setup +56.9 ps; bound met at every end and port (setup +1.3 ps; hold +6.9 ps; output hold +17.8 ps; tile +0.0 / +3.4 ps); tile alone +4.5 / +16.0 ps; every own check passed
052,2026-12-21,both,ec622c9,hold delay on the core outputs kept before the output buffers: the layout signed off,4.9,0,10.2,0,0,,,port setup at SS +55.4 ps (llr_ready) and hold at FF +39.6 ps; bound met at every end and port (setup +1.3 ps; hold +9.2 ps; outputs' hold against the neighbours +17.8 ps; tile +0.0 / +3.4 ps); all 192 llr_data pins driven by their output buffers (137 by a hold buffer in run 051)
053,2026-12-21,mdet,ec622c9,sign-off command on the layout of run 052 (--only bench size placement routing power slack constrained exceptions --record),39.0,0,5.9,0,0,34858,7954,8 checks passed in 59 min; hold +5.9 ps at FF on vec_y[37] against release 1.1's +9.3 ps; 179.1 mW; figures recorded; the tile's whole run with --record: SIGNOFF PASS 27 checks (+21.7 / +15.3 ps; 8.97 mW); the tile's release bars: SIGNOFF PASS 28 checks in 20 min
054,2026-12-21,both,ec622c9,make signoff SIGNOFF_FLAGS=--record from a clean checkout (stopped),,,,,,,,tile SIGNOFF PASS and every own check passed; the top's electrical check failed on one scan enable pin (rebuffer4/A 0.367 ns against 0.32 ns) and the run was stopped
055,2026-12-21,mdet,d7d5dde,slew buffers per far load; spare input hold buffers judged against the SDC's own reference,4.9,0,10.2,0,0,,,929 of 3329 input hold buffers taken out (2092 in run 052); slew rounds end with no net near the limit; port setup +54.4 ps (prior_llr); port hold +39.7 ps; bound met (setup +1.3 ps; hold +10.2 ps; outputs' hold +17.8 ps)
056,2026-12-21,both,d7d5dde,make signoff SIGNOFF_FLAGS=--record from a clean checkout with an empty build folder,31.8,0,10.1,0,0,34858,8058,SIGNOFF PASS at both levels (tile 27 checks: +21.7 / +15.3 ps; IR 0.35% / 0.40%; 8.97 mW; top: IR 1.73% / 1.51%; 179.2 mW); every own check passed; layout byte for byte the working build's; figures recorded
057,2026-12-21,both,d7d5dde,release bars (signoff run --release) on the layout of run 055,31.8,0,10.1,0,0,34858,8058,SIGNOFF PASS at both levels: tile 28 checks in 20 min; top 30 checks in 128 min; record of figures passed; DRC draw without violation
058,2026-12-21,both,be42983,make handoff at the release commit,,,,,,,,34 hand-off files of release 2.0 with both levels' spare cell maps in 3.3 min; hand-off SDC read-back within 0.001 ps over 960 ports in each mode and corner
059,2026-12-21,mdet,4d18386,bench on release 2.0's RTL: make bench-reset-order,,,,,,,,3 of 39 runs pass; every run with a port's copy asserting a cycle late has a ready or llr_valid high while the core is in reset; run record 013
060,2026-12-21,mdet,4d18386,bench on release 2.0's gates: make bench-reset-order-gates (synthesized and routed netlists),,,,,,,,3 of 39 runs pass on each netlist with the RTL's first findings; 1.9 and 4.1 min
061,2026-12-21,mdet,f3f726f,reset ECO on release 2.0's routed top (make reset-eco; third mapping),,,,0,0,,,layout tool's own figures equal before and after; pin arrival spread at the three first stages 1.6 ps SS / 1.1 ps FF; 4 pins reconnected; 1 spare tie; 6 nets routed again with no violation; first mapping missed the crosstalk bound by 36.6 ps into the east copy; run record 014
062,2026-12-21,mdet,f3f726f,own checks on the ECO layout (working build),4.9,0,10.2,0,0,,,flat timing and bound as release 2.0 (port setup 54.4; bound +1.3/+10.2/+17.8); reset nets setup >= 164.2 ps at SS and hold >= 44.9 ps at FF in both modes; clock report 519.7-571.9 ps; scan 88 chains; equivalence with 2.1 RTL (guided by 2.0's synthesis); spares 1 used
063,2026-12-21,mdet,f3f726f,sign-off checks on the working build (--only lock structure design bench gatesim crossings frozen rtl equiv),,,,,,,,all passed but equiv; equiv against the whole resynthesis stopped before it ended
064,2026-12-21,both,f3f726f,make signoff SIGNOFF_FLAGS=--record from a clean checkout (stopped),,,,,,,,release 2.0 rebuilt to its checksums; tile SIGNOFF PASS; every own check passed; top: ERROR equiv after 2640 s (130 vectoring registers undecided against the whole resynthesis); stopped
065,2026-12-21,both,5df1488,equiv on the spliced netlist; top mutants --seed 2; tile release bars (working build),,,,,,,,equiv PASS in 81 s; mutants 28 of 30 and 16 of 20 (survivors 12 13 91 92 101 104); tile signoff --release SIGNOFF PASS 28 checks in 21 min
066,2026-12-21,both,5df1488,make signoff SIGNOFF_FLAGS=--record from a clean checkout with an empty build folder,31.8,0,10.1,0,0,34856,8058,SIGNOFF PASS at both levels (tile 27 checks: +21.7 / +15.3 ps; IR 0.35% / 0.40%; 8.97 mW; top mdet_reset 30 checks with frozen 7 of 7: IR 1.73% / 1.51%; 179.0 mW); release 2.0 rebuilt to its checksums; every own check passed; 134 min; ECO layout byte for byte the working build's; figures recorded; run record 015
067,2026-12-21,both,398d3a6,release bars (signoff run --release) on the working build (tile and ECO files byte for byte run 066's),,,,,,,,mdet_tile SIGNOFF PASS 28 checks in 26 min with run 066's records; the top's first release run stopped on a DRC traceback when the disk filled (18:16) and was started again at 18:25
068,2026-12-21,both,398d3a6,make handoff at the release commit,,,,,,,,34 hand-off files of release 2.1 in 3 min; the top's spare map marks spare_08_02_tiehi; hand-off SDC read-back within 0.001 ps over 960 ports in each mode and corner
069,2026-12-22,mdet,0b907e7,bench on release 2.1's RTL: make bench-mends MENDS_RTL=(copy of rtl/ at 0b907e7),,,,,,,,0 of 3 runs pass: llr_limits B18 -41 where the model gives +41; channel_rate 129 cycles between channels; ring_reset_short an LLR word of the reset values before the ring node's first apply; run record 016
070,2026-12-22,mdet,179cea2,bench-mends check-faults-mends check-faults-ports bench-reset-order check-faults-reset-order on release 2.2's RTL,,,,,,,,3 of 3 pass; each defect put back is caught with its own line; prior_ready bad copy caught by the ready deadline at cycle 893; reset order 39 of 39 and its bad copy (a synchronizer per copy) fails 7 of 7; design.json bench 16 of 16 with latency 58 and 16 cycles per vector
071,2026-12-22,mdet,179cea2,first layout run of release 2.2's top (working build),31.6,0,11.5,0,0,,,flat timing: crosstalk bound setup -6.2 ps on u_center.u_operands.q[280] to a tile's feed_prior (RVT scan flop kept out of repair); with that flop's LVT twin a store's write data read -0.0 ps; every flop within the 5 ps aim swapped (22): bound +1.3 ps; run record 016
072,2026-12-22,both,1b5f64d,working-build sign-off: tile whole run and top without drc and lvs (--record); every own check,62.0,0,7.0,0,0,35741,7889,tile SIGNOFF PASS 27 checks (+21.7 / +15.3 ps; 8.97 mW; unchanged); top 26 checks passed (setup +62.0 ps, hold +7.0 ps at FF, IR 1.73% / 1.52%, 178.6 mW, synth cells 35741); own checks all passed: flat timing (bound +1.3 / +5.5 ps), clock report 517.0 to 580.6 ps / 63.6 ps, scan shift, equivalence, targets (SLVT 12.9%), spares, reset order on the routed netlist 39 of 39, proofs; figures recorded
073,2026-12-22,both,54b4165,make signoff SIGNOFF_FLAGS=--release from a clean checkout with an empty build folder,62.0,0,7.0,0,0,35741,7889,SIGNOFF PASS at both levels under the release bars (tile 28 checks: +21.7 / +15.3 ps; IR 0.35% / 0.40%; 8.97 mW; top 30 checks: +62.0 / +7.0 ps; IR 1.73% / 1.52%; 178.6 mW; DRC and LVS clean; record 17 of 17); every own check passed; layout byte for byte the working build's; 96 min; run record 016
074,2026-12-22,both,a004537,make handoff on the working build (the layout of run 073),,,,,,,,34 hand-off files of release 2.2 with both levels' spare cell maps (all 540 top spares free); hand-off SDC read-back within 0.001 ps over 960 ports in each mode and corner; every bad input of the read-back caught
075,2026-12-22,both,5e62ae5,.ci/run in a clean clone with an empty HOME,,,,,,,,make ci passed in 1328 s (also at c017733 in 1586 s and at 28c26b5 in 1448 s; a first try at 851a0b0 failed in bench-reset-copies, which still counted two edges from the pin)
