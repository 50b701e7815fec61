run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,csa_port,place,-0.668,-12.620,-0.484,,,492190,ideal clocks; ltx_clk without latency; no Metal5 in the standard-cell area
place-2,csa_port,place,-0.185,-3.189,-0.493,0.10,,491986,planned latencies; Metal5 straps on rails; SRAMs 20 um apart; ltx_clk misses with no delay cell
pdn-1,csa_top,pdn,,,,,,,grid built; TopMetal1 straps stop at the partitions
place-3,csa_port,place,-0.147,-2.569,-0.433,,,492290,supplies joined after each repair; 8 scan chains stitched by location; check_place and check_floorplan pass
place-1,csa_top,place,,,,,,,DPL-0036 on 173 port and repair buffers: link ports buffered behind the partitions and east buffers outside the hclk fence's group
place-2,csa_top,place,,,,,,,scan stitch stopped: chain ended on a second stage counted as a synchronizer
place-3,csa_top,place,-1.176,-13.111,-0.719,,,6186607,NUM_QUEUES 32; partition straps overlaid on TopMetal1; 16 scan chains; ltx hold not judged
place-4,csa_top,place,-0.528,-5.205,-0.717,,,,return FIFO head register; pool gain registered; worst path replay block queue to bank0 inputs
place-5,csa_top,place,-1.584,-249.138,-0.721,,,6193095,replay read request registered; staging switch arbitration to bank inputs fails from every requester
place-6,csa_top,place,-0.074,-0.107,-0.722,,,6194058,replay requests take the open flag one cycle late; three bank address inputs from one ingress buffer fail
place-4,csa_port,place,0.015,,-0.434,,,,east pins below the receive buffer; scan controls buffered with their case lifted
cts-1,csa_port,cts,0.269,,0.038,,,,TX branch 1.075 ns; rx capture tapped at 0.73 ns; delay cell sd2 by the arcs; core mean 1.28 ns
route-1,csa_port,route,,,,2420,,,global route overflow 2420 on Metal3 over the receive buffer; east pins hidden behind it
route-2,csa_port,route,0.204,0.000,0.020,0,0,,detailed route clean; 12 antenna nets left
eco-1,csa_port,eco,,,,0,0,,antenna diodes on the pins in two rounds; 0 antenna nets
signoff-1,csa_port,signoff,0.024,,-0.525,0,0,351115,whole run: gatesim 0 of 22 from random starts (recoded reset state); crossings entries stale; SRAM input slew; TX hold
signoff-2,csa_port,signoff,-0.018,,0.002,0,0,351115,whole run after the reset-state fix: gatesim 18 of 22; TX setup at fast; SRAM input slew; IR 1.24%
cts-1,csa_top,cts,-1.901,,-1.655,,,,tree held to the partitions' Liberty insertion: top mean 4.45 ns with 361 delay buffers
cts-2,csa_top,cts,,,,,,,partition pins 1.86 to 2.36 ns behind a 3.8 pF view pin; stopped in the legalizer (DPL-0036 in the hclk fence)
cts-3,csa_top,cts,0.054,,0.079,,,6343433,views after the partition's tree; partition pins 0.83 to 1.33 ns; top tree held back by one delay cell
route-1,csa_top,route,,,,12129,,,ten iterations; write data to all eight banks and scan bands cannot cross the bank columns
route-2,csa_top,route,,,,45173,22661,,first pass: overflow kept, no repair at global route, three detailed passes
route-3,csa_top,route,0.045,,0.065,0,0,,bank block opened (channels 150 um; pair gaps 120 um; column gap 160 um; queue at the south edge); slack at global route after repair
eco-2,csa_port,eco,0.012,,0.014,,0,,partition rebuilt after the LR_TX fix; ECO: TX delay cell sd2; late TX flop sized up; SRAM pin drivers sized up; two diode rounds
signoff-3,csa_port,signoff,0.012,,0.014,,0,351200,whole run 3: every check passes but mutants (25 of 30); gatesim's stale pending rows removed after it
eco-3,csa_top,eco,-13.791,,0.037,0,0,,three diode rounds cleared the antenna nets but rerouted 934 nets far round; not used
final-2,csa_top,final,-7.114,-2183.735,0.056,0,0,6347651,no diode rounds: 324 antenna nets; bank logic placed in the gaps between SRAM pairs
signoff-2,csa_top,signoff,-7.018,,-0.648,0,0,,whole run 2 on the second pass: complete (DRC clean in 9812 s); fails slack, electrical (new port_buffers item) and levels; rtl passes
route-3,csa_top,route,-0.520,-0.885,-0.180,0,71,6348117,third pass: no hclk gates inferred; rows cut under the bank columns in the pair gap; rail stacks; 71 Metal5 shorts left (one net over bank column 0)
eco-4,csa_top,eco,-5.656,-1999.494,-0.126,0,,,third pass extracted before repair: reset fan-out chain of buf_1 repair buffers to bank write data; incremental route stopped with DRT-0206
cts-5,csa_top,cts,-0.021,,0.054,,,,fourth pass: wire estimates fitted to sign-off's extraction; port strip with link port buffers; before repair -4.249 ns
groute-5,csa_top,groute,-3.367,-132.0,-1.432,0,,,fourth pass: no capacity over the SRAMs; nets and one clock leg sent round the lower bank pair; hold repair then GRT-0232
cts-6,csa_top,cts,-0.294,,0.067,,,,fifth pass: rows cut out of the column gap over the bank block
groute-6,csa_top,groute,-7.649,,-0.587,0,,,fifth pass: no repair at global route
route-6,csa_top,route,-11.055,-1928.541,-0.810,0,0,,fifth pass: clean detailed route in 33 min; extracted figures before the ECO; 399 antenna nets
eco-6,csa_top,eco,-4.147,-309.3,-0.487,,,,fifth pass ECO repair (estimated after repair); incremental global route of 4206 nets stopped unfinished after 65 min
final-6,csa_top,final,-9.564,-1943.101,-0.544,0,0,,fifth pass after the ECO's full route (repair then fresh global and detailed route); 414 antenna nets; top run 3 stopped unfinished
place-7,csa_top,place,-1.425,-280.055,-0.705,,,,sixth pass: fitted wire values from the floor plan on; TopMetal1 in the signal layers
cts-7,csa_top,cts,0.058,,0.077,,,,sixth pass: TX link delay cells; before repair -1.647 ns and -1.463 ns
groute-7,csa_top,groute,0.098,,0.080,0,,,sixth pass: TopMetal1 over the bank block; -3.770 ns and -0.090 ns before repair
route-7,csa_top,route,-1.205,-66.375,-0.064,0,0,,sixth pass: clean detailed route in 20 min; extracted before the ECO; 383 antenna nets
final-7,csa_top,final,-2.446,-43.144,-0.127,0,0,6396244,sixth pass after the ECO (144 buffers 212 resized 119 hold buffers 949 diodes and a full route); 204 antenna nets; top run 4
signoff-4,csa_top,signoff,-2.190,-24.47,-0.321,0,9,,top run 4 (whole) on the sixth pass: DRC 8 rules at 9 places; power and IR stopped on the bracketed link cell names; LVS and every gate-level run pass
signoff-5,csa_top,signoff,-2.191,-24.42,-0.175,0,,899082,top run 5 (every group but DRC) on the sixth pass with renamed link cells and corrected shift constraints: IR 0.18% and 0.50%; 95.98 mW
place-8,csa_top,place,-2.500,,-0.706,,,,seventh pass: wire values refitted with TopMetal1 from top run 5 (Metal2 and TopMetal1 capacitance up)
cts-8,csa_top,cts,0.077,,0.080,,,,seventh pass: TX links on two buffers; partition pins padded with buffers to a 0.39 ns lead at slow; before repair -3.154 ns and -1.252 ns; 1878 hold buffers
groute-8,csa_top,groute,-3.305,-8.858,0.065,0,,,seventh pass: -5.239 ns before repair; rr_rdata paths across the bank block left at -3.2 ns
route-8,csa_top,route,-5.495,-136.054,-0.124,0,0,,seventh pass: clean detailed route in 25 min; extracted before the ECO (a22oi_1 driving 0.77 pF across the bank block); 362 antenna nets
final-8,csa_top,final,-1.562,-19.963,0.050,0,0,6403099,seventh pass after the ECO (repair on extraction and on the new global route with repair_design; full route; one diode round); 13 antenna nets
signoff-6,csa_top,signoff,-1.258,-8.277,-0.102,0,0,905937,top run 6 (whole) on the seventh pass: DRC and LVS pass; 13 antenna nets; hold misses only the TX outputs at slow (-0.032 ns) and a receive chain's scan output in shift; 95.41 mW; IR 0.26% and 0.20%
signoff-7,csa_top,signoff,-1.258,-8.277,-0.032,,,,top run 7 (slack only) after the receive chains' scan outputs count from their receive clocks: every shift item passes
final-9,csa_top,final,-0.419,-1.705,0.031,,,,ninth pass on the seventh pass's ECO database: routed repair by sizing (try 4); flow extraction
signoff-8,csa_top,signoff,-0.158,-0.273,,,,,top run 8 (whole) on the ninth pass with partition run 4's partition: hold met everywhere; 18 antenna nets; port skew 0.658 ns at slow; clock slew 340 ps at 13 pins
signoff-6,csa_port,signoff,0.0135,,0.0097,0,0,354258,partition run 6 (whole) on the rebuild with the framer's status fix: SIGNOFF PASS; TX hold +0.033 ns at slow; 15.85 mW; IR 0.92% and 1.14%
final-10,csa_top,final,-3.699,-47.830,0.003,,,,top rebuilt from its floor plan on partition run 6's partition with the ninth pass's flow; a clone 1.2 mm away on a nand4_1; flow extraction
final-11,csa_top,final,-1.398,-33.625,0.022,,,,the same rebuild with the routed repair without gate cloning; flow extraction
signoff-9,csa_top,signoff,-1.062,-9.309,-0.180,0,,,top run 9 (every group but DRC, bench, coverage, mutants) on the top rebuilt on partition run 6: LVS passes; 31 antenna nets; hold misses at fast and at the TX outputs in shift; clock slew 459 ps at 19 pins
cts-12,csa_top,cts,0.011,,0.048,,,,tenth pass: clock balance in the tree stage (registers 2.663-3.522 ns on placement estimates); placement estimates
groute-12,csa_top,groute,-4.078,-45.3,0.080,0,,,tenth pass after the route stage's repair at global route; 10 endpoints
route-12,csa_top,route,-7.473,-1021.274,-0.041,0,0,,tenth pass route stage on the ECO's extraction; registers 2.513-4.602 ns; the ECO then stalled in incremental global route and the pass was dropped
final-12,csa_top,final,-1.377,-30.304,0.059,,,,top run 10's layout: the ninth pass's ECO database with the routed repair's new steps (ECO-database diodes, SRAM output buffers, reset delay, hold margin 0.1 ns); flow extraction
final-13,csa_top,final,-1.969,-71.493,-0.348,,,,the same with clock pin buffers on trunk nets and macro outputs held to 57.6 fF; dropped; flow extraction
signoff-10,csa_top,signoff,-1.037,-8.509,-0.173,0,,,top run 10 (every group but DRC, bench, coverage, mutants; LVS passes in a run of its own; DRC stopped unfinished, extra1 and extra2 clean): hold met in func and at the reset input; TX outputs' hold in shift -0.173 ns at fast; 23 antenna nets; clock slew 456 ps at 19 pins; one SRAM output at 65.7 fF
final-14,csa_top,final,-2.122,-56.071,-0.032,,,,eleventh pass: the routed repair's first pass on top run 10's ECO database (root delays out, partition pins padded on the extraction, weak drivers buffered); the route lengthened _14589_; flow extraction
final-15,csa_top,final,-0.669,-8.618,0.041,,,,eleventh pass: the routed repair's second pass on the first's database (236 cells changed); top run 11's layout; flow extraction
signoff-11,csa_top,signoff,-0.184,-0.774,-0.021,0,,,top run 11 (whole run; DRC with the kit's main rules and LVS pass): setup 6 endpoints; hold -0.021 ns at fast on 2 endpoints; TX outputs' shift hold met; 5 antenna nets; 3 slew pins and 1 capacitance pin on _14589_; clock slew 457 ps at 19 pins
final-16,csa_top,final,-0.361,-0.668,0.054,,,,eleventh pass: the routed repair's third pass (7 long wires split); top run 12's layout; -0.098 ns on 3 endpoints with the func constraints alone; flow extraction
signoff-12,csa_top,signoff,0.034,0,-0.018,0,,,top run 12 (whole run; DRC with the kit's main rules and LVS pass): setup met; hold -0.018 ns at fast on 2 endpoints; 2 antenna nets; _20296_ over its slew and capacitance limits; clock slew 457 ps at 19 pins
final-17,csa_top,final,-0.360,-0.593,-0.022,,,,eleventh pass: the routed repair's fourth pass with the slew and skewed-hold steps after its hold repair; a slew buffer sped a hold path; dropped; flow extraction
final-18,csa_top,final,-0.361,-0.861,0.101,,,,eleventh pass: the fourth pass with those steps ahead of its hold repair; -0.177 ns with the func constraints; top run 13's layout; flow extraction
signoff-13,csa_top,signoff,0.034,0,0.031,0,,,top run 13 (whole run; DRC with the kit's main rules and LVS pass): setup and hold met in both modes at every corner; no slew or capacitance miss; 6 antenna nets; clock slew 458 ps at 19 pins
final-19,csa_top,final,-0.360,-0.605,0.101,,,,eleventh pass: the routed repair's fifth pass (13 diodes on the fourth's six antenna nets); -0.047 ns with the func constraints; top run 14's layout; flow extraction
signoff-14,csa_top,signoff,0.034,0,0.031,0,,,top run 14 (whole run; DRC with the kit's main rules and LVS pass): setup and hold met in both modes at every corner; no slew, capacitance or antenna miss; clock slew 458 ps at 19 pins the only open item
final-20,csa_top,final,-0.045,-0.045,0.100,,,,twelfth pass: routed-repair passes 6 to 8 (27 clock pin buffers with the trunk nets' wires kept; two delay cells at each receive chain's scan output); top run 15's layout; flow extraction
signoff-15,csa_top,signoff,0.034,0,0.031,0,,,top run 15 (whole run; DRC with the kit's main rules and LVS pass): clock slew 108 ps (met); 1 antenna net of the eighth pass's own changes; the two clock slew pending rows stale
final-21,csa_top,final,-0.024,-0.024,0.100,,,,twelfth pass: the ninth routed-repair pass (1 diode); top run 16's layout; flow extraction
signoff-16,csa_top,signoff,0.034,0,0.031,0,,,top run 16 (whole run; DRC with the kit's main rules and LVS pass): SIGNOFF PASS; register setup +0.338 ns; hold +0.066 ns at fast; clock slew 108 ps
signoff-7,csa_port,signoff,0.0135,,0.0083,0,0,354233,partition run 7 (whole; make signoff from a clean checkout at commit c8ddf24): SIGNOFF PASS on the rebuilt placement (HPWL 749208.3 um); 15.85 mW; IR 0.92% and 1.13%
final-22,csa_top,final,-0.238,-2.510,0.070,,,,rebuild from a clean checkout (make signoff at c8ddf24): nine routed-repair passes at 8 threads with guide pieces; worst path a core reset recovery into u_stage.u_bank5; flow extraction
signoff-17,csa_top,signoff,0.037,0,0.021,0,,942410,top run 17 (whole; make signoff at c8ddf24; DRC with the kit's main rules and LVS pass): SIGNOFF FAIL on core_clk port skew in shift at slow (1.283 ns against 1.2 at 4 of 3963 port registers); clock slew 102 ps; 97.53 mW
final-23,csa_top,final,-0.238,-2.755,0.070,,,,the late clock branches after the nine routed passes (two repeaters; five pads on the bank branch); worst path a core reset recovery into u_stage.u_bank5; flow extraction
signoff-18,csa_top,signoff,0.037,0,0.034,0,,942537,top run 18 (whole; the rebuild's build folder with the late clock branches; DRC with the kit's main rules and LVS pass): SIGNOFF PASS; port skew in shift 1.188 ns at slow on its early side; clock slew 102 ps; 97.46 mW
place-5,csa_port,place,0.058,,-0.434,,,,rebuild on the repaired RTL (13253 synthesized cells); legalized HPWL 727571 um; hold repaired in the tree stage
signoff-8,csa_port,signoff,,,-0.004,0,,,partition run 8 (stopped after its timing groups): hold in shift at fast -0.0039 ns at rsp_rd_data[13] (6 endpoints) and slew 2.508 ns at reg_rdata[0]/D against 2.507 ns; crossings and routing pass
eco-3,csa_port,eco,0.488,0.000,0.010,,0,,ECO with shift-mode hold at the top's inputs (141 hold buffers) and slew held to 95% of the cells' limit; flow extraction
signoff-9,csa_port,signoff,0.020,,0.011,0,,,partition run 9 (stopped after electrical slack lvs routing power bench): slew at reg_rdata[0]/D still 2.508 ns (its o21ai_1 has no larger size); slack passes
eco-4,csa_port,eco,0.488,0.000,0.012,,0,,ECO buffers after every cell over the slew bar without a larger size (o21ai_1 _15270_ and two flops besides seven hold delay cells); flow extraction
signoff-10,csa_port,signoff,0.0199,,0.0114,0,0,359329,partition run 10 (whole with --record) on the repaired RTL: SIGNOFF PASS (28 checks); 15.80 mW; mutants 26 of 30 and 19 of 20; link table misses TX hold at slow by 0.003 ns (tx_data[14])
place-9,csa_top,place,-1.167,-114.439,-0.703,,,,rebuild on the repaired RTL and on partition run 10's abstract (28409 synthesized cells); worst paths the core reset's recovery
final-24,csa_top,final,0.072,0.000,0.100,0,0,,rebuild on the repaired RTL: route redone on the partition's new abstract; nine routed passes at 8 threads about 4.5 min each; late clock branches added no repeater; flow extraction
signoff-19,csa_top,signoff,0.040,,-0.0007,0,0,916150,top run 19 (whole with --record) on the repaired RTL: SIGNOFF FAIL (25 pass; gatesim reset_stopped from random starts 2 and 3; partition LEF against the abstract; TX hold at tx_data1[0]; capacitance at place17678; port skew func 0.591 and shift 1.326 ns); 96.59 mW
signoff-11,csa_port,signoff,0.0084,,0.0219,0,0,361200,partition run 11 (whole with --record) on the aligner's repair: SIGNOFF FAIL (IR VSS 1.83% at a rail fed by one via array; mutants 25 of 30)
signoff-12,csa_port,signoff,0.0127,,0.0163,0,0,361254,partition run 12 (whole with --record) with rail stacks and the two-Idle test: SIGNOFF PASS (28 checks); 16.11 mW; IR 0.12% and 0.09%; mutants 26 of 30 and 19 of 20; link table passes
signoff-13,csa_port,signoff,0.0130,,0.0004,0,0,368588,partition run 13 (whole with --record) on the credit and word-sync repairs: SIGNOFF FAIL (mutants 25 of 30; rx_capture's pair register without reset survived)
signoff-14,csa_port,signoff,0.0130,,0.0004,0,0,368588,partition run 14 (whole with --record) on the same layout with the fourth test_mode receive reset round: SIGNOFF PASS (28 checks); 16.85 mW; IR 0.08% and 0.07%; mutants 26 of 30 and 18 of 20; coverage 99.28% and 99.12%; 13293 synthesized cells
signoff-20,csa_top,signoff,0.0423,,0.0263,0,0,911564,top run 20 (whole with --record) on partition run 14: SIGNOFF FAIL on three pending rows that nothing fails under; open port skew (func 0.607 ns and shift 1.2125 ns) and capacitance (hold21151 308.2 fF); 101.0 mW; 28395 synthesized cells
final-25,csa_top,final,-0.117,,0.100,0,0,,rebuild on partition run 14 from the floor plan: clock nets kept through the ECO's full route; nine routed passes; late stage with load buffers after drivers with no larger size; flow extraction at the late stage's input
signoff-21,csa_top,signoff,0.0423,,0.0263,0,0,911593,top run 21 (whole with --record) after the late stage's load buffers: SIGNOFF FAIL (levels, LVS and DRC inside the partition, whose GDS had been written again after partition run 14); port skew open; 33.6 mW without the partitions
signoff-15,csa_port,signoff,0.0130,,0.0004,0,0,368588,partition run 15 (whole with --record) on the layout of run 14 with its GDS written again and the final bench: SIGNOFF PASS (28 checks); 16.85 mW; mutants 26 of 30 and 19 of 20; port registers' mean core_clk 1.535 ns at slow
signoff-22,csa_top,signoff,0.0423,,0.0263,0,0,911593,top run 22 (whole with --record) on the same layout after partition run 15: SIGNOFF OPEN (29 checks pass; port skew func 0.607 ns and shift 1.2125 ns open); 101.0 mW; IR 0.29% and 0.17%; mutants 27 of 30 and 18 of 20
signoff-16,csa_port,signoff,-0.0061,,,0,,,partition run 16 (whole with --record) on the layout of the link-reset repairs before the TX window sizes were set for it: slack failed (tx_data[6] output setup at fast -0.006 ns); stopped after its LVS to redo the ECO, not recorded
signoff-17,csa_port,signoff,0.0151,,0.0353,0,0,,partition run 17 (whole with --record) on the ECO with this layout's TX window sizes: SIGNOFF PASS (28 checks); 16.80 mW; IR 0.08%; mutants 26 of 30 and 19 of 20; port registers' mean core_clk 1.559 ns at slow
signoff-23,csa_top,signoff,-0.1931,,0.0440,0,0,,top run 23 (whole with --record) on partition run 17, rebuilt from the floor plan with the ECO's scan chain ends: SIGNOFF FAIL on setup at slow (-0.193 ns at 20 bank write-data registers behind u_stage.g_ingress[2].u_ingress.buf_rd[0]) and on the port-skew pending rows, which nothing failed under (func 0.437 ns, shift 1.118 ns); 100.4 mW; IR 0.31%; mutants 27 of 30 and 18 of 20
signoff-24,csa_top,signoff,-0.0160,,,0,,,top run 24 (whole with --record) after the late stage's buffers after single-strength drivers over 0.9 ns of slew on late paths: setup at slow -0.016 ns at one endpoint (u_stage.u_bank5.u_sram.wdata[37] behind _38573_ sg13g2_a21oi_2); stopped after its slack check to redo the late stage, not recorded
signoff-25,csa_top,signoff,0.0213,,0.0440,0,0,,top run 25 (whole with --record) on partition run 17 after the late stage's buffers after weak drivers over 0.7 ns of slew on late paths: SIGNOFF PASS (30 checks); port skew func 0.436 ns and shift 1.118 ns; 100.4 mW; IR 0.31% and 0.15%; mutants 27 of 30 and 18 of 20
signoff-18,csa_port,signoff,0.0108,,0.0197,0,0,,partition run 18 (whole with --record) with the receive tree kept in its fence and raised to 1.25 ns by a pin buffer and a delay cell and a buffer at the core_clk pin: SIGNOFF PASS (28 checks); 16.74 mW; IR 0.08%; mutants 26 of 30 and 19 of 20; port registers' mean core_clk 1.575 ns at slow; make clock_budget: rx_clk 1.340 to 1.529 ns (skew 0.189 ns) passes and core_clk mean 1.584 ns fails
signoff-19,csa_port,signoff,0.0107,,0.0194,0,0,,partition run 19 (whole with --record) on commit 1266bab's flow with a setup repair on the extracted wires in the ECO (eco_setup_margin 0.3 ns: 9 cells one size up; u_ctrl.tx_credit[1] from u_ctrl.link_state[0] +1.122 ns at slow against +0.456 ns on a clean build of commit 1266bab): SIGNOFF FAIL on slew at u_ctrl.u_pipe.u_pairstate.u_macro/A_MEN (0.708 ns against 0.595 ns at slow; its wire moved in the ECO's route); 16.75 mW; IR 0.080%; mutants 26 of 30 and 19 of 20
signoff-20,csa_port,signoff,0.0107,,0.0195,0,0,,partition run 20 (whole with --record) with the ECO's repairs in rounds on extractions of their own routed result (four rounds of repair, nothing found in the fifth): SIGNOFF PASS (28 checks); least register setup at slow +0.464 ns; 16.75 mW; IR 0.080%; mutants 26 of 30 and 19 of 20; make clock_budget: rx_clk 1.341 to 1.531 ns (skew 0.190 ns) passes and core_clk mean 1.587 ns fails
signoff-26,csa_top,signoff,0.0154,,0.0411,0,0,,top run 26 (whole with --record) laid out again on partition run 20 with no change to the top's flow: SIGNOFF FAIL on core_clk port skew in func at slow (0.569 ns against 0.5 ns at reg_wdata[27]); setup +0.015 ns, registers +0.104 ns; 100.2 mW; IR 0.23% and 0.15%; mutants 27 of 30 and 18 of 20
