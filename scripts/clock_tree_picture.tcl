source [file join [file dirname [info script]] picture_common.tcl]

picture_read clock-tree-picture
if {![file readable $::env(PICTURE_LIB)]} {
  picture_fail clock-tree-picture "missing $::env(PICTURE_LIB)"
}
read_liberty $::env(PICTURE_LIB)
set block [ord::get_db_block]

# buffers, inverters and clock gates by their library cells, asking one instance of each master met
proc passing_kind {master} {
  if {![dict exists $::passing $master]} {
    set sample [lindex [get_cells -quiet -filter "ref_name==$master"] 0]
    set kind sink
    if {$sample ne "" && ([get_property $sample is_buffer] || [get_property $sample is_inverter])} {
      set kind repeater
    } elseif {$sample ne "" && [get_property $sample is_clock_gate]} {
      set kind gate
    }
    dict set ::passing $master $kind
  }
  return [dict get $::passing $master]
}
set passing [dict create]

# the network from the port, through repeaters and through clock gates entered at their clock pin
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  picture_fail clock-tree-picture "no core_clk port with a net in $::env(PICTURE_DEF)"
}
set queue [list [$port getNet]]
set clock_nets [dict create]
set repeaters {}
set gates {}
set sinks {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set kind [passing_kind [$master getName]]
    if {$kind eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set kind sink
    }
    if {$kind eq "sink"} {
      lappend sinks $iterm
      continue
    }
    lappend [expr {$kind eq "gate" ? "gates" : "repeaters"}] [$iterm getInst]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# another clock's port on the network means the trace left core_clk
dict for {name net} $clock_nets {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne "core_clk"} {
      picture_fail clock-tree-picture "net $name of the core_clk network reaches port [$bterm getName]"
    }
  }
}

# every partition's core_clk pin on the network
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "meq_stream"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![dict exists $clock_nets [[$pin getNet] getName]]} {
    picture_fail clock-tree-picture "partition [$inst getName] has no core_clk pin on the core_clk network"
  }
  lappend partition_pins $pin
}
if {[llength $partition_pins] == 0} {
  picture_fail clock-tree-picture "no meq_stream partition in $::env(PICTURE_DEF)"
}

set sram_pins {}
set register_pins 0
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "meq_stream"} {
    lappend sram_pins $iterm
  } elseif {![$master isBlock]} {
    incr register_pins
  }
}
set summary [list "core_clk network: [dict size $clock_nets] nets, [llength $repeaters] buffers and inverters,\
[llength $gates] clock gates" "clock pins: [llength $partition_pins] partitions, [llength $sram_pins] SRAM pins,\
$register_pins registers and latches"]
puts [join $summary "\n"]

# markers at the centre of a cell or pin, in microns
proc centre {box} {
  set units [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set units [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]

gui::show {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  dict for {name net} $clock_nets {
    gui::focus_net $net
    gui::highlight_net $name 0
  }
  foreach inst $repeaters {
    add_label -position [centre [$inst getBBox]] -anchor center -color orange -size 8 "\u25a0"
  }
  foreach inst $gates {
    add_label -position [centre [$inst getBBox]] -anchor center -color magenta -size 16 "\u25c6"
  }
  foreach pin $sram_pins {
    add_label -position [centre [$pin getBBox]] -anchor center -color yellow -size 14 "\u25cf"
  }
  foreach pin $partition_pins {
    lassign [centre [$pin getBBox]] x y
    add_label -position [list $x $y] -anchor center -color cyan -size 22 "\u25a0"
    add_label -position [list $x [expr {$y - 20}]] -anchor "top center" -color cyan -size 18 core_clk
  }
  lassign [centre [[lindex [$port getBPins] 0] getBBox]] x y
  add_label -position [list $x $y] -anchor center -color white -size 22 "\u25bc"
  add_label -position [list [expr {$x + 20}] $y] -anchor "left center" -color white -size 18 "core_clk port"

  set legend [list orange "\u25a0 buffer or inverter" magenta "\u25c6 clock gate" yellow "\u25cf SRAM clock pin" \
    cyan "\u25a0 partition core_clk pin"]
  picture_caption clock-tree-picture $width $summary $legend
  save_image -resolution $::env(PICTURE_RESOLUTION) -area [picture_area clock-tree-picture $width $height $summary $legend] \
    $::env(PICTURE_OUT)
} false

picture_check clock-tree-picture
