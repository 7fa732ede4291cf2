# Flat timing of the three levels with every failing end, and at the slow corner the worst path through each partition pin

source [file join [file dirname [info script]] flat_timing.tcl]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/failing_ends.tcl

# Mean clock arrival at the top's registers, which the partitions' port
# budgets count from
set handle [open $out.mean.txt w]
dict for {clock count} $top_count {
  puts $handle "$clock [format %.1f [expr {[dict get $top_sum $clock] / $count}]]"
}
close $handle

# Worst path through every partition pin. Clock and scan pins are left out,
# and a pin with no timed path is listed as such.
if {$check eq "max"} {
  set links [open $out.links.txt w]
  dict for {instance master} $partitions {
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin name]
      if {$port in {clk scan_en scan_in scan_out}} continue
      set direction [get_property $pin direction]
      puts $links "Link pin: [get_full_name $pin] $direction"
      if {[catch {with_output_to_variable text {
        report_checks -path_delay max -through $pin -group_path_count 1 -format full_clock_expanded \
          -fields {input_pins slew cap fanout} -digits 1
      }} message]} {
        puts $links "No path: $message"
        continue
      }
      puts $links $text
    }
  }
  close $links
}
