yosys -import

source flow/$::env(LEVEL).cfg.tcl
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}
file mkdir $build/reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dly* sg13g2_decap* sg13g2_fill*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# KIT CELLS AND MACROS
read_liberty -lib $cell_lib
# Every SRAM wrapper is parsed at both levels, so every macro they name must be known.
foreach view [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
  read_liberty -lib $view
}

# ELABORATION
set slang_args {}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang --top $level {*}$slang_args {*}$rtl_files
hierarchy -check -top $level
synth -top $level -flatten -run :fine

# GATE LEVEL
synth -top $level -run fine:check

# CLOCK GATES
# The test enable is tied low here and joined to scan_en in the scan step. Registers that must keep
# a free-running clock lose their enable to a multiplexer first.
opt_clean -purge
if {$clock_gate_exclude ne ""} {
  select -set excluded {*}$clock_gate_exclude
  dffunmap -ce-only @excluded
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# FLOPS
opt -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# LOGIC
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check

# NETLIST AND COUNT
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
