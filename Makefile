# IF detector build

PROJECT_ROOT := $(abspath .)
DESIGN_JSON ?= design.json
BUILD ?= build/if_detector
NUM_CORES ?= 4
SIGNOFF_CONFIG ?= signoff/if_detector.toml
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

BUILD_DIR := $(abspath $(BUILD))
KIT_DIR := $(BUILD_DIR)/kit
STAMPS := $(BUILD_DIR)/stamps
RESULTS := $(BUILD_DIR)/results/sky130hd/if_detector/base
REPORTS := $(BUILD_DIR)/reports/sky130hd/if_detector/base
LOGS := $(BUILD_DIR)/logs/sky130hd/if_detector/base
SDC := $(PROJECT_ROOT)/constraints/flow.sdc
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Read the sources from the design description
design_field = $(shell $(PYTHON) -c "import json, os; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(os.path.abspath(os.path.join('$(PROJECT_ROOT)', f)) for f in d.get('$(1)') or []))")
VERILOG_FILES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,files))
VERILOG_INCLUDE_DIRS := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,inc))

export PROJECT_ROOT BUILD_DIR KIT_DIR NUM_CORES VERILOG_FILES VERILOG_INCLUDE_DIRS FLOW_HOME PDK_ROOT
export BUILD = $(BUILD_DIR)
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Hash a stage's inputs; the file changes only when their content does
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || { echo "Inputs of $(notdir $(basename $@)) changed"; mv $@.new $@; }
endef

# Print the config sections that a stage reads; a section starts at a comment without a period
config_sections = awk '/^\# [^.]*$$/{section = $$0} section ~ /^\# ($(1))/' flow/config.mk;

.PHONY: all kit synth floorplan place global_place cts global_route route closure final check early ci signoff frozen_signoff frozen_checks eco_signoff eco_checks step clean FORCE
all: final views

# Run-time copies of the SRAM views
# Give each input pin a gate area, so that the router protects it from antenna charge. Raise the 0.04 ns
# slew limit of the address and mask pins, which no cell meets, to what a driver at the pin gives.
LEF_EDIT = /DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;
LIB_EDIT = s/max_transition *: *0.04 *;/max_transition : 0.15 ;/
kit: $(KIT_DIR)/views.done

$(STAMPS)/kit.sum: FORCE
	$(call hash_inputs,$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib),echo '$(LEF_EDIT)' '$(LIB_EDIT)';)

$(KIT_DIR)/views.done: $(STAMPS)/kit.sum
	@mkdir -p $(KIT_DIR)
	@echo "Copying SRAM views to $(KIT_DIR)"
	for sram in $(SRAMS); do \
	  sed '$(LEF_EDIT)' $(SRAM_DIR)/lef/$$sram.lef > $(KIT_DIR)/$$sram.lef; \
	  sed '$(LIB_EDIT)' $(SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib > $(KIT_DIR)/$${sram}_TT_1p8V_25C.lib; \
	done
	touch $@

# Synthesis
$(STAMPS)/synth.sum: $(STAMPS)/kit.sum FORCE
	$(call hash_inputs,$(STAMPS)/kit.sum $(VERILOG_FILES) $(DESIGN_JSON),$(call config_sections,Design|Macros|Corners|Synthesis))

$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(KIT_DIR)/views.done
	@echo "Synthesizing $(words $(VERILOG_FILES)) files into $(BUILD_DIR)"
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v
	sed -n '/Chip area/p' $(REPORTS)/synth_stat.txt | tail -1
	touch $@

synth: $(STAMPS)/synth.done

# Floorplan, pins, scan replacement, macros, taps and power grid
# The flow reads the func constraints with the scan enable free; shift.sdc is for sign-off alone.
FLOW_SDC = $(addprefix constraints/,flow.sdc func.sdc common.sdc bridge.sdc)
FLOORPLAN_SCRIPTS = $(addprefix flow/tcl/,die.tcl pins.tcl scan.tcl macro_roles.tcl floorplan.tcl tapcell.tcl pdn.tcl supply_pins.tcl)

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call hash_inputs,$(STAMPS)/synth.sum $(FLOW_SDC) $(FLOORPLAN_SCRIPTS),$(call config_sections,Floorplan))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	@echo "Floorplanning in $(BUILD_DIR)"
	cp $(SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb
	touch $@

floorplan: $(STAMPS)/floorplan.done

# Global placement, port buffering, repair and legalization
PLACE_SCRIPTS = $(addprefix flow/tcl/,padding.tcl global_placed.tcl pin_strips.tcl sram_capture.tcl scan_stitch.tcl resized.tcl long_wires.tcl blocked_taps.tcl row_taps.tcl place_report.tcl placed.tcl)

# Check a placed database in each mode: constraints that match nothing, unconstrained endpoints, slack
define check_placed
	for mode in func shift; do \
	  MODE=$$mode PLACED_ODB=$(1) $(3) $(OPENROAD) flow/tcl/check_place.tcl > $(LOGS)/$(2)_check_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/$(2)_check_$$mode.log; exit 1; }; \
	  grep -E '^(wns|tns|worst slack)' $(LOGS)/$(2)_check_$$mode.log | sed "s/^/$$mode /"; \
	done
endef

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call hash_inputs,$(STAMPS)/floorplan.sum $(PLACE_SCRIPTS),$(call config_sections,Placement))

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	@echo "Placing in $(BUILD_DIR)"
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD_DIR)/placed.odb
	$(call check_placed,$(BUILD_DIR)/placed.odb,3_6)
	touch $@

place: $(STAMPS)/place.done

# Global placement, legalized without the repair step
$(STAMPS)/global_place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	@echo "Placing globally in $(BUILD_DIR)"
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp
	cp $(RESULTS)/3_5_place_dp.odb $(BUILD_DIR)/global_placed.odb
	$(call check_placed,$(BUILD_DIR)/global_placed.odb,3_5)
	touch $@

global_place: $(STAMPS)/global_place.done

# Clock tree, with timing repair at both corners once the port budgets follow it
CTS_SCRIPTS = $(addprefix flow/tcl/,padding.tcl cts_setup.tcl cts_repair.tcl)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call hash_inputs,$(STAMPS)/place.sum $(CTS_SCRIPTS),$(call config_sections,Clock tree))

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	@echo "Building the clock tree in $(BUILD_DIR)"
	$(ORFS) clean_cts
	$(ORFS) cts
	cp $(RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb
	$(call check_placed,$(BUILD_DIR)/cts.odb,4_1,CLOCK_TREE_BUILT=1)
	touch $@

cts: $(STAMPS)/cts.done

# Global routing with repair and antenna diodes
GRT_SCRIPTS = $(addprefix flow/tcl/,padding.tcl global_route_setup.tcl antennas.tcl)

$(STAMPS)/grt.sum: $(STAMPS)/cts.sum FORCE
	$(call hash_inputs,$(STAMPS)/cts.sum $(GRT_SCRIPTS),$(call config_sections,Routing))

$(STAMPS)/grt.done: $(STAMPS)/grt.sum $(STAMPS)/cts.done
	@echo "Routing globally in $(BUILD_DIR)"
	$(ORFS) clean_route
	$(ORFS) grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD_DIR)/grt.odb
	touch $@

global_route: $(STAMPS)/grt.done

# Detailed routing and fill cells
$(STAMPS)/route.done: $(STAMPS)/grt.done
	@echo "Routing in detail in $(BUILD_DIR)"
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) route
	cp $(RESULTS)/5_route.odb $(BUILD_DIR)/route.odb
	touch $@

route: $(STAMPS)/route.done

# Closure on the routed database, metal fill, final database, netlist and GDS
# The platform's layer map has no entry for fill, so the GDS writer put metal fill on layers of its
# own numbering. A run-time copy of the map adds each metal's fill layer.
PLATFORM_LYT = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
LYT_EDIT = s\#'met1.drawing : 68/20';\#'met1.drawing : 68/20';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';\#

# The closure stage extracts the routed wiring with the kit's rules, repairs slew, capacitance, setup
# and hold on it, legalizes only new and resized cells, reroutes the changed nets, repairs antennas and
# fills. Its slack came within 50 ps of sign-off's on earlier blocks ('signoff help closing', ECOs).
# A second round runs on the first one's result where that still misses setup or hold, or leaves a
# standard-cell pin over the slew limit or a pin over its capacitance limit, since the rerouted nets
# come out longer than their estimates (r10: +0.307 ns at ss before detailed routing, +0.047 after;
# r12d: a rerouted long-wire net read 0.785 ns at ss). Setup is repaired to +0.35 ns, so that the +0.3 ns that the plan keeps for the kit
# update survives the rerouting (r12c: +0.302 ns before, +0.299 ns after). Slew is repaired to 80% of the limit, since the rerouted nets can take diodes after the repair. It
# times the func constraints as sign-off does: with scan_en and test_mode free, as the flow times them,
# the reset synchronizer's first stage and the scan enables read up to -1.46 ns on r10, on paths that
# no mode has.
CLOSURE_SCRIPTS = $(addprefix flow/tcl/,eco.tcl eco_cells.tcl clock_trunk_split.tcl sram_clock_trim.tcl long_net_buffers.tcl eco_extract.tcl row_taps.tcl global_route_setup.tcl padding.tcl)
OPENLANE_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CLOSURE_ARGS = ECO_START=$(BUILD_DIR)/route.odb ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc ECO_LIMIT_PCT= ECO_REROUTE_NETS='$(CLOSURE_REROUTE_NETS)' \
  ECO_RULES_SLOW=$(OPENLANE_RULES).max.calibre ECO_RULES_FAST=$(OPENLANE_RULES).min.calibre \
  ECO_TIMING_ARGS='-skip_buffer_removal' SETUP_SLACK_MARGIN=0.35 HOLD_SLACK_MARGIN=0.05 SLEW_MARGIN=20
# Route the sequencer point register's reset net from the start. In r19 the router ripped it up beside a
# rerouted net and stopped on its RESET_B pin without an access point (DRT-1231), as in r09.
CLOSURE_REROUTE_NETS ?= net25885

$(STAMPS)/closure.sum: $(STAMPS)/grt.sum FORCE
	$(call hash_inputs,$(STAMPS)/grt.sum $(PLATFORM_LYT) $(CLOSURE_SCRIPTS) $(FLOW_SDC),echo "$(LYT_EDIT)" "$(CLOSURE_ARGS)"; $(call config_sections,Finishing))

$(STAMPS)/closure.done: $(STAMPS)/closure.sum $(STAMPS)/route.done
	@echo "Closing in $(BUILD_DIR)"
	$(ORFS) clean_finish
	rm -f $(RESULTS)/eco_*
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_closure_extract $(CLOSURE_ARGS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_0_closure $(CLOSURE_ARGS)
	@echo "Closure round 1 left setup and hold (slow, fast), slew and capacitance violations: $$(cat $(RESULTS)/eco_result.txt)"
	if awk '{exit !($$1 < 0 || $$2 < 0 || $$3 < 0 || $$4 < 0 || $$5 > 0 || $$6 > 0)}' $(RESULTS)/eco_result.txt; then \
	  cp $(RESULTS)/6_1_fill.odb $(BUILD_DIR)/closure_round1.odb; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_closure2_extract \
	    $(CLOSURE_ARGS) ECO_START=$(BUILD_DIR)/closure_round1.odb && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_0_closure2 \
	    $(CLOSURE_ARGS) ECO_START=$(BUILD_DIR)/closure_round1.odb ECO_SECOND_ROUND=1; \
	fi
	cp $(RESULTS)/6_1_fill.odb $(BUILD_DIR)/closure.odb
	touch $@

closure: $(STAMPS)/closure.done

# Useful skew, then the final database, netlist and GDS. The useful-skew stage delays the clock of each
# register that captures an endpoint which the closure left under its setup margin at ss, where the
# register's other paths leave room (flow/tcl/useful_skew.tcl), and reroutes the nets that it touches.
# Its buffer is clkbuf_2, since the kit update withdraws clkbuf_1.
SKEW_ARGS = SKEW_START=$(BUILD_DIR)/closure.odb ECO_START=$(BUILD_DIR)/closure.odb SKEW_MARGIN=0.35 \
  SKEW_CELL=sky130_fd_sc_hd__clkbuf_2 HOLD_SLACK_MARGIN=0.05 ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
  ECO_REROUTE_NETS='$(CLOSURE_REROUTE_NETS)' ECO_RULES_SLOW=$(OPENLANE_RULES).max.calibre \
  ECO_RULES_FAST=$(OPENLANE_RULES).min.calibre
SKEW_SCRIPTS = $(addprefix flow/tcl/,useful_skew.tcl eco_extract.tcl eco_cells.tcl global_route_setup.tcl padding.tcl)

$(STAMPS)/final.sum: $(STAMPS)/closure.sum FORCE
	$(call hash_inputs,$(STAMPS)/closure.sum $(SKEW_SCRIPTS),echo "$(SKEW_ARGS)";)

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/closure.done
	@echo "Useful skew and finishing in $(BUILD_DIR)"
	sed "$(LYT_EDIT)" $(PLATFORM_LYT) > $(KIT_DIR)/sky130hd.lyt
	grep -q "met5.FILL : 59/28" $(KIT_DIR)/sky130hd.lyt
	rm -f $(RESULTS)/6_1_fill.* $(RESULTS)/6_final.* $(RESULTS)/skew_* $(REPORTS)/6_*.rpt $(LOGS)/6_0_skew* $(LOGS)/6_1_* $(LOGS)/6_report*
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_skew_extract $(SKEW_ARGS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/useful_skew.tcl RUN_LOG_NAME_STEM=6_0_skew $(SKEW_ARGS)
	$(ORFS) do-6_final.sdc do-6_report do-gds KLAYOUT_TECH_FILE=$(KIT_DIR)/sky130hd.lyt
	cp $(RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cp $(RESULTS)/scan_chains.txt $(BUILD_DIR)/scan_chains.txt
	touch $@

final: $(STAMPS)/final.done

# Hand-off views: GDS, abstract LEF, netlists, SPEF and Liberty by corner, SDC by mode
include flow/views.mk
include flow/eco.mk

# Floorplan and scan targets on a placed database
PLACED ?= $(BUILD_DIR)/placed.odb
check:
	openroad -no_splash -python scripts/check_floorplan.py --odb $(PLACED) --synth-odb $(RESULTS)/1_synth.odb --stitched

# Constraints and taps by sign-off, before routing
early:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PLACED) --out $(BUILD)/signoff_early

# Whole sign-off: the signoff command on the final database, then the project's own checks of the
# targets that the command does not measure, then the same for the kit-update ECO built on it. Every
# part runs; the target fails if any of them failed.
CHECKS_DIR = $(BUILD_DIR)/checks
FINAL_ODB = $(BUILD_DIR)/final.odb
OWN_CHECKS = floorplan scan_shift four_state hold_buffers sram_clock_skew margin views

# The ECO is built beside the frozen design's sign-off, since it reads only the frozen final database;
# each part runs even after the other failed. The two parts' sign-off commands and own checks take turns
# under one lock: side by side they held more than this 47 GB machine has, and the kernel killed the ECO's
# sign-off for memory (rel7, with every stage already built).
SIGNOFF_TURN = flock $(BUILD_DIR)/signoff.lock
signoff: final
	@mkdir -p $(CHECKS_DIR)
	@{ $(SIGNOFF_TURN) $(MAKE) --no-print-directory frozen_checks > $(CHECKS_DIR)/frozen_signoff.log 2>&1; echo $$? > $(CHECKS_DIR)/frozen.rc; } & \
	  { $(MAKE) --no-print-directory eco_signoff NUM_CORES=$(ECO_CORES) > $(CHECKS_DIR)/eco_signoff.log 2>&1; echo $$? > $(CHECKS_DIR)/eco.rc; } & \
	  wait
	@cat $(CHECKS_DIR)/frozen_signoff.log $(CHECKS_DIR)/eco_signoff.log | grep -E '^(pass|FAIL|SIGNOFF)'
	@failed=0; \
	for part in frozen eco; do \
	  test "$$(cat $(CHECKS_DIR)/$$part.rc)" = 0 || { echo "FAIL  $$part sign-off, log $(CHECKS_DIR)/$${part}_signoff.log"; failed=1; }; \
	done; \
	exit $$failed

# SIGNOFF_FLAGS=--release applies signoff's release bars to both configurations. A release compares its
# figures with runs/signoff.csv and refuses --record, so the record is written only outside a release.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

# Frozen design: the signoff command, then the project's own checks. frozen_checks leaves the stamps
# alone, so that it can run beside the ECO's build, which reads them.
ECO_CORES ?= $(NUM_CORES)
frozen_signoff: final
	@$(MAKE) --no-print-directory frozen_checks

frozen_checks:
	@mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory -j 3 views VIEW_DONE=
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(NUM_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff; \
	  echo $$? > $(CHECKS_DIR)/signoff.rc
	@failed=0; \
	test "$$(cat $(CHECKS_DIR)/signoff.rc)" = 0 || { echo "FAIL  signoff (exit $$(cat $(CHECKS_DIR)/signoff.rc))"; failed=1; }; \
	for check in $(OWN_CHECKS); do \
	  echo "Running $$check, log $(CHECKS_DIR)/$$check.log"; \
	  if $(MAKE) --no-print-directory own_$$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "pass  $$check"; else echo "FAIL  $$check"; tail -5 $(CHECKS_DIR)/$$check.log; failed=1; fi; \
	done; \
	exit $$failed

# Kit-update ECO sign-off on a built frozen design: the ECO, the signoff command with the ECO's
# configuration, then the project's own checks of the ECO database
ECO_SIGNOFF_CONFIG ?= signoff/if_detector_eco.toml
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_FINAL_ODB = $(ECO_DIR)/final.odb
ECO_LOGS = $(ECO_DIR)/logs/sky130hd/if_detector/base
ECO_UTILIZATION_PCT ?=
OWN_ECO_CHECKS = withdrawn changes srams utilization hold_buffers scan_shift four_state sram_clock_skew equivalence views

eco_signoff:
	@mkdir -p $(ECO_CHECKS_DIR)
	{ $(MAKE) --no-print-directory eco && $(MAKE) --no-print-directory -j 3 eco_views ECO_VIEW_DONE=; }; echo $$? > $(ECO_CHECKS_DIR)/build.rc
	@$(SIGNOFF_TURN) $(MAKE) --no-print-directory eco_checks

# The ECO's signoff command and own checks, on a built ECO
eco_checks:
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_DIR) -D frozen=$(BUILD_DIR) -j $(NUM_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) \
	  --out $(ECO_DIR)/signoff; echo $$? > $(ECO_CHECKS_DIR)/signoff.rc
	@failed=0; \
	for part in build signoff; do \
	  test "$$(cat $(ECO_CHECKS_DIR)/$$part.rc)" = 0 || { echo "FAIL  ECO $$part (exit $$(cat $(ECO_CHECKS_DIR)/$$part.rc))"; failed=1; }; \
	done; \
	for check in $(OWN_ECO_CHECKS); do \
	  echo "Running ECO $$check, log $(ECO_CHECKS_DIR)/$$check.log"; \
	  if $(MAKE) --no-print-directory own_eco_$$check > $(ECO_CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "pass  ECO $$check"; else echo "FAIL  ECO $$check"; tail -5 $(ECO_CHECKS_DIR)/$$check.log; failed=1; fi; \
	done; \
	exit $$failed

own_floorplan:
	openroad -no_splash -python scripts/check_floorplan.py --odb $(FINAL_ODB) --synth-odb $(RESULTS)/1_synth.odb --stitched

own_scan_shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt --build $(CHECKS_DIR)/scan_shift

own_four_state:
	$(PYTHON) scripts/four_state.py --netlist $(BUILD_DIR)/final.v --build $(CHECKS_DIR)/four_state

own_hold_buffers:
	$(PYTHON) scripts/hold_buffers.py --odb $(FINAL_ODB) --logs $(LOGS) --limit-pct 8

# Time the SRAM clock skew with the parasitics that sign-off extracted from the final layout
own_sram_clock_skew:
	mkdir -p $(CHECKS_DIR)/parasitics
	ln -sfn $(BUILD_DIR)/signoff/parasitics/ss_100C_1v60.spef $(CHECKS_DIR)/parasitics/slow.spef
	ln -sfn $(BUILD_DIR)/signoff/parasitics/ff_n40C_1v95.spef $(CHECKS_DIR)/parasitics/fast.spef
	$(PYTHON) scripts/sram_clock_skew.py --odb $(FINAL_ODB) --kit $(KIT_DIR) --spef-dir $(CHECKS_DIR)/parasitics \
	  --report $(CHECKS_DIR)/sram_clock_skew.txt

own_margin:
	$(PYTHON) scripts/cap_margin.py --odb $(FINAL_ODB) --kit $(KIT_DIR) --build $(CHECKS_DIR)/margin --threads $(NUM_CORES)

own_views:
	$(MAKE) --no-print-directory views_check VIEW_DONE=

own_eco_views:
	$(MAKE) --no-print-directory eco_views_check ECO_VIEW_DONE=

own_eco_withdrawn:
	openroad -no_splash -exit -python scripts/check_eco.py withdrawn --odb $(ECO_FINAL_ODB) --frozen-odb $(FINAL_ODB) \
	  --withdrawn $(ECO_KIT)/withdrawn.txt

own_eco_changes:
	openroad -no_splash -exit -python scripts/check_eco.py changes --odb $(ECO_FINAL_ODB) --frozen-odb $(FINAL_ODB) \
	  --withdrawn $(ECO_KIT)/withdrawn.txt --limit-pct $(ECO_LIMIT_PCT)

own_eco_srams:
	openroad -no_splash -exit -python scripts/check_eco.py srams --odb $(ECO_FINAL_ODB) --frozen-odb $(FINAL_ODB)

own_eco_utilization:
	openroad -no_splash -exit -python scripts/check_eco.py utilization --odb $(ECO_FINAL_ODB) --frozen-odb $(FINAL_ODB) \
	  --limits signoff/if_detector.limits.toml $(if $(ECO_UTILIZATION_PCT),--limit-pct $(ECO_UTILIZATION_PCT))

# Give the hold buffer check the frozen design's logs beside the ECO's, since the frozen clock tree
# stage inserted most of the ECO database's hold buffers. The ECO's logs take a prefix, as some names
# are the same.
own_eco_hold_buffers:
	rm -rf $(ECO_CHECKS_DIR)/hold_logs
	mkdir -p $(ECO_CHECKS_DIR)/hold_logs
	ln -s $(LOGS)/*.log $(ECO_CHECKS_DIR)/hold_logs/
	for log in $(ECO_LOGS)/*.log; do ln -s $$log $(ECO_CHECKS_DIR)/hold_logs/kit_update_$$(basename $$log); done
	$(PYTHON) scripts/hold_buffers.py --odb $(ECO_FINAL_ODB) --logs $(ECO_CHECKS_DIR)/hold_logs --limit-pct 8

# The ECO keeps the frozen design's chains, so it is shifted through the frozen record
own_eco_scan_shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt \
	  --build $(ECO_CHECKS_DIR)/scan_shift

own_eco_four_state:
	$(PYTHON) scripts/four_state.py --netlist $(ECO_DIR)/final.v --build $(ECO_CHECKS_DIR)/four_state

# Time the ECO's SRAM clock skew with the updated cell Liberty and the parasitics that the ECO's
# sign-off extracted; the SRAM views are the frozen build's
own_eco_sram_clock_skew:
	mkdir -p $(ECO_CHECKS_DIR)/parasitics
	ln -sfn $(ECO_DIR)/signoff/parasitics/ss_100C_1v60.spef $(ECO_CHECKS_DIR)/parasitics/slow.spef
	ln -sfn $(ECO_DIR)/signoff/parasitics/ff_n40C_1v95.spef $(ECO_CHECKS_DIR)/parasitics/fast.spef
	$(PYTHON) scripts/sram_clock_skew.py --odb $(ECO_FINAL_ODB) --kit $(KIT_DIR) --cell-lib-dir $(ECO_KIT)/kit \
	  --spef-dir $(ECO_CHECKS_DIR)/parasitics --report $(ECO_CHECKS_DIR)/sram_clock_skew.txt

# Prove the ECO's netlist equal to the frozen one
own_eco_equivalence:
	$(PYTHON) scripts/eco_equivalence.py --frozen $(BUILD_DIR)/final.v --eco $(ECO_DIR)/final.v \
	  --frozen-liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --eco-liberty $(ECO_KIT)/kit/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(foreach sram,$(SRAMS),--macro-liberty $(KIT_DIR)/$(sram)_TT_1p8V_25C.lib) --work $(ECO_CHECKS_DIR)/equivalence

# Continuous integration: global placement without timing-driven repair, which takes most of an hour
# at this size, legalized, then the checks on that database
CI_BUILD = build/ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_BUILD)/signoff_function
	$(MAKE) global_place BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0
	$(MAKE) early check BUILD=$(CI_BUILD) PLACED=$(abspath $(CI_BUILD))/global_placed.odb

# Run named steps of the flow in a build folder, to restart inside a stage (STEPS="do-3_4_place_resized ...")
step:
	$(ORFS) $(STEPS)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
