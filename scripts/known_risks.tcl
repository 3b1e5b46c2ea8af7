set failures 0

proc fail {message} {
  global failures
  puts "known_risks: FAIL $message"
  incr failures
}

# INPUTS
foreach name {RISK_ODB RISK_CORNER} {
  if {![info exists ::env($name)]} {
    error "known_risks: set $name"
  }
}
set corner $::env(RISK_CORNER)
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  error "known_risks: unknown corner $corner"
}
set sdc [expr {[info exists ::env(RISK_SDC)] ? $::env(RISK_SDC) : "constraints/longclaw_gtc_func.sdc"}]
set macro_views [expr {[info exists ::env(RISK_MACROS)] ? $::env(RISK_MACROS) : "build/flow/macros"}]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set macro_libs [lsort [glob -nocomplain $macro_views/sky130_sram_*.lib]]
if {[llength $macro_libs] != 3} {
  error "known_risks: expected the three SRAM views in $macro_views, found [llength $macro_libs]"
}
foreach path [list $::env(RISK_ODB) $sdc $cell_lib {*}$macro_libs] {
  if {![file readable $path]} {
    error "known_risks: cannot read $path"
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# DESIGN AND TIMING
# The SRAMs have a typical view only, which serves at every corner under the SDC's 10% derate.
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(RISK_ODB)

# Port budgets and the half-cycle reads need the real clock arrivals.
set block [ord::get_db_block]
set buffer_count 0
foreach inst [$block getInsts] {
  if {[string match *clkbuf* [[$inst getMaster] getName]]} {
    incr buffer_count
  }
}
if {$buffer_count == 0} {
  error "known_risks: the database has no clock buffer; run this after clock tree synthesis"
}

# The tree builder escapes the slashes in the names it makes under a clock gate, and the sign-off extraction writes
# them plain. Names are made alike here, in this session only, or those nets go without parasitics.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

proc load_parasitics {} {
  if {[info exists ::env(RISK_SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RISK_SPEF)] 1]
    read_spef $::env(RISK_SPEF)
    sta::set_path_divider /
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  }
}

# The SDC takes port budgets from the mean clock arrival of the built tree, so parasitics go in before it, and again
# after it, because the timer keeps the reduced net models that it built while the SDC was read.
load_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
load_parasitics
set parasitics [expr {[info exists ::env(RISK_SPEF)] ? "SPEF $::env(RISK_SPEF)" : "placement estimate"}]
puts "known_risks: $::env(RISK_ODB), corner $corner, $sdc, parasitics from $parasitics"

# Path and pin properties crashed here unless the timing graph was built first.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

# A path end lives only until the next search, so its figures are copied out at once.
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[dict size $worst] == 0 || $slack < [dict get $worst slack]} {
      set worst [dict create slack $slack start [get_full_name [get_property $path startpoint]] \
        end [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The whole design's worst setup path ties this session to the sign-off timing of the same layout.
set design_worst [worst_path -path_delay max]
puts [format "known_risks: %s worst setup slack of the block %.3f ns, %s to %s" $corner [dict get $design_worst slack] \
  [dict get $design_worst start] [dict get $design_worst end]]

# HALF-CYCLE SRAM READS
# Read data leaves the macro after the falling edge and is captured at the next rising edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAM macros, expected 8"
}

puts "known_risks: half-cycle SRAM reads at $corner (estimate: typical-only SRAM view, 10% derate)"
puts [format "known_risks: %-40s %-52s %8s %8s %8s %8s" macro "worst endpoint (setup)" clock read setup hold]
set setup_worst ""
foreach macro [lsort $macros] {
  set dout [get_pins -quiet [escaped $macro]/dout*]
  if {[llength $dout] == 0} {
    fail "$macro has no dout pin"
    continue
  }
  set setup [worst_path -from $dout -path_delay max]
  set hold [worst_path -from $dout -path_delay min]
  if {[dict size $setup] == 0 || [dict size $hold] == 0} {
    fail "no timed path from the read data of $macro"
    continue
  }
  set setup_slack [dict get $setup slack]
  set hold_slack [dict get $hold slack]

  # Read time from the falling clock edge at the macro to its data pin, derated
  set start [dict get $setup start]
  regexp {/dout(\d)\[} $start -> port
  set clock_pin [get_pins [escaped $macro]/clk$port]
  set data_pin [get_pins [escaped $macro]/[file tail $start]]
  set arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
  set read [expr {$arrival - [get_property $clock_pin arrival_max_fall]}]
  set latency [expr {[get_property $clock_pin arrival_max_fall] - [get_property [get_clocks clk_core] period] / 2}]
  puts [format "known_risks: %-40s %-52s %8.3f %8.3f %8.3f %8.3f" $macro [dict get $setup end] $latency $read \
    $setup_slack $hold_slack]
  if {$setup_worst eq "" || $setup_slack < $setup_worst} {
    set setup_worst $setup_slack
  }
  if {$setup_slack < 0 || $hold_slack < 0} {
    fail "$macro read data misses at $corner"
  }
}
if {$setup_worst ne ""} {
  puts [format "known_risks: %s half-cycle reads: worst setup slack %.3f ns, the margin an SRAM read may lose against its\
derated typical view" $corner $setup_worst]
}

# DELINEATION LOOP
# The next-header position and the delineation state feed themselves back in one cycle.
set loop_cells {}
foreach cell [get_cells -quiet {u_delineator/position* u_delineator/delin_state*}] {
  if {[string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} {
    lappend loop_cells $cell
  }
}
set loop_count [llength $loop_cells]
if {$loop_count != 15} {
  fail "$loop_count delineation loop registers, expected 15 (13 position bits, 2 state bits)"
}
if {$loop_count > 0} {
  set feedback [worst_path -from $loop_cells -to $loop_cells -path_delay max]
  set entry [worst_path -to $loop_cells -path_delay max]
  if {[dict size $feedback] == 0 || [dict size $entry] == 0} {
    fail "no timed path through the delineation loop"
  } else {
    foreach {label path} [list feedback $feedback "any start" $entry] {
      set slack [dict get $path slack]
      puts [format "known_risks: %s delineation loop (%s): setup slack %.3f ns, %s to %s" $corner $label $slack \
        [dict get $path start] [dict get $path end]]
      if {$slack < 0 && $corner eq "ss_100C_1v60"} {
        fail "the delineation loop misses setup at $corner ($label)"
      }
    }
  }
}

# VERDICT
if {$failures > 0} {
  puts "KNOWN RISKS FAIL ($failures failures)"
  exit 1
}
puts "KNOWN RISKS PASS"
