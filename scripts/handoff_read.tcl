# The abstract and the timing models read back by OpenROAD

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster amasya_chip]
if {$master eq "NULL"} { error "handoff_read: no amasya_chip in $::env(LEF)" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "handoff_read: LEF %.3f %.3f %d" [expr {[$master getWidth] / double($units)}] \
  [expr {[$master getHeight] / double($units)}] [llength [$master getMTerms]]]

foreach model $::env(MODELS) { read_liberty $model }
foreach cell [get_lib_cells */amasya_chip] {
  puts "handoff_read: Liberty [get_name [get_property $cell library]] [llength [get_lib_pins -of_objects $cell]]"
}
