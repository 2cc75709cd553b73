# Coney-PTM: every result is rebuilt from the committed files.
#
#   make            both levels to GDS with the bank's views, and the top's
#                   final floorplan check
#   make check      the test command that CI runs
#   make bench      the testbench's runs in the simulator
#   make model      the protocol models (outside CI)
#   make signoff    release 1.4 through the sign-off command: the bank and
#                   the top; then the own checks and the reference check

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

SHELL := /bin/bash
.DEFAULT_GOAL := all

include bench/bench.mk
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/top.mk
include checks/checks.mk
include flow/handoff.mk
include model/model.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff
CI_CHECKS := lock,design,bench,coverage,mutants,faults

.PHONY: all check signoff-function signoff-early signoff doc-images clean

all: bank-backend top-backend top-check-final

# Function of both levels in the sign-off command, without layout
signoff-function: bench-src
	$(SIGNOFF) run signoff/coney_ptm.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/function-coney_ptm
	$(SIGNOFF) run signoff/ptm_bank.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/function-ptm_bank

# Constraints and taps of both levels before routing
signoff-early: bench-src $(BANK_BUILD)/legalize.odb $(TOP_BUILD)/synth.v
	$(SIGNOFF) run signoff/ptm_bank.toml --early $(BANK_BUILD)/legalize.def --out $(SIGNOFF_OUT)/early-ptm_bank
	$(SIGNOFF) run signoff/coney_ptm.toml --early $(TOP_BUILD)/synth.v --out $(SIGNOFF_OUT)/early-coney_ptm

check: signoff-function bank-place bank-equivalence signoff-early bank-check

# Release 1.4: the bank, then the top laid out around it. The top's check of
# levels reads the bank's whole run from its default folder, and the
# reference check reads the top's.
signoff: bench-src bank-backend top-backend
	$(SIGNOFF) run signoff/ptm_bank.toml
	$(SIGNOFF) run signoff/coney_ptm.toml
	$(MAKE) own-checks
	$(MAKE) check-reference

# Pictures of both routed levels for the documents, drawn from their final
# DEFs; this rule is their generator.
doc-images: build/ptm_bank/final.def build/coney_ptm/final.def flow/draw_layout.tcl
	DRAW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" DRAW_DEF=build/ptm_bank/final.def \
		DRAW_PNG=doc/images/ptm_bank.png DRAW_RESOLUTION=0.25 $(call draw,flow/draw_layout.tcl)
	DRAW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(BANK_LEF) $(PLL_LEF)" DRAW_DEF=build/coney_ptm/final.def \
		DRAW_PNG=doc/images/coney_ptm.png DRAW_RESOLUTION=0.5 $(call draw,flow/draw_layout.tcl)

clean:
	rm -rf build/*
