# Power grid of the level; straps and pitches come from the geometry file

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set macro_cells {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64}

if {$level ne "ferret_tmr"} {
  # Partition: rails, M5 and M6 straps, supply pins on M6
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
  if {[info exists pdn_m5_pairs]} {
    # One command a pair, on the regular pitch, where the geometry keeps the
    # pairs out of the pin channels
    foreach offset $pdn_m5_pairs {
      add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
        -offset $offset -number_of_straps 1
    }
  } else {
    add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_m5_pitch -offset $pdn_m5_offset
  }
  add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch -offset $pdn_m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins run along M4 under the M5 straps
  define_pdn_grid -name sram -macro -cells $macro_cells -halo $fp_macro_halo -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # Top: rails straight to M7, then M8 and M9 to the bump points
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch -offset $pdn_m7_offset
  # The east strip's own straps, one a net, where the regular pitch misses its rows
  foreach strap $pdn_strip_straps {
    lassign $strap net x
    add_pdn_stripe -grid core -layer M7 -nets $net -width $pdn_strip_strap_width -pitch [lindex $fp_die 2] -offset $x
  }
  # A pair over each shard's centre line, one command a pair so that its two
  # straps keep the regular pairs' spacing
  foreach {ground power} $pdn_centre_straps {
    add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
      -pitch [lindex $fp_die 2] -offset [lindex $ground 1] -number_of_straps 1
  }
  # Straps 1 um wide or more need 1 um of space along a long run
  add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing 1.0 -pitch $pdn_m8_pitch -offset $pdn_m8_offset
  # The grid spans the core grown by half a rail, 9 nm past the die's north
  # and south edges here, where the core is the die. M9 carries the pins, so
  # it is never trimmed: its straps stop at the die's edge instead.
  add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing 1.0 -pitch $pdn_m9_pitch -offset $pdn_m9_offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  # Rails reach the M7 straps in one via stack, whose default V6 array stands
  # 34 nm apart against the 45 nm rule. Every cut of the stack, and of the
  # M7 to M8 arrays, goes on a 78 nm pitch. A stack is two cuts wide: it
  # carries microamperes, and a stack as wide as the strap at every rail
  # takes the M3 and M5 tracks under the strap out of use.
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
  # Default via arrays here break the V8 spacing rule
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions meet the M7 straps with their M6 supply pins. Default V6
  # arrays stand 34 nm apart against the 45 nm rule.
  define_pdn_grid -name partitions -macro -cells {wheel_shard expiry_sequencer} -halo 0 -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}
