# Hold buffers of one routed level, sorted by what they fix, and what each class would read without them

source [file join [file dirname [info script]] common.tcl]
set out $::env(OUT)
set mode $::env(MODE)

read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold buffers and the chains they form
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Loads past the chain: {instance pin} pairs, and output ports as {port name}
proc chain_sinks {inst} {
  set sinks {}
  set net [output_net $inst]
  if {$net eq ""} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend sinks {*}[chain_sinks $load]
    } else {
      lappend sinks [list [$load getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  return $sinks
}

# Driver ahead of the chain: {instance pin} or {port name}
proc chain_source {inst} {
  while {1} {
    set net [input_net $inst]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return [list port [[lindex $bterms 0] getName]]
      }
      return {none none}
    }
    set up [$driver getInst]
    if {![is_hold $up]} {
      return [list [$up getName] [[$driver getMTerm] getName]]
    }
    set inst $up
  }
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_of {pair} {
  lassign $pair name pin
  if {$name eq "port"} {
    return [get_ports [list $pin]]
  }
  return [get_pins [list $name/$pin]]
}

# Classes: ports and partitions first, then SRAM pins, scan hops, register paths
set first_of_chain {}
foreach inst $holds {
  set net [input_net $inst]
  set fed_by_hold 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set fed_by_hold 1
    }
  }
  if {!$fed_by_hold} {
    lappend first_of_chain $inst
  }
}

proc master_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc chain_length {inst} {
  set count 1
  set net [output_net $inst]
  set longest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      set longest [expr {max($longest, [chain_length [$iterm getInst]])}]
    }
  }
  return [expr {$count + $longest}]
}

proc buffers_in_chain {inst} {
  set count 1
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      incr count [buffers_in_chain [$iterm getInst]]
    }
  }
  return $count
}

set classes {port partition sram scan_hop register_unit register_cross other unconstrained}
foreach class $classes {
  dict set buffers $class 0
  dict set endpoints $class {}
}
set chains {}
foreach inst $first_of_chain {
  set source [chain_source $inst]
  set sinks [chain_sinks $inst]
  set class ""
  set source_master [master_of [lindex $source 0]]
  set partition_pattern {^(u_shard[0-3]|u_sequencer)$}
  if {[lindex $source 0] eq "port" || [string match input* [lindex $source 0]]} {
    set class port
  } elseif {[regexp $partition_pattern [lindex $source 0]]} {
    set class partition
  }
  foreach sink $sinks {
    lassign $sink name pin
    set master [master_of $name]
    if {$class ne ""} {
      break
    }
    if {$name eq "port" || [string match output* $name]} {
      set class port
    } elseif {[regexp $partition_pattern $name]} {
      set class partition
    } elseif {[string match fakeram* $master] || [string match fakeram* $source_master]} {
      set class sram
    } elseif {$pin eq "SI"} {
      set class scan_hop
    } elseif {$pin eq "D"} {
      set class register_unit
    }
  }
  if {$class eq ""} {
    set class other
  }
  lappend chains [list $inst $class $source $sinks [buffers_in_chain $inst] [chain_length $inst]]
}

# Worst hold path ending at a sink, or through it where the sink is logic
proc sink_path {sink} {
  lassign $sink name pin
  set object [pin_of $sink]
  if {$name eq "port" || $pin in {D SI} || [string match fakeram* [master_of $name]] || [regexp {^(u_shard[0-3]|u_sequencer)$} $name]} {
    return [find_timing_paths -to $object -path_delay min]
  }
  return [find_timing_paths -through $object -path_delay min]
}

# Register paths: inside one unit or across units, by the launching register of the worst hold path
set sorted {}
foreach chain $chains {
  lassign $chain inst class source sinks count length
  if {$class in {register_unit other}} {
    set path {}
    foreach sink $sinks {
      set path [sink_path $sink]
      if {[llength $path]} {
        break
      }
    }
    if {![llength $path]} {
      lappend sorted [list $inst unconstrained $source $sinks $count $length]
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![string match */* [get_full_name $start]]} {
      set class port
    } elseif {[unit_of [get_full_name $start]] ne [unit_of [get_full_name $end]]} {
      set class register_cross
    } else {
      set class register_unit
    }
  }
  lappend sorted [list $inst $class $source $sinks $count $length]
}
set chains $sorted

# Hold slack at each class's endpoints under one setting
# Earliest arrival at a pin, over both edges
proc earliest {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Delay that a chain adds ahead of one sink on the routed parasitics: from
# the first buffer's input to the sink, less the wire the sink would keep
proc chain_delay {inst sink} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [get_pins [list [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return [expr {[earliest [pin_of $sink]] - [earliest $input]}]
}

proc class_slacks {chains} {
  set result {}
  foreach chain $chains {
    lassign $chain inst class source sinks
    foreach sink $sinks {
      set path [sink_path $sink]
      if {[llength $path]} {
        dict lappend result $class [get_property $path slack]
        dict set ::endpoint_slack [join $sink /] $::setting_name [get_property $path slack]
        dict set ::endpoint_slack [join $sink /] class $class
        if {$::setting_name eq "signoff"} {
          dict set ::endpoint_slack [join $sink /] chain_delay [chain_delay $inst $sink]
        }
      }
    }
  }
  return $result
}

proc summary {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [format %.1f [lindex $sorted 0]] [format %.1f [expr {$total / [llength $values]}]] \
    [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]]]
}

# Sign-off setting: this mode at the fast corner, routed parasitics
set setting_name signoff
set endpoint_slack {}
set signoff [class_slacks $chains]

# The same without the derate on clock paths
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
set setting_name no_clock_derate
set no_clock_derate [class_slacks $chains]
set_timing_derate -clock -early 0.95
set_timing_derate -clock -late 1.05

# Placement estimates, as the tree stage reads them
set_wire_estimates
estimate_parasitics -placement
set setting_name placement
set placement [class_slacks $chains]

set detail [open $out.chains.txt w]
foreach chain $chains {
  lassign $chain inst class source sinks count length
  puts $detail "[$inst getName] $class buffers=$count depth=$length source=[join $source /] sinks=[llength $sinks] first=[join [lindex $sinks 0] /]"
}
close $detail


# Report
set report [open $out.txt w]
puts $report "hold census: $::env(LEVEL), mode $mode, corner $corner, [llength $holds] hold buffers in [llength $chains] chains"
puts $report [format "%-15s %8s %7s %10s %10s %10s %10s" class buffers chains endpoints "signoff" "no_clk_drt" "placement"]
foreach class $classes {
  set count 0
  set chain_count 0
  foreach chain $chains {
    if {[lindex $chain 1] eq $class} {
      incr count [lindex $chain 4]
      incr chain_count
    }
  }
  set columns {}
  foreach setting [list $signoff $no_clock_derate $placement] {
    set values [expr {[dict exists $setting $class] ? [dict get $setting $class] : {}}]
    lappend columns [summary $values]
  }
  lassign [lindex $columns 0] endpoint_count
  set cells {}
  foreach column $columns {
    lassign $column n worst mean median
    lappend cells "$worst/$mean"
  }
  puts $report [format "%-15s %8d %7d %10s %10s %10s %10s" $class $count $chain_count $endpoint_count {*}$cells]
}
puts $report "columns: worst/mean hold slack in ps at the class's endpoints: sign-off setting; clock-path derate off; placement estimates"
close $report

set table [open $out.csv w]
puts $table "sink,class,signoff,no_clock_derate,placement,chain_delay"
dict for {sink values} $endpoint_slack {
  set row [list $sink [dict get $values class]]
  foreach setting {signoff no_clock_derate placement chain_delay} {
    lappend row [expr {[dict exists $values $setting] ? [format %.1f [dict get $values $setting]] : ""}]
  }
  puts $table [join $row ,]
}
close $table
puts "hold census: report in $out.txt"
