# CDL netlist of the routed layout, for the kit's LVS

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# Escaped names lose their escapes, and their brackets become underscores.
# Some netlist readers take 'data\[3\]' and bit 3 of a bus 'data' for one
# net, which would join two nets in the comparison.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\" $name] < 0} { continue }
  set plain [string map [list "\\\[" "_" "\\\]" "_" "\\" ""] $name]
  set taken [expr {[string match "*dbNet*" $object] ? [$block findNet $plain] : [$block findInst $plain]}]
  if {$taken ne "NULL" && $taken ne ""} {
    puts "final_cdl: cannot rename $name, $plain is taken"
    exit 1
  }
  $object rename $plain
  incr renamed
}

# The cells' subcircuits are included ahead of the top, so that the file
# stands alone for the comparison.
write_cdl -include_fillers -masters $::env(MASTERS) $::env(CDL).top
set netlist [open $::env(CDL) w]
foreach master $::env(MASTERS) { puts $netlist ".INCLUDE [file normalize $master]" }
set top [open $::env(CDL).top]
fcopy $top $netlist
close $top
close $netlist
file delete $::env(CDL).top
puts "final_cdl: [llength [$block getInsts]] instances, $renamed escaped names renamed, $::env(CDL)"
