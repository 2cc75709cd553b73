# ptm_bank flow from synthesis to legal placement, its equivalence check,
# and the synthesis of coney_ptm. The tools come from tools/tools.mk.
#
# A stage is redone only when the content of its inputs changes: each has a
# stamp file with the hashes of its inputs and the tool's version, which is
# rewritten only when they differ.

# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

BANK_BUILD := build/ptm_bank
TOP_BUILD := build/coney_ptm

BANK_RTL := rtl/ptm_pkg.sv rtl/ptm_reset_sync.sv rtl/ptm_clock_gate.sv \
	rtl/ptm_tag_sram.sv rtl/ptm_age_sram.sv $(sort $(wildcard rtl/ptm_bank_*.sv)) rtl/ptm_bank.sv
TOP_RTL := rtl/ptm_pkg.sv $(filter-out rtl/ptm_pkg.sv $(wildcard rtl/ptm_bank_*.sv),$(sort $(wildcard rtl/*.sv)))
PLL_LIB := views/ptm_pll_ss.lib

BANK_FLOW := flow/bank_settings.tcl flow/bank_common.tcl
BANK_ENV := BANK_BUILD=$(BANK_BUILD) BANK_NETLIST=$(BANK_BUILD)/synth.v THREADS=$(THREADS)

.PHONY: bank-synth bank-floorplan bank-place bank-equivalence bank-image bank-early bank-ci top-synth stamp-check

# $(call stamp,FILE,INPUTS,TEXT): TEXT holds the tool's version and the
# definition of the make function that calls it.
stamp = $(shell mkdir -p $(dir $(1)))$(file >$(1).text,$(3))sha256sum $(2) $(1).text > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

stamp-check:

# Bank synthesis
bank-synth: $(BANK_BUILD)/synth.v

$(BANK_BUILD)/stamps/synth: stamp-check
	@$(call stamp,$@,$(BANK_RTL) constraints/ptm_bank.func.sdc tools/synth.tcl $(SLOW_LIBS) $(SRAM_LIBS),$(SYNTHESIS_VERSION) $(value synthesize))

$(BANK_BUILD)/synth.v: $(BANK_BUILD)/stamps/synth
	rm -rf $@ $(BANK_BUILD)/synth
	mkdir -p $(BANK_BUILD)/logs
	$(call synthesize,ptm_bank,$(BANK_BUILD)/synth,$(BANK_RTL),constraints/ptm_bank.func.sdc,,,$(SRAM_LIBS)) \
		> $(BANK_BUILD)/logs/synth.log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/synth.log; exit 1; }
	cp $(BANK_BUILD)/synth/synth.v $@

# Bank layout, one stage a run
# $(call bank_stage,STAGE,INPUTS)
define bank_stage
$(BANK_BUILD)/stamps/$(1): stamp-check $(2)
	@$$(call stamp,$$@,$(2) flow/bank_$(1).tcl $(BANK_FLOW),$$(LAYOUT_VERSION) $$(value lay_out))

$(BANK_BUILD)/$(1).odb: $(BANK_BUILD)/stamps/$(1)
	rm -f $$@ $(BANK_BUILD)/$(1).def
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_ENV) $$(call lay_out,flow/bank_$(1).tcl) > $(BANK_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call bank_stage,floorplan,$(BANK_BUILD)/synth.v flow/bank_grid.tcl constraints/ptm_bank.func.sdc))
$(eval $(call bank_stage,scan_swap,$(BANK_BUILD)/floorplan.odb constraints/ptm_bank.func.sdc))
$(eval $(call bank_stage,global_place,$(BANK_BUILD)/scan_swap.odb constraints/ptm_bank.func.sdc))
$(eval $(call bank_stage,scan_stitch,$(BANK_BUILD)/global_place.odb constraints/ptm_bank.func.sdc))
$(eval $(call bank_stage,legalize,$(BANK_BUILD)/scan_stitch.odb constraints/ptm_bank.func.sdc))

# The shift check leaves no database, only a mark of its success.
$(BANK_BUILD)/stamps/check_shift: stamp-check $(BANK_BUILD)/legalize.odb
	@$(call stamp,$@,$(BANK_BUILD)/legalize.odb constraints/ptm_bank.shift.sdc flow/bank_check_shift.tcl $(BANK_FLOW),$(LAYOUT_VERSION) $(value lay_out))

$(BANK_BUILD)/check_shift.passed: $(BANK_BUILD)/stamps/check_shift
	rm -f $@
	$(BANK_ENV) $(call lay_out,flow/bank_check_shift.tcl) > $(BANK_BUILD)/logs/check_shift.log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/check_shift.log; exit 1; }
	touch $@

bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-place: $(BANK_BUILD)/legalize.odb $(BANK_BUILD)/check_shift.passed

# Equivalence of the last netlist with the RTL, scan_en held low
bank-equivalence: $(BANK_BUILD)/equivalence/passed

$(BANK_BUILD)/stamps/equivalence: stamp-check $(BANK_BUILD)/legalize.odb
	@$(call stamp,$@,$(BANK_RTL) $(BANK_BUILD)/legalize.odb tools/ptm_bank.equivalence.yaml tools/strip_ports.py,$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(value check_equivalence))

$(BANK_BUILD)/equivalence/passed: $(BANK_BUILD)/stamps/equivalence
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(call check_equivalence,ptm_bank,$(BANK_BUILD)/equivalence,$(BANK_RTL),$(BANK_BUILD)/legalize.v,\
		$(BANK_BUILD)/synth/stages,tools/ptm_bank.equivalence.yaml) > $(BANK_BUILD)/logs/equivalence.log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/equivalence.log; exit 1; }
	touch $@

# Picture of the legalized bank
bank-image: $(BANK_BUILD)/legalize.png

$(BANK_BUILD)/legalize.png: $(BANK_BUILD)/legalize.odb flow/bank_image.tcl
	$(BANK_ENV) $(call draw,flow/bank_image.tcl) > $(BANK_BUILD)/logs/image.log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/image.log; exit 1; }

# Early sign-off of the placed bank
bank-early: $(BANK_BUILD)/legalize.odb
	signoff run signoff/ptm_bank.toml --early $(BANK_BUILD)/legalize.def

# Top synthesis, with the banks and the PLL as black boxes
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/stamps/synth: stamp-check
	@$(call stamp,$@,$(TOP_RTL) constraints/coney_ptm.func.sdc tools/synth.tcl $(SLOW_LIBS) $(SRAM_LIBS) $(PLL_LIB),$(SYNTHESIS_VERSION) $(value synthesize))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	rm -rf $@ $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/logs
	$(call synthesize,coney_ptm,$(TOP_BUILD)/synth,$(TOP_RTL),constraints/coney_ptm.func.sdc,ptm_bank ptm_pll,ptm_clock_mux,$(SRAM_LIBS) $(PLL_LIB)) \
		> $(TOP_BUILD)/logs/synth.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/synth.v $@

# What CI runs for the bank: the flow to legal placement, the equivalence
# check and the early sign-off of the placed bank
bank-ci: bank-place bank-equivalence bank-early

# ---------------------------------------------------------------------------
# Bank back end: clock tree, routing, finish, GDS, hand-off views, sign-off
# ---------------------------------------------------------------------------

.PHONY: bank-cts bank-route bank-finish bank-gds bank-views bank-backend bank-signoff bank-signoff-timing

BANK_SIGNOFF_OUT := build/signoff/ptm_bank
BANK_VIEWS := $(BANK_BUILD)/ptm_bank.lef $(foreach corner,ss tt ff,$(BANK_BUILD)/ptm_bank_$(corner).lib)

$(eval $(call bank_stage,cts,$(BANK_BUILD)/legalize.odb constraints/ptm_bank.func.sdc))
$(eval $(call bank_stage,route,$(BANK_BUILD)/cts.odb constraints/ptm_bank.func.sdc))

bank-cts: $(BANK_BUILD)/cts.odb
bank-route: $(BANK_BUILD)/route.odb

# Fill and the final database, DEF, netlist and parasitics
$(BANK_BUILD)/stamps/finish: stamp-check $(BANK_BUILD)/route.odb
	@$(call stamp,$@,$(BANK_BUILD)/route.odb constraints/ptm_bank.func.sdc flow/bank_finish.tcl $(BANK_FLOW),$(LAYOUT_VERSION) $(value lay_out))

$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_BUILD)/ptm_bank.spef &: $(BANK_BUILD)/stamps/finish
	rm -f $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_BUILD)/ptm_bank.spef
	$(BANK_ENV) $(call lay_out,flow/bank_finish.tcl) > $(BANK_BUILD)/logs/finish.log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/finish.log; exit 1; }

bank-finish: $(BANK_BUILD)/final.odb

# GDS: the routed DEF streamed with the layout map of the platform, the
# cells' layouts merged in. The SRAM models have no layout and stay empty.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_VERSION := $(shell $(GDS_PYTHON) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>&1)
BANK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BANK_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_EMPTY_CELLS := fakeram_* fakeregfile_*

$(BANK_BUILD)/stamps/gds: stamp-check $(BANK_BUILD)/final.def
	@$(call stamp,$@,$(BANK_BUILD)/final.def flow/bank_gds.py $(BANK_LEFS) $(BANK_CELL_GDS),$(GDS_VERSION) $(BANK_EMPTY_CELLS))

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/stamps/gds
	rm -f $@
	$(GDS_PYTHON) flow/bank_gds.py --def $(BANK_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(BANK_LEFS) --gds $(BANK_CELL_GDS) --allow-empty $(BANK_EMPTY_CELLS) --out $@ \
		> $(BANK_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BANK_BUILD)/logs/gds.log; exit 1; }

bank-gds: $(BANK_BUILD)/final.gds

# Hand-off views for the top, each written in a session of its own
# $(call bank_view,VIEW,FILE)
define bank_view
$(BANK_BUILD)/stamps/view_$(1): stamp-check $(BANK_BUILD)/final.odb
	@$$(call stamp,$$@,$(BANK_BUILD)/final.odb $(BANK_BUILD)/ptm_bank.spef constraints/ptm_bank.func.sdc flow/bank_views.tcl $(BANK_FLOW),$$(LAYOUT_VERSION) $$(value lay_out))

$(2): $(BANK_BUILD)/stamps/view_$(1)
	rm -f $$@
	BANK_VIEW=$(1) $(BANK_ENV) $$(call lay_out,flow/bank_views.tcl) > $(BANK_BUILD)/logs/view_$(1).log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/view_$(1).log; exit 1; }
endef

$(eval $(call bank_view,lef,$(BANK_BUILD)/ptm_bank.lef))
$(foreach corner,ss tt ff,$(eval $(call bank_view,$(corner),$(BANK_BUILD)/ptm_bank_$(corner).lib)))

bank-views: $(BANK_VIEWS)

# Equivalence of the routed netlist with the RTL. It holds the clock tree's
# SLVT cells and the tree's copies of the clock gates.
.PHONY: bank-equivalence-routed

bank-equivalence-routed: $(BANK_BUILD)/equivalence_routed/passed

$(BANK_BUILD)/equivalence_routed/passed: EQUIVALENCE_LIBS = $(ROUTED_EQUIVALENCE_LIBS)

$(BANK_BUILD)/stamps/equivalence_routed: stamp-check $(BANK_BUILD)/final.v
	@$(call stamp,$@,$(BANK_RTL) $(BANK_BUILD)/final.v tools/ptm_bank.routed_equivalence.yaml tools/strip_ports.py,\
		$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(value check_equivalence))

$(BANK_BUILD)/equivalence_routed/passed: $(BANK_BUILD)/stamps/equivalence_routed
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	$(call check_equivalence,ptm_bank,$(BANK_BUILD)/equivalence_routed,$(BANK_RTL),$(BANK_BUILD)/final.v,\
		$(BANK_BUILD)/synth/stages,tools/ptm_bank.routed_equivalence.yaml) > $(BANK_BUILD)/logs/equivalence_routed.log 2>&1 \
		|| { tail -n 20 $(BANK_BUILD)/logs/equivalence_routed.log; exit 1; }
	touch $@

bank-backend: bank-gds bank-views bank-equivalence-routed

# Sign-off of the routed bank, in full or only its timing; one full run at
# a time on this machine.
bank-signoff: $(BANK_BUILD)/final.def $(BANK_BUILD)/final.gds $(BANK_BUILD)/synth.v
	signoff run signoff/ptm_bank.toml --out $(BANK_SIGNOFF_OUT) -j $(THREADS)

bank-signoff-timing: $(BANK_BUILD)/final.def $(BANK_BUILD)/synth.v
	signoff run signoff/ptm_bank.toml --only slack,electrical --out $(BANK_SIGNOFF_OUT)_timing -j $(THREADS)

.DEFAULT_GOAL := $(flow_default_goal)
