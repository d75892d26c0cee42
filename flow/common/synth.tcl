yosys -import

set design $::env(DESIGN)
source flow/common/kit.tcl
source flow/$design/setup.tcl
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir

# kit cells and macros as black boxes
foreach file [kit_liberty SS $read_flavours] {
  read_liberty -lib -overwrite $file
}
foreach master $macro_masters {
  read_liberty -lib -overwrite $kit_lib_dir/$master.lib
}

# A hardened block is elaborated alone and kept as its ports only, so that the
# level above reads it as a black box of the same interface.
set top_file [lsearch -inline $rtl_files */$design.sv]
foreach module $black_boxes {
  read_slang --top $module --ignore-assertions {*}[lsearch -all -inline -not -exact $rtl_files $top_file]
  blackbox $module
}
if {[llength $black_boxes]} {
  read_slang --top $design --ignore-assertions $top_file
} else {
  read_slang --top $design --ignore-assertions {*}$rtl_files
}
setattr -unset init
hierarchy -check -top $design

# Register arrays are mapped to flops word by word ahead of synthesis, so that each
# flop keeps the array's name and index (entries[2][17]). Left to synth, the
# memory passes merged the writeback buffer's words into wider ones and renamed
# their bits (entries[0][197]), and the comparison with the RTL lost them.
yosys proc
memory_collect
memory_map
opt_clean

synth -top $design -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names survive mapping
splitnets
yosys rename -wire t:*DFF*

# abc reads no compressed liberty
set mapping_libs {}
foreach file [kit_liberty SS $synth_flavour] {
  set plain $build_dir/kit/[file rootname [file tail $file]].lib
  if {[file extension $file] ne ".gz"} {
    set plain $build_dir/kit/[file tail $file]
  }
  file mkdir $build_dir/kit
  if {![file exists $plain]} {
    exec gzip -dcf $file > $plain
  }
  lappend mapping_libs $plain
}
set sequential_lib [lsearch -inline $mapping_libs *SEQ*]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $mapping_libs {
  lappend liberty_args -liberty $file
}

dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$synth_flavour"
puts $constraints "set_load 3.898"
close $constraints
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $abc_delay_ps -constr $build_dir/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf {*}$pass_buffer

tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
set stamp [open $build_dir/synth_commit.txt w]
puts $stamp [exec git describe --always --dirty]
close $stamp
