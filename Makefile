# ------------------------------------------------------------------
# Makefile                    Synthesis and layout of both levels
# ------------------------------------------------------------------

BUILD   ?= build
PYTHON  ?= python3
LEVELS   = axis phase_meter

include tools/flow.mk

RTL_FILES = $(sort $(wildcard rtl/*.sv))

SRAM_AXIS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_TOP  = RM_IHPSG13_1P_256x64_c2_bm_bist

sram_libs = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_$(2).lib)
sram_lefs = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)

AXIS_RESULTS = $(BUILD)/axis/results/ihp-sg13g2/axis/base
TOP_RESULTS  = $(BUILD)/phase_meter/results/ihp-sg13g2/phase_meter/base
ABSTRACT     = $(BUILD)/axis/abstract

SLOW_LIBS_axis = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(call sram_libs,$(SRAM_AXIS),slow_1p08V_125C)
FAST_LIBS_axis = $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(call sram_libs,$(SRAM_AXIS),fast_1p32V_m55C)

SLOW_LIBS_phase_meter = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(call sram_libs,$(SRAM_TOP),slow_1p08V_125C) \
                        views/beat_converter_slow.lib $(ABSTRACT)/axis_slow.lib
FAST_LIBS_phase_meter = $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(call sram_libs,$(SRAM_TOP),fast_1p32V_m55C) \
                        views/beat_converter_fast.lib $(ABSTRACT)/axis_fast.lib

CELL_LEFS  = $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
AXIS_LEFS  = $(CELL_LEFS) $(call sram_lefs,$(SRAM_AXIS))
TOP_LEFS   = $(CELL_LEFS) $(call sram_lefs,$(SRAM_TOP)) views/beat_converter.lef $(ABSTRACT)/axis.lef

.PHONY: all synth place abstract pictures ci-flow ci-checks ci-checks-bad \
        check-floorplan check-floorplan-bad clean $(foreach l,$(LEVELS),synth-$(l) place-$(l))

all: place

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth: synth-axis synth-phase_meter

synth-axis: $(BUILD)/axis/synth/axis.v
synth-phase_meter: $(BUILD)/phase_meter/synth/phase_meter.v

$(BUILD)/axis/synth/axis.v: $(RTL_FILES) constraints/axis.func.sdc tools/synth.tcl
	$(call synthesize,axis,$(RTL_FILES),constraints/axis.func.sdc,\
	  $(call sram_libs,$(SRAM_AXIS),slow_1p08V_125C),$(call sram_lefs,$(SRAM_AXIS)),,$(@D))

# The partition is a hardened block at the top: synthesis reads its
# placed timing view, or leaves it as a box before one exists.
$(BUILD)/phase_meter/synth/phase_meter.v: $(RTL_FILES) constraints/phase_meter.func.sdc \
    tools/synth.tcl views/beat_converter_slow.lib
	$(call synthesize,phase_meter,$(RTL_FILES),constraints/phase_meter.func.sdc,\
	  $(call sram_libs,$(SRAM_TOP),slow_1p08V_125C) views/beat_converter_slow.lib \
	  $(wildcard $(ABSTRACT)/axis_slow.lib),\
	  $(call sram_lefs,$(SRAM_TOP)) views/beat_converter.lef $(wildcard $(ABSTRACT)/axis.lef),\
	  axis,$(@D))

# ------------------------------------------------------------------
# Layout through detailed placement
# ------------------------------------------------------------------
place: place-axis place-phase_meter

$(AXIS_RESULTS)/1_2_yosys.v: $(BUILD)/axis/synth/axis.v flow/axis/flow.sdc
	mkdir -p $(@D)
	cp $< $@
	cp flow/axis/flow.sdc $(AXIS_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(BUILD)/phase_meter/synth/phase_meter.v flow/phase_meter/flow.sdc
	mkdir -p $(@D)
	cp $< $@
	cp flow/phase_meter/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc

place-axis: $(AXIS_RESULTS)/1_2_yosys.v
	$(call layout,axis,place)
	$(call pnr_script,axis,flow/common/write_def.tcl,$(BUILD)/axis/write_def.log,STAGE=3_place)
	$(call stage_report,axis,3_place,flow/axis/flow.sdc)

place-phase_meter: abstract $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,phase_meter,place)
	$(call pnr_script,phase_meter,flow/common/write_def.tcl,$(BUILD)/phase_meter/write_def.log,STAGE=3_place)
	$(call stage_report,phase_meter,3_place,flow/phase_meter/flow.sdc)

# ------------------------------------------------------------------
# Placed abstract of the partition, one session for each corner
# ------------------------------------------------------------------
abstract: $(ABSTRACT)/axis.lef

$(ABSTRACT)/axis.lef: $(AXIS_RESULTS)/3_place.odb constraints/axis.func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/axis.func.sdc > $(@D)/axis.abstract.sdc
	$(call abstract_view,slow,$(@D))
	$(call abstract_view,typ,$(@D))
	$(call abstract_view,fast,$(@D))

abstract_view = $(call pnr_script,axis,flow/axis/abstract.tcl,$(2)/$(1).log,\
  ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(2) ABSTRACT_SDC=$(2)/axis.abstract.sdc \
  SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(STDCELL_DIR))

# ------------------------------------------------------------------
# Continuous integration: the partition through global placement
# ------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, then proves the
# placed netlist equal to the RTL.
ci-flow: $(AXIS_RESULTS)/1_2_yosys.v
	$(call layout,axis,$(AXIS_RESULTS)/3_3_place_gp.odb)
	$(call pnr_script,axis,flow/common/write_def.tcl,$(BUILD)/axis/write_def.log,STAGE=3_3_place_gp)
	$(call stage_checks,axis,3_3_place_gp,flow/axis/flow.sdc)
	$(MAKE) --no-print-directory ci-checks-bad
	$(call equivalence,axis,$(RTL_FILES),$(AXIS_RESULTS)/3_3_place_gp.v,$(SLOW_LIBS_axis),\
	  $(BUILD)/axis/equivalence,$(BUILD)/axis/synth/stages)

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------
# Both levels are checked, and a miss at either fails the target.
check-floorplan:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level axis --def $(AXIS_RESULTS)/3_place.def \
	  --config flow/axis/config.mk $(addprefix --lef ,$(AXIS_LEFS)) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level phase_meter --def $(TOP_RESULTS)/3_place.def \
	  --config flow/phase_meter/config.mk $(addprefix --lef ,$(TOP_LEFS)) || status=1; \
	exit $$status

# Shows the check failing on a known bad placement: exit 1 is a miss,
# while exit 2 (the check could not run) fails this target too.
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py --level axis \
	  --def tests/cases/floorplan/axis_bad.def --config tests/cases/floorplan/axis_bad.mk \
	  $(addprefix --lef ,$(AXIS_LEFS)); test $$? -eq 1

# Stage checks of the partition's global placement, and the same
# checks shown failing on constraints that name a missing port.
CI_SDC ?= flow/axis/flow.sdc
ci-checks:
	$(call stage_checks,axis,3_3_place_gp,$(CI_SDC))

ci-checks-bad:
	! $(MAKE) --no-print-directory ci-checks CI_SDC=tests/cases/floorplan/axis_bad.sdc

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
pictures: $(BUILD)/axis/axis.png $(BUILD)/phase_meter/phase_meter.png

$(BUILD)/axis/axis.png: $(AXIS_RESULTS)/3_place.def
	$(call picture,$<,$@,$(STDCELL_DIR)/lef/sg13g2_tech.lef $(AXIS_LEFS),2.0)

$(BUILD)/phase_meter/phase_meter.png: $(TOP_RESULTS)/3_place.def
	$(call picture,$<,$@,$(STDCELL_DIR)/lef/sg13g2_tech.lef $(TOP_LEFS),6.0)

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))
