source flow/config.tcl
set_thread_count $threads

read_db $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set chains 16

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 11 "No port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 12 "Only $count scan flops"
}

# Each chain takes one vertical band of equal flop count. It runs down the
# west half of its band and back up the east half, so both of its ends are
# near the north edge where the scan ports are.
set flops [lsort -integer -index 1 $flops]
set order_file [open $build_dir/scan_chains.csv w]
puts $order_file "chain,position,instance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $band $middle end]]

  set previous [port_net scan_in\[$chain\]]
  set position 0
  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order_file "$chain,$position,[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The port leaves its constant driver for the chain's last flop
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
  }
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "Chain $chain: [llength $band] flops"
}
close $order_file

write_db $build_dir/3_2_scan_stitch.odb
