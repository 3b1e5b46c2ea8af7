FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD = $(CURDIR)/build/flow
COMMA = ,
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/sky130hd/longclaw_gtc/base
RTL ?= $(wildcard $(CURDIR)/rtl/*.sv)
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) RTL="$(RTL)"
ORFS_IHP = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_ihp.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) RTL="$(RTL)"

.PHONY: all check signoff synth floorplan global-place place cts route final eco eco2 eco3 ihp-synth ihp-summary views handoff release-views FORCE
.SECONDARY:
all: place

# Bench, coverage and mutants, the flow through global placement, early sign-off and the floorplan targets
check:
	sh scripts/checks.sh

# A stage reruns when the content of its inputs changes: each .in file holds their hashes and is rewritten only
# when one of them differs, and each .out file does the same for the stage's results.
define hash
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A stage reads only its own section of flow/config.mk, from its heading to the next one (synthesis also the
# sections above it), so that a change to a later stage's settings leaves the earlier results in place.
define settings
	@mkdir -p $(STAMPS)
	@sed -n '$(2)p' flow/config.mk > $(STAMPS)/$(1).settings
endef

# SRAM VIEWS
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS = $(foreach sram,$(SRAMS),$(BUILD)/macros/$(sram).lib $(BUILD)/macros/$(sram).lef)
views: $(VIEWS)

$(BUILD)/macros/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(BUILD)/macros/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# SYNTHESIS
SYNTH_INPUTS = $(RTL) $(wildcard rtl/kit/sky130/*.sv) constraints/longclaw_gtc_func.sdc $(STAMPS)/synth.settings $(VIEWS)
$(STAMPS)/synth.in: FORCE $(VIEWS)
	$(call settings,synth,1$(COMMA)/^# FLOORPLAN$$/)
	$(call hash,$@,$(SYNTH_INPUTS))
$(STAMPS)/synth.done: $(STAMPS)/synth.in
	$(ORFS) clean_synth
	$(ORFS) synth
	@touch $@
$(STAMPS)/synth.out: $(STAMPS)/synth.done
	$(call hash,$@,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc)
synth: $(STAMPS)/synth.out

# LATER STAGES
FLOORPLAN_INPUTS = $(STAMPS)/synth.out $(STAMPS)/floorplan.settings constraints/longclaw_gtc.pins flow/outline.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.out $(STAMPS)/place.settings flow/queue_array.tcl flow/queue_release.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/padding.tcl flow/wire_rc.tcl
CTS_INPUTS = $(STAMPS)/place.out $(STAMPS)/cts.settings flow/cts_pre.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/padding.tcl \
  constraints/longclaw_gtc_func.sdc
ROUTE_INPUTS = $(STAMPS)/cts.out $(STAMPS)/route.settings flow/global_route.tcl flow/route_setup.tcl flow/padding.tcl
FINAL_INPUTS = $(STAMPS)/route.out $(STAMPS)/final.settings

floorplan_RESULT = 2_floorplan.odb
place_RESULT = 3_place.odb
cts_RESULT = 4_cts.odb
route_RESULT = 5_route.odb
final_RESULT = 6_final.odb

$(STAMPS)/floorplan.in: FORCE $(STAMPS)/synth.out
	$(call settings,floorplan,/^# FLOORPLAN$$/$(COMMA)/^# PLACEMENT$$/)
	$(call hash,$@,$(FLOORPLAN_INPUTS))
$(STAMPS)/place.in: FORCE $(STAMPS)/floorplan.out
	$(call settings,place,/^# PLACEMENT$$/$(COMMA)/^# CLOCK TREE$$/)
	$(call hash,$@,$(PLACE_INPUTS))
$(STAMPS)/cts.in: FORCE $(STAMPS)/place.out
	$(call settings,cts,/^# CLOCK TREE$$/$(COMMA)/^# ROUTING$$/)
	$(call hash,$@,$(CTS_INPUTS))
$(STAMPS)/route.in: FORCE $(STAMPS)/cts.out
	$(call settings,route,/^# ROUTING$$/$(COMMA)$$)
	$(call hash,$@,$(ROUTE_INPUTS))
$(STAMPS)/final.in: FORCE $(STAMPS)/route.out
	$(call settings,final,/^# ROUTING$$/$(COMMA)$$)
	$(call hash,$@,$(FINAL_INPUTS))

$(STAMPS)/%.done: $(STAMPS)/%.in
	$(ORFS) do-$*
	@touch $@

# Routing: the project's global route (flow/global_route.tcl), then the flow's detailed route and fill
$(STAMPS)/route.done: $(STAMPS)/route.in
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@
$(STAMPS)/%.out: $(STAMPS)/%.done
	$(call hash,$@,$(RESULTS)/$($*_RESULT))

floorplan place cts route final: %: $(STAMPS)/%.out

# Placed design: timing at both corners, floorplan figures and a picture
$(BUILD)/place_report.txt: $(STAMPS)/place.out flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  PLACED_DB=$(RESULTS)/3_place.odb PLACED_BOXES=$(BUILD)/placed.boxes PLACED_SOURCES=$(BUILD)/power_sources.toml > /dev/null
	cp $(BUILD)/logs/sky130hd/longclaw_gtc/base/3_report.log $@
$(BUILD)/placed.png: $(BUILD)/place_report.txt flow/picture.py
	klayout -zz -r flow/picture.py -rd boxes=$(BUILD)/placed.boxes -rd png=$@
place: $(BUILD)/place_report.txt $(BUILD)/placed.png

# GDS and the reports of the routed block
$(STAMPS)/final.done: $(STAMPS)/final.in
	$(ORFS) do-finish
	$(ORFS) do-gds
	@touch $@

# ECO
# Three rounds on the routed layout. Each makes clock leaf splits, slew, capacitance and timing repair on the sign-off
# command's extraction of the layout before it (flow/eco_repair.tcl), then detailed route, antennas and fill
# (flow/eco_route.tcl), and the flow's final report and GDS. Round 1 (flow variant eco) reads the base layout and its
# extraction; round 2 (flow variant eco2) reads round 1's layout and its extraction, since the resizer's estimates of
# the nets that round 1 changed drift from what the router made of them; round 3 (flow variant eco3) reads round 2's.
# A route that the router stops with DRT-1231 runs again from the repair's database (scripts/eco_route_attempts.sh).
# In rounds 2 and 3, flow/eco_antenna.tcl follows the repair and buffers each gate pin that the previous round's
# diodes left over its antenna ratio.
# ECO_ROUND tells the repair which round it is in. Round 3 is the last stage of make final and make signoff, and the
# layout that signoff judges. The thread count is fixed, so that a rerun routes alike.
ECO_THREADS = 8
ECO_RESULTS = $(BUILD)/results/sky130hd/longclaw_gtc/eco
ECO_PARASITICS = $(CURDIR)/build/signoff/base_parasitics
ECO_SPEF = $(ECO_PARASITICS)/parasitics/ss_100C_1v60.spef $(ECO_PARASITICS)/parasitics/ff_n40C_1v95.spef
ORFS_ECO = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(ECO_THREADS) \
  RTL="$(RTL)" FLOW_VARIANT=eco ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics

$(ECO_SPEF) &: $(STAMPS)/final.out
	signoff run signoff/longclaw_gtc.toml -D variant=base --only parasitics --out $(ECO_PARASITICS)

$(STAMPS)/eco_repair.in: FORCE $(STAMPS)/final.out $(ECO_SPEF)
	@mkdir -p $(STAMPS)
	@echo "ECO_THREADS = $(ECO_THREADS)" > $(STAMPS)/eco.settings
	$(call hash,$@,$(STAMPS)/final.out $(ECO_SPEF) $(STAMPS)/eco.settings flow/eco_repair.tcl flow/padding.tcl)
$(STAMPS)/eco_repair.done: $(STAMPS)/eco_repair.in
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
	@touch $@
$(STAMPS)/eco_repair.out: $(STAMPS)/eco_repair.done
	$(call hash,$@,$(ECO_RESULTS)/6_eco_grt.odb)

$(STAMPS)/eco_route.in: FORCE $(STAMPS)/eco_repair.out
	$(call hash,$@,$(STAMPS)/eco_repair.out $(STAMPS)/eco.settings flow/eco_route.tcl flow/padding.tcl scripts/eco_route_attempts.sh)
$(STAMPS)/eco_route.done: $(STAMPS)/eco_route.in
	sh scripts/eco_route_attempts.sh $(ECO_RESULTS) $(subst /results/,/logs/,$(ECO_RESULTS)) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	@touch $@
eco: $(STAMPS)/eco_route.done

ECO2_RESULTS = $(BUILD)/results/sky130hd/longclaw_gtc/eco2
ECO2_PARASITICS = $(CURDIR)/build/signoff/eco_parasitics
ECO2_SPEF = $(ECO2_PARASITICS)/parasitics/ss_100C_1v60.spef $(ECO2_PARASITICS)/parasitics/ff_n40C_1v95.spef
ORFS_ECO2 = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(ECO_THREADS) \
  RTL="$(RTL)" FLOW_VARIANT=eco2 ECO_SPEF_DIR=$(ECO2_PARASITICS)/parasitics

$(STAMPS)/eco.out: $(STAMPS)/eco_route.done
	$(call hash,$@,$(ECO_RESULTS)/6_final.odb)
$(ECO2_SPEF) &: $(STAMPS)/eco.out
	signoff run signoff/longclaw_gtc.toml -D variant=eco --only parasitics --out $(ECO2_PARASITICS)

$(STAMPS)/eco2_repair.in: FORCE $(STAMPS)/eco.out $(ECO2_SPEF)
	@mkdir -p $(STAMPS)
	@echo "ECO_THREADS = $(ECO_THREADS)" > $(STAMPS)/eco.settings
	$(call hash,$@,$(STAMPS)/eco.out $(ECO2_SPEF) $(STAMPS)/eco.settings flow/eco_repair.tcl flow/padding.tcl flow/eco_antenna.tcl)
$(STAMPS)/eco2_repair.done: $(STAMPS)/eco2_repair.in
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/
	$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
	$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna
	@touch $@
$(STAMPS)/eco2_repair.out: $(STAMPS)/eco2_repair.done
	$(call hash,$@,$(ECO2_RESULTS)/6_eco_grt.odb)

$(STAMPS)/eco2_route.in: FORCE $(STAMPS)/eco2_repair.out
	$(call hash,$@,$(STAMPS)/eco2_repair.out $(STAMPS)/eco.settings flow/eco_route.tcl flow/padding.tcl scripts/eco_route_attempts.sh)
$(STAMPS)/eco2_route.done: $(STAMPS)/eco2_route.in
	sh scripts/eco_route_attempts.sh $(ECO2_RESULTS) $(subst /results/,/logs/,$(ECO2_RESULTS)) \
	  $(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(ORFS_ECO2) do-6_final.sdc do-6_report do-gds
	@touch $@
eco2: $(STAMPS)/eco2_route.done

ECO3_RESULTS = $(BUILD)/results/sky130hd/longclaw_gtc/eco3
ECO3_PARASITICS = $(CURDIR)/build/signoff/eco2_parasitics
ECO3_SPEF = $(ECO3_PARASITICS)/parasitics/ss_100C_1v60.spef $(ECO3_PARASITICS)/parasitics/ff_n40C_1v95.spef
ORFS_ECO3 = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(ECO_THREADS) \
  RTL="$(RTL)" FLOW_VARIANT=eco3 ECO_SPEF_DIR=$(ECO3_PARASITICS)/parasitics ECO_ROUND=3

$(STAMPS)/eco2.out: $(STAMPS)/eco2_route.done
	$(call hash,$@,$(ECO2_RESULTS)/6_final.odb)
$(ECO3_SPEF) &: $(STAMPS)/eco2.out
	signoff run signoff/longclaw_gtc.toml -D variant=eco2 --only parasitics --out $(ECO3_PARASITICS)

$(STAMPS)/eco3_repair.in: FORCE $(STAMPS)/eco2.out $(ECO3_SPEF)
	@mkdir -p $(STAMPS)
	@echo "ECO_THREADS = $(ECO_THREADS)" > $(STAMPS)/eco.settings
	$(call hash,$@,$(STAMPS)/eco2.out $(ECO3_SPEF) $(STAMPS)/eco.settings flow/eco_repair.tcl flow/padding.tcl flow/eco_antenna.tcl)
$(STAMPS)/eco3_repair.done: $(STAMPS)/eco3_repair.in
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc $(ECO3_RESULTS)/
	$(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
	$(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna
	@touch $@
$(STAMPS)/eco3_repair.out: $(STAMPS)/eco3_repair.done
	$(call hash,$@,$(ECO3_RESULTS)/6_eco_grt.odb)

$(STAMPS)/eco3_route.in: FORCE $(STAMPS)/eco3_repair.out
	$(call hash,$@,$(STAMPS)/eco3_repair.out $(STAMPS)/eco.settings flow/eco_route.tcl flow/padding.tcl scripts/eco_route_attempts.sh)
$(STAMPS)/eco3_route.done: $(STAMPS)/eco3_route.in
	sh scripts/eco_route_attempts.sh $(ECO3_RESULTS) $(subst /results/,/logs/,$(ECO3_RESULTS)) \
	  $(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(ORFS_ECO3) do-6_final.sdc do-6_report do-gds
	@touch $@
eco3: $(STAMPS)/eco3_route.done

# Congestion map of the global route and a picture of the routed layout
$(BUILD)/congestion.png: $(STAMPS)/route.out flow/congestion_map.tcl flow/congestion_map.py
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_OUT=$(BUILD)/congestion PROJECT_DIR=$(CURDIR) \
	  openroad -exit flow/congestion_map.tcl > $(BUILD)/congestion.log
	python3 flow/congestion_map.py $(BUILD)/congestion $@
$(BUILD)/routed.png: $(STAMPS)/eco3_route.done flow/picture_routed.py
	klayout -zz -r flow/picture_routed.py -rd gds=$(ECO3_RESULTS)/6_final.gds -rd png=$@
final: $(STAMPS)/eco3_route.done $(BUILD)/congestion.png $(BUILD)/routed.png

# Global placement alone, for CI: scan chains are stitched at its end
global-place: $(STAMPS)/floorplan.out
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# One stage again, whatever its inputs
.PHONY: redo-synth redo-floorplan redo-place redo-cts redo-route redo-final
redo-%:
	rm -f $(STAMPS)/$*.in
	$(MAKE) $*

# SIGN-OFF
# Every level from this checkout to GDS and the IHP netlist, the hand-off views, then the signoff command (whose
# rebuilt check compares views/ with build/handoff) and the project's own checks.
signoff: final ihp-synth $(STAMPS)/parasitics.done
	$(MAKE) handoff
	NUM_CORES=$(NUM_CORES) sh scripts/signoff.sh

# Sign-off extraction of the final database (the third ECO round's), for the hand-off views ahead of the whole run
$(STAMPS)/parasitics.in: FORCE $(STAMPS)/eco3_route.done
	$(call hash,$@,$(ECO3_RESULTS)/6_final.odb)
$(STAMPS)/parasitics.done: $(STAMPS)/parasitics.in
	signoff run signoff/longclaw_gtc.toml -j $(NUM_CORES) --only parasitics --out build/signoff/longclaw_gtc
	@touch $@

# HAND-OFF VIEWS
# Built from the final database (the third ECO round's) and the sign-off extraction of it.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_ODB ?= $(ECO3_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(ECO3_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(ECO3_RESULTS)/6_final.v
HANDOFF_SPEF_DIR ?= $(CURDIR)/build/signoff/longclaw_gtc/parasitics
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(HANDOFF)/longclaw_gtc.gds $(HANDOFF)/longclaw_gtc.lef $(HANDOFF)/longclaw_gtc.v $(HANDOFF)/longclaw_gtc.pins \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/longclaw_gtc_$(corner).lib $(HANDOFF)/longclaw_gtc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/longclaw_gtc_$(mode).sdc)
handoff: $(HANDOFF_VIEWS)

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MACRO_LIBS = $(foreach sram,$(SRAMS),$(BUILD)/macros/$(sram).lib)
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
HANDOFF_SPEF_STAMPS = $(foreach corner,$(HANDOFF_CORNERS),$(STAMPS)/handoff_spef_$(corner).in)
HANDOFF_TCL = flow/handoff_parasitics.tcl /opt/signoff/sdc.tcl

# Each released view names its database (flow variant, file and SHA-256) and the commit of its RTL.
HANDOFF_SOURCE = $(lastword $(subst /, ,$(dir $(HANDOFF_ODB))))/$(notdir $(HANDOFF_ODB)) sha256 $$(sha256sum $(HANDOFF_ODB) | cut -c1-12), \
  RTL of commit $$(git log -1 --format=%h -- rtl)

$(STAMPS)/handoff_gds.in: FORCE $(HANDOFF_GDS)
	$(call hash,$@,$(HANDOFF_GDS))
$(HANDOFF)/longclaw_gtc.gds: $(STAMPS)/handoff_gds.in
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $@

$(STAMPS)/handoff_netlist.in: FORCE $(HANDOFF_NETLIST)
	$(call hash,$@,$(HANDOFF_NETLIST))
$(HANDOFF)/longclaw_gtc.v: $(STAMPS)/handoff_netlist.in
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF)/longclaw_gtc.pins: constraints/longclaw_gtc.pins
	@mkdir -p $(HANDOFF)
	cp $< $@

# Every extraction writes its own *DATE line, so the hash leaves that line out.
$(STAMPS)/handoff_spef_%.in: FORCE
	@mkdir -p $(STAMPS)
	@test -f $(HANDOFF_SPEF_DIR)/$*.spef || { echo "$(HANDOFF_SPEF_DIR)/$*.spef is missing: extract the layout first"; exit 1; }
	@(echo $(HANDOFF_SPEF_DIR)/$*.spef; sed '/^\*DATE /d' $(HANDOFF_SPEF_DIR)/$*.spef | sha256sum) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(HANDOFF)/longclaw_gtc_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(HANDOFF)
	cp -p $< $@

# Abstract LEF, written only once its pins pass the pin-order check
$(STAMPS)/handoff_lef.in: FORCE $(HANDOFF_ODB)
	$(call hash,$@,$(HANDOFF_ODB) flow/handoff_lef.tcl scripts/check_pin_order.tcl constraints/longclaw_gtc.pins $(TECH_LEF))
$(HANDOFF)/longclaw_gtc.lef: $(STAMPS)/handoff_lef.in
	@mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.new openroad -no_splash -threads 1 -exit flow/handoff_lef.tcl > $(HANDOFF)/lef.log
	sed -i "1i # Abstract of longclaw_gtc, written by make handoff (flow/handoff_lef.tcl) from $(HANDOFF_SOURCE)" $@.new
	CHECK_PIN_ORDER=constraints/longclaw_gtc.pins CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$@.new \
	  openroad -no_splash -threads 1 -exit scripts/check_pin_order.tcl > $(HANDOFF)/pin_order.log
	mv $@.new $@

# Liberty timing model of the func mode, one openroad session for each corner
$(STAMPS)/handoff_lib_%.in: FORCE $(HANDOFF_ODB) $(STAMPS)/handoff_spef_%.in $(MACRO_LIBS)
	$(call hash,$@,$(HANDOFF_ODB) $(STAMPS)/handoff_spef_$*.in $(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(MACRO_LIBS) \
	  constraints/longclaw_gtc_func.sdc flow/handoff_model.tcl $(HANDOFF_TCL))
$(HANDOFF)/longclaw_gtc_%.lib: $(STAMPS)/handoff_lib_%.in
	@mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	  HANDOFF_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib HANDOFF_MACRO_LIBS="$(MACRO_LIBS)" \
	  HANDOFF_SDC=constraints/longclaw_gtc_func.sdc HANDOFF_LIB=$@.new \
	  openroad -no_splash -threads 1 -exit flow/handoff_model.tcl > $(HANDOFF)/model_$*.log
	note="Timing model of longclaw_gtc at $*, func mode, written by make handoff (flow/handoff_model.tcl) from $(HANDOFF_SOURCE)"; \
	  sed -i "0,/^  comment *: \"\";$$/s||  comment : \"$$note\";|" $@.new
	grep -q '^  comment : "Timing model' $@.new
	mv $@.new $@

# Constraints of each mode with every figure resolved, from one session holding all three corners
$(STAMPS)/handoff_sdc_%.in: FORCE $(HANDOFF_ODB) $(HANDOFF_SPEF_STAMPS) $(MACRO_LIBS)
	$(call hash,$@,$(HANDOFF_ODB) $(HANDOFF_SPEF_STAMPS) $(MACRO_LIBS) constraints/longclaw_gtc_$*.sdc flow/handoff_sdc.tcl $(HANDOFF_TCL) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib))
$(HANDOFF)/longclaw_gtc_%.sdc: $(STAMPS)/handoff_sdc_%.in
	@mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MACRO_LIBS="$(MACRO_LIBS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CELL_LIB_$(corner)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib \
	  HANDOFF_SPEF_$(corner)=$(HANDOFF_SPEF_DIR)/$(corner).spef) \
	  HANDOFF_SDC=constraints/longclaw_gtc_$*.sdc HANDOFF_OUT=$@.new \
	  openroad -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF)/sdc_$*.log
	mv $@.new $@

# Released views: the abstract and the timing models, committed in views/ and compared by the rebuilt check
release-views: $(HANDOFF)/longclaw_gtc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/longclaw_gtc_$(corner).lib)
	@mkdir -p views
	cp $^ views/

# IHP REFERENCE
IHP_INPUTS = $(RTL) $(wildcard rtl/kit/ihp/*.sv) constraints/longclaw_gtc_ihp_func.sdc flow/config_ihp.mk
$(STAMPS)/ihp-synth.in: FORCE
	$(call hash,$@,$(IHP_INPUTS))
$(STAMPS)/ihp-synth.done: $(STAMPS)/ihp-synth.in
	$(ORFS_IHP) clean_synth
	$(ORFS_IHP) synth
	@touch $@
ihp-synth: $(STAMPS)/ihp-synth.done

# Summary of the IHP reference for runs/ihp.rst: cells and area by unit, macros, a mapping check (no yosys-internal
# cell left, every cell a Liberty cell or one of the eight macros), early timing at the slow corner, and the sign-off
# checks that need no layout
IHP_RESULTS = $(BUILD)/results/ihp-sg13g2/longclaw_gtc/base
IHP_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IHP_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
IHP_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IHP_SUMMARY = $(CURDIR)/build/ihp
ihp-summary: $(STAMPS)/ihp-synth.done
	@mkdir -p $(IHP_SUMMARY)
	yosys -q -l $(IHP_SUMMARY)/mapped.log -p "read_liberty -lib $(IHP_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  $(foreach sram,$(IHP_SRAMS),read_liberty -lib $(IHP_SRAM_LIBS)/$(sram)_typ_1p20V_25C.lib;) \
	  read_verilog $(IHP_RESULTS)/1_2_yosys.v; hierarchy -check -top longclaw_gtc; select -assert-none t:\$$*; \
	  select -assert-count 6 t:RM_IHPSG13_2P_512x32_c2_bm_bist; select -assert-count 1 t:RM_IHPSG13_2P_256x32_c2_bm_bist; \
	  select -assert-count 1 t:RM_IHPSG13_1P_512x16_c2_bm_bist"
	IHP_CELL_LIB=$(IHP_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  IHP_MACRO_LIBS="$(foreach sram,$(IHP_SRAMS),$(IHP_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)" \
	  IHP_NETLIST=$(IHP_RESULTS)/1_2_yosys.v IHP_SDC=constraints/longclaw_gtc_ihp_func.sdc \
	  sta -no_splash -exit scripts/ihp_timing.tcl > $(IHP_SUMMARY)/timing.log
	signoff run signoff/longclaw_gtc_ihp.toml -j $(NUM_CORES) --only lock,design,size,bench,gatesim --out build/so_ihp
	signoff run signoff/longclaw_gtc_ihp.toml -j $(NUM_CORES) --early $(IHP_RESULTS)/1_2_yosys.v --out build/so_ihp_early
	python3 scripts/ihp_summary.py $(BUILD)/reports/ihp-sg13g2/longclaw_gtc/base/synth_stat.txt $(IHP_SUMMARY)/timing.log \
	  build/so_ihp/report.json build/so_ihp_early/report.json $$(git log -1 --format=%h -- rtl) > $(IHP_SUMMARY)/summary.rst
