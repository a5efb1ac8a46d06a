# SLVT share of the standard cells in a blt database, held to the
# specification's limit of 32% of cells
source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]

if {![file exists $database]} {
  puts "FAIL vt_share: $database is missing"
  exit 1
}
read_db $database

# Count by flavour; taps and fill are physical only
array set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr count($flavour)
}

if {[llength $unknown] > 0} {
  puts "FAIL vt_share: cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
  puts "FAIL vt_share: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
set line [format "SLVT %d, LVT %d, RVT %d of %d cells: SLVT %.1f%% (limit %.1f%%)" \
  $count(SL) $count(L) $count(R) $total $share $limit]
if {$share > $limit} {
  puts "FAIL vt_share: $line"
  exit 1
}
puts "PASS vt_share: $line"
