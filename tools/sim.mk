# The simulator and how the bench runs in it. Everything that names the
# simulator or holds its options stays in this file.

SIMULATOR := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>&1)
SIM_THREADS ?= 4
SIM_BUILD := build/sim

# The design as simulated: the PLL's behavioral model stands in for its
# black box, and own models for the SRAMs and the clock gate. The bench's
# files (BENCH_FILES) are the patched copy of bench/bench.mk.
SIM_RTL := rtl/ptm_pkg.sv $(filter-out rtl/ptm_pkg.sv rtl/ptm_pll.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard views/*_model.sv))
SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_RUNS ?= workload hazards retire limit config reset bypass parity backpressure random1 random2 random3

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

# random1 runs +test=random +seed=1, and so on
bench_plusargs = $(if $(filter random%,$(1)),+test=random +seed=$(patsubst random%,%,$(1)),+test=$(1))

bench: $(addprefix bench-,$(BENCH_RUNS))

$(SIM_BUILD)/files.f: $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES) > $@

# A run passes only when the bench's last line is BENCH PASS. The simulator
# sums up its repeated compile warnings after the run, in lines of its own.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(SIM_BUILD)/files.f
	$(SIMULATOR) sim -f $(SIM_BUILD)/files.f -v $(SIM_CELLS) --top ptm_tb --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache $(call bench_plusargs,$*) +period_ns=20 \
		> $(SIM_BUILD)/$*.log 2>&1; status=$$?; \
		last=$$(grep -v '^$(SIMULATOR): warning: [0-9]* more like ' $(SIM_BUILD)/$*.log | tail -n 1); \
		echo "$$last"; test $$status -eq 0 && test "$$last" = "BENCH PASS"
