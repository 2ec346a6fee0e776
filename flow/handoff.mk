# Hand-off views of both levels

.PHONY: handoff views-$(TOP) handoff-check handoff-check-files handoff-check-views handoff-check-gds handoff-check-sta handoff-check-case

# Macro views at the typical corner
# The macros have one typical view, which every corner reads. The top takes each partition
# view at the corner of its own view.
$(PART_DIR)/%: export MACRO_LIBS_TT := $(REGFILE_LIB)
$(TOP_DIR)/%: export MACRO_LIBS_TT := $(RAM_LIB) $(PART_DIR)/$(PART)_tt.lib

# Views of the top, one corner a session
views-$(TOP): $(foreach corner,ss tt ff,$(TOP_DIR)/$(TOP)_$(corner).lib) $(TOP_DIR)/$(TOP).lef

# The views leave scan_en free, so they keep the scan_in setup arcs that func alone drops.
$(TOP_DIR)/views.sdc: flow/constraints/$(TOP).func.sdc
	grep -v -e set_driving_cell -e set_case_analysis -e set_timing_derate -e set_false_path $< > $@

$(TOP_DIR)/$(TOP)_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/views.sdc $(TOP_DIR)/views_derate.sdc \
                         $(SCRIPTS)/timing_view.tcl $(SCRIPTS)/view_join.tcl $(PART_DIR)/$(PART)_%.lib $(RAM_LIB)
	VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$*)" VIEW_DERATE=$(TOP_DIR)/views_derate.sdc VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" $(openroad_run) $(SCRIPTS)/timing_view.tcl > $(@D)/view_$*.log 2>&1 || (tail -20 $(@D)/view_$*.log; exit 1)

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/final.odb $(SCRIPTS)/abstract_lef.tcl
	$(openroad_run) $(SCRIPTS)/abstract_lef.tcl > $(@D)/abstract_lef.log 2>&1 || (tail -20 $(@D)/abstract_lef.log; exit 1)

# Hand-off folder, one subfolder a level
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := $(PART) $(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_names = $(1)/$(1).gds $(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib) $(1)/$(1).v \
                $(1)/$(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc)
handoff_sources = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
                  $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(foreach mode,$(HANDOFF_MODES),flow/constraints/$(1).$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_names,$(level)))

# Copy one level's views under their hand-off names
define handoff_copy
@echo "handoff: $(1)"
@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
cp $(foreach mode,$(HANDOFF_MODES),flow/constraints/$(1).$(mode).sdc) $(HANDOFF)/$(1)/
endef

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level)))
	$(call handoff_copy,$(PART))
	$(call handoff_copy,$(TOP))
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@cd $(HANDOFF) && ls -l $(HANDOFF_FILES) | awk '{ printf "handoff: %12d %s\n", $$5, $$9 }'

# Read-back of every view in the tool that an integrator uses
# The read-back takes the folder as it stands and never rebuilds a view, so that a missing or
# damaged file fails.
HANDOFF_CHECK := $(HANDOFF)/check
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
STA ?= sta
handoff-check: handoff-check-files handoff-check-views handoff-check-gds handoff-check-sta
	@echo "handoff-check: passed, $(words $(HANDOFF_FILES)) files of $(words $(HANDOFF_LEVELS)) levels"

handoff-check-files:
	@missing=0; for file in $(HANDOFF_FILES) SHA256SUMS; do \
	  if [ ! -s $(HANDOFF)/$$file ]; then echo "handoff-check: FAIL missing $(HANDOFF)/$$file"; missing=1; fi; \
	done; test $$missing -eq 0
	cd $(HANDOFF) && sha256sum --quiet --strict -c SHA256SUMS
	@echo "handoff-check: $(words $(HANDOFF_FILES)) files present and unchanged since the copy"

# Abstracts and timing views in OpenROAD
# The kit's cell LEFs are not read, because the abstracts name no cell.
handoff-check-views:
	@mkdir -p $(HANDOFF_CHECK)
	$(OPENROAD) -threads 1 -no_init -no_splash -python -exit $(SCRIPTS)/handoff_views.py --tech $(TECH_LEF) \
	  --handoff $(HANDOFF) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --l-shaped $(TOP) \
	  > $(HANDOFF_CHECK)/views.log 2>&1 || (grep -e "^handoff_views" -e Error $(HANDOFF_CHECK)/views.log; exit 1)
	@grep "^handoff_views" $(HANDOFF_CHECK)/views.log
	$(PYTHON) $(SCRIPTS)/handoff_log.py $(HANDOFF_CHECK)/views.log

# GDS in KLayout
handoff-check-gds: $(foreach level,$(HANDOFF_LEVELS),handoff-check-gds-$(level))

handoff-check-gds-%:
	@mkdir -p $(HANDOFF_CHECK)
	@test -n "$(KLAYOUT_PYTHON)" || (echo "handoff-check: FAIL no Python with the klayout module (KLAYOUT_PYTHON)"; exit 1)
	$(KLAYOUT_PYTHON) $(SCRIPTS)/handoff_gds.py $(HANDOFF)/$*/$*.gds $* --lef $(HANDOFF)/$*/$*.lef \
	  $(if $(filter $*,$(TOP)),--l-shaped) > $(HANDOFF_CHECK)/gds_$*.log 2>&1 || (cat $(HANDOFF_CHECK)/gds_$*.log; exit 1)
	@cat $(HANDOFF_CHECK)/gds_$*.log

# Netlist, SPEF and SDC in OpenSTA, one session a level and mode
# Every corner reads the kit's own macro Liberty. The kit's cell libraries give two known
# warnings: timing groups on output pins (STA-1212) and, in the fast corner's SIMPLE_RVT library,
# arcs that the slow corner's lacks (STA-1111).
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode)))
handoff-check-sta: $(addprefix handoff-check-sta-,$(HANDOFF_SESSIONS))
	@cat $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/sta_$(session).summary)

handoff-check-sta-$(PART).%: HANDOFF_MACROS := $(LIB_DIR)/fakeregfile_64x64.lib
handoff-check-sta-$(TOP).%: HANDOFF_MACROS := $(LIB_DIR)/fakeram7_128x64.lib
handoff-check-sta-$(TOP).%: HANDOFF_PART_VIEWS := $(PART)
handoff-check-sta-%:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/sta_$*.summary
	LEVEL=$(basename $*) MODE=$(subst .,,$(suffix $*)) CORNERS="$(HANDOFF_CORNERS)" HANDOFF=$(HANDOFF) MACRO_LIBS="$(HANDOFF_MACROS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(LIBS_$(corner))" \
	    VIEWS_$(corner)="$(foreach level,$(HANDOFF_PART_VIEWS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)") \
	  $(STA) -no_init -no_splash -threads 1 -exit $(SCRIPTS)/handoff_sta.tcl > $(HANDOFF_CHECK)/sta_$*.log 2>&1 \
	  || (grep -v "^Warning" $(HANDOFF_CHECK)/sta_$*.log | tail -15; exit 1)
	@grep "^handoff_sta:" $(HANDOFF_CHECK)/sta_$*.log
	$(PYTHON) $(SCRIPTS)/handoff_log.py $(HANDOFF_CHECK)/sta_$*.log --allow "^Warning 1212: $(LIB_DIR)/asap7sc7p5t_\S+ line \d+, timing group from output port\.$$" \
	  --allow "^Warning 1111: cell asap7sc7p5t_SIMPLE_RVT_FF_\w+/\w+ \w+ -> \w+ timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_\w+/\w+\.$$"
	@grep "^handoff_sta: .* setup .* hold" $(HANDOFF_CHECK)/sta_$*.log > $(HANDOFF_CHECK)/sta_$*.summary

# Show that the read-back fails on bad views
# The bad views are made from the hand-off itself, in a folder of hard links where every changed
# file is written anew.
HANDOFF_CASE := $(BUILD)/handoff_case
handoff_fails = if $(MAKE) --no-print-directory -f flow/flow.mk HANDOFF=$(HANDOFF_CASE) $(1) > $(HANDOFF_CASE)/$(1).log 2>&1; then \
	  echo "handoff-check-case: $(1) passed $(2)"; exit 1; fi
handoff-check-case:
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@cp -al $(HANDOFF)/$(PART) $(HANDOFF)/$(TOP) $(HANDOFF)/SHA256SUMS $(HANDOFF_CASE)/

	@echo "handoff-check-case: missing view"
	@rm $(HANDOFF_CASE)/$(TOP)/$(TOP)_tt.lib
	@$(call handoff_fails,handoff-check-files,a missing Liberty file)
	@grep "FAIL missing $(HANDOFF_CASE)/$(TOP)/$(TOP)_tt.lib" $(HANDOFF_CASE)/handoff-check-files.log

	@echo "handoff-check-case: changed constraints"
	@ln $(HANDOFF)/$(TOP)/$(TOP)_tt.lib $(HANDOFF_CASE)/$(TOP)/
	@sed '$$a set_load 6 [all_outputs]' $(HANDOFF)/$(PART)/$(PART).func.sdc > $(HANDOFF_CASE)/changed.sdc
	@mv -f $(HANDOFF_CASE)/changed.sdc $(HANDOFF_CASE)/$(PART)/$(PART).func.sdc
	@$(call handoff_fails,handoff-check-files,a changed SDC)
	@grep "$(PART)/$(PART).func.sdc: FAILED" $(HANDOFF_CASE)/handoff-check-files.log

	@echo "handoff-check-case: open quarter and renamed pin"
	@$(PYTHON) $(SCRIPTS)/handoff_case.py lef-open $(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF_CASE)/open.lef
	@mv -f $(HANDOFF_CASE)/open.lef $(HANDOFF_CASE)/$(TOP)/$(TOP).lef
	@sed 's/pin("scan_en")/pin("scan_enable")/' $(HANDOFF)/$(PART)/$(PART)_ss.lib > $(HANDOFF_CASE)/renamed.lib
	@mv -f $(HANDOFF_CASE)/renamed.lib $(HANDOFF_CASE)/$(PART)/$(PART)_ss.lib
	@$(call handoff_fails,handoff-check-views,an open quarter and a renamed pin)
	@grep "FAIL $(TOP): quarter .* open on M5$$" $(HANDOFF_CASE)/handoff-check-views.log
	@grep "FAIL $(PART) ss: Liberty and LEF pins differ, Liberty only \['scan_enable'\], LEF only \['scan_en'\]" \
	  $(HANDOFF_CASE)/handoff-check-views.log

	@echo "handoff-check-case: wrong GDS and a drawn quarter"
	@ln -f $(HANDOFF)/$(PART)/$(PART).gds $(HANDOFF_CASE)/$(TOP)/$(TOP).gds
	@$(call handoff_fails,handoff-check-gds-$(TOP),the partition's GDS as the top's)
	@grep "FAIL top cell is \['$(PART)'\], not \[$(TOP)\]" $(HANDOFF_CASE)/handoff-check-gds-$(TOP).log
	@if $(KLAYOUT_PYTHON) $(SCRIPTS)/handoff_gds.py $(HANDOFF)/$(PART)/$(PART).gds $(PART) --l-shaped > $(HANDOFF_CASE)/quarter.log 2>&1; then \
	  echo "handoff-check-case: handoff_gds.py passed a drawn quarter"; exit 1; fi
	@grep "FAIL shapes in the quarter" $(HANDOFF_CASE)/quarter.log | cut -c1-120

	@echo "handoff-check-case: unknown warning"
	@printf 'Warning 1140: a.lib line 2, library a already exists.\n' > $(HANDOFF_CASE)/warning.log
	@if $(PYTHON) $(SCRIPTS)/handoff_log.py $(HANDOFF_CASE)/warning.log --allow "^Warning 1212" > $(HANDOFF_CASE)/log.log 2>&1; then \
	  echo "handoff-check-case: handoff_log.py passed an unknown warning"; exit 1; fi
	@grep "FAIL 1 warnings or errors" $(HANDOFF_CASE)/log.log

	@echo "handoff-check-case: net without parasitics"
	@ln -f $(HANDOFF)/$(PART)/$(PART)_ss.lib $(HANDOFF_CASE)/$(PART)/
	@$(PYTHON) $(SCRIPTS)/handoff_case.py spef-drop $(HANDOFF)/$(TOP)/$(TOP).spef $(HANDOFF_CASE)/dropped.spef
	@mv -f $(HANDOFF_CASE)/dropped.spef $(HANDOFF_CASE)/$(TOP)/$(TOP).spef
	@$(call handoff_fails,handoff-check-sta-$(TOP).func,a SPEF without one net)
	@grep "handoff_sta: 1 loaded and 0 partially loaded drivers without parasitics" $(HANDOFF_CASE)/handoff-check-sta-$(TOP).func.log
	@echo "handoff-check-case: the read-back failed every bad view as it should"
