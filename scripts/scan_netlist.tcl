set input $::env(SCAN_INPUT)
set output $::env(SCAN_OUTPUT)

# DESIGN
# A netlist is linked against the platform's and the SRAMs' LEFs.
if {[string match *.odb $input]} {
  read_db $input
} else {
  set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
  read_lef $platform/sky130_fd_sc_hd.tlef
  read_lef $platform/sky130_fd_sc_hd_merged.lef
  foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/*.lef] {
    read_lef $lef
  }
  read_verilog $input
  link_design longclaw_gtc
}
source [file join [file dirname [info script]] scan_trace.tcl]

# CHAINS
set chains [open $output/chains.txt w]
set problems 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace_chain $chain] members inversions problem lockups
  if {$problem ne ""} {
    puts "scan_shift: $problem"
    incr problems
    continue
  }
  incr chained [llength $members]
  puts $chains "$chain [llength $members] $inversions"
  puts "scan_shift: chain $chain traced, [llength $members] flops and [llength $lockups] lock-up [expr {[llength $lockups] == 1 ? "latch" : "latches"}], $inversions inversions"
}
close $chains

# A flop left off every chain would not be shifted, and the simulation could not tell.
set unchained [expr {[llength [scan_flops]] - $chained}]
if {$problems == 0 && $unchained != 0} {
  puts "scan_shift: $unchained scan flops are on no chain"
  incr problems
}
if {$problems > 0} {
  exit 1
}
if {[string match *.odb $input]} {
  write_verilog $output/netlist.v
}

# Taps, fill and decap have no function; the simulation gives them empty modules where Liberty has none.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}
set masters [open $output/physical_masters.txt w]
puts $masters [join [dict keys $physical] \n]
close $masters
