# Cell and pin density of a placed blt database over 5.4 um squares (the M5
# strap pitch): the most, the 95th percentile and the median over the squares
# that hold cells. Banks, taps and fill are left out. It reports and judges
# nothing; runs/ quote it when placement settings are compared.
#
#   DENSITY_DB=build/blt/4_cts.odb openroad -exit scripts/pin_density.tcl
set database $::env(DENSITY_DB)
if {![file exists $database]} {
  puts "FAIL input: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {round(5.4 * $dbu)}]

array set area {}
array set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $square}],[expr {[$box yMin] / $square}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
    set pins($key) 0
  }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
  incr pins($key) [llength [$inst getITerms]]
}
set count [array size area]
if {$count == 0} {
  puts "FAIL input: no placed cells in $database"
  exit 1
}

set square_area [expr {double($square) * $square}]
set densities [lsort -real -decreasing [lmap key [array names area] {expr {$area($key) / $square_area}}]]
set pin_counts [lsort -integer -decreasing [lmap key [array names pins] {set pins($key)}]]
proc rank {values count fraction} {
  return [lindex $values [expr {int($count * $fraction)}]]
}
puts [format "squares with cells: %d" $count]
puts [format "cell density: most %.2f, 95th percentile %.2f, median %.2f" \
  [lindex $densities 0] [rank $densities $count 0.05] [rank $densities $count 0.5]]
puts [format "pins in a square: most %d, 95th percentile %d, median %d" \
  [lindex $pin_counts 0] [rank $pin_counts $count 0.05] [rank $pin_counts $count 0.5]]
