# Spare cell groups for metal-only fixes, after the incremental global placement

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Nearest of a flat list of x y pairs: index and squared distance
proc nearest_point {x y points} {
  set best -1
  set best_distance 0
  set index 0
  foreach {px py} $points {
    set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spacing_clear {x y points} {
  if {[llength $points] == 0} {
    return 1
  }
  set limit [to_dbu $::spare_min_spacing_um]
  return [expr {[lindex [nearest_point $x $y $points] 1] >= $limit * $limit}]
}

# Rows and their orientation
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  set bottom [[$row getBBox] yMin]
  if {![dict exists $row_orient $bottom]} {
    dict set row_orient $bottom [$row getOrient]
  }
}

# Row points
# Group points and their reach go by points along the rows, four rows apart
# and as far apart along them, not by the cells placed now: the clock tree
# stage puts hold buffers into the ingress channels, which global placement
# leaves empty.
set step [expr {4 * $row_height}]
set row_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) % $step != 0} {
    continue
  }
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend row_points $x [expr {[$box yMin] + $row_height / 2}]
  }
}

# Cell names and places after global placement
set cell_names {}
set cell_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_names [string map {\\ {}} [$inst getName]]
  lappend cell_points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Grid points
# Each grid point moves to the nearest row point, off the macros and their
# halos.
lassign $spare_grid columns rows
set group_points {}
set group_origins {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    set index [lindex [nearest_point $x $y $row_points] 0]
    lassign [lrange $row_points [expr {2 * $index}] [expr {2 * $index + 1}]] x y
    if {[spacing_clear $x $y $group_points]} {
      lappend group_points $x $y
      lappend group_origins grid
    }
  }
}

# Dense groups
# The named cells of each unit (its registers) are counted in square bins, and
# the unit's extra groups go to the centroids of its fullest bins.
set bin [to_dbu $spare_dense_bin_um]
foreach {unit pattern count} $spare_dense_units {
  set bins [dict create]
  foreach name $cell_names {x y} $cell_points {
    if {[regexp $pattern $name]} {
      set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
      dict lappend bins $key $x $y
    }
  }
  set ranked {}
  dict for {key members} $bins {
    lappend ranked [list $key [expr {[llength $members] / 2}]]
  }
  set ranked [lsort -index 0 $ranked]
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set added 0
  foreach entry $ranked {
    if {$added == $count} {
      break
    }
    set members [dict get $bins [lindex $entry 0]]
    set sum_x 0
    set sum_y 0
    foreach {x y} $members {
      incr sum_x $x
      incr sum_y $y
    }
    set size [expr {[llength $members] / 2}]
    set index [lindex [nearest_point [expr {$sum_x / $size}] [expr {$sum_y / $size}] $row_points] 0]
    lassign [lrange $row_points [expr {2 * $index}] [expr {2 * $index + 1}]] x y
    if {[spacing_clear $x $y $group_points]} {
      lappend group_points $x $y
      lappend group_origins dense
      incr added
    }
  }
  puts "spares: $added dense groups in $unit"
}

# Fill groups
# Group cells move a little when legalized, so the fill aims the margin inside
# the reach: the farthest row point still beyond that takes a group of its
# own, until none is left.
set aim [to_dbu [expr {$spare_reach_um - $spare_reach_margin_um}]]
set far {}
foreach {x y} $row_points {
  set distance [lindex [nearest_point $x $y $group_points] 1]
  if {$distance > $aim * $aim} {
    lappend far [list $x $y $distance]
  }
}
while {[llength $far] > 0} {
  lassign [lindex [lsort -integer -decreasing -index 2 $far] 0] fill_x fill_y
  lappend group_points $fill_x $fill_y
  lappend group_origins fill
  set left {}
  foreach entry $far {
    lassign $entry x y distance
    set distance [expr {min($distance, ($fill_x - $x) * ($fill_x - $x) + ($fill_y - $y) * ($fill_y - $y))}]
    if {$distance > $aim * $aim} {
      lappend left [list $x $y $distance]
    }
  }
  set far $left
}

# Group cells
# Each group's tie cells drive every input of its cells. The cells start side
# by side in the row of the group point, and detailed placement legalizes them
# with the rest.
set db [ord::get_db]
set spare_list [open $reports_dir/spares.txt w]
set spare_cells {}
set spare_nets {}
set spare_count 0
set group 0
foreach {x y} $group_points origin $group_origins {
  set label [format "%s%02d" $spare_prefix $group]
  set nets [dict create high [odb::dbNet_create $block ${label}_high] low [odb::dbNet_create $block ${label}_low]]
  lappend spare_nets ${label}_high ${label}_low

  set members [list [list ${label}_tiehi $spare_tie_high high] [list ${label}_tielo $spare_tie_low low]]
  foreach {kind master_name count tie} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members [list ${label}_${kind}_$copy $master_name $tie]
    }
  }
  set width 0
  foreach member $members {
    incr width [[$db findMaster [lindex $member 1]] getWidth]
  }
  set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set left [expr {[$core xMin] + max(0, ($x - $width / 2 - [$core xMin]) / $site_width * $site_width)}]

  foreach member $members {
    lassign $member name master_name tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $bottom]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    set tie_cell [expr {$master_name in [list $spare_tie_high $spare_tie_low]}]
    foreach iterm [$inst getITerms] {
      if {$tie_cell && [$iterm isOutputSignal]} {
        $iterm connect [dict get $nets $tie]
      } elseif {[$iterm isInputSignal]} {
        set level [expr {[[$iterm getMTerm] getName] in $spare_high_pins ? "high" : $tie}]
        $iterm connect [dict get $nets $level]
      }
    }
    if {[lsearch -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] CLOCK] < 0} {
      lappend spare_cells $name
    }
    puts $spare_list "$name $master_name $group $origin"
    incr spare_count
  }
  incr group
}
close $spare_list

# Repair keeps off the gates, the tie cells and their nets
# The flops stay free, since the clock tree builder stops on a dont_touch flop.
# Their pins hang on held tie nets and their outputs are open, so no repair,
# tree or timing path reaches them.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]

set counts [lmap origin {grid dense fill} {llength [lsearch -all -exact $group_origins $origin]}]
puts [format "spares: %d groups (%d grid, %d dense, %d fill), %d cells" $group {*}$counts $spare_count]
