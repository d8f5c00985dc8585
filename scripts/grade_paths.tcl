# ---------------------------------------------------------------
# grade_paths.tcl: worst paths of one level, by unit and grade
# ---------------------------------------------------------------
# A record, not a check. The level's final netlist and parasitics of one
# corner, the top with the banks' timing models, in one mode. In func the
# core period is the grade's. Figures are in the SDC's unit (ps).
set level  $::env(GRADE_LEVEL)
set mode   $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set period $::env(GRADE_PERIOD)
set count  $::env(GRADE_PATHS)
set label  "$level $mode $corner"
if {$mode eq "func"} {
  append label " $period"
}

# ===============================================================
# Inputs
# ===============================================================
set sdc_dir $::env(GRADE_SDC_DIR)
set inputs [list $::env(GRADE_NETLIST) $::env(GRADE_SPEF) {*}$::env(GRADE_LEFS) {*}$::env(GRADE_LIBS)]
foreach sdc $::env(GRADE_SDC) {
  lappend inputs [file join $sdc_dir $sdc]
}
foreach file $inputs {
  if {![file readable $file]} {
    error "grade_paths: $file is missing"
  }
  puts "info   $label: input $file"
}

# ===============================================================
# Constraints at the grade's period
# ===============================================================
# The func constraints write the core period once as the bare number 833,
# which sets the clock and the bounds of one core period (crossings, rst_n).
# Every such number in a copy of the folder becomes the grade's period.
# The test modes keep their 800 ps reference and 4 ns groups.
set base_period 833
set copy_dir [file join $::env(GRADE_WORK) constraints]
file delete -force $copy_dir
file mkdir $copy_dir
set replaced [dict create]
foreach file [glob -directory $sdc_dir *.sdc] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set changes 0
  if {$mode eq "func"} {
    set changes [regsub -all "\\m$base_period\\M" $text $period text]
  }
  dict set replaced [file tail $file] $changes
  set channel [open [file join $copy_dir [file tail $file]] w]
  puts -nonewline $channel $text
  close $channel
}

# ===============================================================
# Design
# ===============================================================
foreach lef $::env(GRADE_LEFS) {
  read_lef $lef
}
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GRADE_NETLIST)
link_design pbc_$level

# Parasitics before the constraints, so that the port budgets' reference
# registers are chosen on the extracted tree, and again after them
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1

# Every file that the constraints source is recorded, to show that each
# came from the copy.
set sourced {}
rename ::source ::grade_source
proc ::source {args} {
  lappend ::sourced [file normalize [lindex $args end]]
  uplevel 1 [list ::grade_source {*}$args]
}
foreach sdc $::env(GRADE_SDC) {
  lappend sourced [file normalize [file join $copy_dir $sdc]]
  read_sdc [file join $copy_dir $sdc]
}
rename ::source {}
rename ::grade_source ::source

set_propagated_clock [all_clocks]
read_spef $::env(GRADE_SPEF)

foreach file [lsort -unique $sourced] {
  set name [file tail $file]
  if {[file dirname $file] eq [file normalize $copy_dir]} {
    puts "info   $label: constraints $name, $base_period replaced [dict get $replaced $name] times"
  } elseif {[file extension $file] eq ".sdc"} {
    error "grade_paths: $file was read from outside the copy, so its period stays as written"
  }
}
set core_period [get_property [get_clocks clk] period]
if {$mode eq "func" && abs($core_period - $period) > 0.01} {
  error "grade_paths: clk has a period of $core_period, not $period"
}
puts [format "info   %s: clk period %.1f ps" $label $core_period]

# ===============================================================
# Helpers
# ===============================================================
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# A unit is the first level of an instance's name, and the level's own
# registers and clock gates make one. A macro is a unit of its own, named
# by its wrapper, and a port falls in its interface.
set top_module pbc_$level
set port_groups {rd_req_* rd_rsp_* rd_rel_* ing_* tail_* desc_* cfg_* wr_* inv_* err_* scan_in* scan_out*}

proc unit_of {object} {
  if {[get_property $object is_port]} {
    set name [regsub {\[\d+\]$} [get_full_name $object] ""]
    foreach pattern $::port_groups {
      if {[string match $pattern $name]} {
        return $pattern
      }
    }
    return $name
  }
  set cell [get_cells -of_objects $object]
  set name [get_full_name $cell]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return [regsub {\.u_macro$} $name ""]
  }
  if {[string first . $name] < 0} {
    return $::top_module
  }
  return [lindex [split $name .] 0]
}

# Each clock's edges, from its waveform
with_output_to_variable properties { report_clock_properties }
set edges [dict create]
foreach line [split $properties "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)(\s+\(\w+\))*\s*$} $line -> name clock_period rise fall]} {
    dict set edges $name [dict create ^ $rise v $fall]
  }
}

# Late latency of a clock edge at a pin, less the edge's ideal time
proc late_latency {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set late {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name mark rise_early rise_late fall_early fall_late]
        && $name eq $clock && $mark eq $edge} {
      foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value]} {
          lappend late $value
        }
      }
    }
  }
  if {[llength $late] == 0} {
    error "grade_paths: no arrival of $clock $edge at [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::max {*}$late] - [dict get $::edges $clock $edge]}]
}

# A port's input delay counts from the register nearest its clock's mean
# arrival, as the port budgets are written, so that register launches. A
# bank's group clock reaches no register of the top, so there the ideal
# edge launches.
set reference_latency [dict create]
proc port_latency {clock edge} {
  if {![dict exists $::reference_latency $clock]} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      dict set ::reference_latency $clock 0.0
    } else {
      dict set ::reference_latency $clock [late_latency [lindex $words $index+1] $clock $edge]
    }
  }
  return [dict get $::reference_latency $clock]
}

# Start, end, slack, data-path delay, clock skew and cell count of a path.
# The data path runs from the launching clock pin, or from the port. The
# skew is the capture latency less the launch latency, with the common
# path's pessimism given back. A bound that ignores latency (the crossings'
# and rst_n's) has no skew, and its data path counts from the ideal edge.
proc path_figures {end} {
  set path  [$end path]
  set start [$path start_path]
  set from  [get_property $end startpoint]
  set to    [get_property $end endpoint]
  set pins  [$path pins]
  set index [lsearch -exact $pins $from]
  set ideal [expr {[$end is_path_delay] && [$end target_clk_delay] == 0.0}]
  if {[regexp {(\S+) ([v^]) crpr_pin} [$start tag] -> clock edge]} {
    set arrival [expr {[ps [$end data_arrival_time]] - [dict get $::edges $clock $edge]}]
  } elseif {[regexp { [v^]max crpr_pin} [$start tag]] && $ideal} {
    set clock ""
    set arrival [ps [$end data_arrival_time]]
  } else {
    error "grade_paths: unparsed path tag [$start tag] at [get_full_name $from]"
  }
  if {[get_property $from is_port]} {
    set delay [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
    if {!$ideal} {
      set launch [port_latency $clock $edge]
    }
  } elseif {$ideal} {
    set delay $arrival
  } else {
    set launch [late_latency [lindex $pins $index+1] $clock $edge]
    set delay  [expr {$arrival - $launch}]
  }
  if {$ideal} {
    set skew "-"
  } else {
    set skew [format %.1f [expr {[ps [$end target_clk_delay]] - $launch + [ps [$end crpr]]}]]
  }
  set cells 0
  foreach pin [lrange $pins 0 $index-1] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [list [get_full_name $from] [get_full_name $to] [ps [$end slack]] $delay $skew $cells]
}

# A register's path is named from its cell, a port's from the port.
proc start_object {end} {
  set from [get_property $end startpoint]
  if {[get_property $from is_port]} {
    return $from
  }
  return [get_cells -of_objects $from]
}

# Worst path of each endpoint, over every path group
proc worst_ends {path_delay limit args} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count $limit -endpoint_path_count 1 {*}$args] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
      dict set worst $name $end
    }
  }
  return [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} [dict values $worst]]
}

proc slack_figure {command pattern} {
  with_output_to_variable text { {*}$command -digits 2 }
  if {![regexp "$pattern (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "grade_paths: unparsed output of $command: [string trim $text]"
  }
  return $value
}

# ===============================================================
# Setup and hold
# ===============================================================
set failing [dict create]
foreach {side path_delay} {setup max hold min} {
  set worst_slack [slack_figure [list report_worst_slack -$path_delay] "worst slack $path_delay"]
  set total       [slack_figure [list report_tns -$path_delay] "tns $path_delay"]
  set ends [lmap end [worst_ends $path_delay 10000000 -slack_max 0] {
    if {[$end slack] >= 0} continue
    set end
  }]
  dict set failing $side $ends
  puts [format "grade  %s: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $label $side $worst_slack $total [llength $ends]]
}

# ===============================================================
# Worst setup paths by start and end unit
# ===============================================================
set failing_units [dict create]
foreach end [dict get $failing setup] {
  set key [list [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]]
  dict incr failing_units $key
}

set worst [lrange [worst_ends max $count] 0 $count-1]
set groups [dict create]
foreach end $worst {
  set key [list [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]]
  dict lappend groups $key $end
}
puts [format "grade  %s: worst %d setup endpoints, from %.1f to %.1f ps, in %d groups" $label [llength $worst] \
  [ps [[lindex $worst 0] slack]] [ps [[lindex $worst end] slack]] [dict size $groups]]

set heading [format "%-22s %-26s %7s %7s %8s  %-44s %-52s %8s %7s %5s" \
  "start unit" "end unit" failing listed "worst" "example start" "example end" "data" "skew" cells]
puts "group  $heading"
dict for {key ends} $groups {
  lassign $key from to
  lassign [path_figures [lindex $ends 0]] start finish slack delay skew cells
  set failures [expr {[dict exists $failing_units $key] ? [dict get $failing_units $key] : 0}]
  puts [format "group  %-22s %-26s %7d %7d %8.1f  %-44s %-52s %8.1f %7s %5d" \
    $from $to $failures [llength $ends] $slack $start $finish $delay $skew $cells]
}

# ===============================================================
# Watched path
# ===============================================================
# Setup and hold of one named path, with each cell's delay. The layout
# tool names its hold repair cells hold*.
if {[info exists ::env(GRADE_WATCH_FROM)] && $::env(GRADE_WATCH_FROM) ne ""} {
  set from [get_ports -quiet $::env(GRADE_WATCH_FROM)]
  set to   [get_cells -quiet $::env(GRADE_WATCH_TO)]
  if {[llength $from] != 1 || [llength $to] != 1} {
    error "grade_paths: the watched path $::env(GRADE_WATCH_FROM) to $::env(GRADE_WATCH_TO) is not one port and one cell"
  }
  foreach {side path_delay} {setup max hold min} {
    set end [lindex [find_timing_paths -path_delay $path_delay -from $from -to $to] 0]
    if {$end eq ""} {
      error "grade_paths: no $side path from [get_full_name $from] to [get_full_name $to]"
    }
    lassign [path_figures $end] start finish slack delay skew cells
    puts [format "watch  %s: %s %s to %s, slack %.1f ps, data %.1f ps, skew %s ps, %d cells" \
      $label $side $start $finish $slack $delay $skew $cells]
    set previous ""
    set held 0.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set cell_delay [expr {$arrival - $previous}]
        set kind ""
        if {[string match hold* $name]} {
          set kind "hold repair"
          set held [expr {$held + $cell_delay}]
        }
        puts [format "cell   %s: %s %-24s %-22s %6.1f ps  %s" \
          $label $side $name [get_property $cell ref_name] $cell_delay $kind]
      }
      set previous $arrival
    }
    puts [format "watch  %s: %s hold repair cells %.1f ps in all" $label $side $held]
  }
}

# ===============================================================
# Reports of the worst paths
# ===============================================================
set reports $::env(GRADE_REPORTS)
if {$reports > 0} {
  dict for {key ends} $groups {
    puts "report $label: [join $key { to }]"
    foreach end [lrange $ends 0 $reports-1] {
      report_checks -path_delay max -from [start_object $end] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
  }
}
puts "grade_paths: $label: done"
