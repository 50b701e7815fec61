source flow/$::env(LEVEL).cfg.tcl
read_db $build/$::env(STAGE).odb
save_image -width 1000 $build/$::env(STAGE).png
