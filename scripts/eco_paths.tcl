# Worst paths through the cells that an ECO took, one mode at one corner of a sign-off run

set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Libraries as sign-off reads them at this corner
set memory_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty [lindex [glob $kit/sg13g2_io/lib/sg13g2_io_[lindex [split $corner _] 0]_[lindex [split $corner _] 1]_*.lib] 0]
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Routed layout and its extracted parasitics
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
set header [open $spef]
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The cells taken, from the edit list's comments
set taken {}
set channel [open $::env(EDITS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^# (\S+) (sg13g2_\S+) at } $line -> name]} { lappend taken $name }
  if {[regexp {^# \S+: (\S+) sg13g2_sdf} $line -> name]} { lappend taken $name }
}
close $channel
if {$taken eq {}} { error "eco_paths: the edit list names no cell" }

set check [expr {[string match slow* $corner] ? "max" : "min"}]
set out [open $report w]
foreach name $taken {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -through $pins -path_delay $check]
  if {[llength $paths] == 0} {
    puts $out [format "cell %s %s untimed" $name $check]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "cell %s %s slack %.4f from %s to %s" $name $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -through [get_pins -of_objects [get_cells $taken] -filter "direction == output"] \
  -path_delay $check -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4 >> $report
