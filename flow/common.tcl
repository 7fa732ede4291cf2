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

# RVT registers and port buffers, where the level's settings ask for them
# (timing_rvt_port_cells). The partitions' minimum input budget rests on RVT
# senders, so faster flops or port buffers would make it optimistic. No flop
# or clock gate takes an LVT or SLVT master in any repair, timing-driven
# placement included, and every buffer on a port's net is swapped to the RVT
# cell of its footprint and kept from further repair.
#
# The ports that the settings name (timing_fast_ports) are left out: their
# senders or receivers lie outside the block, and hold repair gives them
# delay cells where the fast corner needs them. Their buffers keep what the
# repair chose, and the registers that drive such an output, or that such an
# input reaches, take the SLVT cell of their footprint. A repair sizes these
# back to RVT cells, so every stage sets them again after its last repair.
proc fast_port_registers {} {
  set registers {}
  if {![info exists ::timing_fast_ports]} {
    return $registers
  }
  foreach pattern $::timing_fast_ports {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -only_cells]
      } else {
        set ends [get_fanin -to $port -startpoints_only -only_cells]
      }
      foreach cell $ends {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
          set inst [[ord::get_db_block] findInst [get_full_name $cell]]
          dict set registers [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $registers]
}

proc keep_registers_rvt {} {
  if {![info exists ::timing_rvt_port_cells] || !$::timing_rvt_port_cells} {
    return
  }
  foreach flavour {L SL} {
    set_dont_use [get_lib_cells [list */DFF*_ASAP7_75t_$flavour */SDF*_ASAP7_75t_$flavour */ICG*_ASAP7_75t_$flavour]]
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set fast [dict create]
  foreach name [fast_port_registers] {
    dict set fast $name 1
  }
  set swapped 0
  set faster 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ICG)\w*_ASAP7_75t_(R|L|SL)$} $master -> kind flavour]} {
      continue
    }
    if {[dict exists $fast [$inst getName]]} {
      if {$flavour ne "SL"} {
        regsub {_(R|L)$} $master _SL target
        $inst swapMaster [$db findMaster $target]
        incr faster
      }
    } elseif {$flavour ne "R"} {
      regsub {_(L|SL)$} $master _R target
      $inst swapMaster [$db findMaster $target]
      incr swapped
    }
  }
  puts "registers: flops and clock gates held at RVT, $swapped swapped back from LVT or SLVT;\
    [dict size $fast] registers of the fast ports at SLVT, $faster of them swapped"
}

proc keep_port_cells_rvt {} {
  if {![info exists ::timing_rvt_port_cells] || !$::timing_rvt_port_cells} {
    return
  }
  keep_registers_rvt

  set db [ord::get_db]
  set swapped 0
  set held 0
  set fast_ports [expr {[info exists ::timing_fast_ports] ? $::timing_fast_ports : {}}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set fast 0
    foreach pattern $fast_ports {
      if {[string match $pattern [$bterm getName]]} {
        set fast 1
      }
    }
    if {$fast} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$} $master -> kind flavour]} {
        continue
      }
      if {$flavour ne "R"} {
        regsub {_(L|SL)$} $master _R rvt
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $rvt]
        incr swapped
      }
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "port cells: $held port buffers held at RVT, $swapped of them swapped back from LVT or SLVT"
}
