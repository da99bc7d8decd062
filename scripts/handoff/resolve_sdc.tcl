# Stand-alone constraints of one level and mode

set corners $::env(HANDOFF_CORNERS)
set source_sdc $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)

# Load every corner, so that each reference pin is the nearest to the mean at all of them at once
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
puts "handoff $design $mode: design and parasitics read at $corners"

# Read the project's constraints on the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $source_sdc
puts "handoff $design $mode: read $source_sdc"

# Find the variables that hold the reference words of each clock
set file [open $source_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
    dict set references $variable $clock
  }
}

# Describe each reference pin, with its arrival and the registers' mean at every corner
proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}
set table {}
set notes {}
set words {}
dict for {variable clock} $references {
  set pins [array names ::clock_arrival::chosen $clock,*]
  if {[llength $pins] != 1} {
    error "clock $clock has [llength $pins] reference pins after reading $source_sdc"
  }
  set pin $::clock_arrival::chosen([lindex $pins 0])
  set name [get_full_name $pin]
  lassign [::clock_arrival::measure $clock] - registers means
  set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set mean_text {}
  set own_text {}
  set row [list $design $mode $clock $name [dict size $registers]]
  foreach corner $corners {
    lappend mean_text [ns [dict get $means $corner]]
    lappend own_text [ns [dict get $own $corner]]
    lappend row [ns [dict get $own $corner]] [ns [dict get $means $corner]]
  }
  lappend table [join $row " "]
  dict set notes $variable [list \
    "# $clock: budgets count from the clock pin" \
    "#   $name" \
    "# Its rising arrival is the nearest to the mean of the [dict size $registers] registers on $clock at every corner at once," \
    "# timed on the final layout with the extracted parasitics, midway between early and late arrival." \
    [format "#   %-22s %s" corner [join [lmap corner $corners {format %6s $corner}] " "]] \
    [format "#   %-22s %s" "registers' mean (ns)" [join [lmap value $mean_text {format %6s $value}] " "]] \
    [format "#   %-22s %s" "this pin (ns)" [join [lmap value $own_text {format %6s $value}] " "]] \
    ""]
  dict set words $variable "-clock $clock -reference_pin \[get_pins {$name}\]"
  puts "handoff $design $mode: $clock counts from $name ([join $own_text { / }] ns)"
}

# Write the constraints with the literal reference pins. The placeholder keeps a pin name's own characters out of the
# check for leftover Tcl.
set written [list [lindex $lines 0] "" \
  "# Written by scripts/handoff/resolve_sdc.tcl from [file tail $source_sdc] on the final layout. The register that" \
  "# each clock's budgets count from is named literally, so the file sources nothing."]
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    set at [llength $written]
    if {[regexp {^\s*#} [lindex $written end]]} {
      incr at -1
    }
    set written [linsert $written $at "# Time the built clock tree" "set_propagated_clock \[all_clocks\]" ""]
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line -> variable]} {
    lappend written {*}[dict get $notes $variable]
    continue
  }
  dict for {variable -} $references {
    set line [string map [list "{*}\$$variable" "@$variable@"] $line]
  }
  if {![regexp {^\s*#} $line] && [regexp {\$|\{\*\}|mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
    error "line left with Tcl that a stand-alone SDC can't have: $line"
  }
  dict for {variable text} $words {
    set line [string map [list "@$variable@" $text] $line]
  }
  lappend written $line
}
set file [open $::env(HANDOFF_OUT_SDC) w]
puts $file [regsub -all {\n{3,}} [join $written \n] "\n\n"]
close $file
set file [open $::env(HANDOFF_REFERENCES) w]
puts $file [join $table \n]
close $file
puts "handoff $design $mode: wrote [file tail $::env(HANDOFF_OUT_SDC)]"
