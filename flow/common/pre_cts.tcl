source $::env(PROJECT_FLOW)/common/tie_padding.tcl

# The tree builder puts the SRAMs on a macro tree of their own, which clocked them up to 0.3 ns before
# the registers. Their clock pins are taken off the clock net here and joined to the register tree's
# leaves once it is built (post_cts.tcl).
set ::sram_clock_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]] && $net != "NULL" } {
      lappend ::sram_clock_iterms [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "sram clocks: [llength $::sram_clock_iterms] clock pins taken off the tree builder's nets"

# A partition's clock pin leads to a tree of about 2 ns of its own, and the tree builder held the top's
# registers back by as much, 16 levels deep, to meet it. The pins leave the builder's nets too, and get a
# trunk of their own once the top's tree is built (clock_balance.tcl).
set ::partition_clock_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "meq_stream" } {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    lappend ::partition_clock_iterms [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "partition clocks: [llength $::partition_clock_iterms] clock pins taken off the tree builder's nets"
