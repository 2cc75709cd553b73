# The bench as run: the locked bench in tb/ with the patches in bench/,
# applied in name order to a copy in build/bench. A patch that does not
# apply cleanly, or only with fuzz or offset, stops the build.

BENCH_SRC := build/bench
BENCH_PATCHES := $(sort $(wildcard bench/*.patch))
BENCH_LOCKED := $(sort $(wildcard tb/*.sv))
BENCH_FILES := $(addprefix $(BENCH_SRC)/tb/,ptm_ref_pkg.sv ptm_drive_if.sv ptm_sense_if.sv ptm_bench_pkg.sv ptm_tb.sv)

.PHONY: bench-src

bench-src: $(BENCH_SRC)/applied

$(BENCH_SRC)/stamp: stamp-check
	@$(call stamp,$@,$(BENCH_PATCHES) $(BENCH_LOCKED),patch -p1 --no-backup-if-mismatch --forward)

$(BENCH_SRC)/applied: $(BENCH_SRC)/stamp
	rm -rf $(BENCH_SRC)/tb $@
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	for p in $(BENCH_PATCHES); do \
		echo "== $$p"; patch -p1 --no-backup-if-mismatch --forward -d $(BENCH_SRC) < $$p || exit 1; \
	done > $(BENCH_SRC)/patch.log 2>&1 || { cat $(BENCH_SRC)/patch.log; exit 1; }
	if grep -q -e '^Hunk .* with fuzz' -e 'offset' $(BENCH_SRC)/patch.log; then \
		cat $(BENCH_SRC)/patch.log; echo "bench: a patch applied only with fuzz or offset"; exit 1; fi
	touch $@

$(BENCH_FILES): $(BENCH_SRC)/applied ;
