# Release 1.1 ECO: the dropped-line counter

ECO_NAME    ?= eco1
ECO_DIR     := $(BUILD)/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_JSON    := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src eco1-bench eco1-synth

# Apply the patches to a copy of the released sources
eco1-src: $(ECO_JSON)

$(ECO_JSON): design.json $(wildcard rtl/* tb/* sim/*) $(ECO_PATCHES) scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb sim design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) --out $@

# Run the patched bench
eco1-bench: $(ECO_JSON)
	$(MAKE) --no-print-directory bench-verilator DESIGN_JSON=$(ECO_JSON) BENCH_SRC=$(ECO_SRC) BENCH_OUT=$(ECO_DIR)/bench

# Resynthesize the patched RTL with the release's script and settings
eco1-synth: $(ECO_JSON)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth \
	  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')"
