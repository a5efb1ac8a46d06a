# Times the hand-off netlist with its SPEF and SDC in OpenSTA at one corner
source flow/config.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
array set view_suffix {slow ss fast ff}

# Kit libraries and the bank's typical view
suppress_msg 1212
foreach file [cell_libraries $corner_liberty($corner) $vt_flavours] {
  read_liberty $file
}
read_liberty $sram_lib

# Hand-off views, with every warning counted
sta::redirect_string_begin
read_verilog $handoff_dir/blt.v
link_design blt
read_spef $handoff_dir/blt_$view_suffix($corner).spef
read_sdc $handoff_dir/blt.sdc
set log [sta::redirect_string_end]
puts -nonewline $log
puts "warnings [regexp -all -line {^(Warning|Error)} $log]"

# Drivers without parasitics. The clock tree's dummy loads and a few
# inverters left without a load by scan replacement drive no wire, so only
# drivers of a net with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $log -> drivers]} {
  puts "unannotated unknown"
  exit 1
}
set unannotated {}
foreach line [lrange [split $log \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
puts "unannotated [llength $unannotated] of $drivers [lrange $unannotated 0 4]"

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
puts -nonewline $log
puts "setup_problems [llength [regexp -all -inline -line {^\S.*$} $log]]"

foreach side {max min} name {setup hold} {
  puts [format "%s %.2f %.2f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
