source flow/common/kit.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl

read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
write_abstract_lef -bloat_occupied_layers $view_dir/tdf.lef
