source $::env(PROJECT_FLOW)/common/pdn_macros.tcl

# supplies
add_global_connection -net {VDD} -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net {VSS} -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid: met4 straps run north, met5 straps east, fed at the east and west edges by the modem top
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {met5}
add_pdn_stripe -grid {core} -layer {met1} -width {0.48} -followpins
add_pdn_stripe -grid {core} -layer {met4} -width {1.6} -pitch {27.14} -offset {13.57}
add_pdn_stripe -grid {core} -layer {met5} -width {1.6} -pitch {27.2} -offset {13.6}
add_pdn_connect -grid {core} -layers {met1 met4}
add_pdn_connect -grid {core} -layers {met4 met5}

# SRAMs
set core_lly [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
macro_straps sky130_sram_* $core_lly 1

# partitions: each partition's own met5 straps, on this grid's pitch and offset, are its supply pins, and
# its abstract leaves met5 open elsewhere, so the core's met5 straps stop short of those pins and run over
# the partition only where its pins leave the track free. The post-grid hook (flow/common/pdn_bridge.tcl)
# bridges each pin strap across the gap to the core strap in line with it, to the strap of the partition
# beside it, or to the core's west or east edge, where the modem top feeds the grid
