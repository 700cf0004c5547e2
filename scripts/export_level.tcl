# netlist and estimated parasitics of a level's database, for the flat checks
read_lef $::env(EXPORT_TECH_LEF)
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_DB)
write_verilog $::env(EXPORT_NETLIST)

# wire estimates from the placement, with the platform's layer values
source $::env(EXPORT_RC)
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
