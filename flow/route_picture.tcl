# Picture of a layout from its DEF, with the supply nets hidden so that the
# signal wiring shows; HEATMAP names a heat map to draw over it

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}]
if {[info exists ::env(HEATMAP)]} { lappend options -display_option [list "Heat Maps/$::env(HEATMAP)" true] }
if {[info exists ::env(AREA)]} { lappend options -area $::env(AREA) }
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] {*}$options $::env(IMAGE)
