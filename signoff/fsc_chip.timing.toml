# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS

# The kit's corners, with the pad library beside the standard cells.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TESTER BUDGETS

# In shift mode the tester drives and strobes the functional ports too, with the scan ports' 12 ns.
[[timing.port]]
name = ["pix_data*", "pix_line_valid", "pix_frame_valid", "ring_sel", "ring_in", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_band_start", "ring_out", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# The tester holds scan_in in functional mode as it does in shift, so the chains' first scan data
# pins keep a budget of half a core period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.68]

# BOARD LOAD

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "g_out_data*/pad", "u_pad_ring_out/pad", "g_scan*.u_pad_out/pad", "u_pad_bist_*/pad"]
reason = "each output pad drives the board's 10 pF, above its Liberty limit at every corner (2.6 pF slow, 9.7 pF fast for the 30 mA pad) but inside its delay tables, which reach 30 pF"

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_input.write_gray", "u_core.u_pix_input.write_pointer[3]"]
reason = "Gray write pointer of the pixel FIFO, which changes in one bit per write; its top bit equals the binary pointer's top bit, and synthesis keeps the one register write_pointer[3] for both"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_input.entry"]
to = ["u_core.u_pix_input.fifo_data", "u_core.u_pix_input.fifo_kind"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_input.allow", "u_core.u_pix_input.holding", "u_core.u_pix_input.frame_open"]
reason = "levels between the pixel input and the core that change once per frame at most"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.request", "u_core.u_reg_ring.acknowledge"]
reason = "four-phase handshake between the ring and the core, each level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.request_op", "u_core.u_reg_ring.request_address", "u_core.u_reg_ring.request_data"]
reason = "command fields, held by the ring from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.answer_data", "u_core.u_reg_ring.answer_error"]
to = ["u_core.u_reg_ring.shift"]
reason = "answer fields, held by the core while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.core_ready", "u_core.u_reg_ring.soft_reset"]
reason = "the soft reset bit and the core-ready status, levels that change only on register writes, resets and BIST"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset pin, asserted asynchronously and released by one reset synchronizer per domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_soft_reset_sync.q"]
reason = "soft reset in the core clock, asserted asynchronously on the pixel side and released by its reset synchronizer"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout and the inferred clock gates get test_mode on their test enable in synthesis; functional mode holds scan_en and test_mode low"
