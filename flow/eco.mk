# Kit update ECO

# The main Makefile includes this file after its own settings, whose BUILD_DIR, KIT_DIR, STAMPS,
# SDC, FLOW_SDC, PYTHON and hash_inputs it uses.
ECO_BUILD ?= build/if_detector_eco
ECO_DIR := $(abspath $(ECO_BUILD))
ECO_KIT := $(ECO_DIR)/kit_update
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RESULTS := $(ECO_DIR)/results/sky130hd/if_detector/base

# Repair margins on extracted parasitics, and the limit on changed and added instances. Setup is
# repaired to +0.4 ns, since the rerouted nets come out longer than their placement estimates: on
# r10c, +0.066 ns before detailed routing became -0.236 after it, and a second round's +0.107 became
# -0.072. The flow repairs
# slew to half the limit, for diodes added later; the ECO adds few, and at half the limit it
# resized 15% of r08's instances.
ECO_SETUP_MARGIN ?= 0.4
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 10
ECO_LIMIT_PCT ?= 8

# The kit update sizes and clones but does not rebuffer or swap pins, and leaves buffers in place,
# since removal would take frozen instances away
ECO_TIMING_ARGS ?= -skip_buffering -skip_pin_swap -skip_buffer_removal

# Slew and capacitance left after repair within each cell's footprint are repaired with any size and
# with buffers, since a drive-1 flop has no larger size of its own footprint
ECO_FREE_DESIGN_REPAIR ?= 1

# A second round runs on the first one's result where that still misses setup or hold, or leaves a
# standard-cell pin over the slew limit or a pin over its capacitance limit: on r10c the 21,534 rerouted
# nets took setup at ss from +0.066 ns before detailed routing to -0.236 after, and on the r11b ECO a
# rerouted net grew from 0.033 to 0.077 pF and left 1.15 ns of slew at ss. A third runs on the second's
# result where that still misses: on r12e, round 1 left 53 pins over the slew limit and round 2, which
# rerouted 167 nets, left 4. Each round's changes are counted from the frozen design.

# Frozen nets to rewire as well, where the detailed router stopped on one of their pins (DRT-1231)
ECO_REROUTE_NETS ?=

# Run ORFS in the ECO's build folder, with the updated Liberty, LEFs, rules and layer RC in place of
# the installed ones. The SRAM views and the layer map with fill layers stay those of the frozen build.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  BUILD=$(ECO_DIR) CELL_LIB_DIR=$(ECO_KIT)/kit KLAYOUT_TECH_FILE=$(KIT_DIR)/sky130hd.lyt \
  TECH_LEF=$(ECO_KIT)/platform/sky130_fd_sc_hd.tlef SC_LEF=$(ECO_KIT)/platform/sky130_fd_sc_hd_merged.lef \
  RCX_RULES=$(ECO_KIT)/platform/rcx_patterns.rules LAYER_PARASITICS_FILE=$(ECO_KIT)/platform/setRC.tcl

ECO_RULES = ECO_RULES_SLOW=$(ECO_KIT)/kit/rules.openrcx.sky130A.max.calibre \
  ECO_RULES_FAST=$(ECO_KIT)/kit/rules.openrcx.sky130A.min.calibre

ECO_SCRIPTS = $(addprefix flow/tcl/,eco.tcl eco_cells.tcl clock_trunk_split.tcl sram_clock_trim.tcl long_net_buffers.tcl eco_extract.tcl row_taps.tcl global_route_setup.tcl padding.tcl) \
  $(addprefix scripts/,kit_update.py check_kit_update.py scale_rc_rules.py) $(FLOW_SDC)

.PHONY: eco

$(ECO_STAMPS)/eco_rounds.sum: $(STAMPS)/final.sum FORCE
	$(call hash_inputs,$(STAMPS)/final.sum $(ECO_SCRIPTS),echo '$(ECO_FREE_DESIGN_REPAIR) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_LIMIT_PCT) $(ECO_REROUTE_NETS) $(ECO_TIMING_ARGS)';)

# Write the updated views, extract the frozen wiring with them and run the ECO's rounds
$(ECO_STAMPS)/eco_rounds.done: $(ECO_STAMPS)/eco_rounds.sum $(STAMPS)/final.done
	@echo "Writing the kit update into $(ECO_KIT)"
	rm -rf $(ECO_KIT)
	$(PYTHON) scripts/kit_update.py --out $(ECO_KIT)
	$(PYTHON) scripts/check_kit_update.py --out $(ECO_KIT)
	@echo "Synthesizing the frozen RTL with the updated Liberty, for sign-off's netlist checks"
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/synth.v
	@echo "Running the ECO on $(BUILD_DIR)/final.odb in $(ECO_DIR)"
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_* $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/final.v \
	  $(ECO_DIR)/eco_round1.odb $(ECO_DIR)/eco_round2.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  ECO_START=$(BUILD_DIR)/final.odb $(ECO_RULES)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(BUILD_DIR)/final.odb ECO_KIT=$(ECO_KIT) ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) ECO_FREE_DESIGN_REPAIR=$(ECO_FREE_DESIGN_REPAIR) \
	  ECO_REROUTE_NETS='$(ECO_REROUTE_NETS)' ECO_TIMING_ARGS='$(ECO_TIMING_ARGS)' $(ECO_RULES) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN)
	@echo "ECO round 1 left setup and hold (slow, fast), slew and capacitance violations: $$(cat $(ECO_RESULTS)/eco_result.txt)"
	if awk '{exit !($$1 < 0 || $$2 < 0 || $$3 < 0 || $$4 < 0 || $$5 > 0 || $$6 > 0)}' $(ECO_RESULTS)/eco_result.txt; then \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_DIR)/eco_round1.odb; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=eco2_extract \
	    ECO_START=$(ECO_DIR)/eco_round1.odb $(ECO_RULES) && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=eco2 ECO_SECOND_ROUND=1 \
	    ECO_START=$(ECO_DIR)/eco_round1.odb ECO_KIT=$(ECO_KIT) ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	    ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) ECO_FREE_DESIGN_REPAIR=$(ECO_FREE_DESIGN_REPAIR) ECO_REROUTE_NETS= ECO_TIMING_ARGS='$(ECO_TIMING_ARGS)' $(ECO_RULES) \
	    SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) && \
	  echo "ECO round 2 left: $$(cat $(ECO_RESULTS)/eco_result.txt)"; \
	fi
	if awk '{exit !($$1 < 0 || $$2 < 0 || $$3 < 0 || $$4 < 0 || $$5 > 0 || $$6 > 0)}' $(ECO_RESULTS)/eco_result.txt && \
	    test -e $(ECO_DIR)/eco_round1.odb; then \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_DIR)/eco_round2.odb; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=eco3_extract \
	    ECO_START=$(ECO_DIR)/eco_round2.odb $(ECO_RULES) && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=eco3 ECO_SECOND_ROUND=1 \
	    ECO_START=$(ECO_DIR)/eco_round2.odb ECO_KIT=$(ECO_KIT) ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	    ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) ECO_FREE_DESIGN_REPAIR=$(ECO_FREE_DESIGN_REPAIR) ECO_REROUTE_NETS= ECO_TIMING_ARGS='$(ECO_TIMING_ARGS)' $(ECO_RULES) \
	    SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN); \
	fi
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_DIR)/eco_rounds.odb
	touch $@

# Repeaters on the nets that the rounds leave with a standard-cell pin over the slew limit
# (flow/tcl/eco_repeaters.tcl), then the flow's own report and GDS steps
REPEATER_SCRIPTS = $(addprefix flow/tcl/,eco_repeaters.tcl eco_extract.tcl eco_cells.tcl global_route_setup.tcl padding.tcl)
REPEATER_ARGS = REPEATER_START=$(ECO_DIR)/eco_rounds.odb ECO_START=$(ECO_DIR)/eco_rounds.odb \
  ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc $(ECO_RULES)

$(ECO_STAMPS)/eco.sum: $(ECO_STAMPS)/eco_rounds.sum FORCE
	$(call hash_inputs,$(ECO_STAMPS)/eco_rounds.sum $(REPEATER_SCRIPTS),echo '$(REPEATER_ARGS)';)

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.sum $(ECO_STAMPS)/eco_rounds.done
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/repeater_* $(ECO_DIR)/final.odb \
	  $(ECO_DIR)/final.gds $(ECO_DIR)/final.v
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=repeater_extract $(REPEATER_ARGS)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tcl/eco_repeaters.tcl RUN_LOG_NAME_STEM=repeaters $(REPEATER_ARGS)
	@echo "Writing the final database, netlist and GDS of the ECO"
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	touch $@

eco: $(ECO_STAMPS)/eco.done
