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

# The cells' subcircuits are copied ahead of the top, so that the file stands
# alone for the comparison. The memories share 42 subcircuits, which the
# netlist reader refuses to see defined twice: each is written once, and the
# script stops if two copies differ in more than comments.
write_cdl -include_fillers -masters $::env(MASTERS) $::env(CDL).top
set netlist [open $::env(CDL) w]
set written [dict create]
foreach master $::env(MASTERS) {
  set file [open $master]
  set name ""
  foreach line [split [read $file] "\n"] {
    if {[regexp -nocase {^\s*\.SUBCKT\s+(\S+)} $line -> name]} {
      set body {}
      set content {}
    }
    if {$name == ""} {
      puts $netlist $line
      continue
    }
    lappend body $line
    if {![regexp {^\s*(\*|$)} $line]} { lappend content [string trim $line] }
    if {[regexp -nocase {^\s*\.ENDS} $line]} {
      if {![dict exists $written $name]} {
        dict set written $name $content
        puts $netlist [join $body "\n"]
      } elseif {[dict get $written $name] != $content} {
        error "final_cdl: subcircuit $name differs in $master"
      }
      set name ""
    }
  }
  close $file
}
set top [open $::env(CDL).top]
fcopy $top $netlist
close $top
close $netlist
file delete $::env(CDL).top
puts "final_cdl: [llength [$block getInsts]] instances, $renamed escaped names renamed, $::env(CDL)"
