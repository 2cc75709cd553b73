# The bank's functional ECO on its released routed database: the changed
# registers' cones from the patched netlist, routed incrementally, then the
# bank's own finish, views and GDS in the ECO's build folder. The released
# files are hashed into the stamps but are no prerequisites, so make never
# rebuilds them.

.PHONY: eco-bank eco-bank-views eco-bank-gds eco-bank-backend

ECO_REGISTERS ?= eco/$(ECO)/registers
ECO_BANK_ENV := BANK_BUILD=$(ECO_BANK_BUILD) BANK_NETLIST=$(ECO_BANK_BUILD)/synth.v THREADS=$(THREADS)
ECO_PYTHON := python3
ECO_PYTHON_VERSION := $(shell $(ECO_PYTHON) --version 2>&1)

# Fan-in cones of the changed registers in the patched netlist
$(ECO_BANK_BUILD)/stamps/cones: stamp-check $(ECO_BANK_BUILD)/synth.v
	@$(call stamp,$@,$(ECO_BANK_BUILD)/synth.v $(ECO_REGISTERS) flow/bank_eco_cones.py $(BANK_LEFS),$(ECO_PYTHON_VERSION) $(ECO))

$(ECO_BANK_BUILD)/cones.tcl: $(ECO_BANK_BUILD)/stamps/cones
	rm -f $@
	mkdir -p $(ECO_BANK_BUILD)/logs
	$(ECO_PYTHON) flow/bank_eco_cones.py --netlist $(ECO_BANK_BUILD)/synth.v --top ptm_bank \
		--registers $(ECO_REGISTERS) --lef $(BANK_LEFS) --prefix $(ECO)_ --out $@ \
		> $(ECO_BANK_BUILD)/logs/cones.log 2>&1 || { cat $(ECO_BANK_BUILD)/logs/cones.log; exit 1; }

# The change on the released routed database
$(ECO_BANK_BUILD)/stamps/eco: stamp-check $(ECO_BANK_BUILD)/cones.tcl
	@$(call stamp,$@,$(BANK_BUILD)/route.odb $(ECO_BANK_BUILD)/cones.tcl constraints/ptm_bank.func.sdc \
		flow/bank_eco.tcl $(BANK_FLOW) $(ROUTED_REPAIR),$(LAYOUT_VERSION) $(value lay_out) $(ECO))

$(ECO_BANK_BUILD)/route.odb: $(ECO_BANK_BUILD)/stamps/eco
	rm -f $@ $(ECO_BANK_BUILD)/route.def $(ECO_BANK_BUILD)/route_failed.odb
	mkdir -p $(ECO_BANK_BUILD)/logs
	ECO_NAME=$(ECO) ECO_START=$(BANK_BUILD)/route.odb ECO_CONES=$(ECO_BANK_BUILD)/cones.tcl $(ECO_BANK_ENV) \
		$(call lay_out,flow/bank_eco.tcl) > $(ECO_BANK_BUILD)/logs/eco.log 2>&1 \
		|| { tail -n 20 $(ECO_BANK_BUILD)/logs/eco.log; exit 1; }

# Fill, checks, final database, DEF, netlist and parasitics, as the bank's finish
$(ECO_BANK_BUILD)/stamps/finish: stamp-check $(ECO_BANK_BUILD)/route.odb
	@$(call stamp,$@,$(ECO_BANK_BUILD)/route.odb constraints/ptm_bank.func.sdc flow/bank_finish.tcl $(BANK_FLOW),$(LAYOUT_VERSION) $(value lay_out))

$(ECO_BANK_BUILD)/final.odb $(ECO_BANK_BUILD)/final.def $(ECO_BANK_BUILD)/final.v $(ECO_BANK_BUILD)/ptm_bank.spef &: $(ECO_BANK_BUILD)/stamps/finish
	rm -f $(ECO_BANK_BUILD)/final.odb $(ECO_BANK_BUILD)/final.def $(ECO_BANK_BUILD)/final.v $(ECO_BANK_BUILD)/ptm_bank.spef
	$(ECO_BANK_ENV) $(call lay_out,flow/bank_finish.tcl) > $(ECO_BANK_BUILD)/logs/finish.log 2>&1 \
		|| { tail -n 20 $(ECO_BANK_BUILD)/logs/finish.log; exit 1; }

eco-bank: $(ECO_BANK_BUILD)/final.odb $(ECO_BANK_BUILD)/final.def $(ECO_BANK_BUILD)/final.v $(ECO_BANK_BUILD)/ptm_bank.spef

# Hand-off views, one session each
# $(call eco_bank_view,VIEW,FILE)
define eco_bank_view
$(ECO_BANK_BUILD)/stamps/view_$(1): stamp-check $(ECO_BANK_BUILD)/final.odb
	@$$(call stamp,$$@,$(ECO_BANK_BUILD)/final.odb $(ECO_BANK_BUILD)/ptm_bank.spef constraints/ptm_bank.func.sdc flow/bank_views.tcl $(BANK_FLOW),$$(LAYOUT_VERSION) $$(value lay_out))

$(2): $(ECO_BANK_BUILD)/stamps/view_$(1)
	rm -f $$@
	BANK_VIEW=$(1) $(ECO_BANK_ENV) $$(call lay_out,flow/bank_views.tcl) > $(ECO_BANK_BUILD)/logs/view_$(1).log 2>&1 \
		|| { tail -n 20 $(ECO_BANK_BUILD)/logs/view_$(1).log; exit 1; }
endef

ECO_BANK_VIEWS := $(ECO_BANK_BUILD)/ptm_bank.lef $(foreach corner,ss tt ff,$(ECO_BANK_BUILD)/ptm_bank_$(corner).lib)
$(eval $(call eco_bank_view,lef,$(ECO_BANK_BUILD)/ptm_bank.lef))
$(foreach corner,ss tt ff,$(eval $(call eco_bank_view,$(corner),$(ECO_BANK_BUILD)/ptm_bank_$(corner).lib)))

eco-bank-views: $(ECO_BANK_VIEWS)

# GDS, as the bank's
$(ECO_BANK_BUILD)/stamps/gds: stamp-check $(ECO_BANK_BUILD)/final.def
	@$(call stamp,$@,$(ECO_BANK_BUILD)/final.def flow/bank_gds.py $(BANK_LEFS) $(BANK_CELL_GDS),$(GDS_VERSION) $(BANK_EMPTY_CELLS))

$(ECO_BANK_BUILD)/final.gds: $(ECO_BANK_BUILD)/stamps/gds
	rm -f $@
	$(GDS_PYTHON) flow/bank_gds.py --def $(ECO_BANK_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(BANK_LEFS) --gds $(BANK_CELL_GDS) --allow-empty $(BANK_EMPTY_CELLS) --out $@ \
		> $(ECO_BANK_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BANK_BUILD)/logs/gds.log; exit 1; }

eco-bank-gds: $(ECO_BANK_BUILD)/final.gds

eco-bank-backend: eco-bank eco-bank-views eco-bank-gds
