run,record,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,die_area_um2
first layout,First layout at four lanes,4,global route,-0.463,-1.450,0.024,0,,6724166
first layout with placement repair,First layout at four lanes,4,detailed route,-2.276,-94.666,0.016,0,0,6709854
bank gaps 80/60,Lane bands and bank-row gaps,2,detailed route,0.628,0.000,0.002,0,0,
bank gaps 40/40,Lane bands and bank-row gaps,2,detailed route,-1.784,-3.495,0.027,0,0,4867759
lane regions,Lane bands and bank-row gaps,2,detailed route,0.602,0.000,0.014,0,0,4867759
sign-off views,Layout on sign-off's views,2,detailed route,0.373,0.000,0.030,0,0,4867759
scan_en tree kept,Layout on sign-off's views,2,detailed route,1.092,0.000,0.013,0,0,4867759
stacked banks without pockets,Floorplan at 60% with stacked banks,2,global route,0.602,0.000,0.011,0,,4558869
banks facing,Floorplan at 60% with stacked banks,2,global route,0.912,0.000,0.100,0,,4558869
stacked banks with pockets,Floorplan at 60% with stacked banks,2,detailed route,0.916,0.000,0.046,0,0,4558869
rev B ECO,Rev B on the routed layout,2,detailed route,1.093,0.000,0.013,,0,4867759
whole sign-off,Sign-off of the base revision,2,sign-off,0.808,0.000,0.076,0,0,4558869
whole sign-off rev B,Sign-off of rev B,2,sign-off,0.808,0.000,0.076,0,0,4558869
worst paths by group,Worst paths by group,2,sign-off,0.807,0.000,0.076,,,4558869
clock tree as built,Clock tree insertion,2,detailed route,0.916,0.000,0.046,,0,4558869
clock tree with inverters,Clock tree insertion,2,detailed route,0.692,0.000,0.059,,,4558869
clock tree with inverters of sizes 4 to 16,Clock tree insertion,2,detailed route,0.474,0.000,0.087,,,4558869
extra DRC rules,Strict antennas and the extra DRC rules,2,sign-off,,,,,0,4558869
strict antenna deck,Strict antennas and the extra DRC rules,2,sign-off,,,,,0,4558869
bench margin,Bench run time,2,bench,,,,,,
mutants seed 1 rerun,Set start after a break and a second mutant draw,2,mutants,,,,,,
mutants seed 2,Set start after a break and a second mutant draw,2,mutants,,,,,,
mutants seed 2 rerun,Set start after a break and a second mutant draw,2,mutants,,,,,,
release 1.0,Release 1.0 sign-off,2,sign-off,0.808,0.000,0.076,0,0,4558869
release 1.0 rev B,Release 1.0 sign-off,2,sign-off,0.808,0.000,0.076,0,0,4558869
current density check,Current density of the supply grid,2,sign-off,0.808,0.000,0.076,0,0,4558869
current density check rev B,Current density of the supply grid,2,sign-off,0.808,0.000,0.076,0,0,4558869
lane area recovery,Lane area recovery,2,detailed route,0.730,0.000,0.073,0,0,4558869
lane area recovery sign-off,Lane area recovery,2,sign-off,0.415,0.000,0.075,0,0,4558869
lane area recovery sign-off rev B,Lane area recovery,2,sign-off,0.415,0.000,0.075,0,0,4558869
release 1.1,Release 1.1 sign-off,2,sign-off,0.415,0.000,0.075,0,0,4558869
release 1.1 rev B,Release 1.1 sign-off,2,sign-off,0.415,0.000,0.077,0,0,4558869
extra DRC rules 1.1,Release 1.1 sign-off,2,sign-off,,,,,0,4558869
bench four lanes RTL,Bench time at four lanes,4,bench,,,,,,
bench four lanes synthesized netlist,Bench time at four lanes,4,gatesim,,,,,,
mutants two lanes,Bench time at four lanes,2,mutants,,,,,,
mutants four lanes,Bench time at four lanes,4,mutants,,,,,,
four lanes first layout,Four-lane floorplan,4,sign-off layout and timing,0.453,0.000,0.057,548,0,6794986
four lanes slew limit,Four-lane floorplan,4,final database,0.619,0.000,0.066,1536,0,6794986
four lanes tie cells,Four-lane floorplan,4,sign-off,0.219,0.000,0.036,104,0,6794986
four lanes tie cells rev B,Four-lane floorplan,4,sign-off timing,0.219,0.000,0.036,104,0,6794986
two lanes slew limit and tie cells,Weak drivers after repair,2,sign-off timing,0.844,0.000,0.070,70,0,4558869
two lanes slew limit and tie cells rev B,Weak drivers after repair,2,sign-off timing,0.846,0.000,0.070,70,0,4558869
release 2.0 candidate two lanes,Four-lane sign-off,2,sign-off,0.844,0.000,0.070,70,0,4558869
release 2.0 candidate two lanes rev B,Four-lane sign-off,2,sign-off,0.846,0.000,0.070,70,0,4558869
release 2.0 candidate four lanes rev B,Four-lane sign-off,4,sign-off (equiv undecided),0.219,0.000,0.036,104,0,6794986
release 2.0 e37fbd9 two lanes rev B (idle cells),Release 2.0 sign-off,2,worst paths (annotation failed),,,,,,4558869
release 2.0 433e5ae two lanes,Release 2.0 sign-off,2,sign-off,0.844,0.000,0.070,70,0,4558869
release 2.0 433e5ae two lanes rev B,Release 2.0 sign-off,2,sign-off,0.847,0.000,0.070,70,0,4558869
release 2.0 433e5ae four lanes,Release 2.0 sign-off,4,sign-off,0.219,0.000,0.036,104,0,6794986
release 2.0 433e5ae four lanes rev B,Release 2.0 sign-off,4,sign-off (equiv undecided),0.219,0.000,0.036,104,0,6794986
products apart 137d669 four lanes (working folder),Products built apart,4,sign-off timing,0.719,0.000,0.073,,,6794986
release 2.0 9f55d15 two lanes,Release 2.0 sign-off,2,sign-off (record failed),0.630,0.000,0.074,,0,4558869
release 2.0 7b9c8fd two lanes,Release 2.0 sign-off,2,sign-off,0.630,0.000,0.074,,0,4558869
release 2.0 7b9c8fd two lanes rev B,Release 2.0 sign-off,2,sign-off,0.630,0.000,0.074,,0,4558869
release 2.0 7b9c8fd four lanes,Release 2.0 sign-off,4,sign-off,0.719,0.000,0.073,,0,6794986
release 2.0 7b9c8fd four lanes rev B,Release 2.0 sign-off,4,sign-off (resumed),0.719,0.000,0.073,,0,6794986
release 2.0 7b9c8fd two lanes release bars,Release 2.0 sign-off,2,release,0.630,0.000,0.074,,0,4558869
release 2.0 7b9c8fd two lanes rev B release bars,Release 2.0 sign-off,2,release,0.630,0.000,0.074,,0,4558869
release 2.0 7b9c8fd four lanes release bars,Release 2.0 sign-off,4,release,0.719,0.000,0.073,,0,6794986
release 2.0 7b9c8fd four lanes rev B release bars,Release 2.0 sign-off,4,release,0.719,0.000,0.073,,0,6794986
release 2.0 7b9c8fd two lanes extra DRC,Release 2.0 sign-off,2,extra DRC rules (out of memory),,,,,,4558869
release 2.0 7b9c8fd four lanes extra DRC,Release 2.0 sign-off,4,extra DRC rules,,,,,0,6794986
release 2.0 7b9c8fd two lanes extra DRC again,Release 2.0 sign-off,2,extra DRC rules,,,,,0,4558869
spares trial repair round slew only,Spare cells and rev B in metal,2,rev B sign-off timing,0.401,0.000,0.076,,,4558869
spares trial repair round slew only,Spare cells and rev B in metal,4,rev B sign-off timing,0.264,0.000,0.081,,,6794986
spares trial setup margin 0.8 nominal,Spare cells and rev B in metal,2,rev B sign-off timing,0.678,0.000,0.077,,,4558869
spares trial setup margin 0.8 nominal,Spare cells and rev B in metal,4,rev B sign-off timing,0.475,0.000,0.081,,,6794986
spares trial setup margin 0.8 scaled,Spare cells and rev B in metal,2,rev B sign-off timing,0.602,0.000,0.075,,,4558869
spares trial setup margin 0.8 scaled,Spare cells and rev B in metal,4,rev B sign-off timing,0.673,0.000,0.081,,,6794986
release 2.1 01c3e55 two lanes,Release 2.1 sign-off,2,sign-off,0.602,0.000,0.075,,0,4558869
release 2.1 01c3e55 two lanes rev B,Release 2.1 sign-off,2,sign-off,0.602,0.000,0.075,,0,4558869
release 2.1 01c3e55 four lanes,Release 2.1 sign-off,4,sign-off,0.673,0.000,0.081,,0,6794986
release 2.1 01c3e55 four lanes rev B,Release 2.1 sign-off,4,sign-off,0.673,0.000,0.081,,0,6794986
release 2.1 01c3e55 two lanes extra DRC,Release 2.1 sign-off,2,extra DRC rules,,,,,0,4558869
port mends f443689 two lanes,Port mends and new layouts,2,sign-off,0.691,0.000,0.080,,0,4558869
port mends f443689 two lanes rev B,Port mends and new layouts,2,sign-off,0.690,0.000,0.080,,0,4558869
port mends f443689 four lanes,Port mends and new layouts,4,sign-off,0.561,0.000,0.054,,0,6794986
port mends f443689 four lanes rev B,Port mends and new layouts,4,sign-off,0.561,0.000,0.054,,0,6794986
port mends f443689 two lanes extra DRC,Port mends and new layouts,2,extra DRC rules,,,,,0,4558869
