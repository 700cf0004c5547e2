# netlist of a level's database for the flat checks and the routed equivalence check, and with EXPORT_SPEF
# its estimated parasitics
read_lef $::env(EXPORT_TECH_LEF)
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_DB)

# cells without a signal pin (fill, tap, decap) are left out; the antenna diodes stay, because their
# pins load the nets that they guard
set removed {}
set antenna 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "CORE_ANTENNACELL" } {
    incr antenna
  }
  if { [info exists count($name)] } {
    incr count($name)
    continue
  }
  set count($name) 1
  set signals 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend removed $name
  }
}
foreach name [lsort $removed] {
  puts "left out: $name $count($name)"
}
puts "antenna cells: $antenna"
write_verilog -remove_cells $removed $::env(EXPORT_NETLIST)

# wire estimates with the platform's layer values, from the placement or, with EXPORT_ESTIMATE=global_routing,
# from the global routes
if { [info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) != "" } {
  source $::env(EXPORT_RC)
  set estimate placement
  if { [info exists ::env(EXPORT_ESTIMATE)] && $::env(EXPORT_ESTIMATE) != "" } {
    set estimate $::env(EXPORT_ESTIMATE)
  }
  estimate_parasitics -$estimate -spef_file $::env(EXPORT_SPEF)
  puts "parasitics estimated from: $estimate"
}
