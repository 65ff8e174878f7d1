source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# HAND-OFF FILES
# The written SDC is timed on the routed database that it was written from,
# with the handed-off SPEF and lane views of its own corner.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [string map [list "{corner}" $corner] $lib]
  }
}
read_db $::env(SOURCE_DB)

# SIGN-OFF SETTINGS
# Sign-off's worst slacks count recovery, removal and clock gating checks.
# Its timer takes the inputs of a gate that share one net one at a time,
# and the hook sets this timer the same way, so that the slacks compare.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set hook [file join $::env(HOOKS) signoff_timing.tcl]
if {![file exists $hook]} {
  error "no $hook, so the slacks would not compare with sign-off"
}
source $hook

# CONSTRAINTS
# Output delays with a reference pin are held back and set again below. The
# SPEF is read again after the SDC, because its loads replace what was
# annotated.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set held {}
set kept {}
foreach line [split $constraints \n] {
  if {[string match "set_output_delay *-reference_pin *" $line]} {
    lappend held $line
  } else {
    lappend kept $line
  }
}
set file [open $out/without_outputs.sdc w]
puts $file [join $kept \n]
close $file

read_spef $::env(SPEF)
read_sdc $out/without_outputs.sdc
read_spef $::env(SPEF)

# PARASITICS
# Drivers without a load (spare adder outputs, unread inputs) have no wire
# to extract and are not counted.
proc driver_loads {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
  return [expr {$loads + [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  error "unparsed annotation report:\n$text"
}
set unannotated 0
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {$listing && $name ne "" && [driver_loads $name] > 0} {
    incr unannotated
  }
}

# REFERENCE REGISTERS
proc clock_arrivals {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

proc clock_arrival {pin clock} {
  lassign [clock_arrivals $pin $clock] early late
  return [expr {($early + $late) / 2}]
}

set references [dict create]
foreach {-> clock name} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
  dict set references $clock $name 1
}

# OUTPUT DELAYS
# Sign-off's timer counts an output delay from the reference pin's late
# clock arrival for setup and its early one for hold, and removes no
# reconvergence pessimism. This timer reads the pin as a capture clock,
# which made output paths up to 39 ps tighter. Each held delay is therefore
# set against the ideal clock edge, less that arrival.
set output_delay {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
foreach line $held {
  if {![regexp $output_delay $line -> delay clock side name ports]} {
    error "unparsed output delay: $line"
  }
  lassign [clock_arrivals [get_pins $name] $clock] early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set_output_delay [expr {$delay - $arrival}] -clock [get_clocks $clock] -$side -add_delay [get_ports $ports]
}

# SLACK
set result [open $out/result.txt w]
puts $result "corner $corner"
puts $result "mode $::env(MODE)"
puts $result "sdc $::env(SDC)"
puts $result "unannotated_drivers $unannotated"
puts $result "setup_ps [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $result "hold_ps [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
dict for {clock names} $references {
  foreach name [dict keys $names] {
    puts $result "reference $clock $name [format %.4f [clock_arrival [get_pins $name] $clock]]"
  }
}
close $result

# Slack at each endpoint that sign-off listed, by its side.
set endpoints [open $::env(ENDPOINTS)]
set slacks [open $out/endpoints.txt w]
foreach line [split [read $endpoints] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line side name
  if {[string first / $name] < 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  puts $slacks "$side $name [get_property $object slack_$side]"
}
close $endpoints
close $slacks
