# ---------------------------------------------------------------
# place_report.tcl: legality, size and timing after placement
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb $::env(FLOW_STAGE).sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/$::env(FLOW_STAGE)_summary.txt

# Legality and supplies
set failures {}
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/$::env(FLOW_STAGE)_legality.txt} message]} {
  lappend failures "placement: $message"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "power grid of [$net getName]: $message"
  }
}

# Instances by kind
set counts [dict create macro 0 tap 0 flop 0 clock_gate 0 buffer 0 logic 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macro
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flop
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } else {
    dict incr counts logic
  }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
}

set out [open $report w]
puts $out "stage             $::env(FLOW_STAGE)"
puts $out "instances         [llength [$block getInsts]]"
dict for {kind count} $counts {
  puts $out [format "%-17s %d" $kind $count]
}
puts $out [format "cell_area_um2     %.1f" $cell_area]
puts $out [format "macro_area_um2    %.1f" $macro_area]
puts $out [format "core_area_um2     %.1f" $core_area]
puts $out [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "worst_slack_ps    %.1f" [sta::worst_slack -max]]
puts $out [format "wns_ps            %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $out [format "tns_ps            %.1f" [sta::total_negative_slack -max]]
puts $out "failures          [llength $failures]"
close $out
puts [read [open $report]]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/$::env(FLOW_STAGE)_paths.txt
report_checks -path_delay max -group_path_count 10 -format end

# Worst paths between registers and macros, apart from the ports
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/$::env(FLOW_STAGE)_internal_paths.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format end

if {[llength $failures] > 0} {
  puts "place_report: [join $failures {; }]"
  exit 1
}
