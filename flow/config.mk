export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME = longclaw_gtc
export DESIGN_NICKNAME = longclaw_gtc
export PLATFORM = sky130hd

# SOURCES
export RTL ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export VERILOG_FILES = $(RTL) $(wildcard $(PROJECT_DIR)/rtl/kit/sky130/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/longclaw_gtc_func.sdc
export LONGCLAW_SDC = $(SDC_FILE)
export PIN_ORDER_FILE = $(PROJECT_DIR)/constraints/longclaw_gtc.pins

# SRAMS
# Run-time copies: Liberty without the 0.04 ns pin slew limit, LEF with antenna gate area on every input.
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export SRAM_VIEWS ?= $(PROJECT_DIR)/build/flow/macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# CORNERS
# The SRAMs have a typical view only; it serves at both corners under a 10% derate.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# Mapping is against the typical Liberty, where a path needs about half its slow-corner time. The area script
# (ABC_AREA) with no adder map doubled the cell count, past the specification's ceiling, so the speed script stays.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc

# No adder map: extract_fa turned the XOR trees of the HEC, AES and RS logic into half-adder cells, and the
# HEC decoder's second stage grew to 48 cells and 16 ns at the slow corner.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 6600

# FLOORPLAN
# ABC's buffers are removed rather than timed: with wire-load estimates over a 3 mm core the floorplan's repair spent
# minutes on one enable net. repair_design buffers the placed netlist instead.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl
export MAX_ROUTING_LAYER = met4

# PLACEMENT
# At 0.60 each unit of the reassembly stays together, but layout 14's global route overflowed by 138,401 after the
# tree (runs/layout_14.rst), so the density stays at 0.50, where layout 12 routed globally with 2,407.
export PLACE_DENSITY = 0.50

# Wire RC fitted to the sign-off extraction of layout 1 (runs/correlation.rst), in place of the platform's
# met1 and met3 figures, which put the worst paths 1.2 ns short of the extraction.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl

# The routability mode is on, since global routing overflowed without it (runs/layout_1.rst). The timing mode stays
# off: its first buffering of a copy of the netlist, at an overflow of 0.635, had not ended after 22 minutes on
# 82,179 nets (runs/place_7.rst). Setup is repaired after placement and after the tree instead.
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0

# Slew and capacitance are repaired with margin here and after the tree, because global routing runs no repair and
# the routed layout had 6,656 slew misses at ss (runs/layout_1.rst). The antenna diodes load the nets afterwards.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# The output queue is placed as a register file before global placement and released after it, where the scan
# chains are stitched (runs/layout_16.rst).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/queue_array.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/queue_release.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl

# CLOCK TREE
# Without the tree builder's dummy loads the register latencies moved by 0.01 ns at most (trial on the SRAM-gated
# placement, runs/power_2.rst); on layout 6 its 1,206 dummy loads took 3.1 mW.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# The metrics reports time paths from ports, which after the tree count from a register's clock pin
# (-reference_pin), and took minutes on every stage.
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
# Global routing is the project's own step (flow/global_route.tcl, run by the Makefile), and the flow's detailed
# routing follows.

# Antennas are repaired at global routing (flow/global_route.tcl), by layer changes first and diodes after, so the
# detailed router's loop is left with few. Each of its rounds routes again (about 20 minutes here).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
