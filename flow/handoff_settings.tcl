# Hand-off settings: the corners' Liberty and parasitics, and the views' first line

source [file join [file dirname [info script]] settings.tcl]

# Liberty of a sign-off corner: cells, pads and the memories that the layout reads
# Pads take the kit's views, as the sign-off configuration names them. The
# memories' fast views are characterized at -55 C.
proc corner_liberty {corner} {
  global platform cell_lefs sram_views
  set pad_corners {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
  }
  set memory_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
  }
  if {![dict exists $pad_corners $corner]} { error "no Liberty for the corner $corner" }
  set files [list \
    $platform/lib/sg13g2_stdcell_$corner.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $pad_corners $corner].lib]
  foreach lef $cell_lefs {
    if {[string match $sram_views/* $lef]} {
      lappend files $sram_views/lib/[file rootname [file tail $lef]]_[dict get $memory_corners $corner].lib
    }
  }
  return $files
}

# Parasitics of each corner against the kit's nominal extraction rules:
# ground and coupling capacitance 12% up at the slow corner and down at the
# fast one, the spread that sign-off times at
set corner_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# A written view with its generator named on the first line
proc write_with_header {source target comment} {
  set input [open $source]
  set text [read $input]
  close $input
  set output [open $target w]
  puts $output $comment
  puts -nonewline $output $text
  close $output
  file delete $source
}

# The routed layout from its DEF, with the technology and every cell's LEF
proc read_routed_layout {def} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $def
}
