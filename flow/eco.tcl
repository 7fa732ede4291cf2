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

# The sequencer's margins come from its last routed build. Its ECO at 12 ps
# of setup margin ended at +0.5 ps after the detailed route, which sign-off
# read as +3.1, so the route takes back about 11.5 ps and sign-off reads a few
# ps either side of the flow (the shard read 0.8 ps less). 20 ps leaves about
# 8 ps at the end. Its hold ended at +12.2 ps, which sign-off read as +11.6,
# and flat timing at the top reads hold in a block 4 to 6 ps lower still, so
# the repair keeps 10 ps rather than 5.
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
