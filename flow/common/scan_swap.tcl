# every flop becomes its scan twin (sky130_fd_sc_hd__dfrtp_1 to sky130_fd_sc_hd__sdfrtp_1 and so on);
# the clock gates are already sdlclkp. The new cell keeps the flop's name, so checks that follow
# registers by name still find it. Stitching follows after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d)$} $master_name -> kind drive] } {
    continue
  }
  set scan_master [$db findMaster "sky130_fd_sc_hd__s${kind}_${drive}"]
  if { $scan_master == "NULL" } {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
