# DECKS
# The kit's density rules stay off. With them on, DRC holds TopMetal2 to its
# 25% minimum (rule TM2.c), and the specification leaves TopMetal2 to the
# chip. make density-report judges every layer that the block fills.
[decks]
density = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kauai_dsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kauai_dsp_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched in the layout flow, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_output_fifo.read_gray", "u_output_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_open", "u_output_fifo.write_open", "u_reset_control.closed", "u_reset_control.done"]
reason = "level flags of the reset handshake and the FIFO sides, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_entry[*].word", "u_output_fifo.g_entry[*].word"]
to = ["u_input_fifo.read_data", "u_output_fifo.read_data"]
reason = "FIFO words are written in the writer's domain and read through a multiplexer that the synchronized write pointer qualifies"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter each domain through a reset synchronizer of that domain"


# POWER
# Release 1.5 draws at most 30.4 mW on the bench's FIR workload at the
# typical corner, 15% under release 1.4's 35.80 mW, so that the chip's power
# budget for the tile shrinks by the same share. Sign-off's figure leaves
# glitch power out.
[[goal]]
figure = "power_mw"
max = 30.4
