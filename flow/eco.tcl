# Last timing repair on the routed layout, timed on its extracted parasitics

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)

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
# sequencer's budget leaves around its port buffer, a few ps each side and
# not the same at every port, and hold repair padded it too far. Each
# exp_ready buffer takes instead, of the buffers no wider than its place, the
# one whose path keeps the larger of its worse slack, setup at the slow corner
# or hold at the fast one, on the extracted wires.
if {$level eq "ferret_tmr"} {
  set candidates {}
  foreach size {2 3 4 4f 5 6f} {
    foreach flavour {R L SL} {
      lappend candidates BUFx${size}_ASAP7_75t_$flavour
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match exp_ready* [$bterm getName]]} {
      continue
    }
    set port [get_ports [list [$bterm getName]]]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 0
    set best ""
    foreach name $candidates {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      set setup [get_property [find_timing_paths -from $port -path_delay max -corner slow] slack]
      set hold [get_property [find_timing_paths -from $port -path_delay min -corner fast] slack]
      if {$best eq "" || min($setup, $hold) > $best_slack} {
        set best $name
        set best_slack [expr {min($setup, $hold)}]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    $buffer setDoNotTouch 1
    puts "eco: [$bterm getName] takes $best, worse slack [format %.1f $best_slack] ps"
  }
}

# The sequencer's margins come from its last routed build. Its ECO at 12 ps
# of setup margin ended at +0.5 ps after the detailed route, which sign-off
# read as +3.1, so the route takes back about 11.5 ps and sign-off reads a few
# ps either side of the flow (the shard read 0.8 ps less). 20 ps leaves about
# 8 ps at the end. Its hold ended at +12.2 ps, which sign-off read as +11.6,
# and flat timing at the top reads hold in a block 4 to 6 ps lower still, so
# the repair keeps 10 ps rather than 5.
# The top read 1.4 ps less setup in sign-off than at the end of its flow, and
# 0.3 ps more hold, and flat timing read its hold 0.1 ps lower (run record
# Sign-off on the frozen outline). Its 5 ps of hold and 12 ps of setup cover
# that gap several times over, and the tree's repair already leaves its own
# paths more than 10 ps of hold. The only paths that end nearer zero are the
# exp_ready paths sized above, which no margin can widen.
set hold_margin [dict get {wheel_shard 5 expiry_sequencer 10 ferret_tmr 5} $level]
set setup_margin [dict get {wheel_shard 12 expiry_sequencer 20 ferret_tmr 12} $level]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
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
