read_db $::env(DATABASE)

# taps, fill and end caps have no function
set skipped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend skipped [$master getName]
    }
  }
}
write_verilog -remove_cells $skipped $::env(NETLIST)
