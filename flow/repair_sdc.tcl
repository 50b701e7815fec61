# The constraints that the repairs read are the mode's own less the forwarded clocks. With both
# corners loaded a forwarded clock's latency mixes them, and hold repair stops in OpenSTA on the
# data paths behind it. The TX window is judged one corner at a time.
set repair_sdc $build/[file rootname [file tail $func_sdc]].repair.sdc
exec grep -v ltx_clk $func_sdc > $repair_sdc
