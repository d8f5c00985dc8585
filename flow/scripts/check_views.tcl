# ---------------------------------------------------------------
# check_views.tcl: completeness of one level's hand-off views
# ---------------------------------------------------------------
# Nominal supply of each corner's libraries, in V
set corner_voltages {slow 0.63 typical 0.70 fast 0.77}

set design     $::env(VIEWS_DESIGN)
set folder     $::env(VIEWS_DIR)
set corners    $::env(VIEWS_CORNERS)
set modes      $::env(VIEWS_MODES)
set partitions $::env(VIEWS_PARTITIONS)
set failures   {}

proc check {condition text} {
  upvar 1 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    lappend failures $text
  }
}

proc listed {items word} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([llength $items] $word: [join [lrange $items 0 4] {, }])"
}

proc present {path} {
  return [expr {[file isfile $path] && [file size $path] > 0}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Pins that one view lacks, has in excess or gives another direction
proc compare_pins {ports pins view} {
  upvar 1 failures failures
  set missing {}
  set turned  {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name [dict get $pins $name]"
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  check {[dict size $ports] > 0 && [dict size $pins] > 0 && [llength $missing] == 0} \
    "$view: every port of the netlist ([dict size $pins] pins)[listed $missing missing]"
  check {[llength $extra] == 0} "$view: no pin outside the netlist[listed $extra extra]"
  check {[llength $turned] == 0} "$view: directions as in the netlist[listed $turned turned]"
}

puts "info  $design: views in $folder"

# ===============================================================
# Files
# ===============================================================
set expected [list $design.gds $design.lef $design.v]
foreach corner $corners {
  lappend expected ${design}_$corner.lib ${design}_$corner.spef
}

# Constraints and every file they source
# The constraints find their neighbours through their own folder; a path
# outside it must be named in the manifest.
set constraints [lmap mode $modes {format %s_%s.sdc $design $mode}]
# Files that a mode reads after its own, which the settings name
if {[info exists ::env(VIEWS_ADDED_SDC)]} {
  lappend constraints {*}$::env(VIEWS_ADDED_SDC)
}
set outside     {}
set unparsed    {}
for {set index 0} {$index < [llength $constraints]} {incr index} {
  set name [lindex $constraints $index]
  if {![present $folder/$name]} {
    continue
  }
  foreach line [split [read_text $folder/$name] "\n"] {
    if {![regexp {^\s*source\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\$constraints_dir/(\S+)\s*$} $line -> sourced]} {
      if {$sourced ni $constraints} {
        lappend constraints $sourced
      }
    } elseif {[regexp {^\s*source\s+(/\S+)\s*$} $line -> sourced]} {
      if {$sourced ni $outside} {
        lappend outside $sourced
      }
    } else {
      lappend unparsed "$name: [string trim $line]"
    }
  }
}
check {[llength $unparsed] == 0} "constraints: every source line read[listed $unparsed unread]"
lappend expected {*}$constraints

set absent {}
foreach name $expected {
  if {![present $folder/$name]} {
    lappend absent $name
  }
}
check {[llength $absent] == 0} "files: [llength $expected] views present and not empty[listed $absent {missing or empty}]"
foreach path $outside {
  puts "info  constraints source $path from outside the views"
}

# Manifest
set entries {}
set bad_lines {}
if {[present $folder/manifest.txt]} {
  foreach line [split [read_text $folder/manifest.txt] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] == 3 && [string is digit -strict [lindex $line 1]] \
        && [regexp {^[0-9a-f]{64}$} [lindex $line 2]]} {
      dict set entries [lindex $line 0] [lindex $line 1]
    } else {
      lappend bad_lines $line
    }
  }
}
check {[present $folder/manifest.txt] && [llength $bad_lines] == 0} \
  "manifest: present, every line a file, size and sha256[listed $bad_lines unread]"
set unlisted {}
foreach name [concat $expected $outside] {
  if {![dict exists $entries $name]} {
    lappend unlisted $name
  }
}
foreach path [glob -nocomplain -tails -directory $folder *] {
  if {$path ne "manifest.txt" && $path ni $expected} {
    lappend unlisted $path
  }
}
set changed {}
dict for {name size} $entries {
  set path [expr {[string index $name 0] eq "/" ? $name : "$folder/$name"}]
  if {![file isfile $path] || [file size $path] != $size} {
    lappend changed $name
  }
}
check {[llength $unlisted] == 0} "manifest: every file of the views listed[listed $unlisted unlisted]"
check {[llength $changed] == 0} "manifest: sizes as listed[listed $changed {changed or missing}]"

# ===============================================================
# Netlist
# ===============================================================
set absent {}
foreach lef $::env(VIEWS_LEFS) {
  if {[present $lef]} {
    read_lef $lef
  } else {
    lappend absent $lef
  }
}
check {[llength $absent] == 0} "netlist: LEFs of its cells and partitions present[listed $absent missing]"
set ports {}
if {[present $folder/$design.v]} {
  read_verilog $folder/$design.v
  if {[catch {link_design $design} message]} {
    puts "info  netlist: $message"
  } else {
    foreach bterm [[ord::get_db_block] getBTerms] {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
}
check {[dict size $ports] > 0} "netlist: $design linked with [dict size $ports] ports"

# ===============================================================
# Abstract
# ===============================================================
set pins   {}
set supply {}
if {[present $folder/$design.lef]} {
  read_lef $folder/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply [$mterm getSigType]
      } else {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
  }
}
compare_pins $ports $pins "LEF"
check {"POWER" in $supply && "GROUND" in $supply} "LEF: power and ground pins ([llength $supply])"

# ===============================================================
# Timing views
# ===============================================================
set mean_delays {}
foreach corner $corners {
  set library ${design}_$corner
  set pins {}
  set voltage ""
  if {[present $folder/$library.lib]} {
    read_liberty $folder/$library.lib
    set cell [get_lib_cells -quiet $library/$design]
    if {[llength $cell] == 1} {
      foreach pin [get_lib_pins -quiet $library/$design/*] {
        set direction [get_property $pin direction]
        dict set pins [get_property $pin name] [expr {$direction eq "bidirect" ? "inout" : $direction}]
      }
    }

    # Corner of the session
    # With several corners loaded, one view takes another corner's delays,
    # so the mean delay of each view must fall from slow to fast.
    set text [read_text $folder/$library.lib]
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    set total 0.0
    set count 0
    foreach {match values} [regexp -all -inline {cell_rise\s*\([^)]*\)\s*\{[^\}]*values\s*\(([^)]*)\)} $text] {
      foreach value [regexp -all -inline {[-0-9.eE+]+} $values] {
        set total [expr {$total + $value}]
        incr count
      }
    }
    if {$count > 0} {
      dict set mean_delays $corner [expr {$total / $count}]
    }
  }
  compare_pins $ports $pins "Liberty $corner"
  check {[dict exists $corner_voltages $corner] && $voltage ne "" && abs($voltage - [dict get $corner_voltages $corner]) < 0.005} \
    "Liberty $corner: nominal supply $voltage V"
}
set order {}
foreach corner {slow typical fast} {
  if {[dict exists $mean_delays $corner]} {
    lappend order [dict get $mean_delays $corner]
  }
}
check {[llength $order] == 3 && [lindex $order 0] > [lindex $order 1] && [lindex $order 1] > [lindex $order 2]} \
  "Liberty: mean cell_rise falls from slow to fast ([join [lmap delay $order {format %.1f $delay}] { / }] ps)"

# ===============================================================
# Parasitics and layout
# ===============================================================
foreach corner $corners {
  set name ""
  if {[present $folder/${design}_$corner.spef]} {
    set channel [open $folder/${design}_$corner.spef]
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
      regexp {^\*DESIGN\s+"([^"]*)"} $text -> name
    }
    close $channel
  }
  check {$name eq $design} "SPEF $corner: design \"$name\""
}

# A structure definition is its name record, padded to an even length.
set defined {}
set undefined {}
if {[present $folder/$design.gds]} {
  set channel [open $folder/$design.gds rb]
  set stream [read $channel]
  close $channel
  foreach name [concat $design $partitions] {
    set padded [expr {[string length $name] % 2 ? "$name\0" : $name}]
    set record [binary format S [expr {4 + [string length $padded]}]]\x06\x06$padded
    if {[string first $record $stream] >= 0} {
      lappend defined $name
    } else {
      lappend undefined $name
    }
  }
  unset stream
}
check {[llength $defined] > 0 && [llength $undefined] == 0} \
  "GDS: structures [join $defined {, }][listed $undefined undefined]"

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failures] > 0} {
  puts "check_views: $design: [llength $failures] missed"
  exit 1
}
puts "check_views: $design: all met"
