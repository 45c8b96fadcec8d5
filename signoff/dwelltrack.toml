# ----------------------------------------------------------------------------
# dwelltrack.toml    sign-off configuration of the dwell tracker
# ----------------------------------------------------------------------------

include = "signoff/dwelltrack.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/dwelltrack.v"
def   = "build/flow/place.def"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
