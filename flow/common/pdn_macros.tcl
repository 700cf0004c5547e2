# met5 straps over each macro of a master, on the pitch and offset of the core grid's met5 straps.
# An SRAM's LEF blocks met1 to met4 over the whole macro, so its met4 ring is reached only from these straps.
# A partition's supply pins are met5 straps on the same pitch, which these continue.
proc macro_straps { master_pattern core_lly connect } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![string match $master_pattern [$master getName]] } {
      continue
    }
    set lly [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set offset [expr {fmod($core_lly + 13.6 - $lly + 100 * 27.2, 27.2)}]
    set grid "macro_[$inst getId]"
    if { [string first "\[" [$inst getName]] < 0 } {
      set target [list -instances [list [$inst getName]]]
    } else {
      # names with brackets are not found by instance, so the grid goes by master; these sit on one row
      set grid "macro_[$master getName]"
      if { [lsearch $done $grid] >= 0 } {
        continue
      }
      lappend done $grid
      set target [list -cells [list [$master getName]]]
    }
    define_pdn_grid -name $grid -voltage_domains {CORE} -macro {*}$target \
      -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_stripe -grid $grid -layer met5 -width 1.6 -pitch 27.2 -offset $offset -extend_to_boundary
    if { $connect } {
      add_pdn_connect -grid $grid -layers {met4 met5}
    }
  }
}
