source [file join [file dirname [info script]] settings.tcl]
read_db $results/$::env(STAGE).odb

# every cell of a row lies within reach of a tap in the same row
set reach 30.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set row [$box yMin]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$master getName] eq $tap_cell} {
    dict lappend taps $row $middle
  } else {
    lappend cells [list [$inst getName] $row $middle]
  }
}

set far 0
set worst 0.0
set file [open $reports/taps.txt w]
foreach cell $cells {
  lassign $cell name row middle
  set nearest inf
  if {[dict exists $taps $row]} {
    foreach tap [dict get $taps $row] {
      set nearest [expr {min($nearest, abs($tap - $middle))}]
    }
  }
  if {$nearest > $reach} {
    incr far
    if {$far <= 20} {
      puts $file [format "error: %s at x %.2f, row y %.3f: nearest tap %s um" $name $middle [expr {double($row) / $dbu}] $nearest]
    }
  } else {
    set worst [expr {max($worst, $nearest)}]
  }
}
set line [format "taps: %d taps, %d cells, %d beyond %.0f um of a tap in their row, farthest within reach %.2f um" \
  [tcl::mathop::+ 0 {*}[lmap {row list} $taps {llength $list}]] [llength $cells] $far $reach $worst]
puts $file $line
close $file
puts $line
if {$far > 0 || [llength $cells] == 0} {
  exit 1
}
