# Extraction, sign-off style timing of the routed level, and its hand-off files

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)

read_db $::env(ROUTE_DIR)/routed.odb
if {$level eq "ferret_tmr"} {
  source $::env(FLOORPLAN_DIR)/geometry.tcl
  source $flow_dir/strip_check.tcl
}

# Hand-off files first, since extraction drops the router's patches
write_def $out/$level.def
write_verilog $out/$level.v

# Parasitics. ASAP7 has one set of extraction rules, which both corners read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/$level.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Reports, worst path of each corner first
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach view_corner $corners {
  puts "final: setup at $view_corner"
  report_checks -path_delay max -corner $view_corner -group_path_count 1 -format end -digits 1
  puts "final: hold at $view_corner"
  report_checks -path_delay min -corner $view_corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area

write_db $out/final.odb
