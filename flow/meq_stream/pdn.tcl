source $::env(PROJECT_FLOW)/common/pdn_macros.tcl

# supplies
add_global_connection -net {VDD} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net {VSS} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid; the met5 straps are the partition's supply pins and sit on the top's met5 pitch and offset.
# They run out to the partition's west and east edges, where the top's straps meet them: the top feeds its
# met5 straps at its own west and east edges, and the current for each partition row passes along them.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {met5}
add_pdn_stripe -grid {core} -layer {met1} -width {0.48} -followpins
add_pdn_stripe -grid {core} -layer {met4} -width {1.6} -pitch {27.14} -offset {13.57}
add_pdn_stripe -grid {core} -layer {met5} -width {1.6} -pitch {27.2} -offset {13.6} -extend_to_boundary
add_pdn_connect -grid {core} -layers {met1 met4}
add_pdn_connect -grid {core} -layers {met4 met5}

# tap bank
set core_lly [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
macro_straps sky130_sram_* $core_lly 1
