# Hand-off views

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_ODB = $(BUILD_DIR)/final.odb
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_SDC = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
VIEW_SCRIPTS = $(PROJECT_ROOT)/flow/tcl
LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/if_detector,.lef .v _lvs.v)
SPEF_VIEWS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/if_detector_%.spef)
VIEW_FILES = $(VIEWS_DIR)/if_detector.gds $(LAYOUT_VIEWS) $(SPEF_VIEWS) \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/if_detector_%.lib) $(VIEW_MODES:%=$(VIEWS_DIR)/if_detector_%.sdc)

# Extraction rules of each corner
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_tt_025C_1v80 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# Run a views script from the project root into its own log (arguments: log name, script, inputs, outputs,
# environment). A missing input, a failed run or an empty output stops the target. The outputs of a failed
# run are removed, so that the next run does not take them for done.
define run_views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@for file in $(3); do test -s $$file || { echo "views: input $$file is missing or empty"; exit 1; }; done
	@rm -f $(4)
	@cd $(PROJECT_ROOT) && FINAL_ODB=$(VIEW_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" $(5) \
	  $(OPENROAD) flow/tcl/$(2) > $(LOGS)/views_$(1).log 2>&1 || { tail -20 $(LOGS)/views_$(1).log; \
	  rm -f $(4); echo "views: $(2) failed, log $(LOGS)/views_$(1).log"; exit 1; }
	@for file in $(4); do test -s $$file || { echo "views: $(2) wrote no $$file"; rm -f $(4); exit 1; }; done
endef

.PHONY: views
views: $(STAMPS)/final.done $(VIEW_FILES)
	@echo "Views of $(VIEW_ODB) in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

$(VIEWS_DIR)/if_detector.gds: $(STAMPS)/final.done
	@echo "Copying the GDS"
	@mkdir -p $(@D)
	@test -s $(BUILD_DIR)/final.gds || { echo "views: input $(BUILD_DIR)/final.gds is missing or empty"; exit 1; }
	@cp $(BUILD_DIR)/final.gds $@

$(LAYOUT_VIEWS) &: $(STAMPS)/final.done $(VIEW_SCRIPTS)/views_layout.tcl
	@echo "Writing the abstract and the netlists, log $(LOGS)/views_layout.log"
	$(call run_views,layout,views_layout.tcl,$(VIEW_ODB),$(LAYOUT_VIEWS))

$(VIEWS_DIR)/if_detector_%.spef: $(STAMPS)/final.done $(VIEW_SCRIPTS)/views_extract.tcl
	@echo "Extracting the $* parasitics, log $(LOGS)/views_spef_$*.log"
	$(if $(RCX_$*),,$(error No extraction rules for corner $*))
	$(call run_views,spef_$*,views_extract.tcl,$(VIEW_ODB) $(RCX_$*),$@,CORNER=$* RC_RULES=$(RCX_$*))

# The timing model reads its own corner's parasitics, the constraints those of every corner
$(VIEWS_DIR)/if_detector_%.lib: $(VIEWS_DIR)/if_detector_%.spef $(VIEW_SCRIPTS)/views_timing.tcl $(VIEW_SDC)
	@echo "Writing the $* timing model of mode func, log $(LOGS)/views_lib_$*.log"
	$(call run_views,lib_$*,views_timing.tcl,$(VIEW_ODB) $<,$@,CORNER=$*)
	@grep -E '^(core_clk|ring_clk) period_min|^worst slack' $(LOGS)/views_lib_$*.log | sed 's/^/$* /'

$(VIEWS_DIR)/if_detector_%.sdc: $(SPEF_VIEWS) $(VIEW_SCRIPTS)/views_sdc.tcl $(VIEW_SDC)
	@echo "Writing the $* constraints, log $(LOGS)/views_sdc_$*.log"
	$(call run_views,sdc_$*,views_sdc.tcl,$(VIEW_ODB) $(SPEF_VIEWS) $(PROJECT_ROOT)/constraints/$*.sdc,$@,MODE=$*)

# Check the timing models against the block's own timing of each corner
.PHONY: views_check
views_check: $(VIEW_CORNERS:%=$(VIEWS_DIR)/if_detector_%.lib) $(SPEF_VIEWS)
	@echo "Comparing the timing models with the block, report $(VIEWS_DIR)/compare_views.txt"
	$(PYTHON) scripts/compare_views.py --views $(VIEWS_DIR) --odb $(VIEW_ODB) --kit $(KIT_DIR) --threads $(NUM_CORES) \
	  --corners $(VIEW_CORNERS) --report $(VIEWS_DIR)/compare_views.txt
