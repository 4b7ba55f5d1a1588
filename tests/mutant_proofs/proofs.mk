# Unit proofs of the surviving mutants with the open prover

# Unit proofs with the open prover
# The unchanged unit and the mutant sit in the harness of the equivalence job,
# and the prover compares them k-inductively with every register paired by
# name. Only a proof exits 0.
MUTANT_PROOFS      := tests/mutant_proofs
SBY_EXE            ?= sby
MUTANT_UNIT_lookup  = $(MUTANT_SRC)/lookup_proof.sv rtl/lb_lookup.sv
MUTANT_UNIT_fill    = $(MUTANT_SRC)/fill_proof.sv rtl/lb_clock_gate.sv rtl/lb_fill.sv

MUTANT_HARNESS      = $(MUTANT_PROOFS)/icg_model.sv $(MUTANT_PROOFS)/fill_clock.sv $(MUTANT_PROOFS)/lookup_start.sv \
                      $(MUTANT_PROOFS)/clock_watch.v tests/unit_proofs/prover_clock.v

# Arguments: work folder, mutant patch, prover file, harness, prover task,
# and a file to use as fill_clock.sv
# The patch must apply without fuzz, so that it cannot land on another line.
define mutant_prove
	@rm -rf $(1) && mkdir -p $(1)/golden $(1)/mutant
	@cp $(MUTANT_UNIT_$(4)) $(1)/golden/ && cp $(MUTANT_UNIT_$(4)) $(1)/mutant/
	@patch -s -F 0 -p2 -d $(1)/mutant < $(2)
	@cp $(3) $(MUTANT_HARNESS) $(1)/
	@$(if $(6),cp $(6) $(1)/fill_clock.sv,true)
	@echo "mutant-proof: $(notdir $(2)) in the $(4) harness$(if $(5),$(comma) task $(5)), log in $(1)"
	@cd $(1) && $(SBY_EXE) -f $(notdir $(3)) $(5) > run.log 2>&1; status=$$?; \
	    grep -E "summary|DONE|Assert|failed|Reached" run.log | tail -n 8; \
	    echo "mutant-proof: $(notdir $(2)) exit $$status (0 is a proof)"; exit $$status
endef
comma := ,

.PHONY: mutant-proofs mutant-proof-read_fill mutant-proof-chain_hit mutant-proof-chain_hit-miter mutant-proof-users \
        mutant-proof-cases mutant-proof-case-read_fill_low mutant-proof-case-chain_jump mutant-proof-clock \
        mutant-proof-case-clock_free mutant-proof-armed_idle mutant-proof-case-armed_purge \
        mutant-proof-next_buffer mutant-proof-case-next_buffer_unexcused
mutant-proofs: mutant-proof-users mutant-proof-read_fill mutant-proof-clock mutant-proof-chain_hit mutant-proof-armed_idle \
               mutant-proof-next_buffer

mutant-proof-read_fill: $(MUTANT_SRC)/read_fill.patch $(MUTANT_PROOFS)/read_fill.sby
	$(call mutant_prove,$(MUTANT_OUT)/read_fill_unit,$(MUTANT_SRC)/read_fill.patch,$(MUTANT_PROOFS)/read_fill.sby,lookup)

# Prove the changed block of a fill unit mutant equal to the original
# The mutant's block runs beside the original on the same registers, and
# every signal of the block that the rest of the unit reads must agree from
# the first clock edge on. Arguments: work folder, mutant patch
CHAIN_BLOCK_START := // Tabulate which lanes a match in each lane reaches
CHAIN_BLOCK_END   := // Combine the compares
CHAIN_BLOCK_FILES := $(MUTANT_PROOFS)/chain_hit_block.sby $(MUTANT_PROOFS)/fill_block.sv $(MUTANT_PROOFS)/shadow_block.py \
                     $(MUTANT_PROOFS)/icg_model.sv tests/unit_proofs/prover_clock.v $(MUTANT_SRC)/fill_proof.sv
define chain_block_prove
	@rm -rf $(1) && mkdir -p $(1)/mutant $(1)/shadow
	@cp rtl/lb_fill.sv $(1)/mutant/
	@patch -s -F 0 -p2 -d $(1)/mutant < $(2)
	@$(PYTHON) $(MUTANT_PROOFS)/shadow_block.py --gold rtl/lb_fill.sv --mutant $(1)/mutant/lb_fill.sv \
	    --start "$(CHAIN_BLOCK_START)" --end "$(CHAIN_BLOCK_END)" --out $(1)/shadow/lb_fill.sv
	@cp $(filter-out %.py,$(CHAIN_BLOCK_FILES)) rtl/lb_clock_gate.sv $(1)/
	@echo "mutant-proof: $(notdir $(2)) block beside the fill unit, log in $(1)"
	@cd $(1) && $(SBY_EXE) -f chain_hit_block.sby > run.log 2>&1; status=$$?; \
	    grep -E "summary|DONE|Assert|failed" run.log | tail -n 8; \
	    echo "mutant-proof: $(notdir $(2)) exit $$status (0 is a proof)"; exit $$status
endef

mutant-proof-chain_hit: $(MUTANT_SRC)/chain_hit.patch $(CHAIN_BLOCK_FILES) rtl/lb_fill.sv
	$(call chain_block_prove,$(MUTANT_OUT)/chain_hit_block,$(MUTANT_SRC)/chain_hit.patch)

# Compare the whole fill units with every register paired
# This run has given no answer within its time limit, so it is not part of
# mutant-proofs.
mutant-proof-chain_hit-miter: $(MUTANT_SRC)/chain_hit.patch $(MUTANT_PROOFS)/chain_hit.sby $(MUTANT_HARNESS)
	$(call mutant_prove,$(MUTANT_OUT)/chain_hit_unit,$(MUTANT_SRC)/chain_hit.patch,$(MUTANT_PROOFS)/chain_hit.sby,fill,prove)

# Check that the fill harness clock toggles at every prover step
# The same run on the harness with a free clock must fail at the watch.
mutant-proof-clock: $(MUTANT_SRC)/chain_hit.patch $(MUTANT_PROOFS)/chain_hit.sby $(MUTANT_HARNESS) \
                    $(MUTANT_PROOFS)/cases/fill_clock_free.sv
	$(call mutant_prove,$(MUTANT_OUT)/chain_hit_clock,$(MUTANT_SRC)/chain_hit.patch,$(MUTANT_PROOFS)/chain_hit.sby,fill,clock)
	@echo "mutant-proof-clock: the harness with a free clock must fail"
	@! $(MAKE) --no-print-directory -s mutant-proof-case-clock_free
	@grep -q "DONE (FAIL" $(MUTANT_OUT)/chain_hit_clock_free/run.log \
	    && grep -q "failed assertion .* at clock_watch.v:" $(MUTANT_OUT)/chain_hit_clock_free/run.log \
	    || { echo "mutant-proof-clock: the free clock was not found"; exit 1; }
	@echo "mutant-proof-clock: the prover clock toggles, and the free clock failed as it must"

mutant-proof-case-clock_free:
	$(call mutant_prove,$(MUTANT_OUT)/chain_hit_clock_free,$(MUTANT_SRC)/chain_hit.patch,$(MUTANT_PROOFS)/chain_hit.sby,fill,clock,$(MUTANT_PROOFS)/cases/fill_clock_free.sv)

# Follow a mutant's next state beside the fill unit's own, from reset
# The harness computes the mutant's next state from the unit's signals and
# compares it with the unit's. Arguments: work folder, proof name, and for a
# bad case a patch and its strip count.
SHADOW_FILES := $(MUTANT_PROOFS)/icg_model.sv tests/unit_proofs/prover_clock.v $(MUTANT_SRC)/fill_proof.sv \
                rtl/lb_clock_gate.sv rtl/lb_fill.sv
define shadow_prove
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(MUTANT_PROOFS)/$(2).sby $(MUTANT_PROOFS)/$(2).sv $(SHADOW_FILES) $(1)/
	@$(if $(3),patch -s -F 0 -p$(4) -d $(1) < $(3),true)
	@echo "mutant-proof: $(2) beside the fill unit$(if $(3), with $(notdir $(3))), log in $(1)"
	@cd $(1) && $(SBY_EXE) -f $(2).sby > run.log 2>&1; status=$$?; \
	    grep -E "summary|DONE|Assert|failed" run.log | tail -n 8; \
	    echo "mutant-proof: $(2) exit $$status (0 is a proof)"; exit $$status
endef

# Prove the armed state of the restart mutant equal to the unit's
mutant-proof-armed_idle: $(MUTANT_PROOFS)/armed_idle.sby $(MUTANT_PROOFS)/armed_idle.sv $(SHADOW_FILES)
	$(call shadow_prove,$(MUTANT_OUT)/armed_idle_unit,armed_idle)

mutant-proof-case-armed_purge: $(MUTANT_PROOFS)/armed_idle.sby $(MUTANT_PROOFS)/armed_idle.sv $(SHADOW_FILES) \
                               $(MUTANT_PROOFS)/cases/armed_idle_purge.patch
	$(call shadow_prove,$(MUTANT_OUT)/armed_purge_unit,armed_idle,$(MUTANT_PROOFS)/cases/armed_idle_purge.patch,2)

# Prove that the inverted free buffer test changes a store decision only
# while a line waits
# The mutant is not equal to the unit. Its buffer choice differs with both
# buffers free, and its store decision differs while a line waits, where Line
# write (a) lets the unit drop the line. The bad case drops the wait from the
# assertion and must find such a line.
mutant-proof-next_buffer: $(MUTANT_PROOFS)/next_buffer.sby $(MUTANT_PROOFS)/next_buffer.sv $(SHADOW_FILES)
	$(call shadow_prove,$(MUTANT_OUT)/next_buffer_unit,next_buffer)

mutant-proof-case-next_buffer_unexcused: $(MUTANT_PROOFS)/next_buffer.sby $(MUTANT_PROOFS)/next_buffer.sv $(SHADOW_FILES) \
                                         $(MUTANT_PROOFS)/cases/next_buffer_unexcused.patch
	$(call shadow_prove,$(MUTANT_OUT)/next_buffer_unexcused_unit,next_buffer,$(MUTANT_PROOFS)/cases/next_buffer_unexcused.patch,3)

# Prove that the storage and the lookup use the tag compare only after a tag
# read, which the read_fill harness assumes
mutant-proof-users: $(MUTANT_PROOFS)/read_users.sby $(MUTANT_PROOFS)/read_users.sv
	@rm -rf $(MUTANT_OUT)/read_users && mkdir -p $(MUTANT_OUT)/read_users
	@cp $^ rtl/lb_storage.sv rtl/lb_lookup.sv $(MUTANT_OUT)/read_users/
	@echo "mutant-proof-users: log in $(MUTANT_OUT)/read_users"
	@cd $(MUTANT_OUT)/read_users && $(SBY_EXE) -f read_users.sby > run.log 2>&1; status=$$?; \
	    grep -E "summary|DONE" run.log | tail -n 6; \
	    echo "mutant-proof-users: exit $$status (0 is a proof)"; exit $$status

# Show the unit proofs failing on mutants that the ports do show
# The chain case drops the jump term instead, so a run of jumps no longer
# leads to the instruction behind it.
mutant-proof-cases: $(MUTANT_PROOFS)/cases/read_fill_low.patch $(MUTANT_PROOFS)/read_fill.sby \
                    $(MUTANT_PROOFS)/cases/chain_hit_jump.patch $(CHAIN_BLOCK_FILES) \
                    $(MUTANT_PROOFS)/cases/armed_idle_purge.patch $(MUTANT_PROOFS)/armed_idle.sby \
                    $(MUTANT_PROOFS)/cases/next_buffer_unexcused.patch $(MUTANT_PROOFS)/next_buffer.sby
	@echo "mutant-proof-cases: read_fill stuck at 0 must be found"
	@! $(MAKE) --no-print-directory -s mutant-proof-case-read_fill_low
	@grep -q "DONE (FAIL" $(MUTANT_OUT)/read_fill_low_unit/run.log \
	    || { echo "mutant-proof-cases: no counterexample"; exit 1; }
	@echo "mutant-proof-cases: the chain block without its jump term must be found"
	@! $(MAKE) --no-print-directory -s mutant-proof-case-chain_jump
	@grep -q "DONE (FAIL" $(MUTANT_OUT)/chain_jump_block/run.log \
	    || { echo "mutant-proof-cases: no counterexample"; exit 1; }
	@echo "mutant-proof-cases: a purge that arms an idle unit must be found"
	@! $(MAKE) --no-print-directory -s mutant-proof-case-armed_purge
	@grep -q "DONE (FAIL" $(MUTANT_OUT)/armed_purge_unit/run.log \
	    && grep -q "failed assertion .* at armed_idle.sv:" $(MUTANT_OUT)/armed_purge_unit/run.log \
	    || { echo "mutant-proof-cases: no counterexample"; exit 1; }
	@echo "mutant-proof-cases: a store decision of the free buffer mutant with no line waiting must be found"
	@! $(MAKE) --no-print-directory -s mutant-proof-case-next_buffer_unexcused
	@grep -q "DONE (FAIL" $(MUTANT_OUT)/next_buffer_unexcused_unit/run.log \
	    && grep -q "failed assertion .* at next_buffer.sv:" $(MUTANT_OUT)/next_buffer_unexcused_unit/run.log \
	    || { echo "mutant-proof-cases: no counterexample"; exit 1; }
	@echo "mutant-proof-cases: every proof failed as it must"

mutant-proof-case-chain_jump:
	$(call chain_block_prove,$(MUTANT_OUT)/chain_jump_block,$(MUTANT_PROOFS)/cases/chain_hit_jump.patch)

mutant-proof-case-read_fill_low:
	$(call mutant_prove,$(MUTANT_OUT)/read_fill_low_unit,$(MUTANT_PROOFS)/cases/read_fill_low.patch,$(MUTANT_PROOFS)/read_fill.sby,lookup)
