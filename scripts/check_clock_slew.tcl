# ---------------------------------------------------------------
# check_clock_slew.tcl: clock-tree slew against clock-path limits
# ---------------------------------------------------------------
set level  $::env(SLEW_LEVEL)
set mode   $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set label  "$level $mode $corner"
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

foreach file [list $::env(SLEW_ODB) $::env(SLEW_SDC) $::env(SLEW_SPEF) {*}$::env(SLEW_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL  $label: $file is missing"
    exit 1
  }
}

# ===============================================================
# Limits that the constraints set
# ===============================================================
# Every set_max_transition that the constraints run, from their own files,
# the files that they source or a procedure, passes through this record
# before the timer takes it.
namespace eval clock_slew {
  variable limits {}
}
rename set_max_transition ::clock_slew::set_max_transition

proc set_max_transition {args} {
  set flags  {}
  set values {}
  foreach word $args {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  if {[llength $values] != 2} {
    error "check_clock_slew: set_max_transition $args is not read"
  }
  lappend ::clock_slew::limits [list $flags {*}$values]
  uplevel 1 [list ::clock_slew::set_max_transition {*}$args]
}

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
puts "info  $label: [llength $::clock_slew::limits] set_max_transition commands read from $::env(SLEW_SDC)"

# A limit on clocks binds their trees unless it names data paths alone. Each
# clock keeps the tightest limit on each edge.
set clock_limit [dict create]
foreach limit $::clock_slew::limits {
  lassign $limit flags value objects
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    continue
  }
  set edges {}
  if {"-rise" in $flags || "-fall" ni $flags} {
    lappend edges rise
  }
  if {"-fall" in $flags || "-rise" ni $flags} {
    lappend edges fall
  }
  foreach object $objects {
    if {[lsearch -exact [all_clocks] $object] < 0} {
      continue
    }
    foreach edge $edges {
      set key [list [get_name $object] $edge]
      if {![dict exists $clock_limit $key] || $value < [dict get $clock_limit $key]} {
        dict set clock_limit $key $value
      }
    }
  }
}

check {[llength [all_clocks]] > 0} "clocks defined: [llength [all_clocks]]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set missing [lmap edge {rise fall} {
    if {[dict exists $clock_limit [list $name $edge]]} continue
    set edge
  }]
  check {[llength $missing] == 0} "$name has a clock-path slew limit[listed $missing {edges without}]"
}

# ===============================================================
# Pins of the clock trees
# ===============================================================
# Every pin that a clock reaches without passing a register, from the clock
# port to the clock pins of registers and macros
read_spef $::env(SLEW_SPEF)

set classes {
  port     "clock ports"
  buffer   "buffer and inverter pins"
  gate     "clock gate pins"
  logic    "clock mux and other logic pins"
  register "register clock pins"
  macro    "macro clock pins"
}

proc pin_class {pin} {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_clock_gate]} {
    return gate
  }
  if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
    return buffer
  }
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return macro
  }
  if {[get_property $pin is_register_clock] || [get_property $instance is_sequential]} {
    return register
  }
  return logic
}

set tree [dict create]
foreach port [get_ports *] {
  foreach clock [get_property $port clocks] {
    dict lappend tree [get_name $clock] [list $port port]
  }
}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set class [pin_class $pin]
  foreach clock $clocks {
    dict lappend tree [get_name $clock] [list $pin $class]
  }
}

# ===============================================================
# Slew at every pin against its clock's limit
# ===============================================================
set worst_overall {0.0 "" ""}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [expr {[dict exists $tree $name] ? [dict get $tree $name] : {}}]
  check {[llength $pins] > 0} "$name reaches [llength $pins] pins"
  if {[llength $pins] == 0} {
    continue
  }
  if {![dict exists $clock_limit [list $name rise]] && ![dict exists $clock_limit [list $name fall]]} {
    continue
  }

  set count  [dict create]
  set over   [dict create]
  set worst  [dict create]
  set nets   [dict create]
  set margin {}
  foreach entry $pins {
    lassign $entry pin class
    dict incr count $class
    set pin_over 0
    set pin_worst 0.0
    foreach edge {rise fall} {
      if {![dict exists $clock_limit [list $name $edge]]} {
        continue
      }
      set value [dict get $clock_limit [list $name $edge]]
      set slew [get_property $pin slew_max_$edge]
      set pin_worst [expr {max($pin_worst, $slew)}]
      lappend margin [expr {$value - $slew}]
      if {$slew > $value} {
        set pin_over 1
      }
    }
    if {![dict exists $worst $class] || $pin_worst > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $pin_worst [get_full_name $pin]]
    }
    if {$pin_worst > [lindex $worst_overall 0]} {
      set worst_overall [list $pin_worst [get_full_name $pin] $name]
    }
    if {$pin_over} {
      dict incr over $class
      set net [get_full_name [expr {$class eq "port" ? [get_nets [get_full_name $pin]] : [get_nets -of_objects $pin]}]]
      lassign [expr {[dict exists $nets $net] ? [dict get $nets $net] : {0.0 0}}] net_worst net_pins
      dict set nets $net [list [expr {max($net_worst, $pin_worst)}] [incr net_pins]]
    }
  }

  # Counts and worst pin of each class
  set limit_text [join [lsort -unique [lmap edge {rise fall} {
    if {![dict exists $clock_limit [list $name $edge]]} continue
    dict get $clock_limit [list $name $edge]
  }]] /]
  foreach {class title} $classes {
    if {![dict exists $count $class]} {
      continue
    }
    set class_over [expr {[dict exists $over $class] ? [dict get $over $class] : 0}]
    puts [format "info  %s: %-9s %-32s %5d pins, %4d over %s ps, worst %5.1f ps at %s" $label $name $title \
      [dict get $count $class] $class_over $limit_text {*}[dict get $worst $class]]
  }

  # Nets with pins over the limit, worst first, each with its driver
  set net_list [lsort -real -decreasing -index 1 [lmap {net figures} $nets {list $net {*}$figures}]]
  foreach row [lrange $net_list 0 19] {
    lassign $row net slew pin_count
    set drivers [lmap pin [get_pins -of_objects [get_nets $net]] {
      if {[get_property $pin direction] ne "output"} continue
      format "%s (%s)" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
    }]
    if {[llength $drivers] == 0} {
      set drivers [list "port [get_full_name [get_ports -quiet $net]]"]
    }
    puts [format "over  %s: %-9s net %s, %d pins, worst %.1f ps, driven by %s" $label $name $net $pin_count $slew \
      [join $drivers {, }]]
  }
  if {[llength $net_list] > 20} {
    puts "over  $label: $name and [expr {[llength $net_list] - 20}] more nets"
  }

  set over_total [tcl::mathop::+ 0 {*}[dict values $over]]
  set least [expr {[llength $margin] > 0 ? [tcl::mathfunc::min {*}$margin] : 0.0}]
  check {$over_total == 0} [format "%s slew at most %s ps at all %d pins, least margin %.1f ps%s" \
    $name $limit_text [llength $pins] $least \
    [expr {$over_total > 0 ? " ($over_total over, on [dict size $nets] nets)" : ""}]]
}
if {[lindex $worst_overall 1] ne ""} {
  puts [format "info  %s: worst clock-tree slew %.1f ps at %s (%s)" $label {*}$worst_overall]
}

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failures] > 0} {
  puts "check_clock_slew: $label: [llength $failures] missed"
  exit 1
}
puts "check_clock_slew: $label: all met"
