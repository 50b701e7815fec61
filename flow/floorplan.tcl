source flow/$::env(LEVEL).cfg.tcl

# VIEWS AND NETLIST
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach master $block_masters {
  read_lef $block_views/$master.lef
}
source flow/kit.tcl
read_verilog $build/synth.v
link_design $level
read_sdc $func_sdc

# CELLS AND WIRES
set_dont_use $dont_use
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

proc outline {die core} {
  initialize_floorplan -site CoreSite -die_area $die -core_area $core
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

proc fence {name type insts box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set box [lmap value $box {format %.2f $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells in {$box}"
}

# SYNTHESIS BUFFERS
# The designed delay cells are buffers to the tool, so they are held while the others go.
set delay_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dlygate*"]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
remove_buffers
if {[llength $delay_cells]} {
  unset_dont_touch $delay_cells
}

# AREA
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set cell_area [cell_area $cells]
set macro_area [cell_area $macros]
puts [format "synthesized cells %d, %.0f um2; macros %d, %.0f um2" [llength $cells] $cell_area [llength $macros] $macro_area]

# OUTLINE, MACROS, FENCES AND PINS
set site_width 0.48
set row_height 3.78
source flow/$level.floorplan.tcl

# SCAN FLOPS
# Swapped ahead of the power grid, because scan_replace fails on a database that has one.
set_dft_config -max_length $scan_chain_length -clock_mixing no_mix
scan_replace

# Gates that synthesis inferred have their test enable tied low. Join them to scan_en so that
# their registers shift.
foreach gate [instances_of sg13g2_slgcp_1] {
  set pin [$gate findITerm SCE]
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      $pin disconnect
      $pin connect [$block findNet scan_en]
      break
    }
  }
}

# TIE CELLS
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A quick placement without the pins lets the pin placer order each edge by the logic behind it.
global_placement -skip_io -density $place_density
place_pins -hor_layers Metal3 -ver_layers Metal2

report_design_area
write_db $build/floorplan.odb
