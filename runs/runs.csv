run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,setting
01a,before eee1eb4,detailed placement,-0.996,-7.489,0.225,7732,not run,1309393,48.9,flow constraints; density 0.62; block slew limit 0.5 ns
01b,before eee1eb4,detailed placement,1.279,0.000,0.225,7492,not run,1309393,48.9,func constraints; density 0.62; block slew limit 0.5 ns
02a,eee1eb4,detailed placement,1.132,0.000,0.233,4218,not run,1249371,48.7,density 0.62
02b,eee1eb4,detailed placement,1.134,0.000,0.193,1561,not run,1264615,48.9,density 0.50
02c,eee1eb4,detailed placement,1.066,0.000,0.233,1329,not run,1286220,49.2,density 0.42
03a,5735e84,detailed placement,0.508,0.000,0.211,3158,not run,1280497,49.3,block slew limit 0.5 ns; density 0.42
03b,5735e84,detailed placement,0.653,0.000,0.191,8819,not run,1004356,45.9,block slew limit 1.5 ns; density 0.42
04a,5735e84,detailed placement,1.198,0.000,0.239,2613,not run,1007935,46.0,density 0.35
04b,5735e84,detailed placement,0.872,0.000,0.216,1488,not run,1011880,46.0,density 0.30
05a,bfb24b1,detailed placement,0.454,0.000,0.216,7447,not run,1005617,45.9,density 0.35
05b,bfb24b1,detailed placement,0.700,0.000,0.224,4247,not run,1010767,46.0,density 0.30
06,249d1ff,clock tree,0.657,0.000,0.094,not run,not run,not measured,not measured,tree builder defaults measured first; gates sdlclkp_4; slew aim 0.22 ns; leaf clusters 24
07a,249d1ff,global route,-0.361,-0.482,0.073,1459,not run,not measured,not measured,shares 0.45/0.3/0.2/0.15; no repair on routes
07b,249d1ff,global route,0.880,0.000,0.106,360,not run,1014130,46.0,read scheduler padded 1 site; repair on routes
07c,249d1ff,global route,not measured,not measured,not measured,261,not run,not measured,not measured,read scheduler 2 sites; flow table 1
07d,249d1ff,global route,0.514,0.000,0.110,113,not run,not measured,not measured,met3 share 0.1
07e,249d1ff,global route,not measured,not measured,not measured,55,not run,not measured,not measured,met1 share 0.4; met2 0.25
07f,249d1ff,clock tree,-1.002,-704.054,0.092,61,not run,not measured,not measured,flow table 2 sites; reset paths at 8 ns
07g,249d1ff,global route,0.760,0.000,0.107,151,not run,not measured,not measured,flow table 1 site; met3 share 0.05; reset paths at the shift bound
08,249d1ff,detailed route,0.663,0.000,0.103,151,0,1057419,not measured,routed with 0 router violations; hold repair on extracted wires; sign-off in full
08e,249d1ff,ECO,0.663,0.000,0.103,151,0,1061977,46.65,buffer on every port; sign-off slack +0.798 ns setup and +0.098 ns hold in func
10,311f1ab,ECO,0.894,0.000,0.106,172,0,1080008,46.90,clock gates copied per six registers within 60 um; trees on the clock ports' nets; insertion 3.469 ns routed
11,98e7ba9,sign-off,1.006,0.000,0.083,172,0,1080008,46.90,clean checkout through make signoff; sign-off's own slack and area
12,298340c,sign-off,1.006,0.000,0.083,172,0,1080008,46.90,clean checkout through make signoff; SIGNOFF PASS and every own check passed
13,298340c + kit update,ECO,0.469,0.000,0.051,not measured,0,1089658,47.03,updated kit; 297 clock nets split in place and 458 buffers ahead of early sink drivers; insertion 3.396 ns; sign-off with --record
14a,5cdf1c3,sign-off,1.006,0.000,0.083,172,0,1080008,46.90,clean checkout; make signoff-frozen SIGNOFF PASS against the record; every own check passed
14b,5cdf1c3 + kit update,sign-off,0.469,0.000,0.051,not measured,0,1089658,47.03,clean checkout; make signoff-eco SIGNOFF PASS against the record; every own check and the ECO bounds passed
16a,c0523be,sign-off,1.006,0.000,0.083,172,0,1080008,46.90,clean checkout; make signoff with --release; frozen half failed only record (die_aspect not yet recorded); recorded in 1671961
16b,c5205f6,sign-off,1.006,0.000,0.083,172,0,1080008,46.90,release 1.0; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 105.9 min 30.9 GiB; every own check and view check passed
16b,c5205f6 + kit update,sign-off,0.469,0.000,0.051,not measured,0,1089658,47.03,release 1.0; same make call; ECO SIGNOFF PASS 136.5 min 31.3 GiB; every own check and the ECO bounds passed
17,c5205f6 (build of 16b),hand-off views,1.006,0.000,0.083,not measured,not run,1080008,46.90,views of release 1.0 read as the chip reads them; trial route clean; 1.0 SDCs refused; SDCs per mode and corner equal to the block constraints; GDS repeatable
18,ca23fac,sign-off,1.006,0.000,0.083,172,0,1080008,46.90,release 1.0.1; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 120.0 min 29.1 GiB; every own check and view check passed
18,ca23fac + kit update,sign-off,0.469,0.000,0.051,not measured,0,1089658,47.03,release 1.0.1; same make call; ECO SIGNOFF PASS 112.1 min 30.9 GiB; every own check and the ECO bounds passed
19,1e3ee22,sign-off parts,1.190,0.000,0.067,183,not run,1105983,47.25,designed H trunk to 16 taps with tree-builder trees below and taps balanced at global route; latest clock sink 3.198 ns (ss) and 3.312 ns on the updated kit; sign-off placement routing power slack clocks electrical constrained passed; power 209.3 mW
19,1e3ee22 + kit update,sign-off parts,0.699,0.000,0.072,not measured,not run,1106028,47.25,ECO on the new tree adds no clock cell (0.01% changed); latest sink 3.312 ns skew 0.368 ns; power 213.3 mW
20,ca23fac (build of 18),extraction comparison,1.006,0.000,0.083,not measured,not run,1080008,46.90,hand-off SPEF of 1.0.1 against sign-off's: layout tool's extractor 5.4% heavier; OpenRCX with the kit's cut resistances equals sign-off; every net equal on the 1.1 build of run 19
21,97ae869,sign-off,1.190,0.000,0.067,183,0,1105983,47.25,release 1.1; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 106.6 min 29.6 GiB; every own check and view check passed
21,97ae869 + kit update,sign-off,0.699,0.000,0.072,not measured,0,1106028,47.25,release 1.1; same make call; ECO SIGNOFF PASS 126.0 min 32.2 GiB; every own check and the ECO bounds passed
22,97ae869 (build of 21),power table,1.190,0.000,0.067,not measured,not run,1105983,47.25,release 1.1's sign-off power split by unit kind and clock gate; trees below the taps 33.2 mW; registers clocked every cycle with seldom-high enables about 25 mW
23,97ae869 (build of 21),parasitics study,0.981,not measured,not measured,not measured,not run,1105983,47.25,global-route estimate with platform layer values against sign-off's 1.189 ns; fitted per-layer values gave 0.549 ns; platform values kept; repair at global route on failing paths only
24,4152f7d and 1.1 placement,clock tree variants,not measured,not measured,not measured,not measured,not run,not measured,not measured,tree sizing variants judged at global route on the sign-off extraction; chosen: per-tap window sizing at 0.18 ns slew with size 1 barred; latest sink 3.202 ns skew 0.441 ns
25,98ff790,sign-off parts,0.974,0.000,0.060,80,not run,1071296,46.78,W1 W2 W3 attempt; power 192.6 mW (clock 33.7); latest sink 3.192 ns skew 0.433 ns; frozen tree on updated kit 3.315 ns 120.0 ps; record renewed
25,98ff790 + kit update,sign-off parts,0.622,0.000,0.064,not measured,not run,1071555,46.78,ECO on the sized tree: 29 sink drivers padded; changed cells 0.05%; power 196.6 mW (clock 35.0); latest sink 3.315 ns skew 0.416 ns
26,98ff790,sign-off,0.974,0.000,0.060,80,0,1071296,46.78,release 1.2; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 112.7 min 28.8 GiB; every own check and view check passed
26,98ff790 + kit update,sign-off,0.622,0.000,0.064,not measured,0,1071555,46.78,release 1.2; same make call; ECO SIGNOFF PASS 112.8 min 33.5 GiB; every own check and the ECO bounds passed
27,e2ab328 with 1.2 scripts,routed design,1.171,0.000,0.052,79,0,1136854,46.61,six-entry RTL on release 1.2's layout scripts; trees of 8 and 9 levels below three taps; tap target 3.341 ns; frozen 3.420 ns skew 0.435 ns on extraction
27,e2ab328 with 1.2 scripts + kit update,routed ECO,0.356,0.000,0.115,not measured,0,not measured,46.61,frozen tree on the updated kit 3.601 ns; 122 tree nets split and 2810 sink drivers padded; latest sink 3.957 ns skew 0.559 ns
27,e2ab328,routed design,1.059,0.000,0.093,96,0,1134195,46.61,gate copies held at sdlclkp_4 and 16 splits near the taps' latest sinks; tap target 3.177 ns; frozen 3.189 ns skew 0.362 ns on extraction
27,e2ab328 + kit update,routed ECO,0.405,0.000,0.105,not measured,0,1134195,46.61,splits tried one at a time; frozen tree on the updated kit 3.364 ns skew 0.395 ns; no split and no pad
28,4a6178e,routed design,0.048,0.000,0.107,156,0,not measured,45.00,repaired RTL (six pending writes; run isolation; eight-bit write timestamps); run 27's tree changes and the tree builder kept from the data paths; tap target 3.261 ns; latest sink 3.14 ns at CTS; worst paths reset synchroniser to ig_ready
28,4a6178e + kit update,routed ECO,-0.461,-13.932,0.085,not measured,0,not measured,45.00,6 tree nets split and 14 pads; latest sink 3.515 ns skew 0.419 ns; configuration terms to scheduler requests fail on the updated kit
29,d5360b4 at 4a6178e,routed design,0.048,0.000,0.107,156,0,not measured,not measured,reset data loads behind up to 22 repair buffers on the reset net; ig_ready 0.048 ns; tap target 3.261 ns
29,d5360b4 at 4a6178e + kit update,routed ECO,-0.461,-13.932,0.085,not measured,0,not measured,not measured,repair round taken back on ig_ready; 6 splits 14 pads; latest sink 3.515 ns skew 0.419 ns
29,d5360b4 at aa588a5,routed design,0.790,0.000,0.108,133,0,not measured,not measured,data loads of the reset on two mux copies; ig_ready 2.52 ns; tap target 3.289 ns
29,d5360b4 at aa588a5 + kit update,routed ECO,0.168,0.000,0.112,not measured,0,not measured,not measured,ECO repair margin 0.15 ns; 7 splits 2 pads; latest sink 3.525 ns skew 0.421 ns
29,d5360b4 at 6225ccb,routed design,0.820,0.000,0.108,133,0,not measured,not measured,latest tap's cells a size up at global route; tap target 3.257 ns
29,d5360b4 at 6225ccb + kit update,routed ECO,0.153,0.000,0.102,not measured,0,not measured,not measured,8 splits 137 pads; latest sink 3.500 ns before the splits and 3.552 ns after; skew 0.429 ns
29,d5360b4 at 876452e,routed design,0.016,0.000,0.111,133,0,not measured,not measured,tap margin 0.10 ns; a diode on the reset pins' chain at 9.984 ns of the 10 ns shift bound; clk_core 0.810 ns
29,d5360b4 at 876452e + kit update,routed ECO,-0.145,-0.145,0.112,not measured,0,not measured,not measured,no split 19 pads; latest sink 3.489 ns skew 0.441 ns; clk_core 0.151 ns
29,d5360b4 at 9f77e27,routed design,0.808,0.000,0.072,124,0,not measured,not measured,reset pins on their own net without synthesis buffers; ig_ready 2.69 ns; tap target 3.221 ns; placed netlist equal to the RTL
29,d5360b4 at 9f77e27 + kit update,routed ECO,0.159,0.000,0.113,not measured,0,not measured,not measured,no split no pad; latest sink 3.463 ns skew 0.397 ns
30,d5360b4 at 29d0232,sign-off parts,0.697,0.000,0.065,not measured,not run,not measured,not measured,record run stopped: a cell and a net both named reset_east_data; power check's netlist reader refused it and the net had no parasitics
30,d5360b4 at ad84b5a,sign-off parts,0.697,0.000,0.065,not measured,not run,1134626,not measured,mux copies renamed; record renewed; power 192.1 mW; func setup 0.859 ns; shift recovery 0.697 ns; latest sink 3.259 ns skew 0.386 ns; hold buffers 0.11%
30,d5360b4 at ad84b5a + kit update,sign-off parts,0.468,0.000,0.099,not measured,not run,1135819,not measured,record renewed; power 196.1 mW; changed cells 0.39% (own 0.30%); latest sink 3.383 ns skew 0.397 ns; frozen tree on updated kit 3.383 ns 128.0 ps
31,81c79bc,sign-off,0.859,0.000,0.065,not measured,0,1134626,46.67,release 1.3; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 51.0 min 31.5 GiB; every own check and view check passed
31,81c79bc + kit update,sign-off,0.468,0.000,0.099,not measured,0,1135819,46.67,release 1.3; same make call; ECO SIGNOFF PASS 54.6 min 32.9 GiB; every own check and the ECO bounds passed; own changes 0.30%
32,3caf127 (synthesized from a test copy),sign-off parts,not measured,not measured,not measured,not measured,not run,not measured,not measured,run ownership; first record stopped: gatesim failed on runs and random (test copy of the aligner in the netlist)
32,180ce6f,sign-off parts,not measured,not measured,not measured,not measured,not run,not measured,not measured,synthesis redone; record stopped: electrical failed (two crossbar pins 1.6 ns on a 2.7 mm wire)
32,9921cd7,sign-off,0.557,0.000,0.102,not measured,0,1145283,46.60,release 1.4; long-wire buffers (3); record renewed; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 64.3 min 29.9 GiB; every own check and view check passed
32,9921cd7 + kit update,sign-off,0.361,0.000,0.104,not measured,0,1146593,46.60,release 1.4; same make call; ECO SIGNOFF PASS; every own check and the ECO bounds passed; own changes 0.47%
33,d13fab1,sign-off parts,0.803,0.000,0.097,not measured,0,1136296,46.73,ended-bit RTL; record renewed (12 checks passed)
33,d13fab1 + kit update,sign-off parts,0.484,0.000,0.101,not measured,0,1136809,46.73,ended-bit RTL; record renewed (13 checks passed); changed cells 0.17%
33,a304cec,sign-off,0.803,0.000,0.097,not measured,0,1136296,46.73,release 1.5; clean checkout; one make signoff with --release; frozen SIGNOFF PASS 69.1 min 29.7 GiB; every own check and view check passed
33,a304cec + kit update,sign-off,0.484,0.000,0.101,not measured,0,1136809,46.73,release 1.5; same make call; ECO SIGNOFF PASS 67.8 min 32.8 GiB; every own check and the ECO bounds passed; own changes 0.13%
