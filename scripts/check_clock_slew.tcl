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

foreach file [list $::env(SLEW_ODB) $::env(SLEW_SDC) {*}$::env(SLEW_LIBS)] {
  if {![file readable $file]} {
    error "check_clock_slew: $file is missing"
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

# A limit on clocks binds their trees unless it names data paths alone.
set clock_limits {}
foreach limit $::clock_slew::limits {
  lassign $limit flags value objects
  set clocks [lmap object $objects {
    if {[lsearch -exact [all_clocks] $object] < 0} continue
    set object
  }]
  if {[llength $clocks] == 0 || ("-data_path" in $flags && "-clock_path" ni $flags)} {
    continue
  }
  set edges {}
  if {"-rise" in $flags || "-fall" ni $flags} {
    lappend edges rise
  }
  if {"-fall" in $flags || "-rise" ni $flags} {
    lappend edges fall
  }
  lappend clock_limits [list $value $clocks $edges]
}
puts "info  $label: [llength $::clock_slew::limits] set_max_transition commands read from $::env(SLEW_SDC)"

if {[llength $clock_limits] == 0} {
  puts "none  $label: the constraints set no slew limit on clock paths"
  puts "check_clock_slew: $label: nothing to measure"
  exit 0
}

# ===============================================================
# Slew at every pin of the clock trees
# ===============================================================
# Buffers, gates, muxes and the clock pins of registers and macros are the
# pins that a clock reaches without passing a register.
if {![file readable $::env(SLEW_SPEF)]} {
  error "check_clock_slew: $::env(SLEW_SPEF) is missing"
}
read_spef $::env(SLEW_SPEF)

set tree [dict create]
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    dict lappend tree [get_name $clock] $pin
  }
}

foreach limit $clock_limits {
  lassign $limit value clocks edges
  foreach clock $clocks {
    set name [get_name $clock]
    set pins [expr {[dict exists $tree $name] ? [dict get $tree $name] : {}}]
    set over {}
    set worst {0.0 ""}
    foreach pin $pins {
      foreach edge $edges {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew [get_full_name $pin]]
        }
        if {$slew > $value} {
          lappend over [get_full_name $pin]
        }
      }
    }
    check {[llength $pins] > 0} "$name reaches [llength $pins] pins"
    set over [lsort -unique $over]
    check {[llength $over] == 0} [format "%s slew at most %s ps on %s edges, worst %.1f ps at %s%s" \
      $name $value [join $edges " and "] {*}$worst [listed $over over]]
  }
}

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failures] > 0} {
  puts "check_clock_slew: $label: [llength $failures] missed"
  exit 1
}
puts "check_clock_slew: $label: all met"
