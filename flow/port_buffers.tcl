# Places the buffers that buffer_ports put on the expiry and scan ports.
#
# Each expiry port meets the sequencer's pin level with it across the east
# strip, so its buffer goes into the strip row at the height of the two pins.
# Each scan port stands on the north edge over a shard, so its buffer goes
# into the first row straight below the pin. The buffers are fixed, and no
# repair may resize them or buffer the port's own net, since a cell put
# anywhere else would be wired back across the sequencer or over a shard,
# where the top routes on M7 alone. The net from an exp_ready buffer to the
# sequencer is opened to hold repair in the ECO stage only (see eco.tcl).

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $fp_strip_rows strip_x0 strip_y0 strip_x1 strip_y1
set strip_left [expr {round($strip_x0 * $micron)}]
set die_top [[$block getDieArea] yMax]

# Free spans of each row, less its fixed cells
set spans [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spans [$row getName] [list [list [$box xMin] [$box xMax]]]
  dict lappend rows_at [$box yMin] $row
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$box xMax] > [$row_box xMax]} {
      continue
    }
    set name [$row getName]
    set left {}
    foreach span [dict get $spans $name] {
      lassign $span low high
      if {[$box xMax] <= $low || [$box xMin] >= $high} {
        lappend left $span
        continue
      }
      if {[$box xMin] > $low} {
        lappend left [list $low [$box xMin]]
      }
      if {[$box xMax] < $high} {
        lappend left [list [$box xMax] $high]
      }
    }
    dict set spans $name $left
  }
}

# Site nearest x in one row for a cell of the given width, or "" where the
# row has no room; the span it takes is no longer free
proc take_site {row x width} {
  upvar spans spans
  set name [$row getName]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set best ""
  set left {}
  foreach span [dict get $spans $name] {
    lassign $span low high
    set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    set last [expr {$high - $width}]
    if {$last < $first} {
      continue
    }
    set at [expr {$origin + round(double($x - $origin) / $site) * $site}]
    set at [expr {min(max($at, $first), $origin + (($last - $origin) / $site) * $site)}]
    if {$best eq "" || abs($at - $x) < abs($best - $x)} {
      set best $at
    }
  }
  if {$best eq ""} {
    return ""
  }
  foreach span [dict get $spans $name] {
    lassign $span low high
    if {$best >= $low && $best + $width <= $high} {
      if {$best > $low} {
        lappend left [list $low $best]
      }
      if {$best + $width < $high} {
        lappend left [list [expr {$best + $width}] $high]
      }
    } else {
      lappend left $span
    }
  }
  dict set spans $name $left
  return $best
}

proc place_buffer {inst master row x} {
  upvar spans spans
  $inst swapMaster $master
  set at [take_site $row $x [$master getWidth]]
  if {$at eq ""} {
    return 0
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $at [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  return 1
}

# The buffer on a port's net, and the partition pin on its far side
proc port_buffer {bterm} {
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      error "port_buffers: [$bterm getName] meets [[$iterm getInst] getName] with no buffer"
    }
    if {$buffer ne ""} {
      error "port_buffers: [$bterm getName] drives more than its buffer"
    }
    set buffer [$iterm getInst]
  }
  if {$buffer eq ""} {
    error "port_buffers: [$bterm getName] has no buffer"
  }
  return $buffer
}

proc far_net {buffer bterm} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && $net ne [$bterm getNet]} {
      return $net
    }
  }
  error "port_buffers: [$buffer getName] has no net beyond [$bterm getName]"
}

proc centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] >= $strip_left} {
    lappend strip_rows [list [[$row getBBox] yMin] $row]
  }
}
set strip_rows [lsort -integer -index 0 $strip_rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_middle [expr {round(($strip_x0 + $strip_x1) / 2 * $micron)}]
set input_master [[ord::get_db] findMaster [dict get $port_buffer_masters exp_input]]
set output_master [[ord::get_db] findMaster [dict get $port_buffer_masters exp_output]]

# Expiry ports: the row at the pins' height, or the nearest one with room
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match exp_* [$bterm getName]]} {
    continue
  }
  set buffer [port_buffer $bterm]
  set far [far_net $buffer $bterm]
  set partition_pin ""
  foreach iterm [$far getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    } elseif {[$iterm getInst] ne $buffer} {
      error "port_buffers: [$bterm getName] reaches [[$iterm getInst] getName] besides the sequencer"
    }
  }
  if {$partition_pin eq ""} {
    error "port_buffers: [$bterm getName] does not reach the sequencer"
  }
  set y [centre_y [$partition_pin getBBox]]
  set master [expr {[$bterm getIoType] eq "INPUT" ? $input_master : $output_master}]
  set index [expr {($y - [lindex $strip_rows 0 0]) / $row_height}]
  set done 0
  for {set step 0} {$step < 8 && !$done} {incr step} {
    foreach next [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
      if {$next >= 0 && $next < [llength $strip_rows] && [place_buffer $buffer $master [lindex $strip_rows $next 1] $strip_middle]} {
        set done 1
        break
      }
    }
  }
  if {!$done} {
    error "port_buffers: no room in the east strip for the buffer of [$bterm getName]"
  }
  [$bterm getNet] setDoNotTouch 1
  $far setDoNotTouch 1
  incr placed
}
puts "port_buffers: $placed expiry port buffers in the east strip"

# Scan ports: the first row below the pin, where the wire from the north
# edge comes down into the band or a channel's open window
set scan_master(INPUT) [[ord::get_db] findMaster [dict get $port_buffer_masters scan_input]]
set scan_master(OUTPUT) [[ord::get_db] findMaster [dict get $port_buffer_masters scan_output]]
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set buffer [port_buffer $bterm]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set master $scan_master([$bterm getIoType])
  set below {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMax] <= $die_top} {
      lappend below [list [$box yMin] $row]
    }
  }
  set done 0
  foreach entry [lsort -integer -decreasing -index 0 $below] {
    if {[place_buffer $buffer $master [lindex $entry 1] $x]} {
      set done 1
      break
    }
  }
  if {!$done} {
    error "port_buffers: no row below [$bterm getName]"
  }
  [$bterm getNet] setDoNotTouch 1
  incr placed
}
puts "port_buffers: $placed scan port buffers below their pins"
