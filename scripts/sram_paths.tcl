# worst setup and hold paths into and out of the SRAMs of one level, at one corner and in one mode
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_spef $::env(SRAM_SPEF)
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(SRAM_OUT) w]
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if { [llength $srams] == 0 } {
  error "no SRAM in the level"
}
set inputs [get_pins -of_objects $srams -filter "direction == input && name !~ clk*"]
set outputs [get_pins -of_objects $srams -filter "direction == output"]

proc worst { side args } {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return [list none "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

foreach {check side} {setup max hold min} {
  foreach {direction option pins} [list into -to $inputs out_of -from $srams] {
    lassign [worst $side $option $pins] slack start end
    puts $out "$check $direction $slack $start $end"
  }
}

close $out
