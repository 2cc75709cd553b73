# coney_ptm layout from the synthesized netlist to the routed database, its
# GDS and a first sign-off of the layout, with the trial clock tree, the bump
# plan, the static drop and the floorplan checks of both levels. The layout
# tool's call comes from tools/tools.mk, the netlist from the top synthesis.
#
# A stage is redone only when the content of its inputs changes: each has a
# stamp file with the hashes of its inputs and the layout tool's version,
# rewritten only when they differ.

TOP_LAYOUT := build/coney_ptm
CHECKS := build/checks
TOP_NETLIST ?= $(TOP_LAYOUT)/synth.v
TOP_SDC ?= constraints/coney_ptm.func.sdc
TOP_SHIFT_SDC ?= constraints/coney_ptm.shift.sdc
PLL_LEF := views/ptm_pll.lef
PLL_SLOW_LIB := views/ptm_pll_ss.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Bank views: the bank flow's abstract and timing views, which make builds
# ahead of the top's layout. A placeholder of the planned outline, made from
# the bank's port list, stands in only when asked for with
# TOP_BANK_PLACEHOLDER=1, for trials of the top before the bank exists. The
# choice must not hang on which files a build folder holds: from a clean
# checkout the top was laid out around the placeholder's outline.
BANK_ABSTRACT_LEF ?= build/ptm_bank/ptm_bank.lef
BANK_ABSTRACT_LIB ?= build/ptm_bank/ptm_bank_ss.lib
ifeq ($(TOP_BANK_PLACEHOLDER),1)
BANK_LEF := $(TOP_LAYOUT)/placeholder/ptm_bank.lef
BANK_LIB := $(TOP_LAYOUT)/placeholder/ptm_bank.lib
else
BANK_LEF := $(BANK_ABSTRACT_LEF)
BANK_LIB := $(BANK_ABSTRACT_LIB)
endif

TOP_FLOW := flow/top_settings.tcl flow/top_procs.tcl $(LAYOUT_SETTINGS) $(DETAILED_ROUTE_OPTIONS)
TOP_VIEWS := $(TOP_NETLIST) $(TOP_SDC) $(BANK_LEF) $(BANK_LIB) $(PLL_LEF) $(PLL_SLOW_LIB)
# The stages from the clock tree on time the fast and typical corners too.
TOP_CORNER_VIEWS := $(foreach corner,tt ff,$(BANK_LIB:_ss.lib=_$(corner).lib) views/ptm_pll_$(corner).lib)
TOP_ENV := THREADS=$(THREADS) TOP_BUILD=$(TOP_LAYOUT) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_SLOW_LIB)

# Pictures and the checks read the layout in openroad, which has odb's Python.
OPENROAD ?= openroad

.PHONY: top-floorplan top-pins top-pdn top-place top-clock-trial top-image top-bumps top-ir \
	top-check top-check-final top-clock-trim-trials bank-check test-check-floorplan test-trunk-check top-stamp-check top-scan-swap top-global-place \
	top-scan-stitch top-cts top-route top-finish top-gds top-clock-report top-shift-final top-trunk-check top-layout-image \
	top-backend top-signoff-layout

# $(call top_stamp,FILE,INPUTS)
top_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(LAYOUT_VERSION)'; } > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

top-stamp-check:

# Placeholder bank views
$(TOP_LAYOUT)/placeholder/ptm_bank.lef $(TOP_LAYOUT)/placeholder/ptm_bank.lib &: \
		flow/top_bank_placeholder.py rtl/ptm_bank.sv rtl/ptm_pkg.sv
	python3 flow/top_bank_placeholder.py --rtl rtl/ptm_bank.sv --package rtl/ptm_pkg.sv \
		--out $(TOP_LAYOUT)/placeholder

# Layout, one stage a run
# $(call top_stage,STAGE,OUTPUT,INPUTS)
define top_stage
$(TOP_LAYOUT)/stamps/layout_$(1): top-stamp-check $(3) $(TOP_VIEWS)
	@$$(call top_stamp,$$@,$(3) flow/top_$(1).tcl $(TOP_FLOW) $(TOP_VIEWS))

$(TOP_LAYOUT)/$(2): $(TOP_LAYOUT)/stamps/layout_$(1)
	rm -f $$@
	mkdir -p $(TOP_LAYOUT)/logs
	$(TOP_ENV) $$(call lay_out,flow/top_$(1).tcl) > $(TOP_LAYOUT)/logs/layout_$(1).log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/layout_$(1).log; exit 1; }
endef

# The supply grid comes before the pins, which keep off its straps at the
# north and south edges.
$(eval $(call top_stage,floorplan,floorplan.odb,))
$(eval $(call top_stage,pdn,pdn.odb,$(TOP_LAYOUT)/floorplan.odb))
$(eval $(call top_stage,pins,pins.odb,$(TOP_LAYOUT)/pdn.odb))
$(eval $(call top_stage,scan_swap,scan_swap.odb,$(TOP_LAYOUT)/pins.odb))
$(eval $(call top_stage,global_place,global_place.odb,$(TOP_LAYOUT)/scan_swap.odb))
$(eval $(call top_stage,scan_stitch,scan_stitch.odb,$(TOP_LAYOUT)/global_place.odb))
$(eval $(call top_stage,place,placed.odb,$(TOP_LAYOUT)/scan_stitch.odb))
$(eval $(call top_stage,clock_trial,clock_trial.rpt,$(TOP_LAYOUT)/placed.odb))
$(eval $(call top_stage,cts,cts.odb,$(TOP_LAYOUT)/placed.odb $(TOP_CORNER_VIEWS)))
$(eval $(call top_stage,route,route.odb,$(TOP_LAYOUT)/cts.odb $(TOP_CORNER_VIEWS)))
$(eval $(call top_stage,finish,final.odb,$(TOP_LAYOUT)/route_final.odb $(TOP_CORNER_VIEWS)))

# The clock's balance on the routed wires, then repair of the routed layout,
# one mode a stage: the functional mode, the shift mode on its result, then
# the functional mode again (final)
# $(call top_eco,MODE,INPUT)
define top_eco
$(TOP_LAYOUT)/stamps/layout_route_$(1): top-stamp-check $(TOP_LAYOUT)/$(2) $(TOP_CORNER_VIEWS) $(TOP_SHIFT_SDC) \
		$(ROUTED_REPAIR) $(TOP_VIEWS)
	@$$(call top_stamp,$$@,$(TOP_LAYOUT)/$(2) $(TOP_CORNER_VIEWS) $(TOP_SHIFT_SDC) $(ROUTED_REPAIR) \
		flow/top_route_eco.tcl $(TOP_FLOW) $(TOP_VIEWS))

$(TOP_LAYOUT)/route_$(1).odb: $(TOP_LAYOUT)/stamps/layout_route_$(1)
	rm -f $$@
	mkdir -p $(TOP_LAYOUT)/logs
	TOP_ECO_MODE=$(1) $(TOP_ENV) $$(call lay_out,flow/top_route_eco.tcl) \
		> $(TOP_LAYOUT)/logs/layout_route_$(1).log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/layout_route_$(1).log; exit 1; }
endef
$(eval $(call top_eco,clock,route.odb))
$(eval $(call top_eco,func,route_clock.odb))
$(eval $(call top_eco,shift,route_func.odb))
$(eval $(call top_eco,final,route_shift.odb))

# The shift mode on the final layout, which the final pass repaired in the
# functional mode only
top-shift-final: $(TOP_LAYOUT)/reports/shift_final.done

$(TOP_LAYOUT)/reports/shift_final.done: $(TOP_LAYOUT)/final.odb $(TOP_CORNER_VIEWS) $(TOP_SHIFT_SDC) \
		flow/top_shift_final.tcl $(TOP_FLOW) $(TOP_VIEWS)
	rm -f $@
	$(TOP_ENV) $(call lay_out,flow/top_shift_final.tcl) > $(TOP_LAYOUT)/logs/shift_final.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/shift_final.log; exit 1; }
	touch $@

# The clock trunk's routed wires, read back from the final database and
# judged: on M6 and M7 at the rule's width, none tapered there, and nothing
# below M6 but pin access
top-trunk-check: $(TOP_LAYOUT)/reports/trunk_check.txt

$(TOP_LAYOUT)/reports/trunk_wires.txt: $(TOP_LAYOUT)/final.odb runs/scripts/top_trunk_wires.tcl
	rm -f $@
	DB=$(TOP_LAYOUT)/final.odb OUT=$@ $(call lay_out,runs/scripts/top_trunk_wires.tcl) \
		> $(TOP_LAYOUT)/logs/trunk_wires.log 2>&1 || { rm -f $@; tail -n 20 $(TOP_LAYOUT)/logs/trunk_wires.log; exit 1; }

$(TOP_LAYOUT)/reports/trunk_check.txt: $(TOP_LAYOUT)/reports/trunk_wires.txt $(TOP_LAYOUT)/final.def scripts/trunk_check.py
	python3 scripts/trunk_check.py --report $(TOP_LAYOUT)/reports/trunk_wires.txt --def $(TOP_LAYOUT)/final.def \
		> $@.new; status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

test-trunk-check: $(TOP_LAYOUT)/reports/trunk_wires.txt $(TOP_LAYOUT)/final.def
	python3 tests/cases/trunk_check/bad_inputs.py --work $(CHECKS)/bad_inputs/trunk \
		--report $(TOP_LAYOUT)/reports/trunk_wires.txt --def $(TOP_LAYOUT)/final.def

top-floorplan: $(TOP_LAYOUT)/floorplan.odb
top-pins: $(TOP_LAYOUT)/pins.odb
top-pdn: $(TOP_LAYOUT)/pdn.odb
top-scan-swap: $(TOP_LAYOUT)/scan_swap.odb
top-global-place: $(TOP_LAYOUT)/global_place.odb
top-scan-stitch: $(TOP_LAYOUT)/scan_stitch.odb
top-place: $(TOP_LAYOUT)/placed.odb
top-clock-trial: $(TOP_LAYOUT)/clock_trial.rpt
top-cts: $(TOP_LAYOUT)/cts.odb
top-route: $(TOP_LAYOUT)/route.odb
top-finish: $(TOP_LAYOUT)/final.odb

# The finish stage also writes the DEF, the netlist and one SPEF a corner.
# The recipe makes make look at their times again once the stage has run.
$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/final.odb
	@test -f $@

# The flavour trim's trials on the routed wires before the repair, one
# corner a session: each group's mean arrival with the first k cells of its
# chain and tree in LVT or RVT, beside the banks' registers' mean. A report
# for the record of the clock balance; the flow does not read it.
top-clock-trim-trials: $(foreach corner,ss ff,$(TOP_LAYOUT)/reports/clock_trim_$(corner).tsv)

$(TOP_LAYOUT)/reports/clock_trim_%.tsv: $(TOP_LAYOUT)/route.odb flow/top_clock_trim.tcl $(TOP_FLOW)
	rm -f $@
	TOP_CORNER=$* $(TOP_ENV) $(call lay_out,flow/top_clock_trim.tcl) > $(TOP_LAYOUT)/logs/clock_trim_$*.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/clock_trim_$*.log; exit 1; }

# Clock insertion and balance, and slack, one corner a session; fails on an
# insertion over the limit at SS
top-clock-report: $(foreach corner,ss tt ff,$(TOP_LAYOUT)/reports/clock_$(corner).rpt)

$(TOP_LAYOUT)/reports/clock_%.rpt: $(TOP_LAYOUT)/final.odb flow/top_clock_report.tcl $(TOP_FLOW)
	rm -f $@
	TOP_CORNER=$* $(TOP_ENV) $(call lay_out,flow/top_clock_report.tcl) > $(TOP_LAYOUT)/logs/clock_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(TOP_LAYOUT)/logs/clock_$*.log; exit 1; }

# GDS: the final DEF with the kit's cells and the bank's GDS merged in. The
# PLL and the banks' SRAMs are black boxes without a layout. The reader takes
# relative LEF and GDS paths from the DEF's folder, so they go in whole.
TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(BANK_LEF) $(PLL_LEF)
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/ptm_bank/final.gds
TOP_EMPTY_CELLS := ptm_pll fakeram_* fakeregfile_*

top-gds: $(TOP_LAYOUT)/final.gds

$(TOP_LAYOUT)/stamps/gds: top-stamp-check $(TOP_LAYOUT)/final.def
	@$(call top_stamp,$@,$(TOP_LAYOUT)/final.def flow/bank_gds.py $(TOP_GDS_LEFS) $(TOP_CELL_GDS))

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/stamps/gds
	rm -f $@
	$(GDS_PYTHON) flow/bank_gds.py --def $(TOP_LAYOUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(abspath $(TOP_GDS_LEFS)) --gds $(abspath $(TOP_CELL_GDS)) --allow-empty $(TOP_EMPTY_CELLS) --out $@ \
		> $(TOP_LAYOUT)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/logs/gds.log; exit 1; }

top-backend: top-gds top-clock-report top-shift-final top-trunk-check top-ir top-bumps top-layout-image

# First sign-off of the layout, its function left out
TOP_SIGNOFF_LAYOUT := placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics

top-signoff-layout: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds $(TOP_NETLIST)
	signoff run signoff/coney_ptm.toml --only $(TOP_SIGNOFF_LAYOUT) --out build/signoff/coney_ptm_layout -j $(THREADS)

# Pictures of the placed and the routed top
top-image: $(TOP_LAYOUT)/floorplan.png
top-layout-image: $(TOP_LAYOUT)/final.png

$(TOP_LAYOUT)/final.png: $(TOP_LAYOUT)/final.def flow/top_image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_LAYOUT)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/top_image.tcl > $(TOP_LAYOUT)/logs/final_image.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/final_image.log; exit 1; }

$(TOP_LAYOUT)/floorplan.png: $(TOP_LAYOUT)/placed.odb flow/top_image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP_LAYOUT)/placed.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/top_image.tcl > $(TOP_LAYOUT)/logs/image.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/image.log; exit 1; }

# Bumps and the supply sources for sign-off. The sign-off configuration
# reads the committed copy, which the layout's own replaces.
top-bumps: power/coney_ptm.sources.toml

power/coney_ptm.sources.toml: $(TOP_LAYOUT)/power_sources.toml
	cmp -s $< $@ || cp $< $@

$(TOP_LAYOUT)/power_sources.toml: $(TOP_LAYOUT)/final.def power/bump_plan.py
	python3 power/bump_plan.py --def $(TOP_LAYOUT)/final.def \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(BANK_LEF) $(PLL_LEF)) \
		--sources $@ --bumps $(TOP_LAYOUT)/bumps.csv --vsrc $(TOP_LAYOUT)/vsrc --supply 0.63

# Static IR estimate of the grid from those bumps
top-ir: $(TOP_LAYOUT)/ir.rpt

$(TOP_LAYOUT)/ir.rpt: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/power_sources.toml flow/top_ir.tcl $(TOP_FLOW)
	rm -f $@
	$(TOP_ENV) $(call lay_out,flow/top_ir.tcl) > $(TOP_LAYOUT)/logs/layout_ir.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/logs/layout_ir.log; exit 1; }

# Floorplan and scan checks
CHECK_TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(BANK_LEF) $(PLL_LEF)
CHECK_BANK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
BANK_CHECKED_DEF ?= build/ptm_bank/legalize.def

top-check: $(TOP_LAYOUT)/placed.odb scripts/check_floorplan.py
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py --level top --def $(TOP_LAYOUT)/placed.def \
		$(addprefix --lef ,$(CHECK_TOP_LEFS)) --settings flow/top_settings.tcl \
		> $(CHECKS)/coney_ptm.floorplan.txt 2>&1; status=$$?; \
		grep -a -E '^(pass|FAIL|     |info|check_floorplan)' $(CHECKS)/coney_ptm.floorplan.txt; exit $$status

# The same checks on the routed top, whose wires must stay on M1 to M7
top-check-final: $(TOP_LAYOUT)/final.def scripts/check_floorplan.py
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py --level top --def $(TOP_LAYOUT)/final.def \
		$(addprefix --lef ,$(CHECK_TOP_LEFS)) --settings flow/top_settings.tcl \
		> $(CHECKS)/coney_ptm.final_floorplan.txt 2>&1; status=$$?; \
		grep -a -E '^(pass|FAIL|     |info|check_floorplan)' $(CHECKS)/coney_ptm.final_floorplan.txt; exit $$status

bank-check: $(BANK_CHECKED_DEF:.def=.odb) scripts/check_floorplan.py
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py --level bank --def $(BANK_CHECKED_DEF) \
		$(addprefix --lef ,$(CHECK_BANK_LEFS)) --settings flow/bank_settings.tcl \
		> $(CHECKS)/ptm_bank.floorplan.txt 2>&1; status=$$?; \
		grep -a -E '^(pass|FAIL|     |info|check_floorplan)' $(CHECKS)/ptm_bank.floorplan.txt; exit $$status

# The check must pass a placed layout and fail each broken copy of it: at
# the top a moved or unmirrored macro, a misplaced pin, a cell in the PLL
# keep-out, a far clock buffer, a missing blockage, routing above M7, and a
# missing or truncated DEF; in the bank a misplaced pin, a broken scan chain
# and routing above M6.
test-check-floorplan: $(TOP_LAYOUT)/placed.odb $(BANK_CHECKED_DEF:.def=.odb) scripts/check_floorplan.py \
		tests/cases/check_floorplan/bad_inputs.py
	python3 tests/cases/check_floorplan/bad_inputs.py --level top --def $(TOP_LAYOUT)/placed.def \
		--settings flow/top_settings.tcl $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
		--out $(CHECKS)/bad_inputs/top
	python3 tests/cases/check_floorplan/bad_inputs.py --level bank --def $(BANK_CHECKED_DEF) \
		--settings flow/bank_settings.tcl $(addprefix --lef ,$(CHECK_BANK_LEFS)) \
		--out $(CHECKS)/bad_inputs/bank
