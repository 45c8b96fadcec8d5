# ----------------------------------------------------------------------------
# tools.mk    command lines of synthesis, layout and equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Versions
# ============================================================================

TOOL_VERSIONS = $(shell gatesyn --version; laypnr -version; eqcheck --version)

# ============================================================================
# Synthesis
# ============================================================================

SYNTHESIZE = THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC=$(FUNC_SDC) \
             CELL_LIB=$(CELL_LIB) SRAM_LIBS="$(SYNTH_SRAM_LIBS)" \
             TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
             STAGES=$(SYNTH_FLOW)/synth/stages REPORTS=$(SYNTH_FLOW)/reports NETLIST=$(NETLIST) \
             gatesyn tools/synth.tcl

# An SDC name that matches nothing is only a warning in synthesis.
SYNTH_UNMATCHED = \[SDC-002\].*nothing is named

# ============================================================================
# Layout
# ============================================================================

# $(call layout,STAGE) runs flow/STAGE.tcl, with the hook that gives the
# tool's own options
layout = FLOW_DIR=$(FLOW) LAYOUT_HOOK=tools/layout_hook.tcl laypnr -exit flow/$(1).tcl

# $(call layout_at,STAGE,FOLDER) runs it on the layout of another folder
layout_at = FLOW_DIR=$(2) LAYOUT_HOOK=tools/layout_hook.tcl laypnr -exit flow/$(1).tcl

# An SDC name that matches nothing is only a warning in layout too.
LAYOUT_UNMATCHED = \[WARNING STA-[0-9]+\] .* not found

# ============================================================================
# Equivalence
# ============================================================================

# The check refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath build)/eqcheck$(VARIANT)

REFERENCE = gatesyn ref --top $(TOP) --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) \
            --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt $(RTL_DEFINES:%=-D %) \
            -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)

EQUIV_NETLIST = python3 tools/remove_port.py $(FLOW)/place.v $(EQUIV_DIR)/in/place.v scan_out

EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(CELL_LIB)|g' \
                -e "s|@SRAM_LIBS@|$(foreach lib,$(realpath $(SYNTH_SRAM_LIBS)),, '$(lib)')|g" \
                tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml

EQUIVALENCE = cd $(EQUIV_DIR) && eqcheck --config job.yaml

# ============================================================================
# Presence
# ============================================================================

.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy verilator signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
