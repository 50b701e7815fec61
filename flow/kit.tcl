set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists corners]} {
  set corners {slow fast}
}

# CORNERS
# The SRAMs' fast view is characterised at -55 C, the nearest the kit has to the cells' -40 C.
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
  }
  foreach master $block_masters {
    read_liberty -corner $corner $block_views/${master}_$corner.lib
  }
}

# CELLS
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
