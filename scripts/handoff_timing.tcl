# one level timed at one corner on its hand-off netlist, parasitics and constraints, with the macros'
# and the partition's hand-off views; the figures are for comparison with the sign-off's
set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)

proc fail {reason} {
  puts "FAIL handoff-timing $::level $::corner: $reason"
  exit 1
}

foreach lib $::env(TIMING_LIBS) {
  if { [catch { read_liberty $lib } error] } {
    fail "$lib does not load: $error"
  }
}
if { [catch { read_verilog $::env(TIMING_NETLIST); link_design $level } error] } {
  fail "$::env(TIMING_NETLIST) does not link: $error"
}
if { [catch { read_sdc $::env(TIMING_SDC) } error] } {
  fail "$::env(TIMING_SDC) does not load: $error"
}
if { [catch { read_spef $::env(TIMING_SPEF) } error] } {
  fail "$::env(TIMING_SPEF) does not load: $error"
}

# drivers without parasitics whose net has a load; tie cells' unused outputs and open macro outputs have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "unparsed annotation report"
}
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    fail "unparsed annotation line '$name'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && $net != "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr loaded
  }
}
if { $loaded > 0 } {
  fail "$loaded loaded nets without parasitics"
}

# the timer's numbered warnings among the report's lines are left out
with_output_to_variable report { check_setup -unconstrained_endpoints }
set unconstrained [join [lsearch -all -inline -not -regexp [split $report "\n"] {^\[WARNING }] "\n"]
if { [string trim $unconstrained] == "" } {
  set endpoints 0
} elseif { ![regexp {(\d+) unconstrained endpoints?} $unconstrained -> endpoints] } {
  fail "unparsed check of unconstrained endpoints"
}
if { $endpoints > 0 } {
  fail "$endpoints unconstrained endpoints"
}
puts [format "timing %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f), %d unannotated drivers without loads" \
  $level $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $unannotated]
puts "PASS handoff-timing $level $corner"
