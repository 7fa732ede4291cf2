# Scan stitching by location, one chain per clock domain and per partition.
#
# Flops of a chain are taken in vertical columns of scan_column_width, up one
# column and down the next, so that each SI wire stays short.
# SDFH has QN only, so the chain inverts at every flop; the shift test counts
# on that. A chain never ends on the first stage of a synchroniser.

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Move an output port from whatever constant synthesis tied it to onto the
# chain's last net. Repair buffers it later along its route; a buffer put at
# the pin here would land over a partition and be legalised far away.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dangling $old
  }
}

# A constant net that nothing reads any more goes, with its driver
proc remove_dangling {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[llength [[$inst getMaster] getMTerms]] <= 4} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Clock port behind a CLK pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Columns west of the chain's pins are taken going west, then the chain hops
# to the east end and comes back, so that both ends lie near the pins.
proc serpentine {flops column_width pin_x} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * 1000.0))}]
    lappend keyed [list $column $y $x $inst]
  }
  set pin_column [expr {int($pin_x / ($column_width * 1000.0))}]
  set west {}
  set east {}
  foreach column [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 0}]] {
    if {$column < $pin_column} {
      lappend west $column
    } else {
      lappend east $column
    }
  }
  set ordered {}
  set upward 1
  foreach column [concat $west $east] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 3]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

set stitched 0
set listing [open $out/scan_chains.txt w]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out kind target
  set in_net [port_net $scan_in]

  if {$kind eq "partition"} {
    set part [$block findInst $target]
    set part_in [$part findITerm scan_in]
    set old [$part_in getNet]
    $part_in disconnect
    if {$old ne "NULL"} {
      remove_dangling $old
    }
    $part_in connect $in_net
    set part_out [$part findITerm scan_out]
    set out_net [$part_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "${target}_scan_out"]
      $part_out connect $out_net
    }
    drive_port $scan_out $out_net
    puts "scan: chain $scan_in -> $target -> $scan_out"
    puts $listing "chain $scan_in $scan_out partition $target"
    continue
  }

  if {![dict exists $domains $target]} {
    error "scan: no scan flops in clock domain $target"
  }
  set pin_x [[[$block findBTerm $scan_in] getBBox] xMin]
  set order [serpentine [dict get $domains $target] $scan_column_width $pin_x]

  # The chain's last flop that is no synchroniser's first stage moves to the
  # end. Where the first stages at the end are several, moving one back at a
  # time only swapped them over.
  if {$scan_sync_first_stage ne ""} {
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [string match $scan_sync_first_stage [[lindex $order $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: chain $scan_in holds synchroniser first stages only"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }
  drive_port $scan_out $previous
  incr stitched [llength $order]
  puts $listing "chain $scan_in $scan_out domain $target [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  puts "scan: chain $scan_in -> $scan_out, domain $target, [llength $order] flops, ends at [[lindex $order end] getName]"
}

close $listing

# Every scan flop must sit on a chain
set open 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "scan: $open scan flops left off every chain"
}
puts "scan: $stitched flops stitched"
