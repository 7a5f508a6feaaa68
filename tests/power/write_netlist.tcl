# ==============================================================================
# write_netlist.tcl
# Netlist of the final database for gate simulation
# ==============================================================================

# The kit's Liberty has timing groups on output pins, harmless here
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# Tap, fill and decap cells have no Liberty view and no function
set physical_masters {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend physical_masters $master
  }
}
puts "left out of the netlist: [join $physical_masters { }]"

write_verilog -remove_cells $physical_masters $::env(POWER_NETLIST)
