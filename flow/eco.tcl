# Last timing repair on the routed layout, timed on its extracted parasitics

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)
source $::env(FLOORPLAN_DIR)/geometry.tcl

read_db $::env(ROUTE_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_estimates

# Parasitics of the routed layout, at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/routed.spef
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair, then reroute only what it touched. Fillers come out first, so that
# new and resized cells find room, and go back in before the detailed route.
# Hold goes first, with scan_en free for the shift paths, and setup after it:
# the other way round, 524 hold buffers in the sequencer took back 27 ps of
# setup that the repair had just won. Setup keeps 12 ps in hand, because the
# detailed route of the new cells took up to 10 ps back.
remove_fillers
global_route -start_incremental
keep_port_cells_rvt

# Slew on the extracted wires, with scan_en free: under its case analysis
# the scan enable tree is constant and goes unchecked, and sign-off read 335
# ps on 11 of the shard's scan enable pins against the 320 ps limit. The top
# leaves this out, because there it buffers the nets over the partitions
# against crosstalk, which no limit asks for.
if {$level ne "ferret_tmr"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_en]
}

# At the top, exp_ready has only the window of setup and hold that the
# sequencer's budget leaves around its port buffer, 10 to 30 ps wide and not
# the same at every port, and hold repair padded it too far. Each exp_ready
# buffer takes instead, of the buffers no wider than its place, the one that
# keeps the larger of its worse slack, setup at the slow corner or hold at
# the fast one, as sign-off will read them. With hold repaired without
# padding, sign-off read the worst exp_ready paths 0.4 ps lower in setup and
# 0.3 ps lower in hold than this stage (run record Hold buffers and the
# sequencer's area), where the older layouts of run record Top closure read
# 8.7 ps lower in setup and 4.9 ps higher in hold. Where a window is short
# of setup even with the fastest buffer, a later edge at the sequencer widens
# it: its clock pin's
# own driver is sized down as far as the other paths to and from the
# sequencer keep 20 ps of setup and its clock slew stays under 40 ps. At
# 0.714 ns no size leaves those paths 20 ps, and a later edge only moves
# slack from the east outputs to exp_ready, so where the settings ask for it
# (timing_sequencer_clock_balance) the driver takes the size that keeps the
# larger of the two, the window and the other paths' setup.
if {$level eq "ferret_tmr"} {
  set signoff_setup_gap 0.5
  set signoff_hold_gap 0.5
  set ready_candidates {}
  foreach size {2 3 4 4f 5 6f} {
    foreach flavour {R L SL} {
      lappend ready_candidates BUFx${size}_ASAP7_75t_$flavour
    }
  }

  # Best buffer of one exp_ready port, left in place: {master, worse slack}
  proc size_ready_buffer {port buffer} {
    upvar #0 ready_candidates candidates signoff_setup_gap setup_gap signoff_hold_gap hold_gap
    set best ""
    foreach name $candidates {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      set setup [get_property [find_timing_paths -from $port -path_delay max -corner slow] slack]
      set hold [get_property [find_timing_paths -from $port -path_delay min -corner fast] slack]
      set worse [expr {min($setup - $setup_gap, $hold - $hold_gap)}]
      if {$best eq "" || $worse > $best_slack} {
        set best $name
        set best_slack $worse
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    return [list $best $best_slack]
  }

  set ready {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match exp_ready* [$bterm getName]]} {
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
      $buffer setDoNotTouch 0
      lappend ready [list [get_ports [list [$bterm getName]]] $buffer [$bterm getName]]
    }
  }

  set sequencer_clock [[ord::get_db_block] findInst u_sequencer]
  foreach iterm [[[$sequencer_clock findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver [$iterm getInst]
    }
  }
  set sequencer_pins [get_pins -of_objects [get_cells u_sequencer]]
  set other_ends [get_ports {exp_valid* exp_data*}]
  set placed_width [[$clock_driver getMaster] getWidth]
  set best_clock [[$clock_driver getMaster] getName]
  set best_window ""
  foreach name {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {[$master getWidth] > $placed_width} {
      continue
    }
    $clock_driver swapMaster $master
    set others [expr {min([get_property [find_timing_paths -to $other_ends -path_delay max -corner slow] slack],
                          [get_property [find_timing_paths -from [get_cells u_sequencer] -to [all_registers] -path_delay max -corner slow] slack],
                          [get_property [find_timing_paths -from [all_registers] -to $sequencer_pins -path_delay max -corner slow] slack])}]
    set slew [get_property [get_pins u_sequencer/clk] slew_max_rise]
    set balance [expr {[info exists timing_sequencer_clock_balance] && $timing_sequencer_clock_balance}]
    if {$slew > 40.0 || (!$balance && $others < 20.0)} {
      continue
    }
    set window ""
    foreach entry $ready {
      lassign $entry port buffer
      set worse [lindex [size_ready_buffer $port $buffer] 1]
      if {$window eq "" || $worse < $window} {
        set window $worse
      }
    }
    if {$balance} {
      set window [expr {min($window, $others - $signoff_setup_gap)}]
    }
    if {$best_window eq "" || $window > $best_window} {
      set best_clock [$master getName]
      set best_window $window
    }
  }
  $clock_driver swapMaster [[ord::get_db] findMaster $best_clock]
  puts "eco: the sequencer's clock pin is driven by $best_clock"
  foreach entry $ready {
    lassign $entry port buffer name
    lassign [size_ready_buffer $port $buffer] master worse
    $buffer setDoNotTouch 1
    puts "eco: $name takes $master, worse slack as sign-off reads it [format %.1f $worse] ps"
  }

  # Shard clock pins aimed at the top's mean on the extracted wires. The tree
  # is balanced on placement estimates, which price clock wire below the trunk
  # at M5, and the router puts the shards' long branches on M6 and M7, which
  # come out early: on the layout of 46394a5 the east shards' clock pins came
  # 10 ps before the west ones'. Each driver takes the size, no wider than its
  # place, that brings the shard's registers nearest the mean arrival at the
  # top's own registers at the slow corner, from the mean latency inside the
  # shard that its slow view's session wrote, with the pin's slew held to the
  # 40 ps of the views.
  set top_total 0.0
  set top_pins [all_registers -clock [get_clocks clk] -clock_pins]
  foreach pin $top_pins {
    set top_total [expr {$top_total + [get_property $pin arrival_max_rise]}]
  }
  set top_mean [expr {$top_total / [llength $top_pins]}]
  set latency_file [open $::env(BUILD_ROOT)/wheel_shard/abstract/wheel_shard_slow.latency]
  set shard_latency [string trim [read $latency_file]]
  close $latency_file
  set target [expr {$top_mean - $shard_latency}]
  puts "eco: top registers' mean arrival [format %.1f $top_mean] ps, shard latency $shard_latency ps"

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "wheel_shard"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set placed_width [[$driver getMaster] getWidth]
    set best [[$driver getMaster] getName]
    set best_gap [expr {abs($target - [get_property $pin arrival_max_rise])}]
    foreach name {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
      set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
      if {[$master getWidth] > $placed_width} {
        continue
      }
      $driver swapMaster $master
      set gap [expr {abs($target - [get_property $pin arrival_max_rise])}]
      if {[get_property $pin slew_max_rise] <= 40.0 && $gap < $best_gap} {
        set best [$master getName]
        set best_gap $gap
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    $driver setDoNotTouch 1
    set offset [expr {[get_property $pin arrival_max_rise] - $target}]
    puts "eco: [get_full_name $pin] is driven by $best, its registers [format %+.1f $offset] ps from the top's mean"
  }
}

# The sequencer's margins come from its routed builds and their sign-off. At
# 46 um its ECO kept 12 ps of setup, the detailed route took back 11.5 ps and
# sign-off read 2.6 ps more than the flow (the shard read 0.8 ps less), so
# 20 ps covers a route that takes back as much, with a few ps to spare.
# The top's sign-off read setup up to 8.7 ps lower than its flow (run records
# Sign-off on the frozen outline and Top closure), and 12 ps of setup covers
# that gap. Hold is kept to 2 ps at every level. Sign-off read the worst hold
# 0.6 ps below the flow in the sequencer, 0.1 ps in the shard and 0.3 ps at
# the top, and the detailed route of this stage's few buffers moves little.
# The partitions' input budgets carry the flat-timing gap at their ports, so
# their internal paths need no margin for it. The only top paths that end
# nearer zero are the exp_ready paths sized above, which no margin can
# widen. Flat timing takes its port budgets from the register
# nearest the mean arrival of every level's registers, not the top's alone,
# and on the layout with the dense M8 and M9 grid it read req_ready[0] at
# -3.2 ps where the flow had no path under +12.5 ps, so the top keeps 20 ps.
set setup_margin [dict get {wheel_shard 12 expiry_sequencer 20 ferret_tmr 20} $level]
repair_hold 2
repair_timing -setup -setup_margin $setup_margin
keep_registers_rvt
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt

set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $out/route_drc.rpt -verbose 1

check_placement
write_db $out/routed.odb
write_def $out/routed.def
