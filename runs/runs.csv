run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,csa_port,place,-0.668,-12.620,-0.484,,,492190,ideal clocks; ltx_clk without latency; no Metal5 in the standard-cell area
place-2,csa_port,place,-0.185,-3.189,-0.493,0.10,,491986,planned latencies; Metal5 straps on rails; SRAMs 20 um apart; ltx_clk misses with no delay cell
pdn-1,csa_top,pdn,,,,,,,grid built; TopMetal1 straps stop at the partitions
