# Shared start of the layout checks: the flow's libraries, the DEF in CHECK_DEF,
# and the PASS or FAIL line of each item

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "ERROR no readable DEF in CHECK_DEF"
  exit 2
}
source flow/setup.tcl
read_def $::env(CHECK_DEF)

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
