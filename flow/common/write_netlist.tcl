# the routed netlist without supplies, fill and tap cells, for timing and simulation, and with supply pins
# and every cell, for LVS; the antenna diodes stay in both, since the parasitics name their pins
read_db $::env(NETLIST_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(NETLIST_PG_OUT)
