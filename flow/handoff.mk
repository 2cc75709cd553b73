# Hand-off views of both levels and the PLL for chip integration, each read
# back once by another tool than the one that wrote it, and the flat timing
# reports. Everything goes to build/handoff, from the routed layouts.

HANDOFF := build/handoff
HANDOFF_TOP := $(HANDOFF)/coney_ptm
HANDOFF_BANK := $(HANDOFF)/ptm_bank
HANDOFF_PLL := $(HANDOFF)/ptm_pll
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# The design handed off: the top and the bank of this release, the top's GDS
# with the bank's merged in. Earlier releases are handed off from their
# commits.
HANDOFF_BANK_BUILD := $(BANK_BUILD)
HANDOFF_TOP_GDS := $(TOP_LAYOUT)/final.gds
HANDOFF_TOP_ENV := $(TOP_ENV)

.PHONY: handoff handoff-views handoff-readback handoff-timing test-handoff-checks handoff-sdc-coney_ptm \
	handoff-sdc-ptm_bank test-handoff-sdc

# coney_ptm views
# The layout, netlist and parasitics are the routed top's; the GDS has the
# banks merged in.
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/coney_ptm_$(corner).lib \
	$(HANDOFF_TOP)/coney_ptm_shift_$(corner).lib)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/coney_ptm.gds $(HANDOFF_TOP)/coney_ptm.lef $(HANDOFF_TOP_LIBS) \
	$(HANDOFF_TOP)/coney_ptm.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/coney_ptm_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/coney_ptm.$(mode).sdc) $(HANDOFF_TOP)/coney_ptm.budgets.txt

$(HANDOFF_TOP)/coney_ptm.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP)/coney_ptm.v: $(TOP_LAYOUT)/final.v
	mkdir -p $(@D) && cp $< $@

# The finish stage writes one SPEF a corner beside the final database.
$(HANDOFF_TOP)/coney_ptm_%.spef: $(TOP_LAYOUT)/final.odb
	mkdir -p $(@D) && cp $(TOP_LAYOUT)/coney_ptm_$*.spef $@

$(HANDOFF_TOP)/coney_ptm.budgets.txt: flow/handoff_budgets.py $(foreach mode,$(HANDOFF_MODES),constraints/coney_ptm.$(mode).sdc)
	mkdir -p $(@D)
	python3 flow/handoff_budgets.py --design coney_ptm $(foreach mode,$(HANDOFF_MODES),--sdc $(mode) constraints/coney_ptm.$(mode).sdc) \
		--section 'Coney-PTM integration notes, section "Clocks and port budgets"' --out $@

$(HANDOFF_TOP)/coney_ptm.lef: $(TOP_LAYOUT)/final.odb flow/handoff_lef.tcl $(TOP_FLOW)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	rm -f $@
	HANDOFF_LEF=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_TOP_ENV) $(call lay_out,flow/handoff_lef.tcl) \
		> $(HANDOFF_LOGS)/coney_ptm_lef.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/coney_ptm_lef.log; exit 1; }

# Timing views, one mode at one corner a session
# $(call handoff_timing_view,MODE,CORNER,LIBRARY)
define handoff_timing_view
$(3): $(TOP_LAYOUT)/final.odb constraints/coney_ptm.$(1).sdc flow/handoff_timing_view.tcl $(TOP_FLOW) \
		$(HANDOFF_BANK_BUILD)/ptm_bank_$(2).lib views/ptm_pll_$(2).lib
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	rm -f $$@
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=constraints/coney_ptm.$(1).sdc HANDOFF_LIBRARY=$$@ \
		HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_TOP_ENV) \
		$$(call lay_out,flow/handoff_timing_view.tcl) > $(HANDOFF_LOGS)/$$(basename $$(@F)).log 2>&1 \
		|| { rm -f $$@; tail -n 20 $(HANDOFF_LOGS)/$$(basename $$(@F)).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_view,func,$(corner),$(HANDOFF_TOP)/coney_ptm_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_view,shift,$(corner),$(HANDOFF_TOP)/coney_ptm_shift_$(corner).lib)))

# ptm_bank views
# The bank flow's own abstract and timing views, copied, with its port
# budgets listed beside its constraints.
HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/ptm_bank.gds $(HANDOFF_BANK)/ptm_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/ptm_bank_$(corner).lib) \
	$(HANDOFF_BANK)/ptm_bank.v $(HANDOFF_BANK)/ptm_bank.spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/ptm_bank.$(mode).sdc) $(HANDOFF_BANK)/ptm_bank.budgets.txt

$(HANDOFF_BANK)/ptm_bank.gds: $(HANDOFF_BANK_BUILD)/final.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_BANK)/ptm_bank.v: $(HANDOFF_BANK_BUILD)/final.v
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_BANK)/ptm_bank.lef $(HANDOFF_BANK)/ptm_bank.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/ptm_bank_$(corner).lib): \
		$(HANDOFF_BANK)/%: $(HANDOFF_BANK_BUILD)/%
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_BANK)/ptm_bank.budgets.txt: flow/handoff_budgets.py $(foreach mode,$(HANDOFF_MODES),constraints/ptm_bank.$(mode).sdc)
	mkdir -p $(@D)
	python3 flow/handoff_budgets.py --design ptm_bank $(foreach mode,$(HANDOFF_MODES),--sdc $(mode) constraints/ptm_bank.$(mode).sdc) \
		--section 'Coney-PTM specification, section "Timing budgets"' --out $@

# Constraints
# Each mode's constraints are read in OpenROAD with the hand-off netlist,
# views and parasitics at every corner, and written back whole, so that the
# hand-off SDC names the register from which the port budgets count and
# sources nothing. OpenROAD propagates the clocks as OpenSTA does: in shift
# mode the layout tool chose a register behind a clock gate, whose rising
# edge OpenSTA stops with scan_en held high, so OpenSTA timed no port of
# the bank in that mode. The SRAM views are loaded at the top too, where
# only the derates on their cells need them.
handoff_sdc_libs = $(call own_cell_libs,$(call uc,$(1))) $(OWN_SRAM_LIBS)
at_corner = $(strip $(subst %,$(2),$(1)))
# $(call handoff_sdc_env,SPEF,LIBERTY), % standing for the corner
handoff_sdc_env = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call handoff_sdc_libs,$(corner)) $(call at_corner,$(2),$(corner))" HANDOFF_SPEF_$(corner)=$(call at_corner,$(1),$(corner)))

# The hand-off file is then evaluated once more in the same way, and must
# give the same commands as the block's own constraints did.
# $(call handoff_sdc_write,DESIGN,MODE,NETLIST,LEFS,SPEF,LIBERTY,SDC,WRITTEN)
handoff_sdc_write = $(call handoff_sdc_env,$(5),$(6)) HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(3) HANDOFF_LEFS="$(strip $(4))" \
	HANDOFF_SDC=$(7) HANDOFF_WRITTEN=$(8) $(call read_back,flow/handoff_sdc.tcl) >> $(HANDOFF_LOGS)/$(1).$(2).sdc.log 2>&1 \
	|| { tail -n 20 $(HANDOFF_LOGS)/$(1).$(2).sdc.log; exit 1; }

# $(call handoff_sdc,DESIGN,MODE,NETLIST,LEFS,SPEF,LIBERTY)
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(3) $(4) $(foreach corner,$(HANDOFF_CORNERS),$(call at_corner,$(5) $(6),$(corner))) \
		constraints/$(1).$(2).sdc flow/handoff_sdc.tcl flow/handoff_sdc.py flow/bank_common.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	rm -f $$@ $(HANDOFF_LOGS)/$(1).$(2).sdc.log
	$$(call handoff_sdc_write,$(1),$(2),$(3),$(4),$(5),$(6),constraints/$(1).$(2).sdc,$(HANDOFF_WORK)/$(1).$(2).written.sdc)
	python3 flow/handoff_sdc.py make --written $(HANDOFF_WORK)/$(1).$(2).written.sdc \
		--constraints constraints/$(1).$(2).sdc --design $(1) --mode $(2) --out $(HANDOFF_WORK)/$(1).$(2).sdc
	$$(call handoff_sdc_write,$(1),$(2),$(3),$(4),$(5),$(6),$(HANDOFF_WORK)/$(1).$(2).sdc,$(HANDOFF_WORK)/$(1).$(2).again.sdc)
	python3 flow/handoff_sdc.py compare $(HANDOFF_WORK)/$(1).$(2).written.sdc $(HANDOFF_WORK)/$(1).$(2).again.sdc
	cp $(HANDOFF_WORK)/$(1).$(2).sdc $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,coney_ptm,$(mode),$(HANDOFF_TOP)/coney_ptm.v,\
	$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_BANK)/ptm_bank.lef $(HANDOFF_PLL)/ptm_pll.lef,$(HANDOFF_TOP)/coney_ptm_%.spef,\
	$(HANDOFF_BANK)/ptm_bank_%.lib $(HANDOFF_PLL)/ptm_pll_%.lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,ptm_bank,$(mode),$(HANDOFF_BANK)/ptm_bank.v,\
	$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$(HANDOFF_BANK)/ptm_bank.spef,)))

# PLL views, as the analog team's black box is described to the layout
HANDOFF_PLL_VIEWS := $(addprefix $(HANDOFF_PLL)/,ptm_pll.lef $(foreach corner,$(HANDOFF_CORNERS),ptm_pll_$(corner).lib) \
	ptm_pll_model.sv)

$(HANDOFF_PLL_VIEWS): $(HANDOFF_PLL)/%: views/%
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/README.rst: doc/handoff.rst
	mkdir -p $(@D) && cp $< $@

handoff-views: $(HANDOFF_TOP_VIEWS) $(HANDOFF_BANK_VIEWS) $(HANDOFF_PLL_VIEWS) $(HANDOFF)/README.rst

# Read-back
# Each abstract with each of its timing views, in a fresh session of
# OpenROAD; each GDS in KLayout.
HANDOFF_READBACK :=

# $(call handoff_readback,CELL,LEF,LIBERTY,DEF,SUPPLIES,SUPPLY_LAYERS,BLOCKED_LAYERS,ARC_ROLES)
define handoff_readback
$(HANDOFF_LOGS)/readback_$(basename $(notdir $(3))).txt: $(2) $(3) $(4) flow/handoff_readback.tcl
	mkdir -p $$(@D)
	READBACK_CELL=$(strip $(1)) READBACK_LEF=$(strip $(2)) READBACK_LIBERTY=$(strip $(3)) READBACK_DEF="$(strip $(4))" \
		READBACK_SUPPLIES="$(strip $(5))" READBACK_SUPPLY_LAYERS="$(strip $(6))" READBACK_BLOCKED_LAYERS="$(strip $(7))" \
		READBACK_ARC_ROLES="$(strip $(8))" READBACK_TECH_LEF=$(TECH_LEF) $$(call read_back,flow/handoff_readback.tcl) \
		> $$@.log 2>&1; status=$$$$?; grep '^readback:' $$@.log; test $$$$status -eq 0 && mv $$@.log $$@
HANDOFF_READBACK += $(HANDOFF_LOGS)/readback_$(basename $(notdir $(3))).txt
endef

# The functional views of the top hold checks only for the PLL strap: every
# other port is timed against clk_core, which starts at the PLL inside the
# block, and a timing view has arcs only from clocks at its ports.
HANDOFF_TOP_BLOCKED := M1 M2 M3 M4 M5 M6 M7
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,coney_ptm,$(HANDOFF_TOP)/coney_ptm.lef,\
	$(HANDOFF_TOP)/coney_ptm_$(corner).lib,$(TOP_LAYOUT)/final.def,VDD VSS VDD_PLL,M8 M9,$(HANDOFF_TOP_BLOCKED),setup hold)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,coney_ptm,$(HANDOFF_TOP)/coney_ptm.lef,\
	$(HANDOFF_TOP)/coney_ptm_shift_$(corner).lib,$(TOP_LAYOUT)/final.def,VDD VSS VDD_PLL,M8 M9,$(HANDOFF_TOP_BLOCKED),\
	setup hold {Reg Clk to Q})))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,ptm_bank,$(HANDOFF_BANK)/ptm_bank.lef,\
	$(HANDOFF_BANK)/ptm_bank_$(corner).lib,$(HANDOFF_BANK_BUILD)/final.def,VDD VSS,M6,M1 M2 M3 M4 M5 M6,\
	setup hold {Reg Clk to Q} {max clock tree path})))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,ptm_pll,$(HANDOFF_PLL)/ptm_pll.lef,\
	$(HANDOFF_PLL)/ptm_pll_$(corner).lib,,VDD_PLL VSS,M9,,setup hold)))

# $(call handoff_gds,CELL,GDS,DEF,CHILDREN)
define handoff_gds
$(HANDOFF_LOGS)/gds_$(1).txt: $(2) $(3) flow/handoff_gds_check.py
	mkdir -p $$(@D)
	$(GDS_PYTHON) flow/handoff_gds_check.py --gds $(strip $(2)) --def $(strip $(3)) --top $(strip $(1)) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(4) > $$@.log 2>&1; \
		status=$$$$?; cat $$@.log; test $$$$status -eq 0 && mv $$@.log $$@
HANDOFF_READBACK += $(HANDOFF_LOGS)/gds_$(1).txt
endef
$(eval $(call handoff_gds,coney_ptm,$(HANDOFF_TOP)/coney_ptm.gds,$(TOP_LAYOUT)/final.def,--child ptm_bank 8))
$(eval $(call handoff_gds,ptm_bank,$(HANDOFF_BANK)/ptm_bank.gds,$(HANDOFF_BANK_BUILD)/final.def,))

# Each hand-off SDC in a fresh session of OpenSTA at each corner, with the
# hand-off netlist, parasitics and timing views only
# $(call handoff_sdc_readback,DESIGN,MODE,CORNER,NETLIST,SPEF,LIBERTY)
define handoff_sdc_readback
$(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).txt: $(HANDOFF)/$(1)/$(1).$(2).sdc $(4) $(5) $(6) flow/handoff_sdc_readback.tcl
	mkdir -p $$(@D)
	READBACK_SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc READBACK_TOP=$(1) READBACK_NETLISTS="$(strip $(4))" \
		READBACK_SPEF=$(strip $(5)) READBACK_LIBERTY="$$(call handoff_sdc_libs,$(3)) $(strip $(6))" \
		$(OWN_CHECKS_STA) flow/handoff_sdc_readback.tcl > $$@.log 2>&1; \
		status=$$$$?; grep '^readback:' $$@.log; test $$$$status -eq 0 && mv $$@.log $$@
HANDOFF_SDC_READBACK_$(1) += $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).txt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_readback,coney_ptm,$(mode),$(corner),\
	$(HANDOFF_TOP)/coney_ptm.v,$(HANDOFF_TOP)/coney_ptm_$(corner).spef,\
	$(HANDOFF_BANK)/ptm_bank_$(corner).lib $(HANDOFF_PLL)/ptm_pll_$(corner).lib))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_readback,ptm_bank,$(mode),$(corner),\
	$(HANDOFF_BANK)/ptm_bank.v,$(HANDOFF_BANK)/ptm_bank.spef,))))
HANDOFF_READBACK += $(HANDOFF_SDC_READBACK_coney_ptm) $(HANDOFF_SDC_READBACK_ptm_bank)

# The constraints of one level and their read-back
handoff-sdc-coney_ptm: $(HANDOFF_SDC_READBACK_coney_ptm)
handoff-sdc-ptm_bank: $(HANDOFF_SDC_READBACK_ptm_bank)

handoff-readback: $(HANDOFF_READBACK)

# Flat timing
# The project's flat timing check reads the hand-off netlists, parasitics,
# constraints and PLL views, which is their read-back: the top with every
# bank linked in, and the bank alone on its own constraints, in both modes
# at every corner. The SRAM views are typical only and serve every corner.
# Each flat session holds about 4 GB.
HANDOFF_TIMING_JOBS := $(HANDOFF_THREADS)
handoff_libs = $(foreach corner,$(1),$(foreach lib,$(call own_cell_libs,$(call uc,$(corner))) $(OWN_SRAM_LIBS) \
	$(HANDOFF_PLL)/ptm_pll_$(corner).lib,--liberty $(corner) $(lib)))
uc = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
HANDOFF_FLAT := --top coney_ptm --netlist $(HANDOFF_TOP)/coney_ptm.v --netlist $(HANDOFF_BANK)/ptm_bank.v \
	--block ptm_bank $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner) $(HANDOFF_TOP)/coney_ptm_$(corner).spef \
	--block-spef $(corner) ptm_bank $(HANDOFF_BANK)/ptm_bank.spef) \
	$(foreach mode,$(HANDOFF_MODES),--sdc $(mode) $(HANDOFF_TOP)/coney_ptm.$(mode).sdc)
HANDOFF_BANK_ALONE := --top ptm_bank --netlist $(HANDOFF_BANK)/ptm_bank.v \
	$(foreach corner,$(HANDOFF_CORNERS),--spef $(corner) $(HANDOFF_BANK)/ptm_bank.spef) \
	$(foreach mode,$(HANDOFF_MODES),--sdc $(mode) $(HANDOFF_BANK)/ptm_bank.$(mode).sdc)
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--session $(mode) $(corner)))
HANDOFF_TIMING_INPUTS := scripts/flat_timing.py scripts/flat_timing.tcl scripts/timing_design.tcl scripts/sta_jobs.py \
	scripts/netlist.py
HANDOFF_FLAT_FILES := $(HANDOFF_TOP)/coney_ptm.v $(HANDOFF_BANK)/ptm_bank.v $(HANDOFF_BANK)/ptm_bank.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/coney_ptm_$(corner).spef $(HANDOFF_PLL)/ptm_pll_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/coney_ptm.$(mode).sdc)
HANDOFF_BANK_ALONE_FILES := $(HANDOFF_BANK)/ptm_bank.v $(HANDOFF_BANK)/ptm_bank.spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/ptm_bank.$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PLL)/ptm_pll_$(corner).lib)

# $(call handoff_flat,LEVEL,FILES,ARGUMENTS,TITLE)
define handoff_flat
$(HANDOFF_TIMING)/$(1)/flat_timing.txt: $(2) $(HANDOFF_TIMING_INPUTS)
	rm -rf $(HANDOFF_TIMING)/$(1)
	mkdir -p $(HANDOFF_TIMING)/$(1)
	python3 scripts/flat_timing.py $(3) $$(call handoff_libs,$(HANDOFF_CORNERS)) --sta '$(OWN_CHECKS_STA)' \
		--jobs $(HANDOFF_TIMING_JOBS) --out $(HANDOFF_TIMING)/$(1) > $$@.log 2>&1; \
		status=$$$$?; cat $$@.log; test $$$$status -eq 0 && mv $$@.log $$@

$(HANDOFF_TIMING)/$(1)/summary.txt: $(HANDOFF_TIMING)/$(1)/flat_timing.txt flow/handoff_timing_summary.py
	python3 flow/handoff_timing_summary.py --reports $(HANDOFF_TIMING)/$(1) $(HANDOFF_SESSIONS) \
		--title "$(strip $(4))" --out $$@.new
	{ cat $$<; echo; cat $$@.new; } > $$@ && rm $$@.new
endef
$(eval $(call handoff_flat,coney_ptm,$(HANDOFF_FLAT_FILES),$(HANDOFF_FLAT),Worst paths of each path group: coney_ptm flat with its eight banks))
$(eval $(call handoff_flat,ptm_bank,$(HANDOFF_BANK_ALONE_FILES),$(HANDOFF_BANK_ALONE),Worst paths of each path group: ptm_bank alone))

handoff-timing: $(HANDOFF_TIMING)/coney_ptm/summary.txt $(HANDOFF_TIMING)/ptm_bank/summary.txt

handoff: handoff-views handoff-readback handoff-timing
	@echo "handoff: views, read-back and flat timing in $(HANDOFF)"

# The read-back checks on the views and on broken copies of them, which
# they must fail
# $(call handoff_sdc_cases,DESIGN,NETLIST,SPEF,LIBERTY): the constraints'
# cases on the functional mode at SS
handoff_sdc_cases = --sta '$(OWN_CHECKS_STA)' --own-sdc constraints/$(1).func.sdc \
	--handoff-sdc $(HANDOFF)/$(1)/$(1).func.sdc --written-sdc $(HANDOFF_WORK)/$(1).func.written.sdc \
	--again-sdc $(HANDOFF_WORK)/$(1).func.again.sdc --handoff-top $(1) --handoff-netlist $(2) --handoff-spef $(3) \
	--handoff-liberty $(call handoff_sdc_libs,ss) $(4)

test-handoff-checks: $(HANDOFF_TOP)/coney_ptm.lef $(HANDOFF_TOP)/coney_ptm_shift_ss.lib $(HANDOFF_TOP)/coney_ptm.gds \
		$(HANDOFF_TIMING)/coney_ptm/summary.txt $(HANDOFF_TOP)/coney_ptm.func.sdc $(HANDOFF_TOP)/coney_ptm.v \
		tests/cases/handoff/bad_inputs.py
	python3 tests/cases/handoff/bad_inputs.py --work $(HANDOFF)/tests --reader '$(call read_back,)' \
		--tech-lef $(TECH_LEF) --lef $(HANDOFF_TOP)/coney_ptm.lef --liberty $(HANDOFF_TOP)/coney_ptm_shift_ss.lib \
		--def $(TOP_LAYOUT)/final.def --gds $(HANDOFF_TOP)/coney_ptm.gds --other-def $(HANDOFF_BANK_BUILD)/final.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --gds-python $(GDS_PYTHON) --sdc constraints/coney_ptm.func.sdc \
		--reports $(HANDOFF_TIMING)/coney_ptm/func_ss \
		$(call handoff_sdc_cases,coney_ptm,$(HANDOFF_TOP)/coney_ptm.v,$(HANDOFF_TOP)/coney_ptm_ss.spef,\
		$(HANDOFF_BANK)/ptm_bank_ss.lib $(HANDOFF_PLL)/ptm_pll_ss.lib)

# The constraints' cases alone on the bank's hand-off SDC, which needs only
# the routed bank
test-handoff-sdc: $(HANDOFF_BANK)/ptm_bank.func.sdc $(HANDOFF_BANK)/ptm_bank.v tests/cases/handoff/bad_inputs.py
	python3 tests/cases/handoff/bad_inputs.py --work $(HANDOFF)/tests_ptm_bank --group constraints \
		$(call handoff_sdc_cases,ptm_bank,$(HANDOFF_BANK)/ptm_bank.v,$(HANDOFF_BANK)/ptm_bank.spef,)
