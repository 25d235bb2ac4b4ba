# Cromarty-HARQ respin

ECO_BUILD = $(abspath $(BUILD))/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_EDIT = $(ECO_BUILD)/edit
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_NETLIST = $(ECO_BUILD)/synth/cromarty_harq.v
ECO_RTL = $(patsubst $(HARQ_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(HARQ_RTL))

# Runs of the base bench, then those of the respin
ECO_TESTS = workload peak latency reset_core reset_fab repetition short interleave errors backpressure k0 xcheck \
	ready_edge force force_pending force_reset_fab force_reset_core

.PHONY: eco-src eco-bench eco-synth eco-tb-edit eco-tb-patch

# Copy the base sources and apply the respin's patches to the copy
$(ECO_SRC)/.patched: $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.v models/*.v) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	sed 's#^#$(ECO_SRC)/#' $(ECO_SRC)/tb/harq_tb.f > $(ECO_SRC)/harq_tb.f
	touch $@

eco-src: $(ECO_SRC)/.patched

# Whole base bench and the respin's runs on the patched sources
eco-bench: $(ECO_SRC)/.patched
	scripts/run_bench.sh --filelist $(ECO_SRC)/harq_tb.f --out $(ECO_BUILD)/bench $(addprefix --test ,$(ECO_TESTS))

# Synthesize the patched RTL as the base is synthesized
$(ECO_NETLIST): $(ECO_SRC)/.patched constraints/func.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(dir $@) && $(HARQ_SYNTH) $@ $(HARQ_ROOT)/constraints/func.sdc $(ECO_RTL) > $(dir $@)synth.log 2>&1 \
		|| (tail -20 $(dir $@)synth.log; exit 1)
	$(HARQ_SYNTH_RESULT) $(dir $@)synth.log

eco-synth: $(ECO_NETLIST)

# Edit the bench for the respin in b/tb, then write the patch back from the copy.
# After a merge into tb/, run eco-tb-edit again, mend what did not apply, and write the patch.
eco-tb-edit:
	rm -rf $(ECO_EDIT)
	mkdir -p $(ECO_EDIT)/a $(ECO_EDIT)/b
	cp -r tb $(ECO_EDIT)/a/
	cp -r tb $(ECO_EDIT)/b/
	if [ -s eco/tb.patch ]; then patch -d $(ECO_EDIT)/b -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/tb.patch; fi
	@echo "edit $(ECO_EDIT)/b/tb, then run make eco-tb-patch"

eco-tb-patch:
	cd $(ECO_EDIT) && { diff -ruN -x '*.orig' -x '*.rej' a/tb b/tb > diff.out; test $$? -eq 1; }
	grep -v '^diff ' $(ECO_EDIT)/diff.out | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' > eco/tb.patch
	@echo "wrote eco/tb.patch: $$(grep -c '^@@' eco/tb.patch) hunks"
