# NETLIST READING
# Reads a flat synthesized netlist into the arrays named by prefix:
# master(inst), pins(inst) as pin net pairs, driver(net) as inst pin, and
# ports(net) as the port's direction.
proc odb_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $name 1 end]]
  }
  return $name
}

proc read_flat_netlist {file prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_ports ports
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text {} text
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction range high low names]} {
      foreach name [split $names ", \n"] {
        if {$name eq ""} continue
        if {$range eq ""} {
          set ports($name) $direction
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            set ports($name\[$bit\]) $direction
          }
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      error "unread netlist statement in $file: [string range $statement 0 80]"
    }
    set inst [odb_name $name]
    set master($inst) $cell
    # Macro buses come as concatenations, most significant bit first.
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^\s()]*)\s*\)} $body] {
      if {$net eq ""} continue
      if {[string index $net 0] eq "\{"} {
        set bits [lmap bit [split [string range $net 1 end-1] ,] {string trim $bit}]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend connections $pin\[$index\] [odb_name $bit]
        }
        continue
      }
      lappend connections $pin [odb_name $net]
    }
    if {[llength $connections] == 0 && [string first . $body] >= 0} {
      error "no pin connections read for $inst in $file"
    }
    set pins($inst) $connections
  }
  foreach inst [array names master] {
    foreach {pin net} $pins($inst) {
      if {[pin_is_output $master($inst) $pin]} {
        set driver($net) [list $inst $pin]
      }
    }
  }
}

# CELL KINDS
proc find_master {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no LEF master for $cell"
  }
  return $master
}

proc pin_is_output {cell pin} {
  global output_pins
  if {![info exists output_pins($cell)]} {
    set outputs {}
    foreach mterm [[find_master $cell] getMTerms] {
      if {[$mterm getIoType] in {OUTPUT INOUT}} {
        lappend outputs [$mterm getName]
      }
    }
    set output_pins($cell) $outputs
  }
  return [expr {$pin in $output_pins($cell)}]
}

# Drive strength and threshold are left out, so that a cell resized or
# swapped in layout still counts as the same logic.
proc cell_function {cell} {
  if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $cell -> function]} {
    return $function
  }
  return $cell
}

proc is_register {cell} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]
}

proc is_macro {cell} {
  return [[find_master $cell] isBlock]
}

# SIGNAL NUMBERS
# Every signal of both netlists gets a number from its cone's structure, so
# that equal numbers mean equal logic. A cone ends at registers, macros and
# ports.
proc signal_number {prefix net} {
  global signal_of signal_table signal_count
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_ports ports ${prefix}_nets nets
  if {[info exists signal_of($prefix,$net)]} {
    return $signal_of($prefix,$net)
  }
  if {![info exists driver($net)]} {
    if {[info exists ports($net)]} {
      set key "port $net"
    } else {
      set key "undriven"
    }
  } else {
    lassign $driver($net) inst pin
    set cell $master($inst)
    if {[is_register $cell] || [is_macro $cell]} {
      set key "leaf $inst $pin"
    } else {
      set inputs {}
      foreach {input input_net} [lsort -stride 2 -index 0 $pins($inst)] {
        if {![pin_is_output $cell $input]} {
          lappend inputs $input [signal_number $prefix $input_net]
        }
      }
      set key "[cell_function $cell] $pin $inputs"
    }
  }
  if {![info exists signal_table($key)]} {
    set signal_table($key) [incr signal_count]
  }
  set number $signal_table($key)
  set signal_of($prefix,$net) $number
  lappend nets($number) $net
  return $number
}

# SIGNAL VALUES
# Synthesis may rebuild logic far from the change, so cones are also
# compared by value: every register, macro and port output gets the same
# random patterns in both netlists, and each gate is simulated from the
# function in its Liberty view.
set pattern_bits 1024
set pattern_mask [expr {(1 << $pattern_bits) - 1}]

proc read_functions {} {
  global platform_dir cell_logic
  foreach group {AO INVBUF OA SIMPLE} {
    set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]] 0]
    set stream [open $file rb]
    set text [zlib gunzip [read $stream]]
    close $stream
    set cell ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell [cell_function $name]
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set cell_logic($cell,$pin) [liberty_expression $function]
      }
    }
  }
  set cell_logic(ICG,GCLK) {$in(CLK) & ($in(ENA) | $in(SE))}
}

proc liberty_expression {function} {
  global pattern_mask
  set function [string trim $function]
  if {$function eq "1"} {
    return $pattern_mask
  }
  if {$function eq "0"} {
    return 0
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
  return [string map {! ~ * & + |} $function]
}

proc leaf_value {key} {
  global leaf_values pattern_bits
  if {![info exists leaf_values($key)]} {
    set value 0
    for {set bit 0} {$bit < $pattern_bits} {incr bit 30} {
      set value [expr {($value << 30) | int(rand() * (1 << 30))}]
    }
    set leaf_values($key) [expr {$value & ((1 << $pattern_bits) - 1)}]
  }
  return $leaf_values($key)
}

proc signal_value {prefix net} {
  global value_of cell_logic pattern_mask
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_ports ports ${prefix}_values values
  if {[info exists value_of($prefix,$net)]} {
    return $value_of($prefix,$net)
  }
  if {![info exists driver($net)]} {
    if {![info exists ports($net)]} {
      error "$net has no driver in the $prefix netlist"
    }
    set value [leaf_value "port $net"]
  } else {
    lassign $driver($net) inst pin
    set cell $master($inst)
    if {[is_register $cell] || [is_macro $cell]} {
      set value [leaf_value "$inst $pin"]
    } else {
      set function [cell_function $cell]
      if {![info exists cell_logic($function,$pin)]} {
        error "no Liberty function for $cell pin $pin"
      }
      array set in {}
      foreach {input input_net} $pins($inst) {
        if {![pin_is_output $cell $input]} {
          set in($input) [signal_value $prefix $input_net]
        }
      }
      set value [expr "($cell_logic($function,$pin)) & \$pattern_mask"]
    }
  }
  set value_of($prefix,$net) $value
  lappend values($value) $net
  return $value
}

# A value that is nearly constant over the patterns can match by chance, so
# only one with at least a twentieth of either level may stand for another
# signal.
proc is_balanced {value} {
  global pattern_bits
  set ones [string length [string map {0 {}} [format %llb $value]]]
  return [expr {$ones > $pattern_bits / 20 && $ones < $pattern_bits - $pattern_bits / 20}]
}

# A register's next state counts its clock gates as enables, because
# synthesis may move a register between a gate and a feedback mux.
proc register_next {prefix inst} {
  global pattern_mask
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver
  array set pin_net $pins($inst)
  set enable $pattern_mask
  set clock $pin_net(CLK)
  while {[info exists driver($clock)]} {
    lassign $driver($clock) gate
    if {[cell_function $master($gate)] ni {ICG BUF}} {
      error "the clock of $inst passes $gate ($master($gate))"
    }
    array unset gate_net
    array set gate_net $pins($gate)
    if {[cell_function $master($gate)] eq "ICG"} {
      set enable [expr {$enable & ([signal_value $prefix $gate_net(ENA)] | [signal_value $prefix $gate_net(SE)])}]
      set clock $gate_net(CLK)
    } else {
      set clock $gate_net(A)
    }
  }
  set held [leaf_value "$inst QN"]
  set data [signal_value $prefix $pin_net(D)]
  set next [expr {($enable & $data) | (~$enable & $pattern_mask & ~$held)}]
  return [list $clock $enable $next]
}

# CHANGED ENDS
# Compares every register, macro and output port of the new netlist with the
# base, pin by pin. Returns the changed pins as inst pin net triples (inst is
# empty for a port), and the registers that were added and removed.
proc compare_netlists {} {
  global new_master new_pins new_ports base_master base_pins base_ports base_driver
  global leaf_values
  read_functions
  expr {srand(8)}
  set leaf_values(port\ scan_en) 0
  foreach net [array names base_driver] {
    signal_value base $net
    signal_number base $net
  }
  set changed {}
  set added {}
  foreach inst [lsort [array names new_master]] {
    set cell $new_master($inst)
    if {!([is_register $cell] || [is_macro $cell])} continue
    if {![info exists base_master($inst)]} {
      lappend added $inst
      continue
    }
    array unset base_net
    array set base_net $base_pins($inst)
    array unset new_net
    array set new_net $new_pins($inst)
    if {[is_register $cell]} {
      lassign [register_next new $inst] new_root new_enable new_next
      lassign [register_next base $inst] base_root base_enable base_next
      if {$new_root ne $base_root || $new_next != $base_next} {
        if {$new_enable != $base_enable} {
          error "$inst changes its clock gate, which the ECO must not do"
        }
        lappend changed [list $inst D $new_net(D)]
      }
      continue
    }
    foreach {pin net} $new_pins($inst) {
      if {[pin_is_output $cell $pin]} continue
      if {![info exists base_net($pin)] ||
          [signal_value new $net] != [signal_value base $base_net($pin)]} {
        lappend changed [list $inst $pin $net]
      }
    }
  }
  foreach port [lsort [array names new_ports]] {
    if {$new_ports($port) ne "output" || [string match scan_out* $port]} continue
    if {[signal_value new $port] != [signal_value base $port]} {
      lappend changed [list {} $port $port]
    }
  }
  set removed {}
  foreach inst [lsort [array names base_master]] {
    if {[is_register $base_master($inst)] && ![info exists new_master($inst)]} {
      lappend removed $inst
    }
  }
  return [list $changed $added $removed]
}

# EDIT CHECK
# The edited layout's netlist is simulated like the other two, with scan_en
# at 0, and every register, macro input and output port must match the new
# netlist.
proc check_edit {file} {
  global new_master new_pins new_ports layout_master layout_pins
  read_flat_netlist $file layout
  set differ {}
  foreach inst [lsort [array names new_master]] {
    set cell $new_master($inst)
    if {!([is_register $cell] || [is_macro $cell])} continue
    if {![info exists layout_master($inst)]} {
      lappend differ "$inst is missing"
      continue
    }
    if {[is_register $cell]} {
      lassign [register_next new $inst] new_root new_enable new_next
      lassign [register_next layout $inst] layout_root layout_enable layout_next
      if {$new_root ne $layout_root || $new_next != $layout_next} {
        lappend differ $inst
      }
    } elseif {[is_macro $cell]} {
      array unset layout_net
      array set layout_net $layout_pins($inst)
      foreach {pin net} $new_pins($inst) {
        if {[pin_is_output $cell $pin]} continue
        if {[signal_value new $net] != [signal_value layout $layout_net($pin)]} {
          lappend differ $inst/$pin
        }
      }
    }
  }
  foreach port [lsort [array names new_ports]] {
    if {$new_ports($port) ne "output" || [string match scan_out* $port]} continue
    if {[signal_value new $port] != [signal_value layout $port]} {
      lappend differ $port
    }
  }
  if {[llength $differ] > 0} {
    error "the edited lane differs from the new netlist at [llength $differ] ends: [lrange $differ 0 9]"
  }
  puts "Edited lane matches the new netlist at every register, macro input and output port"
}

# CONE COPY
# Finds a signal of the new netlist in the routed block: an unchanged cell
# of the base that still stands in the layout serves it, and otherwise the
# new netlist's gate is copied in, with its inputs found the same way.
proc layout_net {net} {
  global new_master new_pins new_driver new_ports base_master base_driver base_nets
  global layout_of eco_cells base_values
  set number [signal_number new $net]
  if {[info exists layout_of($number)]} {
    return $layout_of($number)
  }
  set block [ord::get_db_block]
  set found NULL
  set candidates {}
  if {[info exists base_nets($number)]} {
    set candidates $base_nets($number)
  }
  set value [signal_value new $net]
  if {[info exists base_values($value)] && [is_balanced $value]} {
    lappend candidates {*}$base_values($value)
  }
  foreach base_net $candidates {
    if {![info exists base_driver($base_net)]} {
      set bterm [$block findBTerm $base_net]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      set candidate [port_signal [$bterm getNet]]
    } else {
      lassign $base_driver($base_net) inst pin
      set layout_inst [$block findInst $inst]
      if {$layout_inst eq "NULL"} continue
      if {[cell_function [[$layout_inst getMaster] getName]] ne [cell_function $base_master($inst)]} continue
      set iterm [$layout_inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set candidate [$iterm getNet]
    }
    if {[routed_value [$candidate getName]] == $value} {
      set found $candidate
      break
    }
  }
  if {$found eq "NULL"} {
    if {![info exists new_driver($net)]} {
      error "the new netlist's signal $net has no driver and no match in the layout"
    }
    lassign $new_driver($net) inst pin
    set cell $new_master($inst)
    if {[is_register $cell] || [is_macro $cell]} {
      set layout_inst [$block findInst $inst]
      if {$layout_inst eq "NULL"} {
        error "register $inst of the new netlist is not in the layout"
      }
      set found [[$layout_inst findITerm $pin] getNet]
    } else {
      set copy [odb::dbInst_create $block [find_master $cell] [eco_name cell]]
      lappend eco_cells $copy
      set found [odb::dbNet_create $block [eco_name net]]
      [$copy findITerm $pin] connect $found
      foreach {input input_net} $new_pins($inst) {
        if {$input eq $pin || [pin_is_output $cell $input]} continue
        [$copy findITerm $input] connect [layout_net $input_net]
      }
    }
  }
  set layout_of($number) $found
  return $found
}

# Repair may rebuild a synthesized cone in layout and keep its names, for
# example an inverter pair that leaves a net of the old name carrying the
# complement. A base signal therefore serves only where the routed base's own
# netlist, read before the edit, gives it the same value. A net that the
# routed netlist does not have gives no value.
proc routed_value {net} {
  global routed_driver routed_ports
  if {![info exists routed_driver($net)] && ![info exists routed_ports($net)]} {
    return ""
  }
  return [signal_value routed $net]
}

# A port buffer stands between a port and its loads, so new loads go behind
# it.
proc port_signal {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[cell_function [[$inst getMaster] getName]] eq "BUF"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc eco_name {kind} {
  global eco_prefix eco_serial
  set block [ord::get_db_block]
  while 1 {
    set name ${eco_prefix}_${kind}_[incr eco_serial($kind)]
    if {$kind eq "cell" && [$block findInst $name] eq "NULL"} break
    if {$kind eq "net" && [$block findNet $name] eq "NULL"} break
  }
  return $name
}

# LOADS
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend loads $bterm
    }
  }
  return $loads
}
