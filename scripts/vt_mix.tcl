# Threshold-voltage mix of a placed or routed ilkn_bridge
#
# tclsh scripts/vt_mix.tcl DEF [SLVT_LIMIT_PCT] [REPORT]
# Counts the standard cells of the DEF by threshold flavour (taps, fill and
# decap left out) and exits 1 when the SLVT share is over the limit.

lassign $argv def_file limit_pct report_file
if {$def_file eq ""} {
  puts stderr "usage: tclsh scripts/vt_mix.tcl DEF \[SLVT_LIMIT_PCT\] \[REPORT\]"
  exit 2
}
if {$limit_pct eq ""} {
  set limit_pct 32
}
if {![string is double -strict $limit_pct]} {
  puts stderr "vt_mix: limit $limit_pct is not a number"
  exit 2
}

set counts [dict create L 0 SL 0 R 0]
set skipped 0
set in_components 0
set seen_components 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {!$in_components} {
    if {[regexp {^COMPONENTS\s+\d+} $line]} {
      set in_components 1
      set seen_components 1
    }
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
close $channel

if {!$seen_components} {
  puts stderr "vt_mix: no COMPONENTS section in $def_file"
  exit 2
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts stderr "vt_mix: no standard cells in $def_file"
  exit 2
}

set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$slvt_pct <= $limit_pct ? "PASS" : "FAIL"}]
set lines {}
lappend lines "Vt mix of $def_file"
lappend lines [format "%-6s %8s %7s" flavour cells share]
foreach flavour {L SL R} {
  lappend lines [format "%-6s %8d %6.1f%%" [dict get {L LVT SL SLVT R RVT} $flavour] \
    [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
lappend lines [format "%-6s %8d (taps, fill and decap left out: %d)" total $total $skipped]
lappend lines [format "%s SLVT share %.1f %%, limit %s %%" $verdict $slvt_pct $limit_pct]

if {$report_file ne ""} {
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
}
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
