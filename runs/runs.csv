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
