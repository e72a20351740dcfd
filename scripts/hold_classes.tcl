# Hold endpoints of a layout by class, and the hold cells that lead to each
#
# HOLD_DB, HOLD_MODE (func or shift), HOLD_CORNER (ss or ff), HOLD_REPORT; optional
# HOLD_SPEF, HOLD_STRIP (1 takes every hold cell out first), HOLD_LIMIT_PS, HOLD_DUMP

source flow/config.tcl
source flow/config_backend.tcl

set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set report_file $::env(HOLD_REPORT)
set spef   [env_or HOLD_SPEF ""]
set strip  [env_or HOLD_STRIP 0]
set limit  [env_or HOLD_LIMIT_PS $hold_margin_ps]
if {$mode ni {func shift} || ![dict exists $corner_libs $corner]} {
  error "HOLD_MODE must be func or shift and HOLD_CORNER ss or ff"
}

read_views [dict get $corner_libs $corner]
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Functional clock of every register
# Shift mode runs every register on scan_clk, so the domains come from the
# functional constraints, and crossings are still told apart there.
set ::clock_tree_built 1
read_sdc $sdc_file
set domain [dict create]
foreach clock_name {clk_core clk_half clk_port} {
  foreach cell [all_registers -clock $clock_name -cells] {
    dict set domain [get_full_name $cell] $clock_name
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set domain [$inst getName] clk_core
  }
}

# The mode's constraints, as the flow times it
# A new mode replaces the functional constraints.
if {$mode eq "shift"} {
  set_mode shift
  read_sdc $shift_sdc_file
}
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

set hold_cells [lmap inst [$block getInsts] { expr {[is_hold_cell $inst] ? $inst : [continue]} }]
set stripped 0
if {$strip} {
  set names [lmap inst $hold_cells { $inst getName }]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  set stripped [llength $names]
  set hold_cells {}
}
if {$spef ne "" && !$strip} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc leaf_of {clock_pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

proc port_class {name} {
  foreach {pattern class} {mac* mac_inputs ilkn_* ilkn_inputs s_axi_* axi_inputs} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other_inputs
}

# Class of one path end: {class skew_ps}
proc end_class {end} {
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  set stop_name [get_full_name $stop]
  if {[string first / $stop_name] < 0} {
    return [list output_ports ""]
  }
  set stop_cell [get_cells -of_objects $stop]
  set stop_inst [$::block findInst [get_full_name $stop_cell]]
  if {[[$stop_inst getMaster] isBlock]} {
    return [list sram_pins ""]
  }
  if {![get_property [get_lib_cells -of_objects $stop_cell] is_sequential]} {
    return [list clock_gating ""]
  }
  set start_name [get_full_name $start]
  if {[string first / $start_name] < 0} {
    return [list [port_class $start_name] ""]
  }
  set start_cell [get_full_name [get_cells -of_objects $start]]
  set from [expr {[dict exists $::domain $start_cell] ? [dict get $::domain $start_cell] : "none"}]
  set to   [expr {[dict exists $::domain [get_full_name $stop_cell]] ? [dict get $::domain [get_full_name $stop_cell]] : "none"}]
  set class [expr {[regexp {/SI$} $stop_name] ? "scan_shift" : ($from ne $to ? "crossings" : "same_domain")}]
  set capture_pin [get_property $end endpoint_clock_pin]
  set launch_pin [get_pins -of_objects [get_cells $start_cell] -filter "is_clock"]
  if {[llength $launch_pin] != 1} {
    return [list $class "" 0]
  }
  set start $launch_pin
  set launch [sink_arrival $start [get_name [get_property $end startpoint_clock]]]
  set capture [sink_arrival $capture_pin [get_name [get_property $end endpoint_clock]]]
  set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]
  return [list $class $skew [expr {[leaf_of $start] eq [leaf_of $capture_pin]}]]
}

set classes {scan_shift same_domain crossings mac_inputs ilkn_inputs axi_inputs other_inputs sram_pins output_ports clock_gating}
foreach class $classes {
  dict set count $class 0
  dict set worst $class ""
  dict set skews $class {}
  dict set leaves $class 0
  dict set buffers $class 0
}
set dump [env_or HOLD_DUMP ""]
if {$dump ne ""} {
  set dump_file [open $dump w]
}

# Endpoints under the limit
set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 2000000 -endpoint_path_count 1]
set end_pins [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  lassign [end_class $end] class skew same_leaf
  dict set end_pins [get_full_name [get_property $end endpoint]] $class
  if {$same_leaf ne ""} {
    dict incr leaves $class $same_leaf
  }
  if {$dump ne ""} {
    puts $dump_file [join [list [get_full_name [get_property $end endpoint]] $slack $class $skew] \t]
  }
  dict incr count $class
  set now [dict get $worst $class]
  if {$now eq "" || $slack < $now} {
    dict set worst $class $slack
  }
  if {$skew ne ""} {
    dict lappend skews $class $skew
  }
}

if {$dump ne ""} {
  close $dump_file
}

# Hold buffers by the class of the endpoint they lead to
proc follow {inst} {
  set found {}
  set seen [dict create]
  set work [list $inst]
  while {[llength $work] > 0} {
    set here [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$here getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend work $next
          }
        } else {
          lappend found "[$next getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return $found
}

set unplaced 0
foreach inst $hold_cells {
  set targets [follow $inst]
  set class ""
  foreach target $targets {
    if {[dict exists $end_pins $target]} {
      set class [dict get $end_pins $target]
      break
    }
  }
  if {$class eq ""} {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $path] == 0} {
      incr unplaced
      continue
    }
    set class [lindex [end_class [lindex $path 0]] 0]
  }
  dict incr buffers $class
}

# Report
set out [open $report_file w]
puts $out "Hold endpoints of [file tail $::env(HOLD_DB)] at $corner, mode $mode, slack under $limit ps"
puts $out "parasitics: $parasitics"
if {$strip} {
  puts $out "hold buffers taken out first: $stripped"
}
puts $out [format "%-14s %9s %11s %10s %10s %10s %9s" class endpoints "worst (ps)" "same leaf" "mean skew" "skew > 20" buffers]
set total_ends 0
set total_buffers 0
foreach class $classes {
  set values [dict get $skews $class]
  set mean ""
  set wide ""
  if {[llength $values] > 0} {
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    set wide [llength [lmap value $values { expr {abs($value) > 20 ? $value : [continue]} }]]
  }
  set w [dict get $worst $class]
  puts $out [format "%-14s %9d %11s %10d %10s %10s %9d" $class [dict get $count $class] \
    [expr {$w eq "" ? "-" : [format %.1f $w]}] [dict get $leaves $class] [expr {$mean eq "" ? "-" : $mean}] \
    [expr {$wide eq "" ? "-" : $wide}] [dict get $buffers $class]]
  incr total_ends [dict get $count $class]
  incr total_buffers [dict get $buffers $class]
}
puts $out [format "%-14s %9d %11s %10s %10s %10s %9d" total $total_ends "" "" "" "" $total_buffers]
puts $out "hold buffers with no hold path through them in this mode: $unplaced"
close $out
puts "hold_classes: [file tail $report_file] written, $total_ends endpoints, $total_buffers buffers counted"
