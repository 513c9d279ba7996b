# Reserved met4 tracks

# Block every fourth met4 track (index 0 mod 4, pitch 0.92 um, offset 0.46 um
# from the die origin) for the chip's own routes. The banks' obstructions
# already cover their footprints, and a band of 2 um along each bank's north
# and south edges is left open for the routes to the bank's met4 pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set die [$block getDieArea]
set pitch [expr {round(3.68 * $units)}]
set offset [expr {round(0.46 * $units)}]
set half_width [expr {round(0.15 * $units)}]
set band [expr {round(2.0 * $units)}]

# Collect the bank footprints with their bands
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box xMax] [expr {[$box yMin] - $band}] [expr {[$box yMax] + $band}]]
  }
}

# Cover each track outside the keepouts
set count 0
for {set x $offset} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout x1 x2 y1 y2
    if {$x + $half_width > $x1 && $x - $half_width < $x2} {
      lappend cuts [list $y1 $y2]
    }
  }
  set y [$die yMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut y1 y2
    if {$y1 > $y} {
      odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] $y1
      incr count
    }
    set y [expr {max($y, $y2)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] [$die yMax]
    incr count
  }
}
puts "Reserved met4 tracks: $count obstructions"
