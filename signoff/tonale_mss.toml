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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["g_channel[*].u_channel.u_capture.u_fifo.wr_gray", "g_channel[*].u_channel.u_source.u_fifo.rd_gray",
          "g_channel[*].u_channel.u_bus.u_bridge.request", "g_channel[*].u_channel.u_bus.u_bridge.acknowledge",
          "g_channel[*].u_channel.u_bus.u_shadow.request", "g_channel[*].u_channel.u_bus.u_shadow.acknowledge",
          "g_channel[*].u_channel.u_source.u_dac.late", "g_channel[*].u_channel.u_source.u_dac.clear_toggle",
          "g_channel[*].u_channel.u_source.u_fifo.wr_gray_sent", "g_channel[*].u_channel.u_capture.u_fifo.rd_gray",
          "g_channel[*].u_channel.u_source.u_fifo.g_handshake.clearing",
          "g_channel[*].u_channel.u_source.u_fifo.g_handshake.read_stale"]
reason = "Gray pointers of the sample halves of the capture and source FIFOs and the pointers that the vector halves send, the source FIFO's clear and stale levels, the toggles of the bus bridge and the shadow copy, and the DAC late flag with its clear toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["g_channel[*].u_channel.u_capture.u_fifo.storage", "g_channel[*].u_channel.u_source.u_fifo.storage",
          "g_channel[*].u_channel.u_bus.u_bridge.held_*", "g_channel[*].u_channel.u_bus.u_bridge.vec_rdata",
          "g_channel[*].u_channel.u_bus.u_bridge.answer_error",
          "g_channel[*].u_channel.u_bus.u_shadow.held_*"]
reason = "FIFO words read behind the synchronized write pointer, and handshake payloads held from their request or acknowledge toggle until the other side has taken them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_vec_n"]
to     = ["u_reset.u_sync_vec.sync_first", "u_reset.u_sync_vec.sync_second", "u_reset.u_sync_vec_ahb.sync_first",
          "u_reset.u_sync_vec_ahb.sync_second", "u_reset.u_sync_vec_smp.sync_first", "u_reset.u_sync_vec_smp.sync_second",
          "u_reset.u_sync_link_vec.sync_first", "u_reset.u_sync_link_vec.sync_second",
          "u_reset.u_sync_link_ahb.sync_first", "u_reset.u_sync_link_ahb.sync_second"]
reason = "the vector reset port into its synchronizers in the vector, fabric and sample domains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_smp_n"]
to     = ["u_reset.u_sync_smp.sync_first", "u_reset.u_sync_smp.sync_second", "u_reset.u_sync_smp_vec.sync_first",
          "u_reset.u_sync_smp_vec.sync_second"]
reason = "the sample reset port into its synchronizers in the sample and vector domains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ahb_n"]
to     = ["u_reset.u_sync_link_vec.sync_first", "u_reset.u_sync_link_vec.sync_second"]
reason = "the fabric reset, released on clk_ahb, into the vector-domain synchronizer of the handshake reset, which is asserted only while both rst_vec_n and rst_ahb_n are low"
