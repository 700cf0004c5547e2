# Keep-outs on the mcon layer where a flop's layout has an mcon that its LEF leaves out. The li1 shape of
# the set or reset pin of sky130_fd_sc_hd__sdfstp_* and __sdfrtp_* holds such an mcon; the router, which
# sees only the LEF, put its own li1-to-met1 via 0.125 um beside it on two sdfstp_1 pins of the top, and
# the two cuts merged into one mcon of 0.295 um (the kit's rule ct.1_b allows 0.17). The keep-outs make
# the router keep its cuts clear of those mcons; post_drt.tcl removes them after the last routing.
# Shapes come from hidden_mcons.txt, in um in the cell's own coordinates.
set hook_dir [file dirname [file normalize [info script]]]
set table [file join $hook_dir hidden_mcons.txt]
if { [info exists ::env(HIDDEN_MCON_TABLE)] } {
  set table $::env(HIDDEN_MCON_TABLE)
}
set ::meq_hidden_mcons {}
set table_file [open $table]
foreach line [split [read $table_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if { $line != "" } {
    lassign $line pattern x1 y1 x2 y2
    lappend ::meq_hidden_mcons $pattern [list $x1 $y1 $x2 $y2]
  }
}
close $table_file

# The probe compares the layouts of the cells in use with their LEF and stops the flow here when a cell
# has a hidden mcon that the table leaves out, so that a cell brought in by a later run cannot pass unseen.
set cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
set cell_gds [lsearch -inline -glob $::env(GDS_FILES) */sky130_fd_sc_hd.gds]
if { $cell_gds == "" } {
  error "hidden mcons: no sky130_fd_sc_hd.gds in GDS_FILES"
}
if { [catch { exec python3 [file join $hook_dir .. .. scripts hidden_mcons.py] --table $table $cell_gds $::env(SC_LEF) \
                --cells {*}$cells 2>@1 } report] } {
  puts $report
  error "hidden mcons: the probe failed on the table $table (report above)"
}
puts $report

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
