# Keep-outs on the mcon layer where a flop's layout has an mcon that its LEF leaves out. The li1 shape of
# the set or reset pin of sky130_fd_sc_hd__sdfstp_* and __sdfrtp_* holds such an mcon; the router, which
# sees only the LEF, put its own li1-to-met1 via 0.125 um beside it on two sdfstp_1 pins of the top, and
# the two cuts merged into one mcon of 0.295 um (the kit's rule ct.1_b allows 0.17). The keep-outs make
# the router keep its cuts clear of those mcons; post_drt.tcl removes them after the last routing.
# Shapes in um, in the cell's own coordinates, from the cells' layouts in the kit's GDS, as
# scripts/hidden_mcons.py lists them for the cells that both levels use.
set ::meq_hidden_mcons {
  sky130_fd_sc_hd__sdfstp_* {6.640 1.445 6.810 1.615}
  sky130_fd_sc_hd__sdfrtp_* {6.505 0.765 6.675 0.935}
}

proc meq_mcon_keepouts { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mcon [[[ord::get_db] getTech] findLayer mcon]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach {pattern rect} $::meq_hidden_mcons {
      if { ![string match $pattern [$master getName]] } {
        continue
      }
      set w [$master getWidth]
      set h [$master getHeight]
      set box [$inst getBBox]
      lassign [lmap v $rect {expr {round($v * $dbu)}}] x1 y1 x2 y2
      switch [$inst getOrient] {
        R0 { set xs [list $x1 $x2]; set ys [list $y1 $y2] }
        MX { set xs [list $x1 $x2]; set ys [list [expr {$h - $y2}] [expr {$h - $y1}]] }
        MY { set xs [list [expr {$w - $x2}] [expr {$w - $x1}]]; set ys [list $y1 $y2] }
        R180 { set xs [list [expr {$w - $x2}] [expr {$w - $x1}]]; set ys [list [expr {$h - $y2}] [expr {$h - $y1}]] }
        default { error "[$inst getName] is [$inst getOrient]; no keep-out is defined for it" }
      }
      odb::dbObstruction_create $block $mcon \
        [expr {[$box xMin] + [lindex $xs 0]}] [expr {[$box yMin] + [lindex $ys 0]}] \
        [expr {[$box xMin] + [lindex $xs 1]}] [expr {[$box yMin] + [lindex $ys 1]}]
      incr added
    }
  }
  puts "mcon keep-outs: $added"
}
meq_mcon_keepouts
