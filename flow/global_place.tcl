source flow/settings.tcl
set start_stage floorplan
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# cells are not yet on their rows, so the grid is checked as at the floorplan
set grid_check_options -floorplanning
source flow/checks.tcl

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
write_verilog $build_dir/global_place.v
