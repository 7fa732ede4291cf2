# Technology, cell views and timing libraries of one level at one corner

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set partitions {wheel_shard expiry_sequencer}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ferret_tmr"} {
  foreach part $partitions {
    read_lef $::env(BUILD_ROOT)/$part/abstract/$part.lef
  }
}

# Timing views of each corner that the stage loads (CORNERS, else CORNER).
# The SRAMs have a typical view only, which every corner reads.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set corner_tag [dict get {slow SS typical TT fast FF} $view_corner]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_2*.lib*]] 0]
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  if {$level eq "ferret_tmr"} {
    foreach part $partitions {
      read_liberty {*}$corner_option $::env(BUILD_ROOT)/$part/abstract/${part}_$view_corner.lib
    }
  }
}

# Cells kept out of every step. DFFHQx4 has no scan twin, and the x1p and xp
# cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *ASRHQN*}

# Wire estimates of the platform; clock nets use M5, as the tree will
proc set_wire_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Hold repair with scan_en free, so that the shift paths get theirs too. With
# a margin of zero or more the repair also pads ends that already meet it,
# and that padding bought most of the layouts' hold buffers. The margin is
# therefore just under zero, and what is kept in hand is held as extra hold
# uncertainty on the specification's 8 ps while the repair runs. The delay
# cells serve hold alone: one gives the delay of two or three buffers in less
# area.
proc repair_hold {in_hand} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB*]
  set_clock_uncertainty -hold [expr {8 + $in_hand}] [all_clocks]
  repair_timing -hold -hold_margin -0.1 -setup_margin 0
  set_clock_uncertainty -hold 8 [all_clocks]
  set_dont_use [get_lib_cells */HB*]
  set_case_analysis 0 [get_ports scan_en]
}
