# Physical flow through placement, and the partition's clock tree and global route

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
THREADS ?= 8
MAIN_TAPS ?= 2

SHELL := /bin/bash
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
BUILD ?= build/flow
SCRIPTS := flow/scripts
STAMP := $(PYTHON) $(SCRIPTS)/stamp.py

# Kit views at the slow corner
VTS := LVT RVT SLVT
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SS_LIBS := $(foreach vt,$(VTS),$(call lib_set,$(vt)))
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Macro views
# The Liberty copies carry no power groups, so each macro counts only its estimate.
REGFILE_LEF := $(PLATFORM)/lef/fakeregfile_64x64.lef
RAM_LEF := $(PLATFORM)/lef/fakeram7_128x64.lef
REGFILE_LIB := $(BUILD)/lib/fakeregfile_64x64.lib
RAM_LIB := $(BUILD)/lib/fakeram7_128x64.lib

RTL_FILES := $(shell $(PYTHON) $(SCRIPTS)/rtl_files.py)

export FLOW_HOME PLATFORM THREADS TECH_LEF
export LIB_FILES := $(SS_LIBS)
export CELL_LEFS
export PERIOD_PS := 941

.PHONY: handoff views-aarhus_eq bump-sources all flow-ci synth floorplan pdn drop place sweep early check check-case check-sdc check-sdc-case lib FORCE
.PHONY: synth-subcarrier_eq floorplan-subcarrier_eq pdn-subcarrier_eq place-subcarrier_eq cts-subcarrier_eq groute-subcarrier_eq route-subcarrier_eq eco-subcarrier_eq finish-subcarrier_eq gds-subcarrier_eq views-subcarrier_eq
.PHONY: synth-aarhus_eq floorplan-aarhus_eq pdn-aarhus_eq place-aarhus_eq cts-aarhus_eq groute-aarhus_eq route-aarhus_eq eco-aarhus_eq eco2-aarhus_eq slew-buffer-aarhus_eq finish-aarhus_eq gds-aarhus_eq
.DELETE_ON_ERROR:
.SECONDARY:

all: place-subcarrier_eq place-aarhus_eq

# Run-time macro Liberty
lib: $(REGFILE_LIB) $(RAM_LIB)

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib $(SCRIPTS)/strip_power.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(SCRIPTS)/strip_power.py $< $@

# Level settings
# Both levels take MAIN_TAPS from the configuration package, which the define sets.
DEFINES := EQ_MAIN_TAPS=$(MAIN_TAPS)
PART := subcarrier_eq
TOP := aarhus_eq
PART_DIR := $(BUILD)/$(PART)
TOP_DIR := $(BUILD)/$(TOP)

# The top is built on the routed partition's views. TOP_VIEWS=placed takes the estimates from the
# placed partition instead, for trials ahead of the partition's routing.
TOP_VIEWS ?= final
ifeq ($(TOP_VIEWS),final)
PART_LEF := $(PART_DIR)/$(PART).lef
PART_LIB_SS := $(PART_DIR)/$(PART)_ss.lib
PART_LIB_FF := $(PART_DIR)/$(PART)_ff.lib
else
PART_LEF := $(PART_DIR)/abstract.lef
PART_LIB_SS := $(PART_DIR)/abstract_ss.lib
PART_LIB_FF := $(PART_DIR)/abstract_ss.lib
endif

$(PART_DIR)/%: LEVEL := $(PART)
$(PART_DIR)/%: PARAMS := MAIN_TAPS=$(MAIN_TAPS)
$(PART_DIR)/%: BLACKBOXES :=
$(PART_DIR)/%: MACRO_LEFS := $(REGFILE_LEF)
$(PART_DIR)/%: MACRO_LIBS := $(REGFILE_LIB)
$(PART_DIR)/%: MACRO_LIBS_FF := $(REGFILE_LIB)
$(PART_DIR)/%: SCAN_THREAD :=
$(PART_DIR)/%: SIGNAL_LAYERS := M2-M6
$(PART_DIR)/%: CLOCK_LAYERS := M2-M6
$(PART_DIR)/%: YOSYS_LIBS := $(REGFILE_LIB) $(RAM_LIB)
$(PART_DIR)/%: SYNTH_SCRIPT := flow/yosys/synth.tcl
$(PART_DIR)/%: SYNTH_EXTRA :=

$(TOP_DIR)/%: LEVEL := $(TOP)
$(TOP_DIR)/%: PARAMS :=
$(TOP_DIR)/%: BLACKBOXES := $(PART)
$(TOP_DIR)/%: MACRO_LEFS := $(RAM_LEF) $(PART_LEF)
$(TOP_DIR)/%: MACRO_LIBS := $(RAM_LIB) $(PART_LIB_SS)
$(TOP_DIR)/%: MACRO_LIBS_FF := $(RAM_LIB) $(PART_LIB_FF)
$(TOP_DIR)/%: SIGNAL_LAYERS := M2-M7
$(TOP_DIR)/%: CLOCK_LAYERS := M4-M7
$(TOP_DIR)/%: YOSYS_LIBS := $(REGFILE_LIB) $(RAM_LIB)
$(TOP_DIR)/%: SYNTH_SCRIPT := flow/yosys/synth.tcl
$(TOP_DIR)/%: SYNTH_EXTRA :=
$(TOP_DIR)/%: SCAN_THREAD :=

stage_env = LEVEL=$(LEVEL) OUT_DIR=$(@D) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) MACRO_W="$(MACRO_W)" MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" MACRO_LIBS_FF="$(MACRO_LIBS_FF)" \
            SDC_FUNC=flow/constraints/$(LEVEL).func.sdc FINISH_IN=$(FINISH_IN)
openroad_run = $(stage_env) $(OPENROAD) -threads $(THREADS) -no_init -exit

# The stages that route run at a pinned thread count, whatever THREADS is, so that a layout repeats:
# the partition at 10 (route-6), the top at 12 (route-top-28). The top's route gave the same markers
# and repair figures at 10 and 12 (make-signoff-5). The top's stamps carry the count; the partition
# has routed at 10 since route-6.
$(PART_DIR)/%: ROUTE_THREADS := 10
$(TOP_DIR)/%: ROUTE_THREADS := 12
$(PART_DIR)/%: ROUTE_STAMP =
$(TOP_DIR)/%: ROUTE_STAMP = --setting "route threads $(ROUTE_THREADS)"
route_run = $(stage_env) $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -exit
python_run = $(stage_env) $(OPENROAD) -threads $(THREADS) -python -exit

# Synthesis
synth: synth-$(PART) synth-$(TOP)
synth-$(PART): $(PART_DIR)/synth.odb
synth-$(TOP): $(TOP_DIR)/synth.odb

LEVEL_RTL = $(shell $(PYTHON) $(SCRIPTS)/rtl_files.py --top $(LEVEL))
SYNTH_INPUTS = $(LEVEL_RTL) flow/yosys/synth.tcl flow/yosys/abc_speed.script $(SCRIPTS)/cell_count.py $(SYNTH_EXTRA)

$(BUILD)/%/synth.stamp: FORCE $(REGFILE_LIB) $(RAM_LIB)
	@$(STAMP) $@ --setting "$(PARAMS)" --setting "$(DEFINES)" --setting "$(BLACKBOXES)" --setting "$(SS_LIBS)" $(SYNTH_INPUTS) $(YOSYS_LIBS)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)
	@echo "synth: $(LEVEL) $(PARAMS)"
	TOP=$(LEVEL) OUT_DIR=$(@D) PARAMS="$(PARAMS)" DEFINES="$(DEFINES)" BLACKBOXES="$(BLACKBOXES)" RTL_FILES="$(RTL_FILES)" \
	  MACRO_LIBS="$(YOSYS_LIBS)" DFF_LIB=$(DFF_LIB) ABC_SCRIPT=flow/yosys/abc_speed.script \
	  $(YOSYS) -q -l $(@D)/synth.log -c $(SYNTH_SCRIPT)
	$(PYTHON) $(SCRIPTS)/cell_count.py $(@D)/synth_stat.json --params "$(PARAMS)" > $(@D)/cell_count.txt
	@cat $(@D)/cell_count.txt

$(PART_DIR)/synth_odb.stamp: $(PART_DIR)/synth.v FORCE
	@$(STAMP) $@ $(PART_DIR)/synth.v $(SCRIPTS)/synth_odb.tcl $(SCRIPTS)/kit.tcl

$(TOP_DIR)/synth_odb.stamp: $(TOP_DIR)/synth.v $(PART_LEF) FORCE
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(SCRIPTS)/synth_odb.tcl $(SCRIPTS)/kit.tcl $(PART_LEF)

$(BUILD)/%/synth.odb: $(BUILD)/%/synth_odb.stamp
	$(stage_env) MACRO_LIBS= $(OPENROAD) -threads $(THREADS) -no_init -exit $(SCRIPTS)/synth_odb.tcl \
	  > $(@D)/synth_odb.log 2>&1 || (tail -20 $(@D)/synth_odb.log; exit 1)

# Cell counts for each MAIN_TAPS value
SWEEP_TAPS := 2 3 4
sweep: $(foreach taps,$(SWEEP_TAPS),$(BUILD)/sweep/taps$(taps)/cell_count.txt)
	@cat $^

$(BUILD)/sweep/taps%/cell_count.txt: $(RTL_FILES) flow/yosys/synth.tcl flow/yosys/abc_speed.script $(SCRIPTS)/cell_count.py $(REGFILE_LIB)
	@mkdir -p $(@D)
	TOP=$(PART) OUT_DIR=$(@D) PARAMS="MAIN_TAPS=$*" DEFINES="EQ_MAIN_TAPS=$*" BLACKBOXES= RTL_FILES="$(RTL_FILES)" \
	  MACRO_LIBS="$(REGFILE_LIB) $(RAM_LIB)" DFF_LIB=$(DFF_LIB) ABC_SCRIPT=flow/yosys/abc_speed.script \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/yosys/synth.tcl
	$(PYTHON) $(SCRIPTS)/cell_count.py $(@D)/synth_stat.json --params "MAIN_TAPS=$*" > $@

# Floorplan
floorplan: floorplan-$(PART) floorplan-$(TOP)
floorplan-$(PART): $(PART_DIR)/floorplan.odb
floorplan-$(TOP): $(TOP_DIR)/floorplan.odb

$(PART_DIR)/floorplan.stamp: $(PART_DIR)/synth.odb FORCE
	@$(STAMP) $@ $(PART_DIR)/synth.v $(SCRIPTS)/floorplan_partition.py $(SCRIPTS)/floorplan_common.py

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.odb $(PART_LEF) FORCE
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(PART_LEF) $(SCRIPTS)/floorplan_top.py $(SCRIPTS)/floorplan_common.py

$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.stamp
	@echo "floorplan: $(LEVEL)"
	$(python_run) $(SCRIPTS)/floorplan_partition.py $(@D)/synth.odb $@ 2>&1 | tee $(@D)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@echo "floorplan: $(LEVEL)"
	$(python_run) $(SCRIPTS)/floorplan_top.py $(@D)/synth.odb $@ 2>&1 | tee $(@D)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Power grid
pdn: pdn-$(PART) pdn-$(TOP)

# Grid settings
$(PART_DIR)/%: MACRO_W := fakeregfile_64x64 0.003
$(PART_DIR)/%: DROP_LIMIT := 0.6
$(TOP_DIR)/%: MACRO_W := fakeram7_128x64 0.002
$(TOP_DIR)/%: DROP_LIMIT := 1.8
export VIRUS_W_PER_MM2 := 3.0
# M7 pairs every 2.7 um. M7 carried 0.5% of the top's routing (run route-top-12), and at 5.4 um
# the hub still dropped 1.83% (run drop-top-9), at 2.7 um 1.61% (drop-top-10).
export STRAP_M7 := 0.544
export PITCH_M7 := 2.7
# Eight VDD and VSS pairs of M8 and M9 straps for each 50 um bump pitch, 2 um wide, the layers'
# widest. With four pairs the top dropped 3.13% at the floorplan's estimate, with six 2.24%, and
# with eight, starting at the core's edge, 1.83% (runs drop-top-6, drop-top-7 and drop-top-9).
export STRAP_TOP := 2.0
export PITCH_TOP := 6.25
$(PART_DIR)/%: GRID_SETTINGS = $(VIRUS_W_PER_MM2) $(MACRO_W)
$(TOP_DIR)/%: GRID_SETTINGS = $(STRAP_M7) $(PITCH_M7) $(STRAP_TOP) $(PITCH_TOP) $(VIRUS_W_PER_MM2) $(MACRO_W)
pdn-$(PART): $(PART_DIR)/pdn.odb
pdn-$(TOP): $(TOP_DIR)/pdn.odb

$(BUILD)/%/pdn.stamp: $(BUILD)/%/floorplan.odb FORCE
	@$(STAMP) $@ --setting "$(GRID_SETTINGS)" \
	  $(@D)/floorplan.odb $(SCRIPTS)/pdn_$(LEVEL).tcl $(SCRIPTS)/kit.tcl $(SCRIPTS)/layer_rc.tcl

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	@echo "pdn: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/pdn_$(LEVEL).tcl 2>&1 | tee $(@D)/pdn.log; test $${PIPESTATUS[0]} -eq 0

# Drop at the floorplan with estimated virus power
drop: drop-$(PART) drop-$(TOP)
drop-$(PART): $(PART_DIR)/drop_VDD.png
drop-$(TOP): $(TOP_DIR)/drop_VDD.png

$(BUILD)/%/drop_VDD.png: $(BUILD)/%/pdn.odb $(SCRIPTS)/drop.tcl $(SCRIPTS)/drop_map.py
	@echo "drop: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/drop.tcl 2>&1 | tee $(@D)/drop.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) $(SCRIPTS)/drop_map.py $(@D)/drop_VDD.csv $(@D)/drop_VDD.png --full $(DROP_LIMIT)
	$(PYTHON) $(SCRIPTS)/drop_map.py $(@D)/drop_VSS.csv $(@D)/drop_VSS.png --full $(DROP_LIMIT) --ground

# Bump feed points for signoff, committed beside the top's configuration
bump-sources: $(TOP_DIR)/pdn.odb $(SCRIPTS)/bump_sources.py
	$(PYTHON) $(SCRIPTS)/bump_sources.py $(TOP_DIR) signoff/$(TOP).bumps.toml

# The top's stages that time the level hash the content of the macros' views, since the partition's
# views change with its layout: final-top-4 was placed on views that the partition's reroute later
# replaced, and its placement was kept because this stamp held only their names. The partition's
# macro views come from the kit.
$(PART_DIR)/%: VIEW_FILES =
$(TOP_DIR)/%: VIEW_FILES = $(sort $(MACRO_LIBS) $(MACRO_LIBS_FF))

# Placement
export PLACE_DENSITY := 0.62
place: place-$(PART) place-$(TOP)
place-$(PART): $(PART_DIR)/place.odb
place-$(TOP): $(TOP_DIR)/place.odb

$(PART_DIR)/%: PLACE_TOP_FILES =
$(TOP_DIR)/%: PLACE_TOP_FILES = $(SCRIPTS)/port_registers.tcl
$(BUILD)/%/place.stamp: $(BUILD)/%/pdn.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(PLACE_DENSITY) $(SIGNAL_LAYERS)" $(@D)/pdn.odb $(VIEW_FILES) $(PLACE_TOP_FILES) flow/constraints/$(LEVEL).func.sdc $(SCRIPTS)/scan.py \
	  $(SCRIPTS)/place.tcl $(SCRIPTS)/place_detail.tcl $(SCRIPTS)/kit.tcl $(SCRIPTS)/check_log.py \
	  $(SCRIPTS)/path_modules.py $(SCRIPTS)/layer_rc.tcl $(SCRIPTS)/ideal_clock_model.py $(SCAN_THREAD)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	@echo "place: $(LEVEL)"
	$(python_run) $(SCRIPTS)/scan.py swap $(@D)/pdn.odb $(@D)/swap.odb 2>&1 | tee $(@D)/scan_swap.log; test $${PIPESTATUS[0]} -eq 0
	$(openroad_run) $(SCRIPTS)/place.tcl 2>&1 | tee $(@D)/place_global.log; test $${PIPESTATUS[0]} -eq 0
	if [ $(LEVEL) = $(TOP) ]; then $(openroad_run) $(SCRIPTS)/port_registers.tcl 2>&1 | tee $(@D)/port_registers.log; test $${PIPESTATUS[0]} -eq 0; fi
	$(python_run) $(SCRIPTS)/scan.py stitch $(@D)/global.odb $(@D)/stitch.odb 2>&1 | tee $(@D)/scan_stitch.log; test $${PIPESTATUS[0]} -eq 0
	if [ -n "$(SCAN_THREAD)" ]; then $(python_run) $(SCAN_THREAD) $(@D)/stitch.odb $(@D)/stitch.odb 2>&1 | tee $(@D)/scan_thread.log; test $${PIPESTATUS[0]} -eq 0; fi
	$(openroad_run) $(SCRIPTS)/place_detail.tcl 2>&1 | tee $(@D)/place_detail.log; test $${PIPESTATUS[0]} -eq 0
	if [ $(LEVEL) = $(PART) ]; then $(PYTHON) $(SCRIPTS)/ideal_clock_model.py $(@D)/abstract_ss.lib; fi
	$(PYTHON) $(SCRIPTS)/path_modules.py $(@D)/reports/setup_before_repair.rpt > $(@D)/reports/paths_before_repair.txt
	$(PYTHON) $(SCRIPTS)/path_modules.py $(@D)/reports/setup.rpt > $(@D)/reports/paths.txt
	@head -12 $(@D)/reports/paths_before_repair.txt
	$(PYTHON) $(SCRIPTS)/check_log.py $(@D)

# Clock tree, both corners
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(SS_LIBS))
cts-$(PART): $(PART_DIR)/cts.odb

$(PART_DIR)/cts.stamp: $(PART_DIR)/place.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(SIGNAL_LAYERS) $(FAST_LIB_FILES)" $(@D)/place.odb flow/constraints/$(LEVEL).func.sdc \
	  $(SCRIPTS)/cts.tcl $(SCRIPTS)/scan_free.tcl $(SCRIPTS)/layer_rc.tcl

$(PART_DIR)/cts.odb: $(PART_DIR)/cts.stamp
	@echo "cts: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/cts.tcl 2>&1 | tee $(@D)/cts.log; test $${PIPESTATUS[0]} -eq 0

# The top's tree balances the partitions' insertion delay from their views
cts-$(TOP): $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(MACRO_LIBS_FF) $(SIGNAL_LAYERS) $(FAST_LIB_FILES)" $(@D)/place.odb \
	  flow/constraints/$(LEVEL).func.sdc $(MACRO_LIBS) $(MACRO_LIBS_FF) $(SCRIPTS)/cts_top.tcl $(SCRIPTS)/scan_free.tcl $(SCRIPTS)/layer_rc.tcl \
	  $(SCRIPTS)/axi_hold_free.tcl $(SCRIPTS)/clock_latency.tcl

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	@echo "cts: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/cts_top.tcl 2>&1 | tee $(@D)/cts.log; test $${PIPESTATUS[0]} -eq 0

# Global route
# M2 and M3 carry over half their tracks at the kit's flat 0.25 and M6 under 4% (run groute-1),
# so pin access gets more room on M2 and M3 and the long nets are moved up.
export ROUTE_ADJUSTMENTS := M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15
groute-$(PART): $(PART_DIR)/groute.odb
groute-$(TOP): $(TOP_DIR)/groute.odb

$(BUILD)/%/groute.stamp: $(BUILD)/%/cts.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(MACRO_LIBS_FF) $(SIGNAL_LAYERS) $(FAST_LIB_FILES) $(ROUTE_ADJUSTMENTS) $(CLOCK_LAYERS)" $(@D)/cts.odb $(VIEW_FILES) \
	  flow/constraints/$(LEVEL).func.sdc $(SCRIPTS)/global_route.tcl $(SCRIPTS)/scan_free.tcl $(SCRIPTS)/layer_rc.tcl $(SCRIPTS)/axi_hold_free.tcl

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.stamp
	@echo "groute: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/global_route.tcl 2>&1 | tee $(@D)/groute.log; test $${PIPESTATUS[0]} -eq 0

# Detailed route
route-$(PART): $(PART_DIR)/route.odb
route-$(TOP): $(TOP_DIR)/route.odb

$(BUILD)/%/route.stamp: $(BUILD)/%/groute.odb FORCE
	@$(STAMP) $@ --setting "$(SIGNAL_LAYERS) $(CLOCK_LAYERS)" $(ROUTE_STAMP) $(@D)/groute.odb $(SCRIPTS)/detail_route.tcl

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	@echo "route: $(LEVEL)"
	$(route_run) $(SCRIPTS)/detail_route.tcl 2>&1 | tee $(@D)/route.log; test $${PIPESTATUS[0]} -eq 0

# Timing repair on the extracted wires, the slow corner first and then the fast one
# The partition keeps 20 ps of hold, because flat timing reads hold inside a block 4 to 6 ps worse
# than the block alone.
$(PART_DIR)/%: ECO_MARGINS := ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=12 ECO_HOLD_MARGIN=20
$(TOP_DIR)/%: ECO_MARGINS := ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=12
eco-$(PART): $(PART_DIR)/eco.odb
eco-$(TOP): $(TOP_DIR)/eco.odb

$(BUILD)/%/eco.stamp: $(BUILD)/%/route.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(MACRO_LIBS_FF) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(FAST_LIB_FILES) $(ECO_MARGINS) $(ROUTE_ADJUSTMENTS)" $(ROUTE_STAMP) \
	  $(@D)/route.odb $(VIEW_FILES) flow/constraints/$(LEVEL).func.sdc $(SCRIPTS)/eco.tcl $(SCRIPTS)/scan_free.tcl $(SCRIPTS)/layer_rc.tcl

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	@echo "eco: $(LEVEL)"
	$(ECO_MARGINS) ECO_CORNER=ss ECO_IN=route ECO_OUT=eco_ss ECO_ROUTE=0 $(route_run) $(SCRIPTS)/eco.tcl 2>&1 | tee $(@D)/eco_ss.log; test $${PIPESTATUS[0]} -eq 0
	$(ECO_MARGINS) ECO_CORNER=ff ECO_IN=eco_ss ECO_OUT=eco ECO_ROUTE=1 $(route_run) $(SCRIPTS)/eco.tcl 2>&1 | tee $(@D)/eco_ff.log; test $${PIPESTATUS[0]} -eq 0

# Second repair of the top: slew and hold in func and shift at SS and FF, one session each, and a
# new route of the level. Sign-off read hold 7 to 14 ps worse than the flow's sessions
# (signoff-top-4 against eco-top-1), and the new route moves slack too, hence 25 ps of hold margin.
eco2-$(TOP): $(TOP_DIR)/eco2.odb
ECO2_MARGINS := ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=25 ECO_PIN_SLEW=100
eco2_run = $(ECO2_MARGINS) SDC_SHIFT=flow/constraints/$(LEVEL).shift.sdc $(route_run) $(SCRIPTS)/eco2.tcl

$(TOP_DIR)/eco2.stamp: $(TOP_DIR)/eco.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(MACRO_LIBS_FF) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(FAST_LIB_FILES) $(ECO2_MARGINS) $(ROUTE_ADJUSTMENTS)" $(ROUTE_STAMP) \
	  $(@D)/eco.odb $(VIEW_FILES) flow/constraints/$(LEVEL).func.sdc flow/constraints/$(LEVEL).shift.sdc $(SCRIPTS)/eco2.tcl $(SCRIPTS)/scan_free.tcl \
	  $(SCRIPTS)/layer_rc.tcl

$(TOP_DIR)/eco2.odb: $(TOP_DIR)/eco2.stamp
	@echo "eco2: $(LEVEL)"
	ECO_CORNER=ss ECO_MODE=func ECO_IN=eco ECO_OUT=eco2_1 ECO_ROUTE=0 $(eco2_run) 2>&1 | tee $(@D)/eco2_ss_func.log; test $${PIPESTATUS[0]} -eq 0
	ECO_CORNER=ss ECO_MODE=shift ECO_IN=eco2_1 ECO_OUT=eco2_2 ECO_ROUTE=0 $(eco2_run) 2>&1 | tee $(@D)/eco2_ss_shift.log; test $${PIPESTATUS[0]} -eq 0
	ECO_CORNER=ff ECO_MODE=shift ECO_IN=eco2_2 ECO_OUT=eco2_3 ECO_ROUTE=0 $(eco2_run) 2>&1 | tee $(@D)/eco2_ff_shift.log; test $${PIPESTATUS[0]} -eq 0
	ECO_CORNER=ff ECO_MODE=func ECO_IN=eco2_3 ECO_OUT=eco2 ECO_ROUTE=1 $(eco2_run) 2>&1 | tee $(@D)/eco2_ff_func.log; test $${PIPESTATUS[0]} -eq 0

# Buffers on the top's long wires over the slew limit after the second repair's route
slew-buffer-$(TOP): $(TOP_DIR)/slew_buffer.odb

$(TOP_DIR)/slew_buffer.stamp: $(TOP_DIR)/eco2.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS)" $(ROUTE_STAMP) \
	  $(@D)/eco2.odb flow/constraints/$(LEVEL).func.sdc $(SCRIPTS)/slew_buffer_pick.tcl $(SCRIPTS)/slew_buffer.tcl $(SCRIPTS)/layer_rc.tcl

$(TOP_DIR)/slew_buffer.odb: $(TOP_DIR)/slew_buffer.stamp
	@echo "slew_buffer: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/slew_buffer_pick.tcl > $(@D)/slew_buffer_pick.log 2>&1 || (tail -20 $(@D)/slew_buffer_pick.log; exit 1)
	@grep "^slew_buffer" $(@D)/slew_buffer_pick.log
	$(route_run) $(SCRIPTS)/slew_buffer.tcl 2>&1 | tee $(@D)/slew_buffer.log; test $${PIPESTATUS[0]} -eq 0

# Fill, final database, netlist and parasitics
finish-$(PART): $(PART_DIR)/final.odb
finish-$(TOP): $(TOP_DIR)/final.odb

# The partition is finished from its first repair stage, the top from its slew buffers.
$(PART_DIR)/%: FINISH_IN := eco
$(TOP_DIR)/%: FINISH_IN := slew_buffer
$(PART_DIR)/finish.stamp: $(PART_DIR)/eco.odb FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS)" $(@D)/eco.odb $(SCRIPTS)/slew_swap.tcl $(SCRIPTS)/finish.tcl $(SCRIPTS)/reroute.tcl \
	  $(wildcard flow/reroute/$(LEVEL).txt) flow/constraints/$(LEVEL).func.sdc

$(TOP_DIR)/finish.stamp: $(TOP_DIR)/slew_buffer.odb $(PART_DIR)/final.v $(PART_DIR)/final.spef FORCE
	@$(STAMP) $@ --setting "$(MACRO_LIBS) $(MACRO_LIBS_FF) $(SWAP_MARGINS)" $(@D)/slew_buffer.odb $(SCRIPTS)/slew_swap.tcl $(SCRIPTS)/finish.tcl \
	  $(SCRIPTS)/reroute.tcl flow/constraints/$(LEVEL).func.sdc flow/constraints/$(LEVEL).shift.sdc $(SCRIPTS)/flat_netlist.tcl \
	  $(SCRIPTS)/flat_read.tcl $(SCRIPTS)/setup_swap.tcl $(PART_DIR)/final.v $(PART_DIR)/final.spef

$(PART_DIR)/final.odb: $(PART_DIR)/finish.stamp
	@echo "finish: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/slew_swap.tcl > $(@D)/slew_swap.log 2>&1 || (tail -20 $(@D)/slew_swap.log; exit 1)
	@tail -1 $(@D)/slew_swap.log
	$(route_run) $(SCRIPTS)/finish.tcl 2>&1 | tee $(@D)/finish.log; test $${PIPESTATUS[0]} -eq 0

# The top's hold swaps are chosen on the flat chip, with the partition's final netlist and
# parasitics under each copy, at FF in func and then in shift. Its setup swaps are chosen flat at
# SS in func, then on the top with the partition's views, which judges the ports as sign-off does,
# and checked for hold at FF in both modes, on the flat chip and then on the top with the views,
# since each reading misses paths that the other sees (run signoff-top-12). finish.tcl applies both lists from
# slew_swap.txt with the slew swaps.
SWAP_MARGINS := SWAP_SETUP_MARGIN=10 SWAP_HOLD_MARGIN=10 SWAP_FLAT_HOLD_MARGIN=5
swap_run = $(SWAP_MARGINS) PART_NETLIST=$(PART_DIR)/final.v PART_SPEF=$(PART_DIR)/final.spef \
  TOP_NETLIST=$(@D)/setup_swap.v TOP_SPEF=$(@D)/slew_swap.spef SLEW_SWAPS=$(@D)/slew_swap.txt \
  MACRO_LIBS="$(REGFILE_LIB) $(RAM_LIB)" $(STA) -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/setup_swap.tcl

$(TOP_DIR)/final.odb: $(TOP_DIR)/finish.stamp
	@echo "finish: $(LEVEL)"
	$(openroad_run) $(SCRIPTS)/slew_swap.tcl > $(@D)/slew_swap.log 2>&1 || (tail -20 $(@D)/slew_swap.log; exit 1)
	@tail -1 $(@D)/slew_swap.log
	$(openroad_run) $(SCRIPTS)/flat_netlist.tcl > $(@D)/flat_netlist.log 2>&1 || (tail -20 $(@D)/flat_netlist.log; exit 1)
	SWAP_STEP=flathold MODE=func CORNER=ff OUT_DIR=$(@D)/hold_swap_func SWAP_OUT=$(@D)/hold_swap_func.txt $(swap_run) \
	  > $(@D)/hold_swap_func.log 2>&1 || (grep -v ^Warning $(@D)/hold_swap_func.log | tail -20; exit 1)
	SWAP_STEP=flathold MODE=shift CORNER=ff OUT_DIR=$(@D)/hold_swap_shift HOLD_SWAPS=$(@D)/hold_swap_func.txt SWAP_OUT=$(@D)/hold_swap.txt \
	  $(swap_run) > $(@D)/hold_swap_shift.log 2>&1 || (grep -v ^Warning $(@D)/hold_swap_shift.log | tail -20; exit 1)
	SWAP_STEP=setup MODE=func CORNER=ss OUT_DIR=$(@D)/setup_swap_ss HOLD_SWAPS=$(@D)/hold_swap.txt SWAP_OUT=$(@D)/setup_swap_ss.txt $(swap_run) > $(@D)/setup_swap_ss.log 2>&1 \
	  || (grep -v ^Warning $(@D)/setup_swap_ss.log | tail -20; exit 1)
	SWAP_STEP=setup SWAP_VIEW=top TOP_MACRO_LIBS="$(MACRO_LIBS)" MODE=func CORNER=ss OUT_DIR=$(@D)/setup_swap_top HOLD_SWAPS=$(@D)/hold_swap.txt SWAP_IN=$(@D)/setup_swap_ss.txt \
	  SWAP_OUT=$(@D)/setup_swap_top.txt $(swap_run) > $(@D)/setup_swap_top.log 2>&1 || (grep -v ^Warning $(@D)/setup_swap_top.log | tail -20; exit 1)
	SWAP_STEP=hold MODE=shift CORNER=ff OUT_DIR=$(@D)/setup_swap_ff_shift HOLD_SWAPS=$(@D)/hold_swap.txt SWAP_IN=$(@D)/setup_swap_top.txt SWAP_OUT=$(@D)/setup_swap_ff_shift.txt $(swap_run) \
	  > $(@D)/setup_swap_ff_shift.log 2>&1 || (grep -v ^Warning $(@D)/setup_swap_ff_shift.log | tail -20; exit 1)
	SWAP_STEP=hold MODE=func CORNER=ff OUT_DIR=$(@D)/setup_swap_ff_func HOLD_SWAPS=$(@D)/hold_swap.txt SWAP_IN=$(@D)/setup_swap_ff_shift.txt SWAP_OUT=$(@D)/setup_swap_ff_func.txt $(swap_run) \
	  > $(@D)/setup_swap_ff_func.log 2>&1 || (grep -v ^Warning $(@D)/setup_swap_ff_func.log | tail -20; exit 1)
	SWAP_STEP=hold SWAP_VIEW=top TOP_MACRO_LIBS="$(MACRO_LIBS_FF)" MODE=shift CORNER=ff OUT_DIR=$(@D)/setup_swap_top_ff_shift HOLD_SWAPS=$(@D)/hold_swap.txt \
	  SWAP_IN=$(@D)/setup_swap_ff_func.txt SWAP_OUT=$(@D)/setup_swap_top_ff_shift.txt $(swap_run) > $(@D)/setup_swap_top_ff_shift.log 2>&1 \
	  || (grep -v ^Warning $(@D)/setup_swap_top_ff_shift.log | tail -20; exit 1)
	SWAP_STEP=hold SWAP_VIEW=top TOP_MACRO_LIBS="$(MACRO_LIBS_FF)" MODE=func CORNER=ff OUT_DIR=$(@D)/setup_swap_top_ff_func HOLD_SWAPS=$(@D)/hold_swap.txt \
	  SWAP_IN=$(@D)/setup_swap_top_ff_shift.txt SWAP_OUT=$(@D)/setup_swap.txt $(swap_run) > $(@D)/setup_swap_top_ff_func.log 2>&1 \
	  || (grep -v ^Warning $(@D)/setup_swap_top_ff_func.log | tail -20; exit 1)
	@grep -h "^setup_swap: .* WNS" $(@D)/hold_swap_func.log $(@D)/hold_swap_shift.log $(@D)/setup_swap_ss.log $(@D)/setup_swap_top.log \
	  $(@D)/setup_swap_ff_shift.log $(@D)/setup_swap_ff_func.log $(@D)/setup_swap_top_ff_shift.log $(@D)/setup_swap_top_ff_func.log
	cat $(@D)/setup_swap.txt $(@D)/hold_swap.txt >> $(@D)/slew_swap.txt
	$(openroad_run) $(SCRIPTS)/finish.tcl 2>&1 | tee $(@D)/finish.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# GDS, streamed by KLayout
# The technology file names its LEFs relative to the DEF's folder, so it is written there, and
# it reads no other LEF from that folder, which holds the partition's own abstract.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PART_DIR)/%: MACRO_GDS :=
$(TOP_DIR)/%: MACRO_GDS := $(PART_DIR)/final.gds
gds-$(PART): $(PART_DIR)/final.gds
gds-$(TOP): $(TOP_DIR)/final.gds
# The top's GDS holds the partition's, so it follows it, unless the top takes the partition as
# it stands (TOP_ONLY=1).
ifneq ($(TOP_ONLY),1)
$(TOP_DIR)/final.gds: $(PART_DIR)/final.gds
endif

$(BUILD)/%/final.gds: $(BUILD)/%/final.def
	@echo "gds: $(LEVEL)"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(@D)
	sed -i 's#<lefdef>#<lefdef><read-lef-with-def>false</read-lef-with-def>#' $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd out_file=$(@D)/partial.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $(@D)/partial.gds $@

# Partition views for the top, one corner a session
# Stamped by content like the stages, so that a new checkout beside an old build keeps them.
# Several corners in one session give the fast view the slow clock-to-output. The views drop
# set_driving_cell, which write_timing_model would count into every arc, and the mode constants,
# so that scan and functional arcs both appear. write_timing_model ignores derates, and the top
# derates the view's delay arcs but not its checks, so timing_view.tcl moves each input's setup
# and hold arcs by what the derates cost inside (the top read hold 19 ps better than flat timing
# without this).
# Clock slews at which the views are written, joined into tables over the clock pin's transition
VIEW_CLOCK_SLEWS := 0 25 50 100 200
LIBS_ss := $(SS_LIBS)
LIBS_ff := $(FAST_LIB_FILES)
LIBS_tt := $(subst _SS_,_TT_,$(SS_LIBS))
views-$(PART): $(foreach corner,ss tt ff,$(PART_DIR)/$(PART)_$(corner).lib) $(PART_DIR)/$(PART).lef

$(PART_DIR)/views.sdc: flow/constraints/$(PART).func.sdc
	grep -v -e set_driving_cell -e set_case_analysis -e set_timing_derate $< > $@

# The derates, which each view folds into its input checks after the model is written
$(BUILD)/%/views_derate.sdc: flow/constraints/%.func.sdc
	@mkdir -p $(@D)
	grep set_timing_derate $< > $@

# TOP_ONLY=1 takes the partition's views as they stand, so that the top can be built while the
# partition is changed. Without it the top follows every change of the partition.
ifeq ($(TOP_ONLY),1)
$(PART_DIR)/$(PART)_%.lib:
	@test -f $@

$(PART_DIR)/$(PART).lef:
	@test -f $@
else
$(PART_DIR)/views.stamp: $(PART_DIR)/final.odb FORCE
	@$(STAMP) $@ --setting "$(SS_LIBS) $(FAST_LIB_FILES) $(VIEW_CLOCK_SLEWS)" $(PART_DIR)/final.odb $(PART_DIR)/final.spef \
	  flow/constraints/$(PART).func.sdc $(SCRIPTS)/timing_view.tcl $(SCRIPTS)/view_join.tcl $(SCRIPTS)/abstract_lef.tcl

$(PART_DIR)/$(PART)_%.lib: $(PART_DIR)/views.stamp | $(PART_DIR)/views.sdc $(PART_DIR)/views_derate.sdc
	VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$*)" VIEW_DERATE=$(PART_DIR)/views_derate.sdc VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" $(openroad_run) $(SCRIPTS)/timing_view.tcl > $(@D)/view_$*.log 2>&1 || (tail -20 $(@D)/view_$*.log; exit 1)

$(PART_DIR)/$(PART).lef: $(PART_DIR)/views.stamp
	$(openroad_run) $(SCRIPTS)/abstract_lef.tcl > $(@D)/abstract_lef.log 2>&1 || (tail -20 $(@D)/abstract_lef.log; exit 1)
endif

# Partition views for the top
# These are estimates from the placed partition, before its clock tree, so the model's clock
# insertion is removed and the top is timed with ideal clocks into the partitions.
$(PART_DIR)/abstract.lef $(PART_DIR)/abstract_ss.lib: $(PART_DIR)/place.odb
	@test -f $@

# Checks
check: $(PART_DIR)/place.odb
	$(python_run) checks/floorplan_check.py $(PART) $(PART_DIR)/place.odb

# Show that the floorplan check fails on a bad database
check-case: $(PART_DIR)/place.odb
	@mkdir -p $(BUILD)/tests
	$(python_run) tests/cases/floorplan_bad.py $(PART_DIR)/place.odb $(BUILD)/tests/floorplan_bad.odb
	@if $(python_run) checks/floorplan_check.py $(PART) $(BUILD)/tests/floorplan_bad.odb > $(BUILD)/tests/floorplan_bad.log 2>&1; then \
	  echo "check-case: floorplan_check passed a bad database"; exit 1; fi
	@grep "FAIL macro .* pins face [WE] " $(BUILD)/tests/floorplan_bad.log
	@grep "FAIL pins on their planned sides" $(BUILD)/tests/floorplan_bad.log
	@grep "FAIL scan_en reaches" $(BUILD)/tests/floorplan_bad.log
	@echo "check-case: floorplan_check failed the bad database as it should"

# Floorplan check of the top, whose chains pass the partition copies and the lockup latches
.PHONY: check-top check-top-case
check-top: $(TOP_DIR)/place.odb
	$(python_run) checks/floorplan_check.py $(TOP) $(TOP_DIR)/place.odb

# Show that the top's chain walk fails on a cut chain, two swapped partitions and a skipped latch
check-top-case: $(TOP_DIR)/place.odb
	@mkdir -p $(BUILD)/tests
	$(python_run) tests/cases/floorplan_top_bad.py $(TOP_DIR)/place.odb $(BUILD)/tests/floorplan_top_bad.odb
	@if $(python_run) checks/floorplan_check.py $(TOP) $(BUILD)/tests/floorplan_top_bad.odb > $(BUILD)/tests/floorplan_top_bad.log 2>&1; then \
	  echo "check-top-case: floorplan_check passed a bad database"; exit 1; fi
	@grep "FAIL chain 1 runs .* through u_sc3, u_sc0, 2 latches and 0 flops of its own, stops after" $(BUILD)/tests/floorplan_top_bad.log
	@grep "FAIL chain 3 runs .*, order u_sc3 latch u_sc1 latch u_sc0 latch u_sc2 latch flops where" $(BUILD)/tests/floorplan_top_bad.log
	@grep "FAIL chain 5 runs .* through u_sc3, u_sc0, u_sc1, u_sc2, 3 latches and" $(BUILD)/tests/floorplan_top_bad.log
	@echo "check-top-case: floorplan_check failed the bad database as it should"

# Floorplan check of the routed top: the quarter kept out of cells and wires, the channels and chains
.PHONY: check-final-top check-final-top-case
check-final-top: $(TOP_DIR)/final.odb
	$(python_run) checks/floorplan_check.py $(TOP) $(TOP_DIR)/final.odb

# Show that it fails on a routed database with one wire in the northeast quarter
check-final-top-case: $(TOP_DIR)/final.odb
	@mkdir -p $(BUILD)/tests
	$(python_run) tests/cases/floorplan_final_bad.py $(TOP_DIR)/final.odb $(BUILD)/tests/floorplan_final_bad.odb
	@if $(python_run) checks/floorplan_check.py $(TOP) $(BUILD)/tests/floorplan_final_bad.odb > $(BUILD)/tests/floorplan_final_bad.log 2>&1; then \
	  echo "check-final-top-case: floorplan_check passed a bad database"; exit 1; fi
	@grep "FAIL northeast quarter free of rows, cells and wires (1 found: \['quarter_probe'\])" $(BUILD)/tests/floorplan_final_bad.log
	@echo "check-final-top-case: floorplan_check failed the bad database as it should"

# Constraints of both modes on the placed partition
check-sdc: $(PART_DIR)/place.odb
	@for mode in func shift; do \
	  DATABASE=$(PART_DIR)/place.odb SDC=flow/constraints/$(PART).$$mode.sdc SDC_LOG=$(PART_DIR)/reports/sdc_$$mode.log \
	    LEVEL=$(PART) MACRO_LIBS="$(REGFILE_LIB)" $(OPENROAD) -threads $(THREADS) -no_init -exit $(SCRIPTS)/sdc_check.tcl \
	    2>&1 | grep "sdc_check" ; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Show that the constraint check fails on bad constraints
check-sdc-case: $(PART_DIR)/place.odb
	@mkdir -p $(BUILD)/tests
	@if DATABASE=$(PART_DIR)/place.odb SDC=tests/cases/sdc_bad.sdc SDC_LOG=$(BUILD)/tests/sdc_bad.log \
	  MACRO_LIBS="$(REGFILE_LIB)" $(OPENROAD) -threads $(THREADS) -no_init -exit $(SCRIPTS)/sdc_check.tcl \
	  > $(BUILD)/tests/sdc_bad.out 2>&1; then echo "check-sdc-case: sdc_check passed bad constraints"; exit 1; fi
	@grep "FAIL.*smp_in_vaild' not found" $(BUILD)/tests/sdc_bad.out
	@grep "FAIL.*unconstrained endpoint" $(BUILD)/tests/sdc_bad.out
	@echo "check-sdc-case: sdc_check failed the bad constraints as it should"

early: $(PART_DIR)/place.odb $(TOP_DIR)/synth.v
	signoff run signoff/$(PART).toml --early $(PART_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v

flow-ci:
	@start=$$(date +%s); \
	$(MAKE) -f flow/flow.mk place-$(PART) check check-case check-sdc check-sdc-case early && \
	echo "flow-ci: passed in $$(( $$(date +%s) - start )) s"

FORCE:

# Print a setting
print-%:
	@echo $($*)

include flow/handoff.mk
