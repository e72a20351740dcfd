# Stitch the scan chains by location
#
# Runs after a first global placement. The flops are cut into equal horizontal
# bands, one chain a band; each chain runs east through the lower half of its
# band and back west through the upper half, so both of its ends lie near the
# scan pins on the west edge. SDFH has only QN, so every stage inverts: a chain
# of odd length returns scan_in inverted, which the chain report records.

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![scan_excluded_inst [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# Chains by band
set flops  [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set east  [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [lmap flop [concat $east $west] {lindex $flop 0}]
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
puts $chain_report [format "%-6s %7s %10s  %-40s %s" chain flops inversion first last]
set lengths {}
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
  puts $chain_report [format "%-6d %7d %10s  %-40s %s" $chain $length \
    [expr {$length % 2 ? "odd" : "even"}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $chain_report [format "balance: %d to %d flops, spread %.1f %% of the mean" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) * $scan_chain_count / $flop_count}]]
close $chain_report
close $order_file
puts "scan stitch: $flop_count flops in $scan_chain_count chains of $shortest to $longest"
