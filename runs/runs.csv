run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,2026-12-19,mdet_tile,36ea263,synthesis,,,,,,29008,4232,first synthesis; port budgets carried the synthesis tree estimate (missed by 80 ps)
002,2026-12-19,mdet_tile,880f61f,synthesis,,,,,,26437,3941,clock latency 0 in synthesis; met by the estimate
003,2026-12-19,mdet_tile,880f61f,placement,5.0,0,,,,28022,4537,placed at 58.7%; five chains of 1153 to 1157 flops; placed netlist proved equal to the RTL
004,2026-12-19,mdet,8fc2162,synthesis,,,,,,31766,,tiles as black boxes; well over the 20000-cell plan
005,2026-12-19,mdet,8fc2162,placement,-193.7,-12397.9,,107944,,47599,,vectoring multiplier and rotator stages 700 to 775 ps of logic
006,2026-12-20,mdet,537a050,placement,-91.7,-8087.7,,,,52532,,rotator and vectoring restaged; synthesis spends the new slack on area
007,2026-12-20,mdet,96bd9ac,placement,17.0,0,-0.02,0,,53188,146622,reset copies at their ports; synthesis aim 0.85; repair settings; 77 slew misses left
