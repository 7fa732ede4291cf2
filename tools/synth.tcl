# Synthesis of one level, run as: gatesyn tools/synth.tcl key value ...
set options [dict create vt RVT threads 4 blackboxes {} async_flops 0 effort medium]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top files sdc out libdir} {
    if {![dict exists $options $key]} {
        puts stderr "synth.tcl: $key is not given"
        exit 2
    }
}
set top [dict get $options top]
set out [dict get $options out]
set lib_dir [dict get $options libdir]
file mkdir $out

set_thread_count [dict get $options threads]

# Standard cells, slow corner, RVT first
foreach vt [dict get $options vt] {
    foreach family {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $family].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since the first library sets the units
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DHL* DLL*}

# Only DFFHQNx1 to x3 have a pin-compatible scan twin (SDFHx1 to x3), so the scan swap can reach every flop.
set_dont_use {DFFHQx4* DFFLQ* DFFLQN*}
set_dont_use -quiet {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}

# The reset synchronisers of the top are the only flops with an asynchronous reset.
if {![dict get $options async_flops]} {
    set_dont_use {DFFASRHQN*}
}

# Design
set files {}
set list_file [open [dict get $options files]]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list_file
foreach box [dict get $options blackboxes] {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$files

# Registers stay as written, so that equivalence and sign-off pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the registers' mean clock arrival, as sign-off times them. A zero latency
# stops the estimate from taking the clock tree's depth off every output and onto every input.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Instantiated clock gates stay, also where the enable is constant
set gates [get_cells -hierarchical -quiet *u_clock_gate.u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort [dict get $options effort] -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
