# Flat timing of the top with its partitions' netlists, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set partitions {u_shard0 wheel_shard u_shard1 wheel_shard u_shard2 wheel_shard u_shard3 wheel_shard u_sequencer expiry_sequencer}

# Netlists and parasitics of every level
set inputs {}
foreach level {ferret_tmr wheel_shard expiry_sequencer} {
  foreach kind {NETLIST SPEF} {
    set path [expr {[info exists ::env(${kind}_$level)] ? $::env(${kind}_$level) : ""}]
    if {$path eq "" || ![file readable $path]} {
      error "flat timing needs the [string tolower $kind] of $level, and '$path' can't be read"
    }
    dict set inputs $level $kind $path
  }
}

# Liberty of the corner. The SRAMs have a typical view only, which both corners read.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_2*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# One design from the three netlists, partitions as hierarchical instances
foreach level {wheel_shard expiry_sequencer ferret_tmr} {
  read_verilog [dict get $inputs $level NETLIST]
}
link_design ferret_tmr
dict for {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $master || ![get_property $cell is_hierarchical]} {
    error "flat timing: $instance is not a linked $master"
  }
}

proc read_parasitics {} {
  read_spef [dict get $::inputs ferret_tmr SPEF]
  dict for {instance master} $::partitions {
    read_spef -path $instance [dict get $::inputs $master SPEF]
  }
}

read_parasitics

# Every driver with loads must be annotated. Tie cells and unloaded pins are let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} continue
  } else {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend unannotated $name
  }
}

# Port delays count from the mean arrival of the built tree, which the SDC
# measures as it is read, so the parasitics must be in by then. Its set_load
# comes after them, and the files are read again so that the loads count.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only. The partitions' SDCs derate them by
# 10%, and the top's has no SRAM to name, so the flat run does it here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

read_parasitics

# Slack
set slack [dict create \
  setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 > $out.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 >> $out.paths.txt

# Registers, their data pins and the clock edge at each clock pin
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_macro]} {
    dict set registers [get_full_name $cell] 1
  }
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -async_pins] {
  dict unset data_pins [get_full_name $pin]
}
set clock_of {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      dict set clock_of [get_full_name $pin] [list [get_name $clock] $edge]
    }
  }
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && [dict exists $::partitions $head]} {
    return $head
  }
  return ferret_tmr
}

# Registers of one level that the nets reach forward through logic, or that
# reach them backward. The walk stops at registers, macros, clock gates and
# the level's edge.
proc port_registers {level nets direction} {
  set found {}
  set seen {}
  set stack $nets
  foreach net $nets {
    dict set seen [get_full_name $net] 1
  }
  set from [expr {$direction eq "forward" ? "input" : "output"}]
  set onward [expr {$direction eq "forward" ? "output" : "input"}]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $from"] {
      if {[get_property $pin is_hierarchical]} continue
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      if {[level_of $name] ne $level} continue
      if {[dict exists $::registers $name]} {
        if {$direction eq "backward" || [dict exists $::data_pins [get_full_name $pin]]} {
          dict set found $name 1
        }
        continue
      }
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
      foreach next_pin [get_pins -quiet -of_objects $cell -filter "direction == $onward"] {
        set next [get_nets -quiet -of_objects $next_pin]
        if {[llength $next] && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend stack $next
        }
      }
    }
  }
  dict keys $found
}

# Clock, edge and arrival of a register, midway between early and late
proc clock_arrival {name} {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  set key [get_full_name [lindex $pin 0]]
  if {![dict exists $::clock_of $key]} {
    return {}
  }
  lassign [dict get $::clock_of $key] clock edge
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat timing: no clock arrival at $key"
  }
  list $clock [expr {($early + $late) / 2.0}]
}

# clk and pclk are the clock roots, and scan_en is static in both modes and
# reaches every scan flop, so none of them marks a port register.
set quiet_ports {clk pclk scan_en}

set level_pins {}
foreach port [get_ports *] {
  if {[get_name $port] in $quiet_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net]} {
    dict lappend level_pins [list ferret_tmr [get_property $port direction]] $net
  }
}

# A partition port that its netlist joins to another net by an assign has
# no net of its own name inside.
set aliases {}
foreach master {wheel_shard expiry_sequencer} {
  set handle [open [dict get $inputs $master NETLIST]]
  set text [read $handle]
  close $handle
  foreach {- left right} [regexp -all -inline -line {^\s*assign\s+\\?(\S+)\s*=\s*\\?(\S+)\s*;} $text] {
    dict lappend aliases $master $left $right
  }
}
set open_ports {}
dict for {instance master} $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port in $quiet_ports} continue
    set names [list $port]
    if {[dict exists $aliases $master]} {
      foreach {left right} [dict get $aliases $master] {
        if {$left eq $port} {
          lappend names $right
        } elseif {$right eq $port} {
          lappend names $left
        }
      }
    }
    set net {}
    foreach name $names {
      set net [get_nets -quiet $instance/$name]
      if {[llength $net]} break
    }
    if {[llength $net]} {
      dict lappend level_pins [list $instance [get_property $pin direction]] $net
    } else {
      lappend open_ports $instance/$port
    }
  }
}

# Arrivals at the port registers of every level, and at all the top's own
# registers for its mean
set arrivals {}
set top_sum {}
set top_count {}
foreach name [dict keys $registers] {
  if {[level_of $name] ne "ferret_tmr"} continue
  set found [clock_arrival $name]
  if {[llength $found]} {
    lassign $found clock time
    dict incr top_count $clock
    dict set top_sum $clock [expr {[dict exists $top_sum $clock] ? [dict get $top_sum $clock] + $time : $time}]
  }
}
set levels [concat ferret_tmr [dict keys $partitions]]
foreach level $levels {
  set inputs_in [expr {[dict exists $level_pins [list $level input]] ? [dict get $level_pins [list $level input]] : {}}]
  set outputs_out [expr {[dict exists $level_pins [list $level output]] ? [dict get $level_pins [list $level output]] : {}}]
  set names [lsort -unique [concat \
    [port_registers $level $inputs_in forward] [port_registers $level $outputs_out backward]]]
  foreach name $names {
    set found [clock_arrival $name]
    if {![llength $found]} {
      error "flat timing: port register $name of $level has no clock"
    }
    lassign $found clock time
    dict lappend arrivals [list $clock $level] [list $name $time]
  }
}

# Reports. The layout tool has no JSON package, so the file is written by format.
proc number {value} {
  format %.1f $value
}

proc quoted {text} {
  format {"%s"} [string map {\\ \\\\ \" \\\"} $text]
}

set lines [list "Flat timing, mode $mode, corner $corner" ""]
lappend lines [format "%-18s %-8s %s" level kind file]
foreach level {ferret_tmr wheel_shard expiry_sequencer} {
  foreach kind {NETLIST SPEF} {
    lappend lines [format "%-18s %-8s %s" $level [string tolower $kind] [dict get $inputs $level $kind]]
  }
}
lappend lines "" "Drivers with loads and no parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  lappend lines "  $name"
}
lappend lines "" "Partition ports with no net inside (constants or feedthroughs): [llength $open_ports]"
foreach name [lrange $open_ports 0 19] {
  lappend lines "  $name"
}
lappend lines "" [format "%-6s %10s %12s" check "WNS (ps)" "TNS (ps)"]
lappend lines [format "%-6s %10s %12s" setup [number [dict get $slack setup_wns]] [number [dict get $slack setup_tns]]]
lappend lines [format "%-6s %10s %12s" hold [number [dict get $slack hold_wns]] [number [dict get $slack hold_tns]]]

set clocks_json {}
dict for {clock count} $top_count {
  set mean [expr {[dict get $top_sum $clock] / $count}]
  lappend lines "" "Clock $clock: mean arrival at the top's $count registers [number $mean] ps"
  lappend lines [format "%-12s %9s %9s %9s %9s %10s %10s  %s" level registers "min" mean "max" "early" "late" "farthest register"]
  set level_json {}
  foreach level $levels {
    if {![dict exists $arrivals [list $clock $level]]} continue
    set entries [dict get $arrivals [list $clock $level]]
    set times [lmap entry $entries { lindex $entry 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set level_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set farthest [lindex [lsort -real -decreasing -index 1 [lmap entry $entries {
      list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
    }]] 0 0]
    lappend lines [format "%-12s %9d %9s %9s %9s %10s %10s  %s" $level [llength $entries] \
      [number $low] [number $level_mean] [number $high] [number [expr {$low - $mean}]] \
      [number [expr {$high - $mean}]] $farthest]
    lappend level_json [format {"%s": {"port_registers": %d, "insertion_min_ps": %s, "insertion_mean_ps": %s, "insertion_max_ps": %s, "offset_early_ps": %s, "offset_late_ps": %s, "farthest": %s}} \
      $level [llength $entries] [number $low] [number $level_mean] [number $high] \
      [number [expr {$low - $mean}]] [number [expr {$high - $mean}]] [quoted $farthest]]
  }
  lappend clocks_json [format {"%s": {"top_mean_ps": %s, "top_registers": %d, "levels": {%s}}} \
    $clock [number $mean] $count [join $level_json ", "]]
}

set file_json [lmap level {ferret_tmr wheel_shard expiry_sequencer} {
  format {"%s": {"netlist": %s, "spef": %s}} $level [quoted [dict get $inputs $level NETLIST]] \
    [quoted [dict get $inputs $level SPEF]]
}]
set unannotated_json [lmap name $unannotated { quoted $name }]
set json [format "{\"mode\": \"%s\", \"corner\": \"%s\", \"time_unit\": \"ps\",\n \"inputs\": {%s},\n \"unannotated\": \[%s\],\n \"setup_wns_ps\": %s, \"setup_tns_ps\": %s, \"hold_wns_ps\": %s, \"hold_tns_ps\": %s,\n \"clocks\": {%s}}\n" \
  $mode $corner [join $file_json ", "] [join $unannotated_json ", "] \
  [number [dict get $slack setup_wns]] [number [dict get $slack setup_tns]] \
  [number [dict get $slack hold_wns]] [number [dict get $slack hold_tns]] [join $clocks_json ",\n  "]]

set handle [open $out.txt w]
puts $handle [join $lines \n]
close $handle
set handle [open $out.json w]
puts -nonewline $handle $json
close $handle
puts [join $lines \n]

if {[llength $unannotated]} {
  error "flat timing: [llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
}
