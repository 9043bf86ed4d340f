# Hand-off views

# The frozen design with the installed kit. The eco_ targets below run the same targets on the ECO's
# database with the kit update's Liberty and extraction rules, into folders of its own. Set VIEW_DONE
# (ECO_VIEW_DONE for the ECO) empty to take a database made elsewhere as it stands, since its stamp
# would otherwise run the flow or the ECO again. The views also follow the database and GDS files
# themselves, so that with VIEW_DONE empty a newer database still replaces views of an older one.
VIEW_BUILD_DIR = $(BUILD_DIR)
VIEW_DONE = $(STAMPS)/final.done
VIEW_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_LOGS = $(LOGS)
VIEW_TARGET = views
VIEWS_DIR = $(VIEW_BUILD_DIR)/views
VIEW_ODB = $(VIEW_BUILD_DIR)/final.odb
VIEW_GDS = $(VIEW_BUILD_DIR)/final.gds
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_SDC = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
VIEW_SCRIPTS = $(PROJECT_ROOT)/flow/tcl
LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/if_detector,.lef .v _lvs.v)
SPEF_VIEWS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/if_detector_%.spef)
LIBERTY_VIEWS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/if_detector_%.lib)
VIEW_FILES = $(VIEWS_DIR)/if_detector.gds $(LAYOUT_VIEWS) $(SPEF_VIEWS) $(LIBERTY_VIEWS) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/if_detector_%.sdc)

# Extraction rules of each corner
RCX_ss_100C_1v60 = $(VIEW_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_tt_025C_1v80 = $(VIEW_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 = $(VIEW_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# Run a views script from the project root into its own log (arguments: log name, script, inputs, outputs,
# environment). A missing input, a failed run or an empty output stops the target. The outputs of a failed
# run are removed, so that the next run does not take them for done.
define run_views
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOGS)
	@for file in $(3); do test -s $$file || { echo "views: input $$file is missing or empty"; exit 1; }; done
	@rm -f $(4)
	@cd $(PROJECT_ROOT) && FINAL_ODB=$(VIEW_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  CELL_LIBS=$(VIEW_CELL_LIBS) $(5) $(OPENROAD) flow/tcl/$(2) > $(VIEW_LOGS)/views_$(1).log 2>&1 || { \
	  tail -20 $(VIEW_LOGS)/views_$(1).log; rm -f $(4); echo "views: $(2) failed, log $(VIEW_LOGS)/views_$(1).log"; exit 1; }
	@for file in $(4); do test -s $$file || { echo "views: $(2) wrote no $$file"; rm -f $(4); exit 1; }; done
endef

.PHONY: views
views: $(VIEW_DONE) $(VIEW_FILES)
	@echo "Views of $(VIEW_ODB) in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

$(VIEWS_DIR)/if_detector.gds: $(VIEW_DONE) $(VIEW_GDS)
	@echo "Copying the GDS"
	@mkdir -p $(@D)
	@test -s $(VIEW_GDS) || { echo "views: input $(VIEW_GDS) is missing or empty"; exit 1; }
	@cp $(VIEW_GDS) $@

$(LAYOUT_VIEWS) &: $(VIEW_DONE) $(VIEW_ODB) $(VIEW_SCRIPTS)/views_layout.tcl
	@echo "Writing the abstract and the netlists, log $(VIEW_LOGS)/views_layout.log"
	$(call run_views,layout,views_layout.tcl,$(VIEW_ODB),$(LAYOUT_VIEWS))
	@sed -i '1i # $(VIEW_ORIGIN)' $(VIEWS_DIR)/if_detector.lef

$(VIEWS_DIR)/if_detector_%.spef: $(VIEW_DONE) $(VIEW_ODB) $(VIEW_SCRIPTS)/views_extract.tcl
	@echo "Extracting the $* parasitics with $(RCX_$*), log $(VIEW_LOGS)/views_spef_$*.log"
	$(if $(RCX_$*),,$(error No extraction rules for corner $*))
	$(call run_views,spef_$*,views_extract.tcl,$(VIEW_ODB) $(RCX_$*),$@,CORNER=$* RC_RULES=$(RCX_$*))

# The timing model reads its own corner's parasitics, the constraints those of every corner
$(VIEWS_DIR)/if_detector_%.lib: $(VIEWS_DIR)/if_detector_%.spef $(VIEW_SCRIPTS)/views_timing.tcl $(VIEW_SDC)
	@echo "Writing the $* timing model of mode func, log $(VIEW_LOGS)/views_lib_$*.log"
	$(call run_views,lib_$*,views_timing.tcl,$(VIEW_ODB) $< $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__$*.lib,$@,CORNER=$*)
	@sed -i '1i /* $(VIEW_ORIGIN) */' $@
	@grep -E '^(core_clk|ring_clk) period_min|^worst slack' $(VIEW_LOGS)/views_lib_$*.log | sed 's/^/$* /'

$(VIEWS_DIR)/if_detector_%.sdc: $(SPEF_VIEWS) $(VIEW_SCRIPTS)/views_sdc.tcl $(VIEW_SDC)
	@echo "Writing the $* constraints, log $(VIEW_LOGS)/views_sdc_$*.log"
	$(call run_views,sdc_$*,views_sdc.tcl,$(VIEW_ODB) $(SPEF_VIEWS) $(PROJECT_ROOT)/constraints/$*.sdc,$@,MODE=$*)

# Check the timing models against the block's own timing of each corner
.PHONY: views_check
views_check: $(LIBERTY_VIEWS) $(SPEF_VIEWS)
	@echo "Comparing the timing models with the block, report $(VIEWS_DIR)/compare_views.txt"
	$(PYTHON) scripts/compare_views.py --views $(VIEWS_DIR) --odb $(VIEW_ODB) --kit $(KIT_DIR) --cells $(VIEW_CELL_LIBS) \
	  --threads $(NUM_CORES) --corners $(VIEW_CORNERS) --report $(VIEWS_DIR)/compare_views.txt

# Copies of the abstract and the timing models in the repository. Each view begins with a line that names
# its origin as it is built, so that the copy equals the built file. A file over VIEW_LIMIT_BYTES stops the
# copy, since views/ holds small text only.
REPO_VIEWS_DIR = $(PROJECT_ROOT)/views
VIEW_EXPORT_DIR = $(REPO_VIEWS_DIR)
VIEW_LIMIT_BYTES = 5000000
EXPORTED_VIEWS = $(VIEWS_DIR)/if_detector.lef $(LIBERTY_VIEWS)
VIEW_ORIGIN = Generated by make $(VIEW_TARGET) and copied by make $(VIEW_TARGET)_export. Do not edit.

.PHONY: views_export
views_export: $(EXPORTED_VIEWS)
	@for file in $^; do \
	  size=$$(stat -c %s $$file); \
	  test $$size -le $(VIEW_LIMIT_BYTES) || { echo "views: $$file has $$size bytes, over $(VIEW_LIMIT_BYTES), not copied"; exit 1; }; \
	done
	@mkdir -p $(VIEW_EXPORT_DIR)
	@for file in $^; do \
	  grep -q "$(VIEW_ORIGIN)" $$file || { echo "views: $$file has no origin line, not copied"; exit 1; }; \
	  cp $$file $(VIEW_EXPORT_DIR)/$$(basename $$file); \
	  echo "Copied $$(basename $$file) into $(VIEW_EXPORT_DIR), $$(stat -c %s $$file) bytes"; \
	done

# Views of the kit-update ECO. Its database already holds the updated technology LEF, and its SRAM
# views stay those of the frozen build, as in the ECO itself.
ECO_VIEW_DONE = $(ECO_STAMPS)/eco.done
ECO_VIEW_SETTINGS = VIEW_BUILD_DIR=$(ECO_DIR) VIEW_DONE=$(ECO_VIEW_DONE) VIEW_CELL_LIBS=$(ECO_KIT)/kit \
  VIEW_RULES_DIR=$(ECO_KIT)/kit VIEW_LOGS=$(ECO_DIR)/logs/sky130hd/if_detector/base \
  VIEW_EXPORT_DIR=$(REPO_VIEWS_DIR)/kit_update VIEW_TARGET=eco_views

.PHONY: eco_views eco_views_check eco_views_export
eco_views eco_views_check eco_views_export:
	@$(MAKE) --no-print-directory $(@:eco_%=%) $(ECO_VIEW_SETTINGS)
