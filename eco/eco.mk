A1_DIR ?= $(BUILD)/a1
A1_SOURCES := $(patsubst rtl/%,$(A1_DIR)/rtl/%,$(SOURCES))

.PHONY: a1-rtl a1-tb a1-lint a1-synth a1-bench a1-equiv-synth

# The Makefile's own lint, synthesis, equivalence and bench targets run again in a second make on the patched
# copies. BUILD moves to A1_DIR there, so every product and stamp of A1 lies under it.
a1_make = $(MAKE) --no-print-directory BUILD=$(A1_DIR) A1_DIR=$(A1_DIR) SOURCES='$(A1_SOURCES)'

# A hunk at an offset fails like a reject or a fuzzy one, because the patches are made against the committed
# sources and must apply exactly.
a1_patch = patch -d $(A1_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(abspath $(1)) > $@ \
  && ! grep -q 'offset\|fuzz' $@ || { cat $@; rm -rf $(A1_DIR)/$(2) $@; exit 1; }

# patched rtl
$(eval $(call stamp,a1-rtl,$(sort $(wildcard rtl/*)) eco/a1_rtl.patch,$(A1_DIR)))

$(A1_DIR)/patch-rtl.log: $(BUILD)/stamps/a1-rtl
	rm -rf $(A1_DIR)/rtl
	@mkdir -p $(A1_DIR)
	cp -r rtl $(A1_DIR)/rtl
	$(call a1_patch,eco/a1_rtl.patch,rtl)

a1-rtl: $(A1_DIR)/patch-rtl.log

# patched testbench
$(eval $(call stamp,a1-tb,$(sort $(wildcard tb/*)) eco/a1_bench.patch,$(A1_DIR)))

$(BUILD)/stamps/a1-tb: eco/a1_bench.patch

eco/a1_bench.patch:
	@echo 'eco/a1_bench.patch is missing, so the A1 testbench cannot be made' >&2
	@exit 1

$(A1_DIR)/patch-tb.log: $(BUILD)/stamps/a1-tb
	rm -rf $(A1_DIR)/tb
	@mkdir -p $(A1_DIR)
	cp -r tb $(A1_DIR)/tb
	$(call a1_patch,eco/a1_bench.patch,tb)

# A1 design description
# eco/a1_bench_runs.txt holds one bench run a line, as the plusargs of a run in design.json (+test=NAME +seed=2).
# Blank lines and lines that begin with # are skipped. Its runs follow the A0 runs, and a line that begins with
# - takes the run after it out of the A0 runs. The bench is built with IFMUX_A1, which selects stepping A1 in the
# reference model for every run.
A1_RUNS := $(wildcard eco/a1_bench_runs.txt)

$(eval $(call stamp,a1-design,design.json $(A1_RUNS),$(A1_DIR)))

$(A1_DIR)/design.json: $(BUILD)/stamps/a1-design
	@mkdir -p $(@D)
	python3 -c 'import json, sys; \
	  text = open("design.json").read().replace("\"rtl/", "\"$(A1_DIR)/rtl/").replace("\"tb/", "\"$(A1_DIR)/tb/"); \
	  design = json.loads(text); \
	  lines = [line.strip() for name in sys.argv[1:] for line in open(name)]; \
	  lines = [line for line in lines if line and not line.startswith("#")]; \
	  dropped = [line[1:].strip() for line in lines if line.startswith("-")]; \
	  design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run not in dropped]; \
	  design["bench"]["plusargs"] += [line for line in lines if not line.startswith("-")]; \
	  design["bench"]["defines"] = (design["bench"].get("defines") or []) + ["IFMUX_A1"]; \
	  print(json.dumps(design, indent=2))' $(A1_RUNS) > $@

a1-tb: $(A1_DIR)/patch-tb.log $(A1_DIR)/design.json

# checks of the patched copies
a1-lint: a1-rtl
	+$(a1_make) lint

# Unlike A0's build, a kept net missing from the netlist fails here, and so does a clip flag that lost its name.
a1-synth: a1-rtl
	+$(a1_make) $(A1_DIR)/synth/$(TOP).v
	@if grep -q 'missing: .' $(A1_DIR)/synth/kept.rpt; then cat $(A1_DIR)/synth/kept.rpt; exit 1; fi
	@grep -q '^u_reg_file\.tx_clip\s\+kept\s' $(A1_DIR)/synth/registers.tsv \
	  || { echo 'u_reg_file.tx_clip is not kept under its own name' >&2; exit 1; }

a1-equiv-synth: a1-synth
	+$(a1_make) equiv-synth

a1-bench: a1-rtl a1-tb
	+$(a1_make) DESIGN=$(A1_DIR)/design.json SRAM_MODEL=$(A1_DIR)/tb/sram_model.sv bench
