source flow/config.tcl
source flow/fillers.tcl
set_thread_count $backend_threads

# The routed database, after the ECO stage or straight from detailed route
# (the Makefile's ECO setting)
read_cell_lefs
read_db $::env(FILL_INPUT)

filler_placement $filler_cells
global_connect
check_placement -verbose

# Every supply pin on its net, fillers and tree buffers included
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 50 "$unconnected supply pins are unconnected"
}

write_db $build_dir/5_4_fill.odb
