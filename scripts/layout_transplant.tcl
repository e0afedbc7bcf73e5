# Take the bond pad positions, the port pins, or both, from another run's
# database dump (scripts/layout_dump.tcl) into a database, and write it to a new file

set parts $::env(PARTS)
read_db $::env(BASE)
set block [ord::get_db_block]
set tech [$block getTech]

# Donor's bond pads and pins
set donor [open $::env(DONOR)]
set bond_pads {}
set port_pins [dict create]
while {[gets $donor line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    inst {
      if {[lindex $words 2] eq "bondpad_70x70"} { lappend bond_pads [lrange $words 1 end] }
    }
    port {
      set port [lindex $words 1]
      dict set port_pins $port {}
    }
    pin {
      dict lappend port_pins $port [list [lindex $words 2]]
    }
    shape {
      set pins [dict get $port_pins $port]
      lset pins end [concat [lindex $pins end] [list [lrange $words 1 end]]]
      dict set port_pins $port $pins
    }
  }
}
close $donor

if {"bond" in $parts} {
  foreach pad $bond_pads {
    lassign $pad name master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    # A FIRM instance refuses to move, so it is placed, moved and set back
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  puts "transplant: [llength $bond_pads] bond pads"
}

if {"pins" in $parts} {
  dict for {port pins} $port_pins {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach pin $pins {
      set bpin [odb::dbBPin_create $bterm]
      foreach shape [lrange $pin 1 end] {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
      $bpin setPlacementStatus [lindex $pin 0]
    }
  }
  puts "transplant: pins of [dict size $port_pins] ports"
}

write_db $::env(OUT)
