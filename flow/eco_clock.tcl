# Clock edits of an ECO round, sourced by flow/eco.tcl at SS before the repair
#
# Core sinks past the insertion limit lose their last crossing stage, and each
# SRAM whose divided partners land too late against its clock pin gets delay
# stages at that pin, within the core limit. The nets that these edits join or
# split are left in eco_clock_nets for the router.

proc sink_arrival {pin clock_name} {
  with_output_to_variable text {report_arrival -scene ${::corner}_func -digits 2 $pin}
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set eco_clock_nets {}
set core_limit [expr {$core_insertion_limit_ps - $clock_eco_margin_ps}]
set landing_target [expr {$landing_limit_ps - $clock_eco_margin_ps}]

# Core sinks past the limit
set late_stages {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
  set time [sink_arrival $pin clk_core]
  if {$time eq "" || $time <= $core_limit} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set name [get_full_name $driver]
  if {[string match clock_crossing* $name] && $name ni $late_stages} {
    lappend late_stages $name
  }
}
foreach name $late_stages {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend eco_clock_nets [[$iterm getNet] getName]
    }
  }
  $inst setDoNotTouch 0
  remove_buffers $name
}
puts "clock edits: [llength $late_stages] crossing stages taken out over $core_limit ps"

# SRAMs with late divided partners
set macro_stages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set macro_time [sink_arrival $clock_pin clk_core]
  if {$macro_time eq ""} {
    error "no clk_core arrival at [$inst getName]"
  }
  set latest_partner ""
  foreach clock_name {clk_half clk_port} {
    set partners [all_registers -clock $clock_name -rise_clock $clock_name -cells]
    set ends [concat \
      [find_timing_paths -path_delay max -from $macro -to $partners -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay max -from $partners -to $macro -group_path_count 100000 -endpoint_path_count 1]]
    foreach end $ends {
      foreach point {startpoint endpoint} {
        set cell [get_cells -of_objects [get_property $end $point]]
        if {[get_full_name $cell] eq [$inst getName]} {
          continue
        }
        set partner_pin [get_pins -of_objects $cell -filter "is_clock"]
        set time [sink_arrival [lindex $partner_pin 0] $clock_name]
        if {$time ne "" && ($latest_partner eq "" || $time > $latest_partner)} {
          set latest_partner $time
        }
      }
    }
  }
  if {$latest_partner eq "" || $latest_partner - $macro_time <= $landing_target} {
    continue
  }
  set stages [expr {int(ceil(($latest_partner - $macro_time - $landing_target) / $clock_eco_stage_ps))}]
  set room [expr {int(floor(($core_limit - $macro_time) / $clock_eco_stage_ps))}]
  set stages [expr {min($stages, $room, $clock_eco_max_stages)}]
  puts [format "clock edits: %s at %.1f ps, latest divided partner %.1f ps, %d stages" \
    [$inst getName] $macro_time $latest_partner $stages]
  set box [[$inst findITerm clk] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $clock_pin -location $location \
      -buffer_name clock_sram_delay -net_name clock_sram_delay]
    set_dont_touch [get_cells $cell]
    incr macro_stages
  }
}
puts "clock edits: $macro_stages delay stages at SRAM clock pins"
