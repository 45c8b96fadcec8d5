# ----------------------------------------------------------------------------
# checks_tools.mk    command lines of the project's own checks
# ----------------------------------------------------------------------------

CHECK_THREADS := 4

# ============================================================================
# Layout tool
# ============================================================================

# Runs an OpenROAD script; the Python drivers fill in {script}.
CHECK_LAYOUT_TOOL = laypnr -threads $(CHECK_THREADS) -exit {script}
check_layout      = $(subst {script},$(1),$(CHECK_LAYOUT_TOOL))

# Lines of the layout tool that the reports leave out
CHECK_TOOL_NOISE  = ^\[INFO |^read |^generated-by: |^wrote

# ============================================================================
# Simulator
# ============================================================================

# Four states from an unknown start, with the kit's functional cell models.
# Flops get a unit delay and gates none, so that a clock tree in the netlist
# cannot race the data. The level's macros select the 100 MHz grade's
# pipeline in the RTL.
CHECK_SIMULATE = poppy sim -f {files} --top {top} -DFUNCTIONAL -DUNIT_DELAY=\#1 $(RTL_DEFINES:%=-D%) -nospecify \
                 --threads $(CHECK_THREADS) {arguments}

# Registers start from random values, for a workload that must pass.
CHECK_RANDOM_START = -initreg random:1

# Activity from a time to the end of the run; the simulator counts in ps.
CHECK_ACTIVITY = --activity {saif} --activity-scope {scope_dotted} --activity-from {from_ps}

# A second top beside the bench, such as a monitor that looks in by name,
# and a macro of a design description
CHECK_SECOND_TOP = --top {top}
CHECK_DEFINE     = -D{macro}
