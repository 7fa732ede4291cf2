# Floorplan: outline, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $level
source $out/geometry.tcl

# Outline and rows
initialize_floorplan -die_area $fp_die -core_area $fp_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros by master, in name order, onto the slots that the geometry gives
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

dict for {master slots} $fp_macro_slots {
  set names [instances_of $master]
  if {[llength $names] != [llength $slots]} {
    error "floorplan: [llength $names] instances of $master for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

if {$level eq "ferret_tmr"} {
  dict for {name part} $fp_partitions {
    lassign $part master x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pin channels between facing macros, and the top's channels outside the
# band, take no cells
foreach box [concat $fp_blockages $fp_channel_blockages] {
  create_blockage -region $box
}

# Pins
source $out/pins.tcl

# The top's expiry ports stand on the east edge level with the sequencer's
# own pins, on their layer, with the east strip between them.
if {$level eq "ferret_tmr"} {
  set block [ord::get_db_block]
  set die_right [expr {[lindex $fp_die 2]}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match exp_* $name]} {
      continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] eq "u_sequencer"} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "floorplan: $name does not reach u_sequencer"
    }
    set shape [lindex [[$target getMTerm] getMPins] 0]
    set layer [[[lindex [$shape getGeometry] 0] getTechLayer] getName]
    set box [$target getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    place_pin -pin_name $name -layer $layer -location [list $die_right $y] -force_to_die_boundary -placed_status
  }
}

# Taps; rows are cut around macros with the halo kept free
tapcell -distance $fp_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $fp_macro_halo 0] \
  -halo_width_y [lindex $fp_macro_halo 1]

# Rows that a blockage spans in x go, with their taps, so that no fixed cell
# stands under a blockage: the top's channels outside the band, and beside a
# lone macro the row stubs that reach into its pin channel.
proc spans {box bbox} {
  lassign $box x0 y0 x1 y1
  expr {[$bbox xMin] >= $x0 * 1000 - 1 && [$bbox xMax] <= $x1 * 1000 + 1 &&
        [$bbox yMin] < $y1 * 1000 && [$bbox yMax] > $y0 * 1000}
}
proc overlaps {box bbox} {
  lassign $box x0 y0 x1 y1
  expr {[$bbox xMin] < $x1 * 1000 && [$bbox xMax] > $x0 * 1000 &&
        [$bbox yMin] < $y1 * 1000 && [$bbox yMax] > $y0 * 1000}
}
set block [ord::get_db_block]
foreach box [concat $fp_blockages $fp_channel_blockages] {
  foreach row [$block getRows] {
    if {[spans $box [$row getBBox]]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [overlaps $box [$inst getBBox]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# East strip: the halo cut the rows short or left none, so the strip gets
# rows of its own from the geometry, with a tap at each end
if {$level eq "ferret_tmr"} {
  set strip [lindex $fp_strip 0]
  foreach row [$block getRows] {
    if {[[$row getBBox] xMax] > $strip * 1000} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [[$inst getBBox] xMin] >= $strip * 1000} {
      odb::dbInst_destroy $inst
    }
  }

  lassign $fp_strip_rows x0 y0 x1 y1
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
  set left [expr {round($x0 * 1000)}]
  set sites [expr {(round($x1 * 1000) - $left) / $site_width}]
  set right [expr {$left + $sites * $site_width - [$tap getWidth]}]
  set rows [expr {(round($y1 * 1000) - round($y0 * 1000)) / $row_height}]
  for {set index 0} {$index < $rows} {incr index} {
    set y [expr {round($y0 * 1000) + $index * $row_height}]
    # Rows alternate as the die's own do, N from the bottom edge
    set flipped [expr {(($y / $row_height) % 2) == 1}]
    set orient [expr {$flipped ? "MX" : "R0"}]
    odb::dbRow_create $block STRIP_ROW_$index $site $left $y $orient HORIZONTAL $sites $site_width
    foreach {side x tap_orient} [list west $left $orient east $right [expr {$flipped ? "R180" : "MY"}]] {
      set inst [odb::dbInst_create $block $tap STRIP_TAP_${index}_$side]
      $inst setOrient $tap_orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
  puts "floorplan: east strip of $rows rows, $sites sites each, from x = $x0 um"
}

# Power grid
source $flow_dir/pdn.tcl
pdngen
global_connect

# Scan flops replace the plain ones now, so that placement and timing see them
source $flow_dir/scan_swap.tcl

# Cell area as placement receives it, the basis of the partition sizes
set micron [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set utilization [format "%d cells, cell area %.1f um2, free area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $fp_free_area [expr {100.0 * $cell_area / $fp_free_area}]]
puts "floorplan: $utilization"
set report [open $out/utilization.txt w]
puts $report $utilization
close $report

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
