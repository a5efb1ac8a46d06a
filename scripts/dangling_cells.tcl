# Cells of a blt database with an output that drives nothing
source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL dangling_cells: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL dangling_cells: $database holds no design"
  exit 1
}

# Find unloaded outputs
# Tie, tap, fill and decap cells have no load by design. An output counts as
# loaded when its net reaches another cell pin or a port.
set physical {CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set checked 0
set dangling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} continue
  incr checked
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    if {[$pin getIoType] ne "OUTPUT"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend dangling [list $inst $pin "no net"]
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads == 0} {
      lappend dangling [list $inst $pin "net [$net getName] has no load"]
    }
  }
}

# List and group
# Names are grouped with their digits replaced by N, which tells the tree
# builder's cells (clkload*, clkbuf_*) from synthesis names (_N_).
array set by_master {}
array set by_origin {}
foreach item $dangling {
  lassign $item inst pin reason
  set master [[$inst getMaster] getName]
  set origin [regsub -all {[0-9]+} [$inst getName] N]
  puts "Dangling [$inst getName] ($master) [[$pin getMTerm] getName]: $reason"
  incr by_master($master)
  incr by_origin($origin)
}
foreach master [lsort [array names by_master]] {
  puts [format "  %-28s %6d" $master $by_master($master)]
}
foreach origin [lsort [array names by_origin]] {
  puts [format "  %-28s %6d" $origin $by_origin($origin)]
}

set count [llength $dangling]
if {$checked == 0} {
  puts "FAIL dangling_cells: no cells in [file tail $database]"
  exit 1
}
if {$count > 0} {
  puts "FAIL dangling_cells: $count outputs drive nothing in [file tail $database] ($checked cells checked)"
  exit 1
}
puts "PASS dangling_cells: no output drives nothing in [file tail $database] ($checked cells checked)"
