# Netlist reading, chain tracing and Icarus runs for the gate-level checks

set kit $::env(FLOW_HOME)/platforms/asap7
set cell_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
set sram_lef $kit/lef/fakeram_256x128.lef

# The kit ships RVT models only. The simulation copy of a netlist names every
# cell by its RVT twin, which has the same function and pins.
set cell_models [concat [lsort [glob $kit/verilog/stdcell/asap7sc7p5t_*.v]] \
  [list $kit/verilog/stdcell/empty.v]]

proc fail_now {check message} {
  puts "FAIL $check: $message"
  exit 1
}

# Output pins by master, from the LEF
proc read_pin_directions {check files} {
  global output_pin
  foreach file $files {
    if {![file exists $file]} {
      fail_now $check "$file is missing"
    }
    set stream [open $file]
    set master ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        regsub {\[\d+\]$} $pin {} pin
      } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
        set output_pin($master,$pin) 1
      }
    }
    close $stream
  }
}

# Net names keep their escape, instance names lose it so that they match
# the chain file
proc net_name {text} {
  return [string trim $text]
}

proc instance_name {text} {
  return [string trimleft [string trim $text] "\\"]
}

proc rvt_master {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} master
  return $master
}

# Reads a flat netlist as written by OpenROAD. Every statement must be a
# declaration, an assign or a cell, or the check fails.
proc read_netlist {check path} {
  global statements statement_of master_of pins_of loads driver output_pin output_ports
  if {![file exists $path]} {
    fail_now $check "$path is missing"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream

  set statements [split $text ";"]
  array unset master_of
  array unset pins_of
  array unset statement_of
  array unset loads
  array unset driver
  array unset output_ports
  set index -1
  foreach statement $statements {
    incr index
    set body [string trim $statement]
    regsub {^endmodule\s*} $body {} body
    if {$body eq ""} {
      continue
    }
    if {[regexp {^module\s} $body] || [regexp {^(input|wire|inout)\s} $body]} {
      continue
    }
    if {[regexp {^output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $body -> high low name]} {
      if {$high eq ""} {
        set output_ports($name) 1
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          set output_ports($name\[$bit\]) 1
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$} $body -> target source]} {
      lappend loads([net_name $source]) [list assign [net_name $target]]
      continue
    }
    if {![regexp {^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]]+)\s*\((.*)\)$} $body -> master name connections]} {
      fail_now $check "unparsed statement in $path: [string range $body 0 120]"
    }
    set name [instance_name $name]
    set master [rvt_master $master]
    set master_of($name) $master
    set statement_of($name) $index
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^\s()]*)\s*\)} $connections] {
      if {$net eq "" || [string index $net 0] eq "\{"} {
        continue
      }
      set net [net_name $net]
      dict set pins_of($name) $pin $net
      if {[info exists output_pin($master,$pin)]} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
}

# Scan inputs and scan outputs reached from a net through buffers,
# inverters and assigns, each with the inversion on the way
proc scan_loads {net} {
  global loads master_of pins_of output_ports
  set found {}
  set queue [list [list $net 0]]
  set seen($net) 1
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[info exists output_ports($net)] && [string match scan_out* $net]} {
      lappend found [list port $net $inverted]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      if {$name eq "assign"} {
        set next $pin
        set flip 0
      } else {
        set master $master_of($name)
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $name $inverted]
          continue
        }
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          set flip 0
        } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
          set flip 1
        } else {
          continue
        }
        if {![dict exists $pins_of($name) Y]} {
          continue
        }
        set next [dict get $pins_of($name) Y]
      }
      if {![info exists seen($next)]} {
        set seen($next) 1
        lappend queue [list $next [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# Follows one chain from its scan input. The result is the scan output it
# reaches (empty if none), the flop count, whether it inverts, and a
# description. SDFH has only QN, so every stage inverts.
proc trace_chain {chain} {
  global pins_of
  set net "scan_in\[$chain\]"
  set flops 0
  set inverted 0
  while {1} {
    set found [scan_loads $net]
    if {[llength $found] == 0} {
      return [list "" $flops $inverted "ends after $flops flops at net $net"]
    }
    if {[llength $found] > 1} {
      return [list "" $flops $inverted "forks after $flops flops at net $net"]
    }
    lassign [lindex $found 0] kind name flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      return [list $name $flops $inverted "reaches $name"]
    }
    if {[info exists visited($name)]} {
      return [list "" $flops $inverted "loops back to $name"]
    }
    set visited($name) 1
    incr flops
    set inverted [expr {!$inverted}]
    if {![dict exists $pins_of($name) QN]} {
      return [list "" $flops $inverted "ends at $name, whose QN is open"]
    }
    set net [dict get $pins_of($name) QN]
  }
}

# Reconnects one pin of one cell in the statement list
proc reconnect {check name pin net} {
  global statements statement_of
  if {![info exists statement_of($name)]} {
    fail_now $check "no cell $name in the netlist"
  }
  set index $statement_of($name)
  set statement [lindex $statements $index]
  set pattern [format {\.%s\s*\(\s*(\\\S+|[^\s()]*)\s*\)} $pin]
  if {![regexp -indices $pattern $statement -> span]} {
    fail_now $check "no pin $pin on $name"
  }
  set net_text $net
  if {[string index $net 0] eq "\\"} {
    append net_text " "
  }
  lset statements $index [string replace $statement {*}$span $net_text]
}

# Writes the statement list as it stands
proc write_netlist {path} {
  global statements
  set stream [open $path w]
  puts -nonewline $stream [join $statements ";"]
  close $stream
}

# Writes the statement list with every cell renamed to its RVT twin, and
# every scan flop to a wrapper that delays QN by 10 ps. Without that delay, a
# flop a few clock buffers deeper in the tree than its neighbor would already
# take the neighbor's new value in a zero-delay run. Flops whose instance
# matches a pattern in powerup have no reset by design; their wrapper reads a
# random 0 or 1 until the flop itself holds a known value, as silicon would.
proc write_simulation_netlist {path {powerup {}}} {
  global statements statement_of
  set renamed $statements
  foreach name [array names statement_of] {
    foreach pattern $powerup {
      if {[string match $pattern $name]} {
        set index $statement_of($name)
        set statement [lindex $renamed $index]
        if {![regsub {^(\s*)(SDFHx[0-9]+_ASAP7_75t_)(?:L|SL|R)(\s)} $statement {\1\2R_powerup\3} statement]} {
          fail_now powerup "$name matches $pattern but is not a scan flop"
        }
        lset renamed $index $statement
        dict incr powerup_count $pattern
      }
    }
  }
  foreach pattern $powerup {
    if {![info exists powerup_count] || ![dict exists $powerup_count $pattern]} {
      fail_now powerup "no scan flop matches $pattern"
    }
    puts "Power-up flops matching $pattern: [dict get $powerup_count $pattern]"
  }
  set text [join $renamed ";"]
  regsub -all -line {^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(\s)} $text {\1R\2} text
  regsub -all -line {^(\s*)(SDFHx[0-9]+_ASAP7_75t_R)(\s)} $text {\1\2_delayed\3} text
  set stream [open $path w]
  puts -nonewline $stream $text
  puts $stream "\n`timescale 1ns / 1ps"
  foreach size {1 2 3 4} {
    set master SDFHx${size}_ASAP7_75t_R
    puts $stream "module ${master}_delayed (QN, D, SE, SI, CLK);"
    puts $stream "  output QN;"
    puts $stream "  input D, SE, SI, CLK;"
    puts $stream "  wire flop_QN;"
    puts $stream "  $master flop (.QN(flop_QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));"
    puts $stream "  assign #0.010 QN = flop_QN;"
    puts $stream "endmodule"
    puts $stream "module ${master}_powerup (QN, D, SE, SI, CLK);"
    puts $stream "  output QN;"
    puts $stream "  input D, SE, SI, CLK;"
    puts $stream "  wire flop_QN;"
    puts $stream "  reg start;"
    puts $stream "  initial start = \$urandom;"
    puts $stream "  $master flop (.QN(flop_QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));"
    puts $stream "  assign #0.010 QN = (flop_QN === 1'bx) ? start : flop_QN;"
    puts $stream "endmodule"
  }
  close $stream
}

# Compiles and runs one testbench on a netlist in Icarus, each step under a
# time limit. Returns the exit status and echoes the simulation's lines.
proc simulate {check top sources directory plusargs limit} {
  global cell_models
  foreach file $cell_models {
    if {![file exists $file]} {
      fail_now $check "cell model $file is missing"
    }
  }
  set image $directory/$top.vvp
  set compile_log $directory/$top.compile.log
  set run_log $directory/$top.log
  file delete -force $image

  set start [clock seconds]
  if {[catch {exec timeout $limit iverilog -g2012 -o $image -s $top {*}$sources {*}$cell_models \
        > $compile_log 2>@1}]} {
    puts [exec tail -20 $compile_log]
    fail_now $check "iverilog failed, see $compile_log"
  }
  set compiled [clock seconds]
  set status [catch {exec timeout $limit vvp -n $image {*}$plusargs > $run_log 2>@1} result options]
  set finished [clock seconds]

  set stream [open $run_log]
  puts -nonewline [read $stream]
  close $stream
  puts "$check: compile [expr {$compiled - $start}] s, simulation [expr {$finished - $compiled}] s"
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code == 124} {
      puts "FAIL $check: simulation stopped at the $limit time limit"
    }
    return 1
  }
  return 0
}
