# Tools of the flow and how each is called. Everything that names a tool or
# holds its own options stays in this file and its folder.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR

# Liberty at the slow corner, RVT and LVT; macros last
SLOW_LIBS := $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>&1)

# Whatever synthesis would drop, default or guess stops it, a constraint that
# names nothing included. Where there are black boxes, two guesses may pass:
# times at a box that has no Liberty yet (the bank, before its timing view
# exists), and the missing arc to the PLL output, where clk_core starts.
BOX_GUESSES := GUESS-223,GUESS-236
# $(call synthesize,TOP,FOLDER,RTL,SDC,BLACKBOXES,KEPT_MODULES,MACRO_LIBS)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_KEEP="$(6)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(7)" \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) --no-guess $(if $(5),--allow $(BOX_GUESSES)) tools/synth.tcl

# Layout
LAYOUT := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>&1)

# $(call lay_out,SCRIPT)
lay_out = $(LAYOUT) -no_init -no_splash -exit $(1)

# Settings of the layout tool's own, which the flow sources before repair
LAYOUT_SETTINGS := tools/layout_settings.tcl
export LAYOUT_SETTINGS

# The layout tool's repair of a routed layout, which the flow's ECO stages source
ROUTED_REPAIR := tools/routed_repair.tcl
export ROUTED_REPAIR

# The layout tool's own options of detailed routing, which the flow's routing
# stages add to their calls
DETAILED_ROUTE_OPTIONS := tools/route_options.tcl
export DETAILED_ROUTE_OPTIONS

# Pictures
# The layout tool draws none; OpenROAD draws them from a DEF.
VIEWER := openroad

# $(call draw,SCRIPT)
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1)

# $(call draw_selected,SCRIPT): with the viewer's window, offscreen, since
# selecting and highlighting cells needs it
draw_selected = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -gui -exit $(1)

# Read-back of hand-off views
# The layout tool writes the abstracts and timing views, so OpenROAD reads
# them back.
VIEW_READER := openroad

# $(call read_back,SCRIPT)
read_back = $(VIEW_READER) -no_init -exit -threads 1 $(1)

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs copied one folder below.
EQUIVALENCE := eqcheck
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>&1)

# Liberty of the netlist's cells: a routed netlist holds the clock tree's
# SLVT cells too.
EQUIVALENCE_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)
ROUTED_EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(SRAM_LIBS)

# $(call check_equivalence,TOP,FOLDER,RTL,NETLIST,STAGES,JOB)
check_equivalence = ( folder=$$(realpath -m $(2)) && rm -rf $$folder && mkdir -p $$folder/in/lib && \
	$(SYNTHESIS) ref --top $(1) --ignore-assertions $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $$folder/in/findings.txt -o $$folder/in/ref.v $(3) && \
	python3 tools/strip_ports.py $(4) $$folder/in/net.v scan_out && \
	cp -r $(5) $$folder/in/stages && \
	for lib in $(EQUIVALENCE_LIBS); do \
		name=$$(basename $$lib | sed -E 's/^asap7sc7p5t_([A-Z]+)_([A-Z]+)_SS.*/\1_\2.lib/'); \
		case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $$folder/in/lib/$$name; \
	done && \
	cp $(6) $$folder/job.yaml && \
	cd $$folder && $(EQUIVALENCE) --config job.yaml )

# The registers that a failing equivalence run names, against an ECO's list
DIFFERING_REGISTERS := python3 tools/differing_registers.py

# $(call compare_netlists,TOP,FOLDER,GOLDEN_NETLIST,NETLIST,JOB): two
# netlists of one block, the scan outputs taken off both
compare_netlists = ( folder=$$(realpath -m $(2)) && rm -rf $$folder && mkdir -p $$folder/in/lib && \
	python3 tools/strip_ports.py $(3) $$folder/in/golden.v scan_out && \
	python3 tools/strip_ports.py $(4) $$folder/in/net.v scan_out && \
	for lib in $(EQUIVALENCE_LIBS); do \
		name=$$(basename $$lib | sed -E 's/^asap7sc7p5t_([A-Z]+)_([A-Z]+)_SS.*/\1_\2.lib/'); \
		case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $$folder/in/lib/$$name; \
	done && \
	cp $(5) $$folder/job.yaml && \
	cd $$folder && $(EQUIVALENCE) --config job.yaml )

# The equivalence checker's exit status for designs that differ (0 is equal,
# 2 no answer)
EQUIVALENCE_DIFFERS := 1
