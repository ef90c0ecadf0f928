# ------------------------------------------------------------------
# bench.mk                    Bench runs in the four-state simulator
# ------------------------------------------------------------------
# The sign-off command runs the bench in Verilator. These rules run
# the same twelve runs four-state, with the kit's SRAM models and the
# clock-gate cell model that the scan check also uses.

BENCH_SIMULATOR ?= $(or $(SIM_EXE),poppy) sim
BENCH_RUNS      ?= workload hard_reset soft_reset config backpressure fit_sweep \
                   common_beat doppler beat_lost early_crossing reference_lost dropout
BENCH_SRAMS      = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   RM_IHPSG13_2P_256x32_c2_bm_bist.v)
BENCH_FILES      = $(BENCH_SRAMS) $(RTL_FILES) tests/scan/clock_gate_cell.sv \
                   tb/beat_stimulus_pkg.sv tb/beat_converter_model.sv tb/phase_meter_tb.sv

.PHONY: bench-four-state

# Every run must end with BENCH PASS; the simulator's own exit code is
# not enough, because a bench failure exits 0.
bench-four-state:
	mkdir -p $(BUILD)/bench
	printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_SIMULATOR) -f $(BUILD)/bench/files.f -DFUNCTIONAL --top phase_meter_tb --seed 1 \
	    +test=$$run +period_ns=7.5 > $(BUILD)/bench/$$run.log 2>&1; \
	  if tail -n 1 $(BUILD)/bench/$$run.log | grep -q '^BENCH PASS'; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Channel unit bench
# ------------------------------------------------------------------
# The beat channel at FIT_WINDOW = 2, 3 and 4 against its model's
# vectors, in Verilator and in the four-state simulator. The runner
# also checks that the vectors match their generator and that both
# simulators fail on a copy with one expected instant changed. The
# partition is built at one window, so this is the only test of the
# code that the other windows switch on.
UNIT_SIMULATOR ?= $(BENCH_SIMULATOR)

.PHONY: unit-channel
unit-channel:
	$(PYTHON) tests/unit/beat_channel/run.py --simulator "$(UNIT_SIMULATOR)" --build $(BUILD)/unit/beat_channel
