# signal nets that pass the stack's upper SRAM in the gaps beside it: every net of the lower SRAM, and the
# upper SRAM's nets whose pins face the space between the two
read_db $::env(PASS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set upper [$block findInst $::env(PASS_UPPER)]
set lower [$block findInst $::env(PASS_LOWER)]
if { $upper == "NULL" || $lower == "NULL" } {
  error "pass nets: no instance $::env(PASS_UPPER) or $::env(PASS_LOWER)"
}
set upper_box [$upper getBBox]
set upper_middle [expr {([$upper_box yMin] + [$upper_box yMax]) / 2}]

set nets [dict create]
foreach inst [list $lower $upper] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { $inst == $upper } {
      set pin_box [$iterm getBBox]
      if { [$pin_box yMax] > $upper_middle } {
        continue
      }
    }
    dict lappend nets [$net getName] [[$iterm getMTerm] getName]
  }
}
set clock 0
foreach name [dict keys $nets] {
  if { [[$block findNet $name] getSigType] == "CLOCK" } {
    incr clock
  }
}
puts "pass nets: [dict size $nets] nets pass [$upper getName] ($clock clock nets)"
set out [open $::env(PASS_OUT) w]
foreach name [lsort [dict keys $nets]] {
  puts $out "$name [lsort -unique [dict get $nets $name]]"
}
close $out
