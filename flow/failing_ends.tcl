# Every failing end with the worst path to it, at the loaded corner

set check [dict get {slow max fast min} $corner]
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0]

proc name_or_none {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

set table [open $out.endpoints.tsv w]
puts $table "endpoint\tslack_ps\tstartpoint\tlaunch_clock\tcapture_clock"
set failing 0
foreach path $ends {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  incr failing
  puts $table [join [list [name_or_none [get_property $path endpoint]] [format %.1f $slack] \
    [name_or_none [get_property $path startpoint]] [name_or_none [get_property $path startpoint_clock]] \
    [name_or_none [get_property $path endpoint_clock]]] \t]
}
close $table

report_checks -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max 0 -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1 > $out.paths.txt

set summary [open $out.summary.txt w]
puts $summary "[file tail $out]: $check delay at the $corner corner"
puts $summary "worst slack [format %.1f [worst_slack -$check]] ps"
puts $summary "total negative slack [format %.1f [total_negative_slack -$check]] ps"
puts $summary "failing ends $failing"
close $summary

