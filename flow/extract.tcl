source flow/$::env(LEVEL).cfg.tcl
read_db $::env(EXTRACT_DB)

# The flow's extraction rules are nominal. The slow and fast sets take them 11% up and down,
# close to the corners that sign-off extracts.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(EXTRACT_PREFIX)_slow.spef
adjust_rc -res_factor [expr {0.89 / 1.11}] -cc_factor [expr {0.89 / 1.11}] -gndc_factor [expr {0.89 / 1.11}]
write_spef $::env(EXTRACT_PREFIX)_fast.spef
