# Spare cell report and check of a saved layout stage
#
# openroad -exit scripts/spare_report.tcl with SPARE_DEF (the stage's DEF) and
# SPARE_LIST (the list that the placement stage wrote). Exits 1 when any check
# fails or cannot be judged.

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr ::failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The first few of a list of faults, for the verdict's detail
proc first {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }])"
}

# Spare list of the placement stage
set list_file [open $::env(SPARE_LIST)]
set listed [dict create]
set origin_of [dict create]
set unparsed {}
foreach line [split [read $list_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]]} {
    lappend unparsed $line
    continue
  }
  lassign $line name master group origin
  dict set listed $name [list $master $group]
  dict set origin_of $group $origin
}
close $list_file
verdict list [expr {[dict size $listed] > 0 && [llength $unparsed] == 0}] \
  "[dict size $listed] spares in $::env(SPARE_LIST), [llength $unparsed] lines unparsed[first $unparsed]"

# Mix of every group
set expected [list $spare_tie_high $spare_tie_low]
foreach {kind master count tie} $spare_mix {
  lappend expected {*}[lrepeat $count $master]
}
set expected [lsort $expected]
set group_masters [dict create]
dict for {name entry} $listed {
  lassign $entry master group
  dict lappend group_masters $group $master
}
set odd_groups {}
dict for {group masters} $group_masters {
  if {[lsort $masters] ne $expected} {
    lappend odd_groups $group
  }
}
verdict mix [expr {[dict size $group_masters] > 0 && [llength $odd_groups] == 0}] \
  "[dict size $group_masters] groups listed, [llength $odd_groups] without the mix of flow/config.tcl[first $odd_groups]"

# Spares in the layout
set missing {}
set changed {}
set unplaced {}
set spares [dict create]
dict for {name entry} $listed {
  lassign $entry master group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name [[$inst getMaster] getName]"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIXED FIRM}} {
    lappend unplaced $name
  }
  dict set spares $name [list $inst $group]
}
set unlisted {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    lappend unlisted [$inst getName]
  }
}
verdict present [expr {[llength $missing] == 0 && [llength $changed] == 0 && [llength $unplaced] == 0 && [llength $unlisted] == 0}] \
  "[dict size $spares] of [dict size $listed] found; missing [llength $missing][first $missing],\
 other master [llength $changed][first $changed], unplaced [llength $unplaced], unlisted [llength $unlisted][first $unlisted]"

# Count by kind
set by_master [dict create]
dict for {name entry} $spares {
  dict incr by_master [[[lindex $entry 0] getMaster] getName]
}
foreach master [lsort [dict keys $by_master]] {
  puts [format "INFO  %-26s %5d" $master [dict get $by_master $master]]
}
puts [format "INFO  %-26s %5d" total [dict size $spares]]
set origins [dict values $origin_of]
puts [format "INFO  groups %d: %d grid, %d dense, %d fill" [dict size $origin_of] \
  {*}[lmap origin {grid dense fill} {llength [lsearch -all -exact $origins $origin]}]]

# Tie cells of each group
set tie_net [dict create]
set tie_faults {}
dict for {name entry} $spares {
  lassign $entry inst group
  set master [[$inst getMaster] getName]
  if {$master ni [list $spare_tie_high $spare_tie_low]} {
    continue
  }
  set level [expr {$master eq $spare_tie_high ? "high" : "low"}]
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    lappend tie_faults "$name drives nothing"
    continue
  }
  dict set tie_net $group $level $net
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && (![dict exists $spares [$load getName]] || [lindex [dict get $spares [$load getName]] 1] != $group)} {
      lappend tie_faults "[$net getName] reaches [$load getName]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend tie_faults "[$net getName] reaches a port"
  }
}

# Inputs on their group's ties, outputs open
set input_faults {}
set output_faults {}
set inputs 0
set level_of [dict create]
foreach {kind master count tie} $spare_mix {
  dict set level_of $master $tie
}
dict for {name entry} $spares {
  lassign $entry inst group
  set master [[$inst getMaster] getName]
  if {![dict exists $level_of $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      incr inputs
      set level [expr {$pin in $spare_high_pins ? "high" : [dict get $level_of $master]}]
      if {![dict exists $tie_net $group $level] || $net ne [dict get $tie_net $group $level]} {
        lappend input_faults "$name/$pin"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend output_faults "$name/$pin on [$net getName]"
    }
  }
}
verdict ties [expr {[llength $tie_faults] == 0 && [llength $input_faults] == 0 && $inputs > 0}] \
  "$inputs spare inputs, [llength $input_faults] not on their group's tie[first $input_faults];\
 [llength $tie_faults] tie faults[first $tie_faults]"
verdict open_outputs [expr {[llength $output_faults] == 0}] \
  "[llength $output_faults] spare outputs connected[first $output_faults]"

# Flops off the clock nets and the scan chains
# A spare flop's clock pin sits on its group's low tie, which no clock reaches;
# with no scan pins, data on a tie and QN open it cannot join a chain.
set flops 0
set flop_faults {}
dict for {name entry} $spares {
  lassign $entry inst group
  set clock_pins {}
  set scan_pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend clock_pins [$mterm getName]
    }
    if {[$mterm getName] in {SI SE}} {
      lappend scan_pins [$mterm getName]
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }
  incr flops
  if {[llength $scan_pins] > 0} {
    lappend flop_faults "$name has [join $scan_pins ,]"
  }
  foreach pin $clock_pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![dict exists $tie_net $group low] || $net ne [dict get $tie_net $group low]
        || [$net getSigType] eq "CLOCK"} {
      lappend flop_faults "$name/$pin off its group's low tie"
    }
  }
}
verdict flops [expr {$flops > 0 && [llength $flop_faults] == 0}] \
  "$flops spare flops, [llength $flop_faults] on a clock or scan net[first $flop_faults]"

# Reach: every core cell to the nearest group centre
set sums [dict create]
dict for {name entry} $spares {
  lassign $entry inst group
  lassign [centre $inst] x y
  dict lappend sums $group [list $x $y]
}
set centres {}
dict for {group points} $sums {
  lappend centres [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
set farthest 0.0
set farthest_cell ""
set checked 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || [dict exists $spares [$inst getName]]} {
    continue
  }
  incr checked
  lassign [centre $inst] x y
  set nearest -1
  foreach {group_x group_y} $centres {
    set distance [expr {($group_x - $x) * ($group_x - $x) + ($group_y - $y) * ($group_y - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [list [$inst getName] [format "%.1f %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]]]
  }
}
set farthest_um [expr {sqrt($farthest) / $dbu}]
verdict reach [expr {$checked > 0 && [llength $centres] > 0 && $farthest_um <= $spare_reach_um}] \
  [format "%d core cells, the farthest %.1f um from a group centre (limit %.1f um): %s" \
    $checked $farthest_um $spare_reach_um $farthest_cell]

# Nearest groups to each pin of a net, where SPARE_NET names one
set net_name [env_or SPARE_NET ""]
if {$net_name ne ""} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict net 0 "no net $net_name in $::env(SPARE_DEF)"
  } else {
    set groups [dict keys $sums]
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set ranked {}
      foreach group $groups {group_x group_y} $centres {
        lappend ranked [list $group [expr {hypot($group_x - $x, $group_y - $y) / $dbu}]]
      }
      set nearest [lrange [lsort -real -index 1 $ranked] 0 2]
      puts [format "NEAR  %s/%s at %.1f %.1f um: %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [join [lmap entry $nearest {format "%s%02d %.1f um" $spare_prefix {*}$entry}] {, }]]
    }
  }
}

if {$failures > 0} {
  puts "spare_report: $failures checks failed on $::env(SPARE_DEF)"
  exit 1
}
puts "spare_report: all checks pass on $::env(SPARE_DEF)"
