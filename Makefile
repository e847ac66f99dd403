LEVEL ?= mtna_port
THREADS ?= 4
SYNTH_EFFORT ?= 2

.DEFAULT_GOAL := all

LEVELS := mtna_port mtna_top
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# The thread count is part of what makes a run repeat.
ifeq ($(filter $(THREADS),4 8),)
$(error THREADS must be 4 or 8)
endif

BUILD := $(CURDIR)/build/$(LEVEL)
PORT_BUILD := $(CURDIR)/build/mtna_port

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT

kit_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Plain flops with a Q output have no scan twin, and the platform bars the weak xp cells.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# Scan flops and clock gates come in after synthesis, and placement may size them.
PLACE_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# DESIGN
RTL_COMMON := rtl/mtna_pkg.sv $(sort $(wildcard rtl/common/*.sv))
SDC := constraints/$(LEVEL).func.sdc
SCAN_SDC := constraints/scan_lockup.func.sdc
SHIFT_SDC := constraints/$(LEVEL).shift.sdc
SDC_DIR := /opt/signoff

ifeq ($(LEVEL),mtna_port)
RTL_FILES := $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv))
MACROS :=
BLACKBOXES :=
BLOCK_LEFS :=
BLOCK_SLOW_LIBS :=
BLOCK_TYPICAL_LIBS :=
BLOCK_FAST_LIBS :=
BLOCK_GDS :=
EMPTY_MACROS :=
else
RTL_FILES := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/port/mtna_port.sv
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46
BLACKBOXES := mtna_port
BLOCK_LEFS := $(PORT_BUILD)/views/mtna_port.lef
BLOCK_SLOW_LIBS := $(PORT_BUILD)/views/mtna_port.slow.lib
BLOCK_TYPICAL_LIBS := $(PORT_BUILD)/views/mtna_port.typical.lib
BLOCK_FAST_LIBS := $(PORT_BUILD)/views/mtna_port.fast.lib
BLOCK_GDS := $(PORT_BUILD)/mtna_port.gds
# The kit's SRAMs and register files have abstracts only, so the top's GDS keeps their cells empty.
EMPTY_MACROS := fake.*
endif

MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)

# Macro views come last, because the first Liberty file sets the units.
SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
TYPICAL_LIBS := $(call kit_libs,TT) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)
FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)

export TOP := $(LEVEL)
export LEVEL BUILD THREADS SYNTH_EFFORT PLATFORM_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS BLOCK_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS DONT_USE_CELLS PLACE_DONT_USE_CELLS
export RTL_FILES BLACKBOXES SDC SCAN_SDC SHIFT_SDC SDC_DIR
export LEVEL_DIR := $(CURDIR)/flow/$(LEVEL)

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings change, never on dates alone.
define content_stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE | $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Microns per pixel, so that either picture stays under about 1,500 pixels across
PICTURE_RESOLUTION_mtna_port := 0.25
PICTURE_RESOLUTION_mtna_top := 0.7

# The level's own scripts (trunks, groups, boundary cells) are sourced by several stages.
FLOW_COMMON := flow/load.tcl $(wildcard flow/$(LEVEL)/*.tcl) $(SDC) $(SCAN_SDC) $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS)

$(eval $(call content_stamp,synth,tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC) $(BLOCK_SLOW_LIBS),$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SLOW_LIBS)))
$(eval $(call content_stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/pin_procs.tcl $(FLOW_COMMON) $(wildcard flow/$(LEVEL)/*.tcl),$(SLOW_LIBS) $(PLACE_DONT_USE_CELLS)))
$(eval $(call content_stamp,scan,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(eval $(call content_stamp,grid,$(BUILD)/3_scan.odb flow/grid.tcl $(FLOW_COMMON) flow/$(LEVEL)/grid.tcl,))
$(eval $(call content_stamp,global,$(BUILD)/4_grid.odb flow/global_place.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call content_stamp,stitch,$(BUILD)/5_global.odb flow/scan_stitch.tcl $(FLOW_COMMON),))
$(eval $(call content_stamp,place,$(BUILD)/6_stitch.odb flow/place.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call content_stamp,cts,$(BUILD)/7_place.odb flow/cts.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call content_stamp,shift_hold,$(BUILD)/8_cts.odb flow/shift_hold.tcl $(SHIFT_SDC) $(FLOW_COMMON),$(THREADS)))
$(eval $(call content_stamp,global_route,$(BUILD)/8_shift_hold.odb flow/global_route.tcl $(FLOW_COMMON),$(THREADS)))
$(eval $(call content_stamp,detail_route,$(BUILD)/9_global_route.odb flow/detail_route.tcl $(FLOW_COMMON),$(THREADS)))
ECO_INPUTS_mtna_top := flow/flat_hold_list.tcl scripts/flat_timing.tcl constraints/mtna_top.flat.shift.sdc
$(eval $(call content_stamp,eco,$(BUILD)/10_detail_route.odb flow/eco.tcl $(ECO_INPUTS_$(LEVEL)) $(FLOW_COMMON),$(THREADS)))
$(eval $(call content_stamp,fill,$(BUILD)/10_eco.odb flow/fill.tcl $(FLOW_COMMON),))
$(eval $(call content_stamp,gds,$(BUILD)/11_fill.def scripts/merge_gds.py $(BLOCK_GDS) $(BLOCK_LEFS),$(CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS) $(EMPTY_MACROS) block_gds=$(BLOCK_GDS)))
$(eval $(call content_stamp,views,$(BUILD)/11_fill.odb flow/views.tcl scripts/abstract_pins.py $(SHIFT_SDC) $(FLOW_COMMON),$(TYPICAL_LIBS) $(FAST_LIBS)))
$(eval $(call content_stamp,report,$(BUILD)/7_place.odb flow/report.tcl $(FLOW_COMMON),))
$(eval $(call content_stamp,abstract,$(BUILD)/7_place.odb flow/abstract.tcl $(FLOW_COMMON),$(TYPICAL_LIBS) $(FAST_LIBS)))
$(eval $(call content_stamp,picture,$(BUILD)/11_fill.def scripts/layout_picture.tcl,$(PICTURE_RESOLUTION_$(LEVEL))))

# STAGES
.PHONY: all synth floorplan scan grid global stitch place cts shift_hold global_route detail_route eco fill gds views report abstract picture final_check versions clean FORCE
all: report picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
grid: $(BUILD)/4_grid.odb
global: $(BUILD)/5_global.odb
stitch: $(BUILD)/6_stitch.odb
place: $(BUILD)/7_place.odb
cts: $(BUILD)/8_cts.odb
shift_hold: $(BUILD)/8_shift_hold.odb
global_route: $(BUILD)/9_global_route.odb
detail_route: $(BUILD)/10_detail_route.odb
eco: $(BUILD)/10_eco.odb
fill: $(BUILD)/11_fill.odb
gds: $(BUILD)/$(LEVEL).gds
views: $(BUILD)/views/$(LEVEL).lef
report: $(BUILD)/reports/summary.txt
abstract: $(BUILD)/abstract/$(LEVEL).lef
picture: runs/$(LEVEL).png

$(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/abstract $(BUILD)/views:
	mkdir -p $@

run_stage = $(PNR_CMD) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	$(SYNTH_CMD) > $(BUILD)/logs/synth.log 2>&1 || { tail -40 $(BUILD)/logs/synth.log; exit 1; }
	@tail -4 $(BUILD)/logs/synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call run_stage,floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan.sha
	$(call run_stage,scan_swap)

$(BUILD)/4_grid.odb: $(BUILD)/stamps/grid.sha
	$(call run_stage,grid)

$(BUILD)/5_global.odb: $(BUILD)/stamps/global.sha
	$(call run_stage,global_place)

$(BUILD)/6_stitch.odb: $(BUILD)/stamps/stitch.sha
	$(call run_stage,scan_stitch)

$(BUILD)/7_place.odb $(BUILD)/7_place.def &: $(BUILD)/stamps/place.sha
	$(call run_stage,place)

$(BUILD)/8_cts.odb: $(BUILD)/stamps/cts.sha
	$(call run_stage,cts)

$(BUILD)/8_shift_hold.odb: $(BUILD)/stamps/shift_hold.sha
	$(call run_stage,shift_hold)

$(BUILD)/9_global_route.odb: $(BUILD)/stamps/global_route.sha
	$(call run_stage,global_route)

$(BUILD)/10_detail_route.odb: $(BUILD)/stamps/detail_route.sha
	$(call run_stage,detail_route)

# The top's routed, repaired layout is timed flat in shift with the partition's routed netlist, and each
# client output under the margin is listed for the last pass of the repair stage.
flat_hold_list = TIMING_MODE=shift TIMING_CORNER=$(1) TIMING_REPORT_DIR=$(BUILD)/reports TIMING_LIBS="$(TIMING_LIBS_$(1))" \
  TIMING_SDC=$(CURDIR)/constraints/mtna_top.flat.shift.sdc TIMING_TOP_NETLIST=$(BUILD)/10_eco_func.v \
  TIMING_TOP_SPEF=$(BUILD)/10_eco_func.spef TIMING_PORT_NETLIST=$(PORT_BUILD)/mtna_port.v \
  TIMING_PORT_SPEF=$(PORT_BUILD)/mtna_port.spef FLAT_HOLD_LIST=$(BUILD)/flat_hold.$(1).txt \
  $(PNR_CMD) flow/flat_hold_list.tcl > $(BUILD)/logs/flat_hold_$(1).log 2>&1 || { tail -20 $(BUILD)/logs/flat_hold_$(1).log; exit 1; }

# The clock paths of late registers where the level sets a target, the repair rounds on the shift
# constraints where it sets any, then those on the functional ones, then the padding of the outputs that
# flat timing lists.
$(BUILD)/10_eco.odb: $(BUILD)/stamps/eco.sha
	ECO_MODE=tree $(PNR_CMD) flow/eco.tcl > $(BUILD)/logs/eco_tree.log 2>&1 || { tail -40 $(BUILD)/logs/eco_tree.log; exit 1; }
	for corner in fast slow; do \
	  ECO_MODE=shift ECO_CORNER=$$corner $(PNR_CMD) flow/eco.tcl > $(BUILD)/logs/eco_shift_$$corner.log 2>&1 || { tail -40 $(BUILD)/logs/eco_shift_$$corner.log; exit 1; }; \
	done
	$(call run_stage,eco)
	rm -f $(BUILD)/flat_hold.*.txt
	$(if $(filter mtna_top,$(LEVEL)),$(call flat_hold_list,fast))
	$(if $(filter mtna_top,$(LEVEL)),$(call flat_hold_list,slow))
	ECO_MODE=flat $(PNR_CMD) flow/eco.tcl > $(BUILD)/logs/eco_flat.log 2>&1 || { tail -40 $(BUILD)/logs/eco_flat.log; exit 1; }

$(BUILD)/11_fill.odb $(BUILD)/11_fill.def $(BUILD)/$(LEVEL).v &: $(BUILD)/stamps/fill.sha
	$(call run_stage,fill)

$(BUILD)/$(LEVEL).gds: $(BUILD)/stamps/gds.sha
	klayout -zz -rd def_file=$(BUILD)/11_fill.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" -rd cell_gds="$(CELL_GDS) $(BLOCK_GDS)" \
	  -rd block_gds="$(BLOCK_GDS)" -rd allow_empty="$(EMPTY_MACROS)" -r scripts/merge_gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# The routed level against what CI holds it to; it reads the pending list, so it always runs.
final_check: $(BUILD)/11_fill.odb
	PENDING_FILE=signoff/pending $(PNR_CMD) flow/final_check.tcl > $(BUILD)/logs/final_check.log 2>&1 || { tail -20 $(BUILD)/logs/final_check.log; exit 1; }
	@cat $(BUILD)/reports/final_check.txt

$(BUILD)/reports/summary.txt: $(BUILD)/stamps/report.sha
	$(call run_stage,report)
	@cat $@

# Each corner's view is written in a session of its own, so that no view takes another corner's delays.
$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/stamps/abstract.sha | $(BUILD)/abstract
	for corner in slow typical fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/abstract.tcl > $(BUILD)/logs/abstract_$$corner.log 2>&1 || { tail -40 $(BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

# Hand-off views of the routed level, one session a corner as for the placement views above, and one a mode
# for the constraints. A hand-off SDC must stand alone: it reads no file and names no machine path, helper
# proc or tool, it keeps the port delays, and each exception has its reason above it.
HANDOFF_SDC_BANNED := (^|[[:space:];{["])(source|read_sdc|include|proc|at_mean_arrival|mean_clock_arrival)([[:space:]]|$$)|(^|[[:space:]{"])(\.{0,2}|~)/[[:alnum:]_.]|\.tcl([^[:alnum:]_]|$$)|generated-by|$(PNR_TOOL)|$(SYNTH_TOOL)
HANDOFF_EXCEPTION := ^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)([[:space:]]|$$)
HANDOFF_CASE_func := 0
HANDOFF_CASE_shift := 1
# Arguments: SDC file, mode.
check_handoff_sdc = test -s $(1) && ! grep -n -E '$(HANDOFF_SDC_BANNED)' $(1) && \
  grep -q '^set_input_delay' $(1) && grep -q '^set_output_delay' $(1) && \
  test $$(grep -c -E '^set_case_analysis $(HANDOFF_CASE_$(2)) \[get_ports \{(test_mode|scan_en)\}\]' $(1)) -eq 2 && \
  awk '/$(HANDOFF_EXCEPTION)/ && previous !~ /^\#|$(HANDOFF_EXCEPTION)/ { print "no reason: " $$0; bad = 1 } { previous = $$0 } END { exit bad }' $(1) \
  || { echo "FAIL hand-off SDC $(1)"; false; }

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/stamps/views.sha $(BUILD)/$(LEVEL).gds | $(BUILD)/views
	@rm -f $@
	for corner in slow typical fast; do \
	  CORNER=$$corner $(PNR_CMD) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || { tail -40 $(BUILD)/logs/views_$$corner.log; rm -f $@; exit 1; }; \
	done
	python3 scripts/abstract_pins.py $(BUILD)/views/$(LEVEL).lef --nets $(BUILD)/abstract_edge_nets.txt \
	  --cuts $(BUILD)/abstract_edge_cuts.txt --metal $(BUILD)/abstract_edge_metal.txt --tech $(TECH_LEF)
	for mode in func shift; do \
	  VIEW_MODE=$$mode $(PNR_CMD) flow/views.tcl > $(BUILD)/logs/views_$$mode.log 2>&1 || { tail -40 $(BUILD)/logs/views_$$mode.log; rm -f $@; exit 1; }; \
	done
	$(call check_handoff_sdc,$(BUILD)/views/$(LEVEL).func.sdc,func) || { rm -f $@; exit 1; }
	$(call check_handoff_sdc,$(BUILD)/views/$(LEVEL).shift.sdc,shift) || { rm -f $@; exit 1; }
	cp $(BUILD)/$(LEVEL).gds $(BUILD)/views/$(LEVEL).gds

runs/$(LEVEL).png: $(BUILD)/stamps/picture.sha
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(LEVEL)) PICTURE_DEF=$(BUILD)/11_fill.def PICTURE_PNG=$(CURDIR)/$@ $(PICTURE_CMD) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# The top reads the routed partition's views, so the partition is brought up to date first, unless
# REBUILD_PORT=0 asks the top to take the views that are there.
REBUILD_PORT ?= 1
ifeq ($(LEVEL)$(REBUILD_PORT),mtna_top1)
$(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS) &: FORCE
	$(MAKE) LEVEL=mtna_port THREADS=$(THREADS) views
endif

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

include tools/equiv.mk
include ci.mk
include checks.mk
include timing.mk
include signoff.mk
