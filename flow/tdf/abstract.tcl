source flow/common/kit.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
read_db $database
puts "database $database md5 [lindex [exec md5sum $database] 0]"
write_abstract_lef -bloat_occupied_layers $view_dir/tdf.lef
