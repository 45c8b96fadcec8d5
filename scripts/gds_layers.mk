# ----------------------------------------------------------------------------
# gds_layers.mk    masks of a patched GDS against its base
# ----------------------------------------------------------------------------

GDS_TOP     ?= dwelltrack
GDS_THREADS ?= 4
GDS_REPORT  ?= build/gds_layers.txt
GDS_CASES   ?= build/gds_cases

GDS_LAYERS = python3 scripts/gds_layers.py --top $(GDS_TOP) --threads $(GDS_THREADS)

.PHONY: check-gds-layers check-gds-layers-selftest

# ============================================================================
# Comparison
# ============================================================================

check-gds-layers:
	@test -n "$(GDS_BASE)" -a -n "$(GDS_PATCHED)" || { echo "check-gds-layers needs GDS_BASE and GDS_PATCHED"; exit 1; }
	@mkdir -p $(dir $(GDS_REPORT))
	$(GDS_LAYERS) --report $(GDS_REPORT) $(GDS_BASE) $(GDS_PATCHED)

# ============================================================================
# Self-test
# ============================================================================

# $(call gds_case,CASE,PATCHED,STATUS,PATTERN,PATTERN) compares base.gds with
# PATCHED.gds and expects the exit status and a line matching each pattern.
# Patterns hold no comma, because call would split them there.
define gds_case
	@report=$(GDS_CASES)/$(1).txt; \
	$(GDS_LAYERS) $(GDS_CASES)/base.gds $(GDS_CASES)/$(2).gds > $$report 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then cat $$report; echo "FAIL $(1) exits with $$status"; exit 1; fi; \
	for pattern in '$(4)' '$(5)'; do \
	    [ -z "$$pattern" ] || grep -qE -- "$$pattern" $$report \
	        || { cat $$report; echo "FAIL $(1) does not report: $$pattern"; exit 1; }; \
	done; \
	echo "ok   $(1) $$(tail -1 $$report)"
endef

check-gds-layers-selftest:
	python3 tests/cases/gds/make_cases.py $(GDS_CASES)
	$(call gds_case,same,base,0,^GDS LAYERS PASS: 0 layers differ)
	$(call gds_case,metal_patch,metal_patch,0,^GDS LAYERS PASS: [1-9][0-9]* layers differ.* all metal-only,^met2 .* allowed$$)
	$(call gds_case,moved_cell,moved_cell,1,^(nwell|diff|tap|poly|licon|li1) .* held$$,^cell moved .*sky130_fd_sc_hd__nand2_1)
	$(call gds_case,met4_changed,met4_changed,1,^met4 .* held$$,^GDS LAYERS FAIL: .*held layers differ: met4)
	$(call gds_case,unreadable,absent,1,^GDS LAYERS FAIL: .*absent.gds)
