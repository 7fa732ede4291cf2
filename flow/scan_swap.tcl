# Scan flop swap by odb: each DFFHQN/DFFLQN becomes its SDFH/SDFL twin.
#
# The twins keep D, CLK and QN, so the function and its polarity stay as
# synthesized. swapMaster refuses masters with more pins, so every flop is
# rebuilt under its own name. SE joins scan_en here; SI stays open until the
# chains are stitched by location after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
    set plain 0
    foreach pattern $scan_keep_plain {
      if {[string match $pattern $master]} {
        set plain 1
      }
    }
    if {$plain} {
      incr kept
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
if {[llength $refused] > 0} {
  error "scan: [llength $refused] registers have no scan twin, first [lindex $refused 0]"
}

# Clock gates take scan_en on their test enable from the RTL
set gates 0
set gates_off 0
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_en_net} {
      incr gates_off
    }
  }
}
puts "scan: $swapped flops swapped, $kept kept plain, $gates clock gates, $gates_off with SE off the scan_en net"
