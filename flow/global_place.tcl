set input_db 4_grid.odb
source $::env(LEVEL_DIR)/../load.tcl

# A first placement, only to give the scan chains their order by location.
global_placement -density $place_density -random_seed 1

write_db $build/5_global.odb
