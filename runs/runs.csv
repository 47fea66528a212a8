run,stage,setup_wns_ns,setup_tns_ns,setup_slack_ns,hold_slack_ns,overflow,drc,cell_area_um2,cells,source
01,3_place,0.000,0.000,0.544,-0.086,,,586690,62043,flow estimate at ss; hold on ideal clocks
01,6_route,,,,,,0,610282,63584,timing not valid: extracted wires were not loaded
02,3_place,0.000,0.000,0.698,0.243,,,592072,63550,flow estimate at ss
02,5_grt,0.000,0.000,0.862,0.102,,,602283,63714,flow estimate; 557 tracks over the adjusted capacity; overflow not recorded
02,6_route,0.000,0.000,0.858,0.094,,0,602902,63888,flow extraction
02,signoff,-18.347,-32.24,-18.347,0.083,,0,602900,,signoff timing and layout; func ss +0.910; shift fails on crossing bound
03,3_place,0.000,0.000,0.019,0.100,,,592566,63858,flow estimate at ss; ports buffered
03,4_cts,0.000,0.000,0.705,0.100,,,599163,63403,flow estimate
03,5_grt,0.000,0.000,0.577,0.103,42,,600717,63835,flow estimate; 42 gcell edges over their free tracks after incremental routing
03,6_route,0.000,0.000,0.553,0.106,,0,601021,63920,flow extraction
03,signoff,0.000,0.000,0.685,0.092,,0,601021,63920,signoff timing and layout; power and ir not run
04,3_place,0.000,0.000,0.534,-0.175,,,529450,56415,flow estimate at ss; 24 entries; slew repaired to 0.675 ns
04,4_cts,0.000,0.000,1.269,0.100,,,540896,56980,flow estimate
04,5_grt,0.000,0.000,0.929,0.114,1,,542448,57294,flow estimate; 1 gcell edge over its free tracks after incremental routing
04,6_route,0.000,0.000,1.215,0.108,,0,542632,57345,flow extraction
04,signoff,0.000,0.000,1.218,0.101,,0,542384,56924,whole signoff run before the chain ends moved to flops with reset; 29 passed; record not yet written
04,signoff,0.000,0.000,1.222,0.078,,0,542632,57345,"whole signoff run with the own checks; SIGNOFF PASS, 30 passed"
05,eco,0.000,0.000,0.549,0.110,,0,543870,57479,flow extraction; ECO on the final run 04 base with slew repaired to 0.6 ns; 134 added 35 resized 60 moved
05,signoff,0.000,0.000,0.422,0.079,,0,543918,57479,ECO level; 21 groups with --only pass; no whole run yet
07,eco_trial,0.000,0.000,0.422,0.079,,0,543918,57479,whole ECO signoff run; 30 passed; record open for want of a row
07,signoff,0.000,0.000,1.222,0.078,,0,542632,57345,clean clone of 9c1f068; base SIGNOFF PASS with --record; own checks pass
07,signoff_eco,0.000,0.000,0.422,0.079,,0,543918,57479,clean clone of 9c1f068; ECO SIGNOFF PASS with --record; own checks pass
07,release,0.000,0.000,1.222,0.078,,0,542632,57345,make release on 89400ea with the build of the clean run; base SIGNOFF PASS at the release bars
07,release_eco,0.000,0.000,0.422,0.079,,0,543918,57479,make release on 89400ea with the build of the clean run; ECO SIGNOFF PASS at the release bars
08,eco_trial,-3.141,-2307.036,-3.141,0.328,,,549516,58062,flow figures of the ECO on a base with the matcher's island at the mean of its input bits; not signed off
08,eco_trial,-0.727,-48.708,-0.727,0.292,,,,,flow figures of the ECO with the input bits in a region and the island around it; not signed off
08,signoff,0.000,0.000,1.420,0.091,,0,570196,59310,clean clone of 0ffbad5; base SIGNOFF PASS with --record; own checks spare report and final equivalence pass
08,signoff_eco,0.000,0.000,0.681,0.091,,0,570196,59310,clean clone of 0ffbad5; ECO SIGNOFF PASS with --record; metal-only with no cell changed
08,release,0.000,0.000,1.420,0.091,,0,570196,59310,make release on f3b41b1 with the build of the clean run; base SIGNOFF PASS at the release bars
08,release_eco,0.000,0.000,0.681,0.091,,0,570196,59310,make release on f3b41b1 with the build of the clean run; ECO SIGNOFF PASS at the release bars
09,base_judged,0.000,0.000,1.270,0.080,,,,,first layout of db8d555 (maps and end points gated) before the root repair existed; root 2.654 ns; trial ECO not run; cell power 32.04 mW (sign-off --only power over the window); rejected on the root slack and the power; figures from the working notes since its build was lost with its machine
09,base_judged,0.000,0.000,0.589,0.106,,0,558391,59232,flow at 7_final of dc66e25 (queue and tag gates; loop fields behind hold muxes); root 4.766 ns; trial ECO setup +0.584 ns with root 1.494 ns; cell power 29.57 mW (sign-off --only power over the window)
09,base_judged,0.000,0.000,0.208,0.121,,0,578290,60829,flow at 7_final of a392dba (cluster fields gated per entry); root 4.379 ns; trial ECO setup +0.205 ns with root 1.546 ns; cell power 25.75 mW (sign-off --only power over the window)
09,base_judged,0.000,0.000,0.443,0.105,,0,568572,60971,"flow at 7_final of 993dd3f (a392dba with packed arrays); root 4.536 ns; trial ECO setup +0.440 ns with root 1.637 ns; cell power 25.91 mW (sign-off --only power over the window); gates on the output queue's slots, which are port registers, so not taken"
09,base_judged,0.000,0.000,1.116,0.110,,0,575234,60157,"flow at 7_final of 60074f9 (993dd3f with the output queue back on the free clock); root 4.175 ns; trial ECO setup +1.116 ns with root 1.468 ns; cell power 28.08 mW (sign-off --only power over the window); clock tree of 1374 buffers in 11 to 14 levels, 176 in single-fanout chains"
09,base_judged,0.000,0.000,0.811,0.107,,0,568334,59552,flow at 7_final of 0b6469a (60074f9 with the tree's skew bound at 0.40 ns); root 4.409 ns; trial ECO setup +0.806 ns with root 1.656 ns; cell power 26.09 mW (sign-off --only power over the window); tree of 1006 buffers in 9 to 11 levels; chosen base
09,signoff,0.000,0.000,0.900,0.096,,0,568334,59552,"clean clone of 0b6469a; base SIGNOFF PASS with --record; own checks, both proofs, flow power and spare report pass"
09,signoff_eco,0.000,0.000,0.887,0.096,,0,568334,59552,clean clone of 0b6469a; ECO SIGNOFF FAIL on electrical (slew 0.787 ns at 7 pins on the hop from stop s2 to s3); every other check passes; metal-only with no cell changed
09,release,0.000,0.000,0.900,0.096,,0,568334,59552,signoff --release of the base in the clean clone on the recorded base rows; base SIGNOFF PASS at the release bars; ECO release not run
10,eco_trial,0.000,0.000,0.887,0.096,,0,568334,59552,ECO script of a04d0a0 on run 09's base build; signoff --only electrical and slack PASS with worst slew 0.599 ns; whole ECO sign-off in the same build SIGNOFF PASS with 31 passed
10,signoff,0.000,0.000,0.900,0.096,,0,568334,59552,clean clone of a04d0a0; base SIGNOFF PASS with --record; both proofs own checks flow power and spare report pass; DEF and netlist equal run 09's
10,signoff_eco,0.000,0.000,0.887,0.096,,0,568334,59552,clean clone of a04d0a0; ECO SIGNOFF PASS with --record; metal-only with no cell changed; 111 spares and 199 nets; ECO proof own checks and diode test pass
10,release,0.000,0.000,0.900,0.096,,0,568334,59552,signoff --release of the base in the clean clone on the rows of 8c2e2a0; SIGNOFF PASS at the release bars with 30 passed
10,release_eco,0.000,0.000,0.887,0.096,,0,568334,59552,signoff --release of the ECO in the clean clone beside the base's; SIGNOFF PASS at the release bars with 31 passed
11,compact_grt,0.000,0.000,0.108,0.102,1977,,570801,60240,compact cut 1 of 989fc81 (product arrangement at density 0.55); 891 gcell edges over adjusted capacity by 1082 tracks; 18 edges over all tracks after repair; not routed
11,compact_grt,0.000,0.000,0.644,0.101,9508,,576915,60135,compact cut A (head RAMs on the band floor); 2305 edges by 6382 tracks; 3852 edges over all tracks; rejected
11,compact_grt,0.000,0.000,0.212,0.121,7726,,577207,61226,compact cut J (three channels between the head RAMs); 4363 edges by 6894 tracks; 994 edges over all tracks; rejected
11,compact_grt,0.000,0.000,0.722,0.106,1672,,580598,61204,compact cut H (floor and gap held to 40%); 951 edges by 1190 tracks; 3 edges over all tracks; routed with 0 DRC
11,compact_grt,0.000,0.000,0.907,0.098,2242,,570696,60742,compact cut I (density 0.50) of b7b33eb; 1277 edges by 1452 tracks; 2 edges over all tracks; routed with 0 DRC
11,compact_grt,0.000,0.000,0.438,0.102,2014,,578934,61290,compact cut H and I together; 1003 edges by 1730 tracks; 42 edges over all tracks; rejected
11,compact_judged,0.000,0.000,0.638,0.100,,0,580773,61264,cut H base; root 4.272 ns (flow); trial ECO signoff --only timing and antenna FAIL: setup -0.744 ns and slew 0.801 ns at 28 pins; rejected
11,compact_judged,0.000,0.000,0.762,0.089,,0,571653,60999,cut I base; root 4.661 ns (flow); base slew 0.800 ns on a net detoured through the macro channels; trial ECO FAIL on slew 0.845 ns at 11 pins on buf_4 hops of 584 to 599 um; rejected
11,compact_judged,0.000,0.000,0.759,0.089,,0,,,cut I with route repair on the kit's maximum rules and hops of 450 and 800 um (6030ab6); root 4.661 ns (flow); trial ECO setup +0.730 ns; base and ECO PASS timing and antenna; spares 1.23% of the cells
11,compact_judged,0.000,0.000,0.575,0.093,,0,569440,60672,spare grid at 250 um; root 4.150 ns (flow); 1.40% spares; trial ECO FAIL on slew 1.105 ns where the THRESH enable's o21ai_0 drives the tap; rejected
11,compact_judged,0.000,0.000,0.994,0.094,,0,577028,60951,spare grid at 230 um (3bda279); root 4.505 ns (flow); 1.58% spares; base and trial ECO PASS timing and antenna (ECO setup +0.967 ns); chosen
12,signoff,0.000,0.000,0.900,0.096,,0,568334,59552,clean clone of 93446fb; make signoff --record exit 0 in 135 min; base SIGNOFF PASS; DEF and netlist equal release 1.2's checksums
12,signoff_eco,0.000,0.000,0.887,0.096,,0,568334,59552,clean clone of 93446fb; ECO SIGNOFF PASS; DEF and netlist equal release 1.2's checksums
12,signoff_compact,0.000,0.000,0.994,0.094,2138,0,577028,60951,clean clone of 93446fb; compact base SIGNOFF PASS with --record; 3 gcell edges over all tracks after repair; root 4.505 ns; 948 spares; cells 26.38 mW
12,signoff_compact_eco,0.000,0.000,0.967,0.094,,0,577028,60951,clean clone of 93446fb; compact ECO SIGNOFF PASS with --record; metal-only with no cell changed; 139 spares and 225 nets; root 1.894 ns; cells 26.43 mW
12,release,0.000,0.000,0.900,0.096,,0,568334,59552,make release in the clean clone of 93446fb (exit 0 in 111 min with the other three); base SIGNOFF PASS at the release bars with 30 passed and the record compared
12,release_eco,0.000,0.000,0.887,0.096,,0,568334,59552,make release in the clean clone of 93446fb; ECO SIGNOFF PASS at the release bars with 31 passed
12,release_compact,0.000,0.000,0.994,0.094,,0,577028,60951,make release in the clean clone of 93446fb; compact base SIGNOFF PASS at the release bars with 30 passed
12,release_compact_eco,0.000,0.000,0.967,0.094,,0,577028,60951,make release in the clean clone of 93446fb; compact ECO SIGNOFF PASS at the release bars with 31 passed
13,fast_cts,-0.698,-52.689,-0.698,0.101,,,589906,65070,speed grade trial 13.1 (synthesis at 10.0 ns with 2.0 ns of margin and the resolve before the valid); reset pin paths to the gate enables miss; root 3.310 ns; stopped
13,fast_cts,-1.163,-115.458,-1.163,0.010,,,577299,62934,trial 13.2 of 6855cd5 (extent compares in one sum); matcher loop +0.500 ns at placement against +0.057; root 3.011 ns; stopped
13,fast_judged,0.000,0.000,0.117,0.090,,0,573286,62486,trial 13.3 of bef4a5e (reset bypass mux; grants kept; matcher gates as tree leaves); root 4.616 ns (flow); base FAIL slew 1.735 ns at 2328 clock pins and setup -0.016 ns; trial ECO root 1.860 ns; rejected
13,fast_judged,0.000,0.000,0.842,0.096,,0,570974,62298,trial 13.5 of 3d9407f (wins kept; gates plain sinks; setup margin 0.15 ns); root 4.829 ns (flow); base PASS timing and antenna; trial ECO FAIL slew 0.922 ns at 35 pins on the address taps; 862 spares 1.40%; rejected
13,fast_grt,0.000,0.000,0.671,0.101,234,,570665,62146,trial 13.7 of 35ab6bb (spare grid 280 um; port window blockage; tapped registers at drive 4); 234 edges over adjusted capacity by 275 tracks; 6 edges over all tracks
13,fast_judged,0.000,0.000,0.682,0.106,,0,571056,62260,trial 13.7 of 35ab6bb; root 4.892 ns (flow); base PASS timing and antenna (setup +0.688 ns hold +0.093 ns); trial ECO PASS (setup +0.462 ns hold +0.093 ns; root 1.785 ns); 916 spares 1.49%; chosen
14,signoff_fast,0.000,0.000,0.688,0.093,,0,571056,62260,clean clone of e4c479e; make signoff FAMILIES=fast --record with make released-levels beside it exit 0 in 145.3 min peak 20.1 GB; base SIGNOFF PASS 29 passed; root 4.892 ns (flow); cells 31.91 mW; 916 spares
14,signoff_fast_eco,0.000,0.000,0.462,0.093,,0,571056,62260,clean clone of e4c479e; ECO SIGNOFF PASS 30 passed; metal-only with no cell changed; 115 spares and 201 nets; root 1.785 ns (flow); cells 31.96 mW
14,released_levels,,,,,,,,,clean clone of e4c479e; make released-levels beside the speed grade's sign-off exit 0 in 19 min; the four released levels' layouts netlists constraints configurations design files and limits equal runs/released_levels.sha256 (20 files)
14,release_fast,0.000,0.000,0.688,0.093,,0,571056,62260,make release FAMILIES=fast in the clean clone of e4c479e; base SIGNOFF PASS at the release bars with 30 passed and the record compared
14,release_fast_eco,0.000,0.000,0.462,0.093,,0,571056,62260,make release FAMILIES=fast in the clean clone of e4c479e (exit 0 in 116.9 min peak 21.1 GB with the bars one after the other); ECO SIGNOFF PASS at the release bars with 31 passed and the record compared
15,product_final,0.000,0.000,0.866,0.109,,,634783,70118,trial 15.1 (1a98386) first scrubber; flow estimate at ss; trial ECO +0.214 root 1.482
15,fast_final,0.000,0.000,0.168,0.110,,,642273,71460,trial 15.1 (1a98386) first scrubber at 10.0 ns; flow estimate at ss
15,compact_grt,,,,,8464,,,,trial 15.1 (1a98386) first scrubber; global route failed with 8464 congested gcell edges (GRT-0116); rejected
15,product_final,0.000,0.000,0.388,0.113,,0,614747,66177,trial 15.2 (f1049e7) scrubber closes before it reads; register-port window 60.5%; rejected
15,compact_final,0.000,0.000,0.555,0.104,,0,628046,68773,trial 15.2 (f1049e7); trial ECO found no chain of spares for read-back 4; rejected
15,fast_final,0.000,0.000,0.624,0.124,,0,637338,71449,trial 15.2 (f1049e7); trial ECO -0.042 at the ceiling registers; rejected
15,compact_final,0.000,0.000,0.385,0.105,,0,625051,68102,trial 15.3 (436290c) six more buffers in each repeater stop; trial ECO +0.358 root 1.367 126 spares 222 nets; chosen
15,fast_final,0.000,0.000,0.286,0.096,,0,624705,70024,trial 15.4 (36662e9) THRESH enable driver strengthened; read-data window 64.3%; rejected
15,product_final,0.000,0.000,0.723,0.106,,0,619922,67143,trial 15.5 (0debfce) port-window blockage and 265 um spare grid; trial ECO +0.410 root 1.356 109 spares 185 nets; chosen
15,fast_final,0.000,0.000,0.628,0.096,,0,632400,70148,trial 15.5 (0debfce) read-data window blockage and 250 um spare grid; trial ECO -1.074 at the ceiling registers; rejected
15,fast_final,0.000,0.000,0.854,0.122,,0,631474,70139,trial 15.6 (97ffed8) 3.4 ns enable margin through the THRESH enable net; trial ECO +0.854 root 1.654 99 spares 178 nets; base SIGNOFF OPEN; ECO sign-off failed slew 0.789 ns at the read-data split; rejected
15,fast_final,0.000,0.000,0.531,0.108,,0,633454,70142,trial 15.7 (9921fd7) strengthened logic drivers kept dont_touch; trial ECO +0.522 root 1.931 100 spares 177 nets; chosen
16,product_final,0.000,0.000,0.120,0.118,,0,653832,70447,trial 16.1 (the RTL of a41f1d8 without its hold rule for the full pick) first layout of the waiting scrubber; matcher loop 0.177 chainer 0.247 root 3.988; superseded by the hold rule
16,compact_grt,,,,,2742 gcell edges short,,,,trial 16.1 (the same RTL) global route failed (GRT-0116) at place density 0.50: up to 254% near the east edge of head RAM 1; rejected
16,product_final,0.000,0.000,0.210,0.134,,0,647024,70093,trial 16.2 (2f7ede8 sources) matcher loop 0.231 chainer 0.210 root 3.945; trial ECO +0.133 root 0.922 77 spares 142 nets; signed off in the first pass, where the spare report found the register-port window at 63.1% and 792 spares (1.14%); replaced by 16.3
16,compact_final,0.000,0.000,0.170,0.107,,0,660531,72814,trial 16.2 (2f7ede8 sources) place density 0.46; matcher loop 0.170 chainer 0.182 root 3.761; trial ECO +0.140 root 0.733 129 spares 216 nets; in the first pass sign-off read +0.002 ns on the base and -0.029 ns on the ECO (core reset to the matcher entries' gate enables); replaced by 16.6
16,fast_final,0.000,0.000,0.842,0.109,,0,676785,76350,trial 16.2 (2f7ede8 sources) matcher loop 0.960 chainer 0.983 root 4.543; trial ECO +0.498 root 1.671 122 spares 210 nets; chosen
16,product_final,0.000,0.000,0.736,0.127,,0,651019,70482,trial 16.3 (sources of 88a39d7) spare grid 230 um and register-port window held to 35%: 1032 spares (1.49%) and the window at 60.7%; matcher loop 0.765 chainer 0.847 root 4.538; trial ECO +0.731 root 1.709 77 spares 142 nets; chosen
16,product_final,0.000,0.000,0.724,0.134,,0,653422,70685,trial 16.4 spare grid 230 um and the window held to 30%: window 61.0%; rejected
16,product_final,0.000,0.000,0.809,0.098,,0,656595,70975,trial 16.5 spare grid 230 um, the window held to 35% over 140 um and scan_en held at 0 in func: window 62.4%; rejected
16,compact_final,0.000,0.000,0.605,0.085,,0,664037,72791,trial 16.6 (sources of 88a39d7) 0.45 ns kept through the enables of the matcher entries' end-point gates (0.011 ns before and 0.375 ns after the repair at global route; 0.630 ns at the final stage); matcher loop 0.746 chainer 0.671 root 3.696; trial ECO +0.601 root 0.725 129 spares 216 nets; chosen
16,product_final,0.000,0.000,0.815,0.093,,0,652413,71163,trial 16.7 (sources of c2a13e5) THRESH enable driver at drive 4 with 3.4 ns of slack through its net: 1140 spares (1.63%) and every window below 60% (register port 36.0%); matcher loop 1.041 chainer 0.914 root 4.278; trial ECO with 600/1000 um hops +0.615 with 0.87 ns of slew in the flow; rejected for the ECO's hops
16,product_final,0.000,0.000,0.815,0.093,,0,652413,71163,trial 16.8 (c2a13e5) the same base; trial ECO with 450/800 um hops +0.618 root 1.210 126 spares 219 nets and no pin over the flow's slew limit; chosen
17,compact_final,0.000,0.000,0.144,0.103,,0,662231,72555,trial 17.1 (the sources of 34b1f1b with a second inv_2 nand2_1 nor2_1 and o21ai_1 in each grid island of the derivative) 1096 spares (1.53% of 71459 logic cells) against 946 (1.32%); windows 33.1% / 50.2% / 49.5%; matcher loop 0.144 chainer 0.314 root 3.796; sign-off timing and antenna alone +0.278 ns hold +0.096 ns; trial ECO +0.103 root 0.910 130 spares 214 nets and sign-off timing and antenna alone +0.280 ns hold +0.095 ns; chosen
18,compact_5_grt,,,,,33110,,,,trial 18.1 (sources of ae1bc59) the derivative at run 17's floorplan and settings: global route failed (GRT-0116) with 33110 tracks of overflow against 4160 in run 17; placement -0.208 from u_chainer.u_scrubber.target[6] through the take's compare to the early map's encoders; rejected
18,compact_5_grt,,,,,48045,,651188,72505,trial 18.2 (2b5d0e5) the compares removed: placement -0.288 (u_bragg) and first-placement HPWL 2.84 mm against 2.51 mm in run 17 with the register port and the Bragg check 1.3 to 1.4 mm east of their pins and charge RAMs; global route failed; rejected
18,compact_5_grt,,,-12.542,,40439,,,74655,trial 18.3 (2b5d0e5) density caps of 30% under the head RAMs and above them: global route failed; rejected
18,compact_5_grt,,,-0.149,,48537,,,72911,trial 18.4 (2b5d0e5) place_density 0.43: global route failed; rejected
18,compact_5_grt,,,,,,,,,trials 18.5 to 18.7 (2b5d0e5) first placement with its pins and density caps of 20% and 30% over the corridor below the head RAMs and over their gap: global route failed each time (overflow not recorded); rejected
18,compact_5_grt,,,,,,,,,trials 18.8 and 18.9 (2b5d0e5) first placement without routability spreading with and without its pins: first-placement HPWL 2.84 mm either way; global route failed (overflow not recorded); rejected
18,compact_5_grt,0.000,0.000,0.095,0.346,17312,,673542,73794,trial 18.10 (a8cabca) head_gap 4: global route passed with the register port still 1.4 mm east of its pins; rejected
18,compact_5_grt,0.000,0.000,0.485,0.246,7204,,668173,72762,trial 18.11 (a8cabca) head RAMs on the band floor (head_rise 0) three channels apart (head_gap 3): placement as in run 17 (register port at x = 24 um, Bragg check at x = 432 um); matcher loop 0.949 chainer 0.624 root 3.837; chosen
18,compact_final,0.000,0.000,0.434,0.245,,0,670823,73413,trial 18.11 continued: matcher loop 0.889 chainer 0.434 root 3.759; sign-off timing and antenna alone +0.409 ns hold +0.092 ns; trial ECO +0.355 root 0.945 139 spares 235 nets and sign-off timing and antenna alone +0.329 ns hold +0.094 ns; chosen
