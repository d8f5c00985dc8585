# ---------------------------------------------------------------
# flat_timing.tcl: top and banks timed flat, one mode and corner
# ---------------------------------------------------------------
# The specification's limits on the core clock, in ps
set max_insertion 595.0
set max_skew      100.0

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label  "$mode $corner $::env(FLAT_GRADE)"
set failures {}

proc check {condition text} {
  upvar 1 failures failures label label
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $label: $text"
  } else {
    puts "FAIL  $label: $text"
    lappend failures $text
  }
}

proc listed {items word} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([llength $items] $word: [join [lrange $items 0 4] {, }])"
}

# The timer's own messages can land in captured reports and are passed on.
proc passed_on {line} {
  if {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
    return 1
  }
  return 0
}

# ===============================================================
# Inputs
# ===============================================================
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
              $::env(FLAT_BANK_NETLIST) $::env(FLAT_BANK_SPEF) {*}$::env(FLAT_LEFS) {*}$::env(FLAT_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: $file is missing"
  }
  puts "info  $label: input $file"
}

# ===============================================================
# Design
# ===============================================================
# The hierarchy stays linked, since each bank's parasitics are read into its
# own instance and its nets reach the top's through the bank's ports.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design -hier pbc_top

set partitions [get_cells -quiet -filter {is_hierarchical == 1}]
set banks {}
foreach partition $partitions {
  if {[string match pbc_bank* [get_property $partition ref_name]]} {
    lappend banks [get_full_name $partition]
  }
}
check {[llength $banks] == 4 && [llength $partitions] == 4} "four bank instances linked ([join [lsort $banks] {, }])"

# ===============================================================
# Parasitics and constraints
# ===============================================================
proc read_parasitics {banks} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}

# The parasitics come before the constraints, so that the port budgets'
# reference registers are chosen on the extracted clock tree, and are read
# again after them, so that the output loads that the constraints set are
# timed.
read_parasitics $banks
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $banks

# Every driver that has a load needs parasitics. Unconnected outputs and
# unread inputs have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    continue
  }
  if {[string trim $line] eq "" || [passed_on $line]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    error "flat_timing: unparsed line of the parasitic annotation: $line"
  }
  if {$section ne "unannotated"} {
    lappend missing "$name (in part)"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net   [get_nets -quiet -of_objects $pin]
    set loads -1
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net   [get_nets -quiet -of_objects [get_ports $name]]
    set loads 0
  } else {
    error "flat_timing: the annotation names $name, which is neither a pin nor a port"
  }
  if {[llength $net] == 1} {
    incr loads [llength [get_pins -quiet -of_objects $net]]
  }
  if {$loads > 0} {
    lappend missing $name
  }
}
check {$section ne ""} "parasitic annotation reported"
check {[llength $missing] == 0} "parasitics on every loaded driver[listed $missing without]"

# Every register and macro clock pin is clocked, and every generated clock
# has its master
with_output_to_variable clocking { check_setup -verbose -no_clock -generated_clocks }
set findings {}
foreach line [split $clocking "\n"] {
  if {[passed_on $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    lappend findings [string trim $line]
  }
}
check {[llength $findings] == 0} "every clock pin clocked and every generated clock traced"
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
}

# ===============================================================
# Setup and hold
# ===============================================================
# Paths between registers, macros and clock gates are judged here, those
# across the banks' edges among them. Paths from and to the top's ports are
# judged by the top's own sign-off, and only reported here: their budgets
# count from the mean clock arrival at the registers, which in a flat run
# takes in the banks' registers as well and so moves the reference.
proc slack_figure {command pattern} {
  with_output_to_variable text { {*}$command -digits 2 }
  if {![regexp "$pattern (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "flat_timing: unparsed output of $command: [string trim $text]"
  }
  return $value
}

# Worst slack of the paths from registers and macros at each endpoint that
# is not a port
proc register_slacks {path_delay} {
  set worst [dict create]
  foreach end [find_timing_paths -from [all_registers] -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set name  [get_full_name $endpoint]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

foreach {side path_delay} {setup max hold min} {
  set overall_worst [slack_figure [list report_worst_slack -$path_delay] "worst slack $path_delay"]
  set overall_total [slack_figure [list report_tns -$path_delay] "tns $path_delay"]
  set slacks [dict values [register_slacks $path_delay]]
  set worst  [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
  set total  [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min(0.0, $slack)} }]]
  check {[llength $slacks] > 0} "$side register paths found ([llength $slacks] endpoints)"
  check {$worst >= 0.0} [format "%s register paths WNS %.2f ps, TNS %.2f ps" $side $worst $total]
  puts [format "info  %s: %s over all paths, ports included, WNS %.2f ps, TNS %.2f ps" $label $side $overall_worst $overall_total]
  if {$worst < 0.0} {
    report_checks -from [all_registers] -path_delay $path_delay -group_path_count 5 -format end
  }
}

# ===============================================================
# Clock insertion and skew
# ===============================================================
# Each clock's edges, from its waveform
with_output_to_variable properties { report_clock_properties }
set edges [dict create]
foreach line [split $properties "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)(\s+\(\w+\))*\s*$} $line -> name period rise fall]} {
    dict set edges $name [dict create ^ $rise v $fall]
  }
}

# The clocks of the clk port: clk and the group clocks generated from it.
# Insertion counts from the port, so a group clock's includes its root gate.
set core_clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[get_property $clock is_generated] || [lsearch -exact [lmap source $sources { get_full_name $source }] clk] >= 0} {
    lappend core_clocks [get_name $clock]
  }
}
check {[llength $core_clocks] > 0} "clocks of the clk port found ([join $core_clocks {, }])"

# A sink's latency is its arrival at the edge that triggers it, less the
# edge's ideal time. Insertion takes the late arrival, skew the midpoint of
# early and late, as the port budgets' mean arrival does. A register that
# the clock reaches only through a branch cut by case analysis (the
# configuration registers behind the test clock mux in func) has no arrival
# and is no sink of that clock.
# The stagger controller's registers sit at the root, ahead of the root
# gates, and make the group clocks and the group scan enable. Skew is
# given over the tree's sinks behind the gates, and again over every sink.
set controller $::env(FLAT_CONTROLLER)
set examined  [dict create]
set reached   [dict create]
set ambiguous {}
set latest    {-1e9 ""}
set spread    [dict create tree {{-1e9 ""} {1e9 ""}} every {{-1e9 ""} {1e9 ""}}]
foreach clock $core_clocks {
  if {![dict exists $edges $clock]} {
    error "flat_timing: report_clock_properties gives no waveform of $clock"
  }
  foreach source_edge {^ v} option {-rise_clock -fall_clock} {
    set ideal [dict get $edges $clock $source_edge]
    foreach pin [all_registers $option [get_clocks $clock] -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      dict set examined $name 1
      with_output_to_variable text { report_arrival -digits 3 $pin }
      set found {}
      foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> arrival_clock edge rise_early rise_late fall_early fall_late]
            && $arrival_clock eq $clock && $edge eq $source_edge} {
          foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
              lappend found [list $early $late]
            }
          }
        }
      }
      if {[llength $found] == 0} {
        continue
      }
      if {[llength $found] > 1} {
        lappend ambiguous $name
        continue
      }
      lassign [lindex $found 0] early late
      set insertion [expr {$late - $ideal}]
      set middle    [expr {($early + $late) / 2.0 - $ideal}]
      if {$insertion > [lindex $latest 0]} {
        set latest [list $insertion $name]
      }
      set scopes {every}
      if {![string match $controller $name]} {
        lappend scopes tree
      }
      foreach scope $scopes {
        lassign [dict get $spread $scope] highest lowest
        if {$middle > [lindex $highest 0]} {
          set highest [list $middle $name]
        }
        if {$middle < [lindex $lowest 0]} {
          set lowest [list $middle $name]
        }
        dict set spread $scope [list $highest $lowest]
      }
      dict set reached $name 1
    }
  }
}
set sinks     [dict size $reached]
set unreached [expr {[dict size $examined] - $sinks}]
check {[llength $ambiguous] == 0} "one triggering arrival at each sink[listed $ambiguous {with two}]"
check {$sinks > 0} "register and macro clock pins found ($sinks, and $unreached that no clock of the port reaches in this mode)"
if {$sinks > 0} {
  lassign $latest insertion sink
  check {$insertion <= $max_insertion} [format "insertion %.1f ps at most %.0f ps (%s)" $insertion $max_insertion $sink]
  foreach scope {tree every} text {{behind the root gates} {with the stagger controller's}} {
    lassign [dict get $spread $scope] highest lowest
    if {[lindex $highest 1] eq ""} {
      check {0} "skew $text: no sink"
      continue
    }
    set skew [expr {[lindex $highest 0] - [lindex $lowest 0]}]
    check {$skew <= $max_skew} [format "skew %s %.1f ps at most %.0f ps (%.1f ps at %s to %.1f ps at %s)" \
      $text $skew $max_skew {*}$lowest {*}$highest]
  }
}

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failures] > 0} {
  puts "flat_timing: $label: [llength $failures] missed"
  exit 1
}
puts "flat_timing: $label: all met"
