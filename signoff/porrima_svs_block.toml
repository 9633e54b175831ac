# Macros, modes, crossings and scan of the block, for the base and the ECO

# The flow's run-time views, whose read arcs take the kit model's 3 ns
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib = { slow = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lib = { slow = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
# SRAM inputs
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the OpenRAM views limit addr and wmask to 0.04 ns of slew, which at the slow corner only a large buffer with almost no wire meets and which stops repair_design (RSZ-0090); their setup and hold tables do not change with slew, so these pins are held to the SDC's 1.5 ns"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func_a", "func_b"]
reason = "asynchronous core reset, released through u_core_reset and the clock mux's two synchronizers on the core side; the clk_fab side sees it only through core_alive's synchronizer; shift holds it high"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
modes = ["func_a", "func_b"]
reason = "asynchronous host reset, released through u_fab_reset; shift holds it high"

# Host crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.wr_gray", "u_*_fifo.rd_gray", "u_*_fifo.wr_binary[4]", "u_*_fifo.rd_binary[4]"]
reason = "Gray pointers of the command and response FIFOs; synthesis merges the top Gray bit into the top binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.core_alive", "u_host.fab_alive"]
reason = "alive flags, set in the first cycle after each side's reset ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_rewrite.hand_toggle*", "u_host.return_toggle"]
reason = "rewrite-list ownership toggles"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.g_entry[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rewrite.list_count*"]
reason = "list counts, held while the list is out and read on clk_fab only after the synchronized hand toggle"

# Clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync_a.q*", "u_clock_mux.u_sync_b.q*"]
gated_by = ["u_cmd.sel_b"]
modes = ["func_a", "func_b"]
reason = "each side's enable reaches the other side's synchronizer, gated by the format register, and the status synchronizer u_cmd.u_mux_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.sel_b"]
gated_by = ["u_clock_mux.u_sync_a.q*", "u_clock_mux.u_sync_b.q*"]
modes = ["func_a", "func_b"]
reason = "the format register reaches the synchronizer of the side that it turns on, gated by the other side's enable, which falls only after the format register has changed"

[[crossing]]
scheme = "other"
from = ["u_cmd.sel_b", "u_clock_mux.u_sync_a.q*", "u_clock_mux.u_sync_b.q*"]
modes = ["shift"]
reason = "in shift the format register is a chain flop on clk_scan and toggles the mux synchronizers, whose gated clocks stop at the scan mux and whose status synchronizer takes its scan input"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches eight chains after placement, and the RTL ties scan_out low until then"
