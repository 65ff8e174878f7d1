# HOLD SLACK BY ENDPOINT
# Writes the hold slack of every register data pin and SRAM input at FF,
# either as the flow times it (both repair corners loaded, the flow's
# parasitics) or alone at FF on another extraction.
source flow/common.tcl
set ::clock_tree_built 1
set corners $::env(CORNERS)
open_stage $::env(DB) $corners
set_propagated_clock [all_clocks]
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $::env(SPEF_$corner)
  } else {
    read_spef $::env(SPEF_$corner)
  }
}

set ports {}
foreach port [get_ports -filter direction==input] {
  if {![regexp {^(clk|apb_pclk|rst_n|apb_presetn|scan_en)$} [get_full_name $port]]} {
    lappend ports $port
  }
}
set port_ends {}
foreach pin [get_fanout -from $ports -endpoints_only] {
  dict set port_ends [get_full_name $pin] 1
}

set out [open $::env(OUT) w]
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */addr_in*] [get_pins -quiet -hierarchical */wd_in*]] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  puts $out "$name\t[expr {[dict exists $port_ends $name] ? "port" : "internal"}]\t$slack"
}
close $out
