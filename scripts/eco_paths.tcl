# Worst paths through the cells that an ECO took, one mode at one corner of a sign-off run

set mode $::env(MODE)
set report $::env(REPORT)
source [file join [file dirname [info script]] signoff_session.tcl]

set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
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
