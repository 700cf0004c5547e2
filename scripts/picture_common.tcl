proc picture_fail {name message} {
  puts "FAIL $name: $message"
  exit 1
}

proc picture_read {name} {
  foreach file [concat $::env(PICTURE_LEFS) [list $::env(PICTURE_DEF)]] {
    if {![file readable $file]} {
      picture_fail $name "missing $file"
    }
  }
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    picture_fail $name "no design read from $::env(PICTURE_DEF)"
  }
}

# lines longer than this many characters are wrapped, to keep clear of the legend
set picture_wrap 120

proc picture_wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > $::picture_wrap} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  return [lappend lines $line]
}

# the title names the commit from the source stamp, and the notes and the work tree's changes go below it
proc picture_caption_lines {name notes} {
  set stamp $::env(PICTURE_SOURCE)
  if {![file readable $stamp]} {
    picture_fail $name "missing source stamp $stamp"
  }
  set channel [open $stamp]
  set source [string trim [read $channel]]
  close $channel
  if {![regexp {^([0-9a-f]{7,40}) with (.+)$} $source -> commit changes]} {
    picture_fail $name "unparsed source stamp '$source' in $stamp"
  }
  set lines [list "$::env(PICTURE_TITLE), commit $commit"]
  foreach note $notes {
    lappend lines {*}[picture_wrap $note]
  }
  if {$changes ne "no changes"} {
    lappend lines {*}[picture_wrap "work tree with $changes"]
  }
  lappend lines "drawn by make pictures from $::env(PICTURE_DEF)"
  return $lines
}

# labels are sized in pixels, so the band below the die is given in pixels too: the caption on the left
# and the legend on the right
set picture_title_pixels 30
set picture_line_pixels 20
set picture_spacing 1.5
set picture_margin 36

proc picture_area {name width height {notes {}} {legend {}}} {
  set caption [expr {$::picture_title_pixels + $::picture_line_pixels * ([llength [picture_caption_lines $name $notes]] - 1)}]
  set key [expr {$::picture_line_pixels * [llength $legend] / 2}]
  set band [expr {($::picture_margin + $::picture_spacing * max($caption, $key)) * $::env(PICTURE_RESOLUTION)}]
  set margin [expr {$::picture_margin * $::env(PICTURE_RESOLUTION)}]
  return [list [expr {-$margin}] [expr {-$band}] [expr {$width + $margin}] [expr {$height + $margin}]]
}

proc picture_caption {name width {notes {}} {legend {}}} {
  set resolution $::env(PICTURE_RESOLUTION)
  set top [expr {-$::picture_margin / 2.0 * $resolution}]
  set y $top
  set size $::picture_title_pixels
  set lines [picture_caption_lines $name $notes]
  foreach line $lines {
    add_label -position [list 0 $y] -anchor "top left" -color white -size $size $line
    puts "caption: $line"
    set y [expr {$y - $::picture_spacing * $size * $resolution}]
    set size $::picture_line_pixels
  }
  set y $top
  foreach {color text} $legend {
    add_label -position [list $width $y] -anchor "top right" -color $color -size $::picture_line_pixels $text
    set y [expr {$y - $::picture_spacing * $::picture_line_pixels * $resolution}]
  }
}

proc picture_check {name} {
  if {![file exists $::env(PICTURE_OUT)] || [file size $::env(PICTURE_OUT)] == 0} {
    picture_fail $name "no picture written to $::env(PICTURE_OUT)"
  }
  puts "wrote $::env(PICTURE_OUT)"
}
