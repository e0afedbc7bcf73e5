# Picture of a saved layout, from its DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

set area {}
if {[info exists ::env(AREA)]} { set area [list -area $::env(AREA)] }
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]

# Supply nets hidden, so the cells under the grid show
set supplies {}
if {[info exists ::env(HIDE_SUPPLY)]} {
  set supplies [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}

save_image -resolution $resolution {*}$area {*}$supplies \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(IMAGE)
