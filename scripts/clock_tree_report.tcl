set failures 0

proc fail {message} {
  global failures
  puts "clock_tree: FAIL $message"
  incr failures
}

# INPUTS
foreach name {CLOCK_ODB CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    error "clock_tree: set $name"
  }
}
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/longclaw_gtc_$mode.sdc"}]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  error "clock_tree: unknown corner $corner"
}
foreach path [list $::env(CLOCK_ODB) $sdc $cell_lib] {
  if {![file readable $path]} {
    error "clock_tree: cannot read $path"
  }
}

# DESIGN AND TIMING
# The SRAMs have a typical view only, which serves at every corner.
read_liberty $cell_lib
foreach lib [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
if {[info exists ::env(CLOCK_SPEF)]} {
  # The tree builder escapes the slashes in the names it makes under a clock gate, and the extraction writes them
  # plain. Names are made alike in this session, or those nets go without parasitics.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
  read_spef $::env(CLOCK_SPEF)
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts "clock_tree: [string trim $annotation]"
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Arrivals are read as properties, which crashed here unless the timing graph was built first.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
puts "clock_tree: $::env(CLOCK_ODB), corner $corner, mode $mode ($sdc), parasitics from $parasitics"

set block [ord::get_db_block]
set buffer_count 0
foreach inst [$block getInsts] {
  if {[string match *clkbuf* [[$inst getMaster] getName]]} {
    incr buffer_count
  }
}
if {$buffer_count == 0} {
  error "clock_tree: the database has no clock buffer; run this after clock tree synthesis"
}

# CLOCK-PATH SLEW LIMIT
# Taken from the SDC text: set_max_transition VALUE -clock_path ..., in either order.
set slew_limit ""
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    regexp {set_max_transition(?:\s+-\S+)*\s+([0-9.]+)} $line -> slew_limit
  }
}
close $sdc_file
if {$slew_limit eq ""} {
  puts "clock_tree: the SDC sets no set_max_transition -clock_path; slews are reported, not judged"
} else {
  puts "clock_tree: clock-path slew limit $slew_limit ns from the SDC"
}

# TREES
# Each tree is walked from its port through buffers, inverters and clock gates to the clock pins that end it.
proc is_tree_cell {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL" ||
    [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [$master getName]]}]
}

foreach clock {clk_core clk_cfg} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $clock"
    continue
  }
  set tree_pins {}
  set sinks {}
  set nets [list [$bterm getNet]]
  set visited {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend tree_pins $name
        continue
      }
      lappend tree_pins $name
      set master [$inst getMaster]
      if {[is_tree_cell $master] && ([$master findMTerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[get_property [get_pins $name] is_register_clock]} {
        lappend sinks $name
      }
    }
  }

  # Insertion delay from the port at each register and SRAM clock pin, rising edge, late arrival
  set arrivals {}
  set macro_pins 0
  foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock sink $name has no arrival"
      continue
    }
    lappend arrivals [list $arrival $name]
    if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$clock reaches no register"
    continue
  }
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  puts [format "clock_tree: %s %s %s: %d sinks (%d SRAM clock pins), insertion min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
    $corner $mode $clock [llength $arrivals] $macro_pins $earliest $latest [expr {$sum / [llength $arrivals]}] \
    [expr {$latest - $earliest}]]
  puts "clock_tree: $corner $mode $clock earliest $earliest_pin, latest $latest_pin"

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name [lsort -unique $tree_pins] {
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} {
      fail "$clock tree pin $name has no slew"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        fail [format "%s %s %s slew %.3f ns at %s is over the limit %.3f ns" $corner $mode $clock $slew $name $slew_limit]
      }
    }
  }
  puts [format "clock_tree: %s %s %s: %d tree pins, worst slew %.3f ns at %s, %d over the limit" $corner $mode $clock \
    [llength [lsort -unique $tree_pins]] $worst $worst_pin $over]
}

# VERDICT
if {$failures > 0} {
  puts "CLOCK TREE REPORT FAIL ($failures failures)"
  exit 1
}
puts "CLOCK TREE REPORT PASS"
