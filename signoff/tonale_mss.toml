# ============================================================================
# tonale_mss.toml : sign-off configuration of the Tonale-MSS block
# ============================================================================

include  = "signoff/tonale_mss.limits.toml"
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/tonale_mss.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tonale_mss_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tonale_mss_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# ----------------------------------------------------------------------------
# Port budgets set by the project
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "rst_ahb_n"
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, below its own tables and any cell; the constraints hold them to 0.5 ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "AHB-Lite signals that a word-only subordinate without bursts or protection ignores"
