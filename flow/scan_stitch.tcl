# Scan chains by clock domain, then by location

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock root of a flop
# The root is the net where the clock leaves the first cell that is neither a
# buffer, an inverter nor a clock gate: in this design one of the clock muxes.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell    [$driver getInst]
    set inputs  [signal_inputs $cell]
    set gate_in [$cell findITerm CLK]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {[regexp {^ICG} [[$cell getMaster] getName]] && $gate_in ne "NULL"} {
      set net [$gate_in getNet]
    } else {
      return $net
    }
  }
  error "no clock root for [$flop getName]"
}

# A root is divided when a flop (a cell with a CLK pin) lies within three
# cells ahead of its driver.
proc divided_root {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set front [list [$driver getInst]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [signal_inputs $cell] {
        if {[$iterm getNet] eq "NULL" || [set source [net_driver [$iterm getNet]]] eq "NULL"} {
          continue
        }
        set source_cell [$source getInst]
        if {[$source_cell findITerm CLK] ne "NULL"} {
          return 1
        }
        lappend next $source_cell
      }
    }
    set front $next
  }
  return 0
}

# Scan flops by clock domain
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![scan_excluded_inst [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [[clock_root $inst] getName] [list $inst $x $y]
    incr flop_count
  }
}
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# Domain order
# The divided clocks reach their flops later than clk_core, and the SI hold
# check counts in functional mode too, so a hop from a core flop to a divided
# one needs hold buffers. The divided domains therefore come first and the core
# domain last: a chain that must cross hops from the late clock to the early
# one, which meets hold. Within each group the larger domain goes first, so a
# small domain ends a chain of its larger neighbour, unless another order
# within the group leaves fewer chains across a boundary.
set domain_keys {}
dict for {root members} $domains {
  lappend domain_keys [list $root [divided_root [$block findNet $root]] [llength $members]]
}
set domain_keys [lsort -integer -decreasing -index 2 $domain_keys]
set domain_keys [lsort -integer -decreasing -index 1 $domain_keys]

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set divided_roots   {}
set undivided_roots {}
foreach key $domain_keys {
  lassign $key root divided
  if {$divided} {
    lappend divided_roots $root
  } else {
    lappend undivided_roots $root
  }
}
set candidate_orders {}
foreach divided_order [permutations $divided_roots] {
  foreach undivided_order [permutations $undivided_roots] {
    lappend candidate_orders [concat $divided_order $undivided_order]
  }
}

# Chain lengths
# Every boundary between domains either falls on a cut between two chains or
# inside one chain. All ways of giving each boundary a cut or none are tried,
# each segment between cuts split evenly, and the one kept that has the fewest
# chains across two boundaries, then across one, then the smallest spread
# within the balance.
set spread_limit [expr {int(floor($scan_balance * $flop_count / $scan_chain_count + 1e-9))}]

proc chain_lengths {cuts} {
  set lengths {}
  set start_flop  0
  set start_chain 0
  foreach cut [concat $cuts [list [list $::flop_count $::scan_chain_count]]] {
    lassign $cut end_flop end_chain
    set chains [expr {$end_chain - $start_chain}]
    set flops  [expr {$end_flop - $start_flop}]
    if {$chains < 1 || $flops < $chains} {
      return {}
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend lengths [expr {($chain + 1) * $flops / $chains - $chain * $flops / $chains}]
    }
    set start_flop  $end_flop
    set start_chain $end_chain
  }
  return $lengths
}

proc crossings {lengths} {
  set crossing {}
  set start 0
  foreach length $lengths {
    set count 0
    foreach boundary $::boundaries {
      if {$boundary > $start && $boundary < $start + $length} {
        incr count
      }
    }
    lappend crossing $count
    incr start $length
  }
  return $crossing
}

proc best_cuts {index cuts last_chain} {
  if {$index == [llength $::boundaries]} {
    set lengths [chain_lengths $cuts]
    if {[llength $lengths] == 0} {
      return
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $::spread_limit} {
      return
    }
    set multiple 0
    set single   0
    foreach count [crossings $lengths] {
      if {$count > 1} {
        incr multiple
      } elseif {$count == 1} {
        incr single
      }
    }
    set score [list $multiple $single $spread]
    if {$::best_score eq "" || [score_less $score $::best_score]} {
      set ::best_score   $score
      set ::best_lengths $lengths
      set ::domain_order $::candidate_order
    }
    return
  }
  best_cuts [expr {$index + 1}] $cuts $last_chain
  set boundary [lindex $::boundaries $index]
  for {set chain [expr {$last_chain + 1}]} {$chain < $::scan_chain_count} {incr chain} {
    best_cuts [expr {$index + 1}] [concat $cuts [list [list $boundary $chain]]] $chain
  }
}

proc score_less {left right} {
  foreach a $left b $right {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

set best_score   {}
set best_lengths {}
foreach candidate_order $candidate_orders {
  set boundaries {}
  set position 0
  foreach root [lrange $candidate_order 0 end-1] {
    incr position [llength [dict get $domains $root]]
    lappend boundaries $position
  }
  best_cuts 0 {} 0
}

# Chains by domain, then by band
# Each chain part within one domain is a horizontal band, run east through its
# lower half and back west through its upper half, so its ends lie near the
# scan pins on the west edge. SDFH has only QN, so every stage inverts: a chain
# of odd length returns scan_in inverted, which the chain report records.
set ordered {}
foreach root $domain_order {
  foreach flop [lsort -integer -index 2 [dict get $domains $root]] {
    lappend ordered [concat $flop [list $root]]
  }
}
set chains {}
set chain_domains {}
set first 0
foreach length $best_lengths {
  set band [lrange $ordered $first [expr {$first + $length - 1}]]
  incr first $length
  set members {}
  set roots {}
  foreach root $domain_order {
    set part [lsearch -all -inline -exact -index 3 $band $root]
    if {[llength $part] == 0} {
      continue
    }
    lappend roots $root
    set half [expr {[llength $part] / 2}]
    set east [lsort -integer -increasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    lappend members {*}[lmap flop [concat $east $west] {lindex $flop 0}]
  }
  lappend chains $members
  lappend chain_domains $roots
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Scan outputs are tied low in the netlist until now
set old_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend old_nets $net
  }
}
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch
set chain_report [open $reports_dir/scan_chains.rpt w]
set order_file   [open $reports_dir/scan_chains.order w]
puts $chain_report [format "%-6s %-40s %7s" domain "clock root" flops]
foreach root $domain_order {
  lassign [lsearch -inline -exact -index 0 $domain_keys $root] root divided count
  puts $chain_report [format "%-6d %-40s %7d%s" [lsearch -exact $domain_order $root] $root $count \
    [expr {$divided ? "" : "  undivided"}]]
}
puts $chain_report ""
puts $chain_report [format "%-6s %7s %10s %8s  %-40s %s" chain flops inversion domains first last]
set lengths {}
set crossing_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set net [port_net "$scan_in_port\[$chain\]"]
  set stage 0
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$stage"]
      $output connect $net
    }
    puts $order_file "$chain $stage [$flop getName]"
    incr stage
  }
  [$block findBTerm "$scan_out_port\[$chain\]"] connect $net

  set length [llength $members]
  lappend lengths $length
  set roots [lindex $chain_domains $chain]
  if {[llength $roots] > 1} {
    incr crossing_chains
  }
  puts $chain_report [format "%-6d %7d %10s %8s  %-40s %s" $chain $length \
    [expr {$length % 2 ? "odd" : "even"}] \
    [join [lmap root $roots {lsearch -exact $domain_order $root}] +] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $chain_report [format "balance: %d to %d flops, spread %.1f %% of the mean" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) * $scan_chain_count / $flop_count}]]
puts $chain_report "domain crossings: $crossing_chains chains span two domains"
close $chain_report
close $order_file
puts "scan stitch: $flop_count flops in $scan_chain_count chains of $shortest to $longest,\
  $crossing_chains across a domain boundary"
