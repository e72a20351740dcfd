# Scan chains by clock leaf, after the clock tree
#
# The chains were stitched by location before the tree existed, so about half of
# the SI hops join flops on different leaves, and the skew between those leaves
# lands on an SI hold check with no logic to absorb it. Each chain keeps its
# flops, its first and last flop and its order of clock domains; within a
# domain part, the flops of one leaf are stitched one after another, leaf by
# leaf along the same serpentine as before.

set reorder_block [ord::get_db_block]

# The flop whose SI a net reaches, through repeaters
proc si_load {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        set inst [$iterm getInst]
        if {[repeater_kind $inst] ne "none"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

proc chain_flops {chain} {
  set net [[$::reorder_block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  set flops {}
  while {[set next [si_load $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan chain $chain does not end"
    }
  }
  if {[llength $flops] < 2} {
    error "scan chain $chain has [llength $flops] flops"
  }
  return $flops
}

# Buffers and inverters left driving nothing once an SI pin has moved
proc drop_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || [repeater_kind $inst] eq "none"} {
      return
    }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::dropped_buffers
    set net $upstream
  }
}

proc clock_leaf {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour run through one leaf's flops, from a point
proc leaf_run {flops from} {
  set left [lmap flop $flops { list $flop [flop_centre $flop] }]
  set run {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set gap [distance [lindex $item 1] $from]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lappend run [lindex $left $best 0]
    set from [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  return $run
}

# Leaf groups of one domain part, east along the lower half and back west along
# the upper half
proc reorder_part {flops from} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_leaf $flop] $flop
  }
  set centres {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [flop_centre $flop] fx fy
      incr x $fx
      incr y $fy
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set by_y [lsort -integer -index 2 $centres]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach centre [concat $east $west] {
    set run [leaf_run [dict get $groups [lindex $centre 0]] $from]
    lappend order {*}$run
    set from [flop_centre [lindex $run end]]
  }
  return $order
}

proc leaf_hops {flops} {
  set hops 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[clock_leaf [lindex $flops $index]] ne [clock_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

# Functional clock of each scan flop
set flop_clock [dict create]
foreach clock_name {clk_core clk_half clk_port} {
  foreach cell [all_registers -clock $clock_name -cells] {
    dict set flop_clock [get_full_name $cell] $clock_name
  }
}

set hops_before 0
set hops_after 0
set dropped_buffers 0
set order_file [open $reports_dir/scan_chains_cts.order w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [chain_flops $chain]
  incr hops_before [leaf_hops $flops]

  # Domain parts, with the first and last flop kept in place
  set parts {}
  set part {}
  set part_clock ""
  foreach flop [lrange $flops 1 end-1] {
    set clock_name [dict get $flop_clock [string map {\\ ""} [$flop getName]]]
    if {$clock_name ne $part_clock && [llength $part] > 0} {
      lappend parts $part
      set part {}
    }
    set part_clock $clock_name
    lappend part $flop
  }
  if {[llength $part] > 0} {
    lappend parts $part
  }
  set order [list [lindex $flops 0]]
  foreach part $parts {
    lappend order {*}[reorder_part $part [flop_centre [lindex $order end]]]
  }
  lappend order [lindex $flops end]
  if {[llength $order] != [llength $flops]} {
    error "scan chain $chain: [llength $order] flops after reordering, [llength $flops] before"
  }

  # Stitch again
  # The first flop keeps its SI net and the last its path to the scan output.
  for {set index 1} {$index < [llength $order]} {incr index} {
    set net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set input [[lindex $order $index] findITerm SI]
    set old_net [$input getNet]
    if {$old_net eq $net} {
      continue
    }
    $input disconnect
    $input connect $net
    drop_dead_buffers $old_net
  }
  if {[chain_flops $chain] ne $order} {
    error "scan chain $chain does not follow the new order"
  }
  incr hops_after [leaf_hops $order]
  set stage 0
  foreach flop $order {
    puts $order_file "$chain $stage [$flop getName]"
    incr stage
  }
}
close $order_file
puts "scan reorder: hops between leaves $hops_before before, $hops_after after, $dropped_buffers chain buffers taken out"
