# ----------------------------------------------------------------------------
# dwelltrack_plan1024.toml    sign-off configuration of the 1,024-slot derivative
# ----------------------------------------------------------------------------

include = ["signoff/dwelltrack_plan1024.limits.toml", "signoff/dwelltrack_plan1024.sources.toml"]
design  = "designs/dwelltrack_plan1024.json"

# Folder of the layout; a run on a kept copy names its own with -D layout=
[vars]
layout = "build/flow_plan1024"

[files]
synth = "$layout/synth/dwelltrack.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ============================================================================
# Macros
# ============================================================================

# The layout was made with copies of the SRAM abstracts that add an antenna
# gate area to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dwelltrack_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwelltrack_shift.sdc"]

# ============================================================================
# Power
# ============================================================================

# Full-load phase of the sustained workload
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Timing
# ============================================================================

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/wmask0*", "u_*.u_macro/addr1*"]
reason = "the SRAM view limits the slew of address and mask pins to 0.04 ns, which no cell of the library meets"

# ============================================================================
# Crossings
# ============================================================================

# Reset pins, into their own reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_fab_n", "rst_cfg_n"]
to     = ["u_reset.u_smp_sync.stage", "u_reset.u_fab_sync.stage", "u_reset.u_cfg_sync.stage"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer of the own clock"

# In shift the reset synchronizers are bypassed, so the pins drive the
# resets directly. The tester holds them still while it shifts.
[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_fab_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "scan shift takes every reset from its pin and keeps it released"

# Partner reset copies, two stages each
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.smp_running", "u_reset.fab_running", "u_reset.cfg_running"]
reason = "level of each domain's reset, copied into its partner domains"

# Handshake toggles, three stages each
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.req_toggle", "u_register_port.load_toggle", "u_register_port.report_ack_toggle",
          "u_cfg_bridge.req_ack_toggle", "u_cfg_bridge.load_ack_toggle", "u_cfg_bridge.report_toggle",
          "u_log_control.handover_toggle", "u_record_stream.handover_ack_toggle", "u_record_stream.return_toggle"]
stages = 3
reason = "request and acknowledge toggles of the register port, configuration load, plan-state report and dwell log handover"

# Held data, captured only after its toggle has been synchronized
[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_addr", "u_register_port.held_wdata", "u_register_port.held_we",
          "u_register_port.held_wdata_pair"]
reason = "register-port request, held without reset while its request toggle is outstanding"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.image_threshold", "u_register_port.image_loop_fields", "u_register_port.image_plan",
          "u_register_port.image_restore"]
reason = "configuration image, held without reset while its load toggle is outstanding"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.held_rdata", "u_cfg_bridge.report_state"]
reason = "read data and plan state, held while their acknowledge or report toggle is outstanding"

[[crossing]]
scheme = "qualified"
from   = ["u_log_control.handover_bank", "u_log_control.handover_count"]
reason = "bank number and record count of a dwell log handover, held until acknowledged"
