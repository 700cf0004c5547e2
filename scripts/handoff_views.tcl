# the hand-off views of one level as an integrator's router reads them: the abstract among the kit's
# LEFs, the timing view of one corner, and one of the routed netlists linked against them, all with one
# pin set; one corner per session, since a second view of a cell takes its pins from the first
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_DIR)
set netlist $dir/$level$::env(VIEWS_NETLIST).v

proc fail {reason} {
  puts "FAIL handoff-views $::level $::corner: $reason"
  exit 1
}

proc compare {what names expected} {
  set missing [lsort [lmap name $expected { expr {$name in $names ? [continue] : $name} }]]
  set extra [lsort [lmap name $names { expr {$name in $expected ? [continue] : $name} }]]
  if { $missing != {} || $extra != {} } {
    fail "$what: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}

# abstract
foreach lef $::env(VIEWS_LEFS) {
  if { [catch { read_lef $lef } error] } {
    fail "$lef does not load: $error"
  }
}
set master [[ord::get_db] findMaster $level]
if { $master == "NULL" || ![$master isBlock] } {
  fail "no block $level among the LEFs"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    lappend supplies "[$mterm getName] $shapes"
  } else {
    lappend signals [$mterm getName]
  }
}
if { [llength $supplies] != 2 } {
  fail "the abstract has [llength $supplies] supply pins, not VDD and VSS"
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts "view lef: $level [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um,\
  [llength $signals] signal pins, supply shapes [join $supplies {, }], obstructed [lsort -unique $obstructed]"

# timing view
set lib $dir/${level}_$corner.lib
if { [catch { read_liberty $lib } error] } {
  fail "$lib does not load: $error"
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if { $cell == "" } {
  fail "$lib has no cell $level"
}
set pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
compare "the $corner view against the abstract" $pins $signals
puts "view lib: $lib, [llength $pins] pins as in the abstract"

# routed netlist against the kit's and the macros' views; the one with supply pins also has VDD and VSS
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
if { [catch { read_verilog $netlist; link_design $level } error] } {
  fail "$netlist does not link: $error"
}
set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
if { $::env(VIEWS_NETLIST) == ".pg" } {
  lappend signals {*}[lmap supply $supplies { lindex $supply 0 }]
}
compare "the ports of $netlist against the abstract" $ports $signals
puts "view netlist: $netlist, [llength [[ord::get_db_block] getInsts]] instances, [llength $ports] ports as in the abstract"
puts "PASS handoff-views $level $corner"
