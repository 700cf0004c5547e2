# scan_en's worst setup and hold slack into each clock's registers and at each partition's scan_en pin,
# in one mode and corner of a sign-off run; a report for the run records, not a check
#   P_LIBS  Liberty files of the corner    P_ODB   the sign-off's layout database
#   P_SPEF  its parasitics of the corner   P_SDC   the mode's constraints
foreach lib $::env(P_LIBS) { read_liberty $lib }
read_db $::env(P_ODB)
read_spef $::env(P_SPEF)
set ::clock_tree_built 1
read_sdc $::env(P_SDC)

proc worst {label side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {$paths == {}} {
    puts "$label $side none"
    return
  }
  foreach path $paths {
    puts "$label $side [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
}

# registers of each clock
foreach clock [all_clocks] {
  foreach side {min max} {
    worst [get_name $clock] $side -from [get_ports scan_en] -to $clock
  }
}

# partition pins
foreach pin [get_pins -hierarchical */scan_en -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "meq_stream"} {
    continue
  }
  foreach side {min max} {
    worst [get_full_name $pin] $side -from [get_ports scan_en] -to $pin
  }
}
