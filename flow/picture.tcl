# Layout picture of one level from its DEF

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ferret_tmr"} {
  foreach part {wheel_shard expiry_sequencer} {
    read_lef $::env(BUILD_ROOT)/$part/abstract/$part.lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells and macros with their names; the supply grid would hide them
set options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" true
} {
  lappend options -display_option [list $control $visible]
}

if {[info exists ::env(PICTURE_MARKERS)] && [file exists $::env(PICTURE_MARKERS)]} {
  gui::load_drc $::env(PICTURE_MARKERS)
}
if {[info exists ::env(PICTURE_HEATMAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}

# 900 pixels across the longer side, or PICTURE_WIDTH, keeps each picture
# under about 250 KB
proc save_picture {path longest options} {
  set die [[ord::get_db_block] getDieArea]
  set width $longest
  if {[$die dy] > [$die dx]} {
    set width [expr {int($longest * double([$die dx]) / [$die dy])}]
  }
  save_image -width $width {*}$options $path
}

set longest [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_picture $::env(PICTURE) $longest $options
if {[info exists ::env(PICTURE_SMALL)]} {
  save_picture $::env(PICTURE_SMALL) 600 $options
}
