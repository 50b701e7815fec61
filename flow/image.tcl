source flow/$::env(LEVEL).cfg.tcl
read_db $build/place.odb
save_image -width 1000 $build/place.png
