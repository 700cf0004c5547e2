# The buffer between each signal port and the logic stays: setup repair after the tree removed the
# input buffers of two lane data pins at the top, which then met a flop's D pin with nothing between
# (the sign-off's port buffer check failed). Each buffer or inverter on a signal port's net is marked
# dont-touch, which the later repairs keep as well.
proc keep_port_buffers { } {
  set block [ord::get_db_block]
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} $master] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers: $kept kept from removal"
}
keep_port_buffers
