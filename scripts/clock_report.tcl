# Clock tree figures of a routed ilkn_bridge at one corner, against the targets
#
# openroad -exit scripts/clock_report.tcl, with CLOCK_CORNER (ss or ff),
# CLOCK_DEF, CLOCK_REPORT and optionally CLOCK_SPEF and CLOCK_LIMITS
# ("name=ps ..." to tighten or loosen a target). Exits 1 on a miss.

source flow/config.tcl
source flow/config_backend.tcl

set corner $::env(CLOCK_CORNER)
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set limits [dict create \
  core_insertion    $core_insertion_limit_ps \
  divided_insertion $divided_insertion_limit_ps \
  skew              $clock_skew_limit_ps \
  landing           $landing_limit_ps]
foreach setting [env_or CLOCK_LIMITS ""] {
  lassign [split $setting =] name value
  if {![dict exists $limits $name] || ![string is double -strict $value]} {
    error "bad limit setting $setting"
  }
  dict set limits $name $value
}

# Design, one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set spef [env_or CLOCK_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max
report_worst_slack -min

# Clock arrival at a pin
# The rising-edge arrival of the named clock, midway between early and late, so
# that the derates count once each way.
proc arrival {pin clock_names} {
  foreach clock_name $clock_names {
    set time [clock_arrival $pin $clock_name]
    if {$time ne ""} {
      return $time
    }
  }
  return ""
}

proc clock_arrival {pin clock_name} {
  set values {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\m[string map {. \\.} $clock_name] \\^ \\(clock" [$path tag]]} {
        lappend values [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $values] == 0} {
    return ""
  }
  set period_edge [[sta::find_clock $clock_name] time rise]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 - $period_edge}]
  return [sta::time_sta_ui $middle]
}

# Sinks of each clock
# Register clock pins, SRAMs included; clock gates and the dividers drive
# clocks of their own and are no sinks. The synchronizer that releases the
# divider clear sits on the same root net as the dividers and is left out too.
set dividers [concat [divider_cells] [divider_sync_cells]]
set sinks [dict create]
foreach clock_name {clk_core clk_half clk_port} {
  set times [dict create]
  foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock || [get_full_name $cell] in $dividers} {
      continue
    }
    set time [arrival $pin $clock_name]
    if {$time ne ""} {
      dict set times [get_full_name $pin] $time
    }
  }
  if {[dict size $times] == 0} {
    error "no sinks with an arrival on $clock_name"
  }
  dict set sinks $clock_name $times
}

# Forwarded pins
# The pin carries its own generated clock, whose source latency is the
# insertion to the pin.
set pin_times [dict create]
foreach {port clock_name} {clk_half_out clk_half clk_port_out clk_port} {
  set time [arrival [sta::find_pin $port] [list $port $clock_name]]
  if {$time eq ""} {
    error "no arrival of $clock_name at $port"
  }
  dict set pin_times $port $time
}

# Landing of divided sinks on the core sinks they exchange data with
# Every pair of registers with a path between them, in both directions.
set landings [dict create]
foreach clock_name {clk_half clk_port} {
  set worst ""
  set worst_pair {}
  set pairs 0
  foreach pair [crossing_pairs $clock_name] {
    lassign $pair from start_pin end_pin
    set start_name [get_full_name $start_pin]
    set end_name   [get_full_name $end_pin]
    if {$from eq "clk_core"} {
      set core_name $start_name
      set divided_name $end_name
    } else {
      set core_name $end_name
      set divided_name $start_name
    }
    if {![dict exists $sinks clk_core $core_name] || ![dict exists $sinks $clock_name $divided_name]} {
      continue
    }
    set offset [expr {[dict get $sinks $clock_name $divided_name] - [dict get $sinks clk_core $core_name]}]
    incr pairs
    if {$worst eq "" || abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pair [list $divided_name $core_name]
    }
  }
  if {$pairs == 0} {
    error "no crossing between clk_core and $clock_name"
  }
  dict set landings $clock_name [list $worst $pairs {*}$worst_pair]
}

# Clock gates ahead of the SRAMs
# An SRAM must see every clk_core edge, so the way from its clock pin back to
# the clock mux may hold buffers and inverters only.
set sram_clock_pin clk
set gated_srams {}
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set pin [get_pins -of_objects $cell -filter "name == $sram_clock_pin"]
  if {[llength $pin] != 1} {
    error "no clock pin $sram_clock_pin on [$inst getName]"
  }
  incr sram_count
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $master]} {
      lappend gated_srams [get_full_name $cell]
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}
if {$sram_count == 0} {
  error "no SRAMs found"
}

# Verdicts
set failures 0
set lines {}
proc judge {label value limit {absolute 0}} {
  upvar failures failures lines lines
  set measure [expr {$absolute ? abs($value) : $value}]
  set verdict [expr {$measure <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%-4s %-34s %8.1f ps  limit %6.1f" $verdict $label $value $limit]
}

set summary {}
foreach clock_name {clk_core clk_half clk_port} {
  set values [dict values [dict get $sinks $clock_name]]
  set early [tcl::mathfunc::min {*}$values]
  set late  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend summary [format "%-9s %6d sinks  earliest %7.1f  mean %7.1f  latest %7.1f ps" \
    $clock_name [llength $values] $early $mean $late]
  judge "$clock_name skew" [expr {$late - $early}] [dict get $limits skew]
  set limit [dict get $limits [expr {$clock_name eq "clk_core" ? "core_insertion" : "divided_insertion"}]]
  judge "$clock_name insertion" $late $limit
}
dict for {port time} $pin_times {
  judge "$port pin insertion" $time [dict get $limits divided_insertion]
}
if {[llength $gated_srams] > 0} {
  incr failures
  lappend lines [format "FAIL %d of %d SRAMs clocked behind a clock gate: %s" \
    [llength $gated_srams] $sram_count [join $gated_srams]]
} else {
  lappend lines [format "PASS %d SRAMs clocked from ungated nets" $sram_count]
}
dict for {clock_name landing} $landings {
  lassign $landing worst pairs divided_name core_name
  judge "$clock_name landing on clk_core" $worst [dict get $limits landing] 1
  lappend summary [format "%-9s worst landing %+.1f ps over %d register pairs: %s against %s" \
    $clock_name $worst $pairs $divided_name $core_name]
}

# Report
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree at corner $corner, parasitics $parasitics"
puts $report "Arrivals are midway between early and late, from the clk_core pin edge."
puts $report ""
foreach line $summary {
  puts $report $line
}
puts $report ""
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report "divided-clock latency for integration (ps, corner $corner)"
foreach clock_name {clk_half clk_port} {
  set values [dict values [dict get $sinks $clock_name]]
  puts $report [format "  %-9s registers %7.1f to %7.1f" $clock_name \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
dict for {port time} $pin_times {
  puts $report [format "  %-12s pin    %7.1f" $port $time]
}
close $report

foreach line $lines {
  puts $line
}
if {$failures > 0} {
  puts "clock_report: $failures targets missed at $corner"
  exit 1
}
puts "clock_report: all targets met at $corner"
