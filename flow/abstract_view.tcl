source flow/settings.tcl

read_db $build_dir/$::env(VIEW_STAGE).odb

# every used layer is closed over the block, so the top routes over it on TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
