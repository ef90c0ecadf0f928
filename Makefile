# ------------------------------------------------------------------
# Makefile                    Synthesis and layout of both levels
# ------------------------------------------------------------------

BUILD   ?= build
PYTHON  ?= python3
LEVELS   = axis phase_meter

include tools/flow.mk

# The top reads every RTL file, the partition only those that its
# design description lists, so that a top-only edit leaves it alone.
RTL_FILES      = $(sort $(wildcard rtl/*.sv))
AXIS_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/axis.json"))["files"]))')
ifeq ($(strip $(AXIS_RTL_FILES)),)
$(error no partition sources could be read from designs/axis.json)
endif

SRAM_AXIS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_TOP  = RM_IHPSG13_1P_256x64_c2_bm_bist

sram_libs = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_$(2).lib)
sram_lefs = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
results   = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(or $(2),base)

AXIS_VIEWS    = $(BUILD)/axis/handoff
AXIS_TIMING   = $(BUILD)/axis/filled/handoff
CONVERTER_GDS = $(BUILD)/converter/beat_converter.gds
HANDOFF       = $(BUILD)/handoff

CELL_LIB_slow = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ  = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C

# Timing views of each level by corner
corner_libs_axis        = $(CELL_LIB_$(1)) $(call sram_libs,$(SRAM_AXIS),$(SRAM_CORNER_$(1)))
corner_libs_phase_meter = $(CELL_LIB_$(1)) $(call sram_libs,$(SRAM_TOP),$(SRAM_CORNER_$(1))) \
                          views/beat_converter_$(1).lib $(AXIS_TIMING)/axis_$(1).lib

SLOW_LIBS_axis        = $(call corner_libs_axis,slow)
FAST_LIBS_axis        = $(call corner_libs_axis,fast)
SLOW_LIBS_phase_meter = $(call corner_libs_phase_meter,slow)
FAST_LIBS_phase_meter = $(call corner_libs_phase_meter,fast)

CELL_LEFS  = $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
AXIS_LEFS  = $(CELL_LEFS) $(call sram_lefs,$(SRAM_AXIS))
TOP_LEFS   = $(CELL_LEFS) $(call sram_lefs,$(SRAM_TOP)) views/beat_converter.lef $(AXIS_VIEWS)/axis.lef
LEFS_axis        = $(AXIS_LEFS)
LEFS_phase_meter = $(TOP_LEFS)

# Passed to every layout run of the top
LAYOUT_VARIABLES = AXIS_VIEWS=$(AXIS_VIEWS) AXIS_TIMING=$(AXIS_TIMING) CONVERTER_GDS=$(CONVERTER_GDS)

.PHONY: all synth place cts route final views signoff pictures clean ci \
        ci-flow ci-checks ci-checks-bad check-floorplan check-floorplan-bad \
        $(foreach l,$(LEVELS),synth-$(l) place-$(l) cts-$(l) route-$(l) final-$(l))

all: final

# Stage markers are kept, never removed as intermediates
.SECONDARY:

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# Each stage depends on a stamp that holds the checksums of its source
# files. The stamp is rewritten only when a checksum differs, so a new
# checkout or a touched file starts no work and an edited one does.
# $(call stamp,NAME,FILES)
STAMPS = $(BUILD)/stamps
stamp = $(shell mkdir -p $(STAMPS) && cd $(CURDIR) && sha1sum $(sort $(2)) > $(STAMPS)/$(1).new \
          && { cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) || mv $(STAMPS)/$(1).new $(STAMPS)/$(1); } \
          ; rm -f $(STAMPS)/$(1).new; echo $(STAMPS)/$(1))

FLOW_COMMON = flow/common/settings.mk tools/flow.mk

SYNTH_STAMP_axis        := $(call stamp,synth-axis,$(AXIS_RTL_FILES) constraints/axis.func.sdc tools/synth.tcl)
SYNTH_STAMP_phase_meter := $(call stamp,synth-phase_meter,$(RTL_FILES) constraints/phase_meter.func.sdc \
                             tools/synth.tcl views/beat_converter_slow.lib views/beat_converter.lef)

PLACE_STAMP_axis := $(call stamp,place-axis,$(FLOW_COMMON) flow/axis/config.mk flow/axis/flow.sdc \
                      constraints/axis.func.sdc flow/axis/floorplan.tcl flow/axis/pins.tcl flow/axis/pdn.tcl \
                      flow/common/tracks.tcl flow/common/scan_replace.tcl flow/common/scan_stitch.tcl \
                      flow/common/write_def.tcl flow/common/report_timing.tcl)
PLACE_STAMP_phase_meter := $(call stamp,place-phase_meter,$(FLOW_COMMON) flow/phase_meter/config.mk \
                      flow/phase_meter/flow.sdc constraints/phase_meter.func.sdc flow/phase_meter/floorplan.tcl \
                      flow/phase_meter/pins.tcl flow/phase_meter/pdn.tcl flow/phase_meter/supplies.tcl \
                      flow/phase_meter/fastroute.tcl \
                      flow/phase_meter/rows.tcl flow/phase_meter/regions.tcl flow/phase_meter/synchronizer.tcl \
                      flow/common/tracks.tcl flow/common/scan_replace.tcl flow/common/scan_stitch.tcl \
                      flow/common/write_def.tcl flow/common/report_timing.tcl \
                      views/beat_converter.lef views/beat_converter_slow.lib views/beat_converter_fast.lib)

CTS_STAMP_axis        := $(call stamp,cts-axis,flow/common/clock_tree.tcl flow/common/clock_trunk.tcl \
                           flow/axis/clock_tree.tcl flow/axis/clock_balance.tcl)
CTS_STAMP_phase_meter := $(call stamp,cts-phase_meter,flow/common/clock_tree.tcl flow/common/clock_trunk.tcl \
                           flow/phase_meter/clock_tree.tcl flow/phase_meter/clock_balance.tcl)
# Global routing and the ECO have a stamp for each level, so that an
# edit of the top's scripts leaves the partition's GDS, which its own
# sign-off judged, as it is.
ROUTE_STAMP_axis        := $(call stamp,route-axis,flow/common/fastroute.tcl flow/common/clock_route.tcl \
                             flow/common/clock_trunk.tcl flow/axis/clock_balance.tcl)
ROUTE_STAMP_phase_meter := $(call stamp,route-phase_meter,flow/phase_meter/antenna.tcl flow/phase_meter/global_route.tcl \
                             flow/common/clock_route.tcl flow/common/clock_trunk.tcl flow/phase_meter/clock_balance.tcl)
FINAL_STAMP_axis        := $(call stamp,final-axis,flow/common/eco.tcl flow/axis/eco.tcl)
FINAL_STAMP_phase_meter := $(call stamp,final-phase_meter,flow/common/eco.tcl flow/phase_meter/eco.tcl \
                             flow/phase_meter/antenna.tcl)
VIEWS_STAMP := $(call stamp,views,flow/common/abstract.tcl constraints/axis.func.sdc \
                 constraints/phase_meter.func.sdc)
CONVERTER_STAMP := $(call stamp,converter,views/make_converter_gds.py views/beat_converter.lef)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth: synth-axis synth-phase_meter

synth-axis: $(BUILD)/axis/synth/axis.v
synth-phase_meter: $(BUILD)/phase_meter/synth/phase_meter.v

$(BUILD)/axis/synth/axis.v: $(SYNTH_STAMP_axis)
	$(call synthesize,axis,$(AXIS_RTL_FILES),constraints/axis.func.sdc,\
	  $(call sram_libs,$(SRAM_AXIS),slow_1p08V_125C),$(call sram_lefs,$(SRAM_AXIS)),,$(@D))

# The partition is a hardened block at the top: synthesis reads its
# routed timing view.
$(BUILD)/phase_meter/synth/phase_meter.v: $(SYNTH_STAMP_phase_meter) $(AXIS_VIEWS)/axis.lef $(AXIS_TIMING)/views.done
	$(call synthesize,phase_meter,$(RTL_FILES),constraints/phase_meter.func.sdc,\
	  $(call sram_libs,$(SRAM_TOP),slow_1p08V_125C) views/beat_converter_slow.lib $(AXIS_TIMING)/axis_slow.lib,\
	  $(call sram_lefs,$(SRAM_TOP)) views/beat_converter.lef $(AXIS_VIEWS)/axis.lef,\
	  axis,$(@D))

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------
# Each stage leaves a marker beside its level's results. Floorplan,
# grid, scan swap, placement and chain stitching come first, then the
# tree with repair against the budgets that follow it, global routing
# with antenna repair, detailed routing with fill cells, and last the
# ECO on the routed database with the final report and the GDS.
place: $(foreach l,$(LEVELS),place-$(l))
cts:   $(foreach l,$(LEVELS),cts-$(l))
route: $(foreach l,$(LEVELS),route-$(l))
final: $(foreach l,$(LEVELS),final-$(l))

$(foreach l,$(LEVELS),$(eval place-$(l): $(BUILD)/$(l)/place.done))
$(foreach l,$(LEVELS),$(eval cts-$(l): $(BUILD)/$(l)/cts.done))
$(foreach l,$(LEVELS),$(eval route-$(l): $(BUILD)/$(l)/route.done))
$(foreach l,$(LEVELS),$(eval final-$(l): $(BUILD)/$(l)/final.done))

$(BUILD)/axis/place.done: $(BUILD)/axis/synth/axis.v $(PLACE_STAMP_axis)
$(BUILD)/phase_meter/place.done: $(BUILD)/phase_meter/synth/phase_meter.v $(PLACE_STAMP_phase_meter) \
    $(AXIS_VIEWS)/axis.lef $(AXIS_TIMING)/views.done $(CONVERTER_GDS)

$(BUILD)/%/place.done:
	mkdir -p $(call results,$*)
	cp $(BUILD)/$*/synth/$*.v $(call results,$*)/1_2_yosys.v
	cp flow/$*/flow.sdc $(call results,$*)/1_2_yosys.sdc
	$(call layout,$*,do-1_synth do-floorplan do-place,$(LAYOUT_VARIABLES),$(BUILD)/$*/place_make.log)
	$(call pnr_script,$*,flow/common/write_def.tcl,$(BUILD)/$*/write_def.log,STAGE=3_place)
	$(call stage_report,$*,3_place,flow/$*/flow.sdc)
	touch $@

$(BUILD)/axis/cts.done: $(CTS_STAMP_axis)
$(BUILD)/phase_meter/cts.done: $(CTS_STAMP_phase_meter)

$(BUILD)/%/cts.done: $(BUILD)/%/place.done
	$(call layout,$*,do-cts,$(LAYOUT_VARIABLES),$(BUILD)/$*/cts_make.log)
	$(call stage_report,$*,4_cts,$(call results,$*)/4_cts.sdc)
	touch $@

$(BUILD)/axis/grt.done: $(ROUTE_STAMP_axis)
$(BUILD)/phase_meter/grt.done: $(ROUTE_STAMP_phase_meter)

$(BUILD)/%/grt.done: $(BUILD)/%/cts.done
	$(call layout,$*,do-grt,$(LAYOUT_VARIABLES),$(BUILD)/$*/grt_make.log)
	$(call stage_report,$*,5_1_grt,$(call results,$*)/5_1_grt.sdc)
	touch $@

$(BUILD)/%/route.done: $(BUILD)/%/grt.done
	$(call layout,$*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(LAYOUT_VARIABLES),\
	  $(BUILD)/$*/route_make.log)
	$(call stage_report,$*,5_route,$(call results,$*)/5_route.sdc)
	touch $@

# The ECO reads the routed base run and writes the first stage of the
# final report in a variant of its own; its result is what sign-off
# reads, at fixed paths under final/.
$(BUILD)/axis/final.done: $(FINAL_STAMP_axis)
$(BUILD)/phase_meter/final.done: $(FINAL_STAMP_phase_meter)

$(BUILD)/%/final.done: $(BUILD)/%/route.done
	rm -f $(call results,$*,eco)/6_1_fill.odb
	$(call layout,$*,run,$(LAYOUT_VARIABLES) FLOW_VARIANT=eco RUN_SCRIPT=flow/$*/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=../base/5_route,$(BUILD)/$*/eco_make.log)
	test -f $(call results,$*,eco)/6_1_fill.odb || { tail -40 $(BUILD)/$*/eco_make.log; exit 1; }
	@grep FIGURE $(BUILD)/$*/eco_make.log
	$(call layout,$*,do-6_report do-gds,$(LAYOUT_VARIABLES) FLOW_VARIANT=eco,$(BUILD)/$*/final_make.log)
	mkdir -p $(BUILD)/$*/final
	cp $(call results,$*,eco)/6_final.odb  $(BUILD)/$*/final/$*.odb
	cp $(call results,$*,eco)/6_final.def  $(BUILD)/$*/final/$*.def
	cp $(call results,$*,eco)/6_final.v    $(BUILD)/$*/final/$*.v
	cp $(call results,$*,eco)/6_final.spef $(BUILD)/$*/final/$*.spef
	cp $(call results,$*,eco)/6_final.gds  $(BUILD)/$*/final/$*.gds
	cp $(call results,$*,eco)/6_1_fill.sdc $(BUILD)/$*/final/$*.sdc
	$(call stage_report,$*,6_final,$(call results,$*,eco)/6_1_fill.sdc,eco)
	touch $@

# ------------------------------------------------------------------
# Partition metal fill
# ------------------------------------------------------------------
# A metal-only ECO on the partition's final database, which stays as
# release 1.0 built it and still gives the views that the top's own
# layout reads. The filled partition is what sign-off judges, what the
# top's ECO merges and what the partition hands off.
AXIS_FILL_STAMP := $(call stamp,fill-axis,flow/axis/fill.tcl flow/axis/fill.json flow/common/metal_fill.tcl \
                     flow/common/decap_fill.tcl)
AXIS_FILLED      = $(BUILD)/axis/filled

.PHONY: fill-axis
fill-axis: $(BUILD)/axis/fill.done

$(BUILD)/axis/fill.done: $(BUILD)/axis/final.done $(AXIS_FILL_STAMP)
	rm -f $(call results,axis,fill)/6_1_fill.odb
	$(call layout,axis,run,FLOW_VARIANT=fill RUN_SCRIPT=flow/axis/fill.tcl RUN_LOG_NAME_STEM=6_0_fill \
	  FILL_ODB=../eco/6_final.odb FILL_SDC=../eco/6_1_fill.sdc FILL_RULES=flow/axis/fill.json \
	  FILL_CLOCK_GUARD=0.6,$(BUILD)/axis/fill_make.log)
	test -f $(call results,axis,fill)/6_1_fill.odb || { tail -40 $(BUILD)/axis/fill_make.log; exit 1; }
	@grep FIGURE $(BUILD)/axis/fill_make.log
	$(call layout,axis,do-6_report do-gds,FLOW_VARIANT=fill,$(BUILD)/axis/fill_final_make.log)
	mkdir -p $(AXIS_FILLED)
	$(foreach f,odb def v spef gds,cp $(call results,axis,fill)/6_final.$(f) $(AXIS_FILLED)/axis.$(f)$(newline))
	cp $(call results,axis,fill)/6_1_fill.sdc $(AXIS_FILLED)/axis.sdc
	touch $@

# ------------------------------------------------------------------
# Supply straps to the die edge
# ------------------------------------------------------------------
# A metal-only ECO on the top's final database, which stays as release
# 1.0 built it. Its result, under straps/, is what the top hands off.
STRAPS_STAMP := $(call stamp,straps,flow/phase_meter/straps.tcl flow/phase_meter/fill.json flow/phase_meter/fill_ring.json \
                   flow/common/decap_fill.tcl \
                   flow/common/metal_fill.tcl scripts/gds_library_ghosts.py scripts/activ_fill.py)
TOP_FINAL     = $(BUILD)/phase_meter/straps

# The ECO's GDS reads the filled partition's own cells from a copy of
# its GDS whose library cells are empty, so that each library cell is
# read once.
STRAPS_LIBRARY_GDS = $(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_TOP),$(SRAM_DIR)/gds/$(m).gds)
STRAPS_AXIS_GDS    = $(BUILD)/phase_meter/straps_axis_cells.gds

.PHONY: straps
straps: $(BUILD)/phase_meter/straps.done

$(BUILD)/phase_meter/straps.done: $(BUILD)/phase_meter/final.done $(BUILD)/axis/fill.done $(STRAPS_STAMP)
	rm -f $(call results,phase_meter,straps)/6_1_fill.odb
	$(call layout,phase_meter,run,$(LAYOUT_VARIABLES) FLOW_VARIANT=straps RUN_SCRIPT=flow/phase_meter/straps.tcl \
	  RUN_LOG_NAME_STEM=6_0_straps STRAPS_ODB=../eco/6_final.odb STRAPS_SDC=../eco/6_1_fill.sdc \
	  FILL_RULES=flow/phase_meter/fill.json FILL_CLOCK_GUARD=2.0,$(BUILD)/phase_meter/straps_make.log)
	test -f $(call results,phase_meter,straps)/6_1_fill.odb || { tail -40 $(BUILD)/phase_meter/straps_make.log; exit 1; }
	@grep FIGURE $(BUILD)/phase_meter/straps_make.log
	$(PYTHON) scripts/gds_library_ghosts.py --gds $(AXIS_FILLED)/axis.gds --top axis \
	  $(addprefix --library ,$(STRAPS_LIBRARY_GDS)) --out $(STRAPS_AXIS_GDS)
	$(call layout,phase_meter,do-6_report do-gds,$(LAYOUT_VARIABLES) FLOW_VARIANT=straps \
	  LEVEL_GDS='$(CONVERTER_GDS) $(STRAPS_AXIS_GDS)',$(BUILD)/phase_meter/straps_final_make.log)
	mkdir -p $(TOP_FINAL)
	$(foreach f,odb def v spef,cp $(call results,phase_meter,straps)/6_final.$(f) $(TOP_FINAL)/phase_meter.$(f)$(newline))
	$(PYTHON) scripts/activ_fill.py --gds $(call results,phase_meter,straps)/6_final.gds --macro beat_converter \
	  --ring 30 --clear 3 --out $(TOP_FINAL)/phase_meter.gds
	cp $(call results,phase_meter,straps)/6_1_fill.sdc $(TOP_FINAL)/phase_meter.sdc
	touch $@

# ------------------------------------------------------------------
# Converter GDS stub
# ------------------------------------------------------------------
$(CONVERTER_GDS): $(CONVERTER_STAMP)
	$(PYTHON) views/make_converter_gds.py $(@D)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, from
# the func SDC without its driving cells. Both levels' final layouts
# get views here, which the top's synthesis and layout read; the top
# hands off those of its strap ECO.
# $(call write_views,LEVEL,SOURCE_DIR,OUT_DIR)
define write_views
	mkdir -p $(3)
	sed '/set_driving_cell/d' constraints/$(1).func.sdc > $(3)/$(1).abstract.sdc
	$(foreach c,slow typ fast,$(call abstract_view,$(1),$(c),$(3),$(2)/$(1).odb))
	cp $(2)/$(1).gds $(3)/$(1).gds
endef

abstract_view = $(call pnr_script,$(1),flow/common/abstract.tcl,$(3)/$(2).log,\
  ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(3) ABSTRACT_SDC=$(3)/$(1).abstract.sdc \
  ABSTRACT_ODB=$(4) ABSTRACT_LIBS='$(call corner_libs_$(1),$(2))' \
  PLATFORM_DIR=$(STDCELL_DIR))$(newline)

$(BUILD)/%/handoff/views.done: $(BUILD)/%/final.done $(VIEWS_STAMP)
	$(call write_views,$*,$(BUILD)/$*/final,$(@D))
	touch $@

# The top's hand-off views and SDC see the filled partition's views.
$(TOP_FINAL)/handoff/views.done $(TOP_FINAL)/handoff/sdc.done: $(AXIS_FILLED)/handoff/views.done

$(TOP_FINAL)/handoff/views.done: $(BUILD)/phase_meter/straps.done $(VIEWS_STAMP)
	$(call write_views,phase_meter,$(TOP_FINAL),$(@D))
	touch $@

# The partition's TopMetal2 holds fill alone, in lanes between the
# top's straps, so its abstract blocks those lanes and not the layer.
$(AXIS_FILLED)/handoff/views.done: $(BUILD)/axis/fill.done $(VIEWS_STAMP) scripts/lef_fill_lanes.py
	$(call write_views,axis,$(AXIS_FILLED),$(@D))
	$(PYTHON) scripts/lef_fill_lanes.py --def $(AXIS_FILLED)/axis.def --lef $(@D)/axis.lef --layer TopMetal2
	touch $@

$(AXIS_VIEWS)/axis.lef: $(AXIS_VIEWS)/views.done

# The project's SDC counts its port budgets from a clock arrival that
# the sign-off helper finds. Each mode is written back by the timer on
# the final database with that reference resolved, so that the hand-off
# SDC sources nothing. It has a stamp of its own, because a rewrite of
# the partition's views would send the top back to synthesis.
HANDOFF_SDC_STAMP := $(call stamp,handoff-sdc,scripts/handoff_sdc.tcl $(wildcard constraints/*.sdc))
HANDOFF_COMMIT    := $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# $(call write_handoff_sdc,LEVEL,SOURCE_DIR,OUT_DIR)
write_handoff_sdc = $(foreach m,func shift,$(call pnr_script,$(1),scripts/handoff_sdc.tcl,$(3)/$(1).$(m).sdc.log,\
  HANDOFF_MODE=$(m) HANDOFF_SDC=constraints/$(1).$(m).sdc HANDOFF_OUT=$(3)/$(1).$(m).sdc \
  HANDOFF_ODB=$(2)/$(1).odb HANDOFF_SPEF=$(2)/$(1).spef \
  HANDOFF_COMMIT=$(HANDOFF_COMMIT) SLOW_LIB_FILES='$(SLOW_LIBS_$(1))' FAST_LIB_FILES='$(FAST_LIBS_$(1))')$(newline))

$(BUILD)/%/handoff/sdc.done: $(BUILD)/%/final.done $(HANDOFF_SDC_STAMP)
	mkdir -p $(@D)
	$(call write_handoff_sdc,$*,$(BUILD)/$*/final,$(@D))
	touch $@

$(TOP_FINAL)/handoff/sdc.done: $(BUILD)/phase_meter/straps.done $(HANDOFF_SDC_STAMP)
	mkdir -p $(@D)
	$(call write_handoff_sdc,phase_meter,$(TOP_FINAL),$(@D))
	touch $@

$(AXIS_FILLED)/handoff/sdc.done: $(BUILD)/axis/fill.done $(HANDOFF_SDC_STAMP)
	mkdir -p $(@D)
	$(call write_handoff_sdc,axis,$(AXIS_FILLED),$(@D))
	touch $@

# The layout and views that each level hands off
HANDOFF_FROM_axis         = $(AXIS_FILLED)
HANDOFF_FROM_phase_meter  = $(TOP_FINAL)
HANDOFF_VIEWS_axis        = $(AXIS_FILLED)/handoff
HANDOFF_VIEWS_phase_meter = $(TOP_FINAL)/handoff

HANDOFF_CONVERTER = views/beat_converter.lef views/beat_converter.cdl \
                    $(foreach c,slow typ fast,views/beat_converter_$(c).lib)

# Netlists for timing and LVS, written by the layout tool from the
# database without the PDK's cells that hold no device. The SPICE
# netlist takes each subcircuit's pin order from its CDL, the top's
# from the partition's, which is therefore written first.
LVS_KIT_CDL         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl $(SRAM_DIR)/cdl
LVS_CDL_axis        = views/beat_converter.cdl
LVS_CDL_phase_meter = views/beat_converter.cdl $(HANDOFF)/axis.cdl

# $(call lvs_netlists,LEVEL)
define lvs_netlists
	$(PYTHON) scripts/lvs_netlist.py empty-cells $(addprefix --kit-cdl ,$(LVS_KIT_CDL)) \
	  -o $(HANDOFF_VIEWS_$(1))/empty_cells.txt
	$(call pnr_script,$(1),scripts/lvs_netlist.tcl,$(HANDOFF_VIEWS_$(1))/lvs_netlist.log,\
	  LVS_ODB=$(HANDOFF_FROM_$(1))/$(1).odb LVS_EMPTY_CELLS=$(HANDOFF_VIEWS_$(1))/empty_cells.txt \
	  LVS_TIMING=$(HANDOFF)/$(1).v LVS_VERILOG=$(HANDOFF)/$(1).lvs.v)
	$(PYTHON) scripts/lvs_netlist.py spice --top $(1) --verilog $(HANDOFF)/$(1).lvs.v \
	  $(addprefix --kit-cdl ,$(LVS_KIT_CDL)) $(addprefix --cdl-library ,$(LVS_CDL_$(1))) -o $(HANDOFF)/$(1).cdl

endef

# Everything chip integration takes, for both levels, each file read
# back once before the target passes
views: $(foreach l,$(LEVELS),$(HANDOFF_VIEWS_$(l))/views.done $(HANDOFF_VIEWS_$(l))/sdc.done)
	mkdir -p $(HANDOFF)
	$(foreach l,$(LEVELS),cp $(HANDOFF_VIEWS_$(l))/$(l).lef $(HANDOFF_VIEWS_$(l))/$(l).gds \
	  $(HANDOFF_VIEWS_$(l))/$(l)_*.lib $(HANDOFF_FROM_$(l))/$(l).spef \
	  $(HANDOFF_VIEWS_$(l))/$(l).func.sdc $(HANDOFF_VIEWS_$(l))/$(l).shift.sdc $(HANDOFF)/$(newline))
	$(foreach l,$(LEVELS),$(call lvs_netlists,$(l)))
	cp $(HANDOFF_CONVERTER) $(HANDOFF)/
	$(MAKE) --no-print-directory check-views
	ls -l $(HANDOFF)

# ------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------
# The GDS in KLayout, each LEF and Liberty in the timer with three
# instances linked, and each netlist under its hand-off SDC of either
# mode with nothing but the hand-off folder and the kit.
VIEWS_DIR       ?= $(HANDOFF)
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_KIT_GDS    = $(foreach m,$(SRAM_AXIS) $(SRAM_TOP),$(SRAM_DIR)/gds/$(m).gds)
VIEWS_TECH_LEF   = $(STDCELL_DIR)/lef/sg13g2_tech.lef

views_lefs_axis        = $(VIEWS_TECH_LEF) $(AXIS_LEFS)
views_lefs_phase_meter = $(VIEWS_TECH_LEF) $(CELL_LEFS) $(call sram_lefs,$(SRAM_TOP)) \
                         $(1)/beat_converter.lef $(1)/axis.lef
views_libs_axis        = $(CELL_LIB_$(2)) $(call sram_libs,$(SRAM_AXIS),$(SRAM_CORNER_$(2)))
views_libs_phase_meter = $(CELL_LIB_$(2)) $(call sram_libs,$(SRAM_TOP),$(SRAM_CORNER_$(2))) \
                         $(1)/beat_converter_$(2).lib $(1)/axis_$(2).lib

# $(call views_gds,LEVEL,DIR)
views_gds = $(PYTHON) scripts/check_views.py --gds $(2)/$(1).gds --top $(1) --lef $(2)/$(1).lef \
  --netlist $(2)/$(1).v $(addprefix --kit-gds ,$(VIEWS_KIT_GDS))

# $(call views_block,CELL,CORNER,LEF,LIB,LOG)
views_block = $(call pnr_script,$(1),scripts/check_views.tcl,$(5),VIEWS_PART=block VIEWS_CELL=$(1) \
  VIEWS_CORNER=$(2) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(3) VIEWS_LIB=$(4) VIEWS_WORK=$(dir $(5)))

# $(call views_netlist,LEVEL,SDC,DIR,LOG)
views_netlist = $(call pnr_script,$(1),scripts/check_views.tcl,$(4),VIEWS_PART=netlist VIEWS_SDC=$(2) \
  VIEWS_NETLIST=$(3)/$(1).v VIEWS_SPEF=$(3)/$(1).spef VIEWS_LEFS='$(call views_lefs_$(1),$(3))' \
  SLOW_LIB_FILES='$(call views_libs_$(1),$(3),slow)' FAST_LIB_FILES='$(call views_libs_$(1),$(3),fast)')

# $(call views_lvs,LEVEL,DIR[,LVS_DIR]), the LVS netlists in LVS_DIR if given
views_lvs = $(PYTHON) scripts/check_lvs_netlist.py --top $(1) --def $(HANDOFF_FROM_$(1))/$(1).def \
  --netlist $(2)/$(1).v --spef $(2)/$(1).spef --lvs-verilog $(or $(3),$(2))/$(1).lvs.v \
  --cdl $(or $(3),$(2))/$(1).cdl $(addprefix --kit-cdl ,$(LVS_KIT_CDL)) \
  --cdl-library $(2)/beat_converter.cdl $(if $(filter phase_meter,$(1)),--cdl-library $(2)/axis.cdl)

# OpenSTA reads each level's netlist, SPEF and SDC of both modes, one
# corner a session, and must come within 5 ps of the slacks that the
# layout tool recorded in the head of each SDC.
STA_EXE ?= sta -no_init -no_splash -exit

# $(call views_sta,LEVEL,DIR,OUT[,SDC_ARGUMENTS])
views_sta = $(PYTHON) scripts/check_views_sta.py --timer '$(STA_EXE)' --top $(1) \
  --netlist $(2)/$(1).v --spef $(2)/$(1).spef \
  $(or $(4),--sdc func=$(2)/$(1).func.sdc --sdc shift=$(2)/$(1).shift.sdc) \
  $(foreach c,slow fast,$(addprefix --lib $(c)=,$(call views_libs_$(1),$(2),$(c)))) --out $(3)

.PHONY: check-views

# $(call views_block_in,CELL,CORNER) and $(call views_netlist_in,LEVEL,MODE) on VIEWS_DIR
views_block_in   = $(call views_block,$(1),$(2),$(VIEWS_DIR)/$(1).lef,$(VIEWS_DIR)/$(1)_$(2).lib,\
                     $(VIEWS_CHECK_DIR)/$(1)_$(2).log)
views_netlist_in = $(call views_netlist,$(1),$(VIEWS_DIR)/$(1).$(2).sdc,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/$(1)_$(2).log)

check-views:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(foreach l,$(LEVELS),$(call views_gds,$(l),$(VIEWS_DIR))$(newline))
	$(foreach l,$(LEVELS) beat_converter,$(foreach c,slow typ fast,$(call views_block_in,$(l),$(c))$(newline)))
	$(foreach l,$(LEVELS),$(foreach m,func shift,$(call views_netlist_in,$(l),$(m))$(newline)))
	$(foreach l,$(LEVELS),$(call views_lvs,$(l),$(VIEWS_DIR))$(newline))
	$(foreach l,$(LEVELS),$(call views_sta,$(l),$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/sta_$(l)) \
	  > $(VIEWS_CHECK_DIR)/sta_$(l).log 2>&1; status=$$?; cat $(VIEWS_CHECK_DIR)/sta_$(l).log; exit $$status$(newline))
	$(PYTHON) scripts/check_straps.py --lef $(VIEWS_DIR)/phase_meter.lef --macro phase_meter
	@grep -h '^VIEWS PASS' $(VIEWS_CHECK_DIR)/*.log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The project's own checks add their targets to CHECK_TARGETS in
# checks.mk. Every part runs, and any failure fails the target.
CHECK_TARGETS ?=
-include checks.mk
include tools/bench.mk

SIGNOFF_CORES ?= 8

# SIGNOFF_FLAGS passes options to both runs: --release for the release
# bars, --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The partition runs first, because the top's levels check reads its
# passing run. The top is signed off as it is handed off, after its
# strap ECO; signoff/phase_meter.toml judges the final layout before it.
SIGNOFF_NAME_axis        = axis
SIGNOFF_NAME_phase_meter = phase_meter_straps

signoff: views check-floorplan pictures
	status=0; \
	$(foreach l,$(LEVELS),signoff run signoff/$(SIGNOFF_NAME_$(l)).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  || status=1; )\
	$(MAKE) --no-print-directory -k $(CHECK_TARGETS) bench-four-state || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Release run
# ------------------------------------------------------------------
# Both levels' sign-off under the release bars, the DRC with the kit's
# extra rules and the kit's LVS at both levels, then the own checks.
# Each part keeps its log and exit status under RELEASE_DIR and never
# stops the others. The summary at the end fails the target if any part
# failed.
RELEASE_DIR   = $(BUILD)/release
RELEASE_PARTS = $(foreach l,$(LEVELS),signoff-$(l) drc-$(l) kit-lvs-$(l))

# The two sign-offs, one after the other, are the longest chain and keep
# 8 cores each. Beside them the top's DRC takes 3, the partition's DRC 2
# and the kit's LVS 1, at most 14 in all. The top's DRC decks hold
# several GB each, beside the top's sign-off at up to 24 GB, so they
# run three at a time.
RELEASE_DRC_CORES_axis        = 2
RELEASE_DRC_CORES_phase_meter = 3

# Parts call make through RELEASE_MAKE, which make -n prints and does
# not run. The views are built once beforehand, and -o views keeps a
# part from writing them again while others read them.
RELEASE_MAKE = $(MAKE) --no-print-directory -o views

# $(call release_part,PART,COMMAND)
define release_part
	@mkdir -p $(RELEASE_DIR); echo "$$(date -u +%T) $(1) starts"
	start=$$(date +%s); $(2) > $(RELEASE_DIR)/$(1).log 2>&1; \
	  echo $$? $$(($$(date +%s) - start)) > $(RELEASE_DIR)/$(1).status
	@echo "$$(date -u +%T) $(1) ends with exit $$(cut -d ' ' -f 1 $(RELEASE_DIR)/$(1).status)"
endef

.PHONY: release $(addprefix release-,$(RELEASE_PARTS))

release: views check-floorplan pictures
	rm -rf $(RELEASE_DIR)
	$(MAKE) --no-print-directory -j $(words $(RELEASE_PARTS)) $(addprefix release-,$(RELEASE_PARTS))
	$(call release_part,checks,$(RELEASE_MAKE) -k $(CHECK_TARGETS) bench-four-state)
	@status=0; for part in $(RELEASE_PARTS) checks; do \
	  code=none; seconds=-; \
	  test -f $(RELEASE_DIR)/$$part.status && read code seconds < $(RELEASE_DIR)/$$part.status; \
	  test "$$code" = 0 || status=1; \
	  printf '%-20s exit %-4s %6s s  %s\n' $$part $$code $$seconds $(RELEASE_DIR)/$$part.log; \
	done; exit $$status

# Order of the parts
# The top's sign-off and DRC read the partition's passing report, which
# its run rewrites. Each LVS part is a make call, and two make calls
# that start together can clash on the content stamps.
release-signoff-phase_meter release-drc-phase_meter: release-signoff-axis
release-kit-lvs-phase_meter: release-kit-lvs-axis

$(addprefix release-signoff-,$(LEVELS)): release-signoff-%:
	$(call release_part,signoff-$*,signoff run signoff/$(SIGNOFF_NAME_$*).toml -j $(SIGNOFF_CORES) \
	  --release $(SIGNOFF_FLAGS))

$(addprefix release-drc-,$(LEVELS)): release-drc-%:
	$(call release_part,drc-$*,signoff run signoff/$*_drc.toml --only drc -j $(RELEASE_DRC_CORES_$*) \
	  --out $(BUILD)/signoff/$*_drc)

$(addprefix release-kit-lvs-,$(LEVELS)): release-kit-lvs-%:
	$(call release_part,kit-lvs-$*,$(RELEASE_MAKE) check-kit-lvs-$*)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# The partition through global placement, with its stage checks, the
# floorplan check and equivalence; the channel's unit bench at every
# accepted FIT_WINDOW; then the sign-off command's source checks at
# both levels and its early checks on the placed partition and the
# synthesized top.
# Each sign-off run gets its own folder, because a run empties it.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES  ?= 12

ci: ci-flow
	$(MAKE) --no-print-directory unit-channel
	signoff run signoff/axis.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/axis.ci
	signoff run signoff/phase_meter.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/phase_meter.ci
	signoff run signoff/axis.toml --early $(call results,axis)/3_3_place_gp.def
	$(MAKE) --no-print-directory synth-phase_meter
	signoff run signoff/phase_meter.toml --early $(BUILD)/phase_meter/synth/phase_meter.v
	signoff validate signoff/phase_meter_straps.toml
	signoff validate signoff/phase_meter_drc.toml
	signoff validate signoff/axis_drc.toml

# Fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro, an unconnected supply or a miss of the
# floorplan and scan targets, then proves the placed netlist equal to
# the RTL.
ci-flow: $(BUILD)/axis/synth/axis.v
	mkdir -p $(call results,axis)
	cp $< $(call results,axis)/1_2_yosys.v
	cp flow/axis/flow.sdc $(call results,axis)/1_2_yosys.sdc
	rm -f $(BUILD)/axis/*.done
	$(call layout,axis,do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,,\
	  $(BUILD)/axis/ci_make.log)
	$(call pnr_script,axis,flow/common/write_def.tcl,$(BUILD)/axis/write_def.log,STAGE=3_3_place_gp)
	$(call stage_checks,axis,3_3_place_gp,flow/axis/flow.sdc)
	$(MAKE) --no-print-directory ci-checks-bad
	$(PYTHON) scripts/check_floorplan.py --level axis --def $(call results,axis)/3_3_place_gp.def \
	  --config flow/axis/config.mk $(addprefix --lef ,$(AXIS_LEFS))
	$(MAKE) --no-print-directory check-floorplan-bad
	$(call equivalence,axis,$(AXIS_RTL_FILES),$(call results,axis)/3_3_place_gp.v,$(SLOW_LIBS_axis),\
	  $(BUILD)/axis/equivalence,$(BUILD)/axis/synth/stages)

# Stage checks of the partition's global placement, and the same
# checks shown failing on constraints that name a missing port.
CI_SDC ?= flow/axis/flow.sdc
ci-checks:
	$(call stage_checks,axis,3_3_place_gp,$(CI_SDC))

ci-checks-bad:
	! $(MAKE) --no-print-directory ci-checks CI_SDC=tests/cases/floorplan/axis_bad.sdc

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------
# Both levels are checked on their final layout, and a miss at either
# fails the target.
check-floorplan: final straps
	status=0; \
	$(foreach l,$(LEVELS),$(PYTHON) scripts/check_floorplan.py --level $(l) \
	  --def $(HANDOFF_FROM_$(l))/$(l).def --config flow/$(l)/config.mk \
	  $(addprefix --lef ,$(LEFS_$(l))) || status=1;) \
	exit $$status

# Shows the check failing on known bad placements. Each case must end
# in exit 1 (a miss) and print every line that its "# Expected:"
# comments name. Exit 2 (the check could not run) fails the target.
check-floorplan-bad:
	@bad() { \
	  echo "== $$2"; \
	  output=$$($(PYTHON) scripts/check_floorplan.py --level $$1 --def tests/cases/floorplan/$$2.def \
	    --config tests/cases/floorplan/$$3.mk $$4); status=$$?; \
	  echo "$$output"; \
	  test $$status -eq 1 || { echo "$$2: exit $$status, wanted 1"; return 1; }; \
	  expected=$$(sed -n 's/^# Expected: //p' tests/cases/floorplan/$$2.def); \
	  test -n "$$expected" || { echo "$$2: no expected line"; return 1; }; \
	  echo "$$expected" | while IFS= read -r line; do \
	    echo "$$output" | grep -qxF "$$line" || { echo "$$2: missing '$$line'"; exit 1; }; \
	  done; \
	}; \
	bad axis axis_bad axis_bad '$(addprefix --lef ,$(AXIS_LEFS))' && \
	bad phase_meter top_wrong_side top_pins '$(addprefix --lef ,$(CELL_LEFS))' && \
	bad phase_meter top_extra_pin top_pins '$(addprefix --lef ,$(CELL_LEFS))'

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
# The clock pictures show the trees of the final layouts, before fill.
pictures: $(foreach l,$(LEVELS),$(BUILD)/$(l)/$(l).png $(BUILD)/$(l)/$(l)_clock.png)

$(BUILD)/axis/axis.png: $(BUILD)/axis/fill.done
	$(call picture,$(AXIS_FILLED)/axis.def,$@,$(STDCELL_DIR)/lef/sg13g2_tech.lef $(AXIS_LEFS),2.0)

$(BUILD)/phase_meter/phase_meter.png: $(BUILD)/phase_meter/straps.done
	$(call picture,$(TOP_FINAL)/phase_meter.def,$@,$(STDCELL_DIR)/lef/sg13g2_tech.lef $(TOP_LEFS),5.0)

$(BUILD)/axis/axis_clock.png: $(BUILD)/axis/final.done
	$(call picture,$(BUILD)/axis/final/axis.def,$@,$(STDCELL_DIR)/lef/sg13g2_tech.lef $(AXIS_LEFS),2.0,1)

$(BUILD)/phase_meter/phase_meter_clock.png: $(BUILD)/phase_meter/final.done
	$(call picture,$(BUILD)/phase_meter/final/phase_meter.def,$@,$(STDCELL_DIR)/lef/sg13g2_tech.lef $(TOP_LEFS),5.0,1)

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l)) $(STAMPS) $(HANDOFF) $(BUILD)/converter

define newline


endef
