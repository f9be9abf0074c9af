include = "signoff/hsp_compact.limits.toml"
design = "design_compact.json"
patience = 4.5

# The compact derivative: the same RTL with HSP_COMPACT, six macros and its own outline (the plan's
# section Compact derivative). The locked bench instantiates hsp, so the layout's top is hsp too.
[files]
synth = "build/compact/synth/hsp.v"
def = "build/compact/flow/results/sky130hd/hsp/base/6_final.def"
gds = "build/compact/flow/results/sky130hd/hsp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsp_func.sdc"]
vars = { HSP_CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/hsp_shift.sdc"]
vars = { HSP_CLK_PERIOD = "12.5" }

# Capture runs both clocks at the tester's 25 MHz with scan_en free, and keeps the grade's period for
# the bound on crossings.
[[mode]]
name = "capture"
sdc = ["constraints/hsp_capture.sdc"]
vars = { HSP_CLK_PERIOD = "12.5" }

# CAPTURE BUDGETS
# The limits name only func and shift. These rows are the interface specification's for capture
# (section Test), where the data ports keep their functional budgets, the scan ports their shift
# budgets, and scan_en and the resets get the scan ports' budget from the clock of the registers that
# they reach.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "rf_*"
modes = ["capture"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "iq_*"
modes = ["capture"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ds_*"
modes = ["capture"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_rst_n"
modes = ["capture"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "clk"
modes = ["capture"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "ring_clk"
modes = ["capture"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
modes = ["capture"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# DECKS
# Metal fill is added by the flow, so the kit's density rules are run on it. Magic's full rules run
# beside the KLayout deck, on the GDS whose cells are streamed from the kit's own layouts.
[decks]
density = true
magic = true

# MACROS
# The layout was made with a copy of the LEF whose inputs carry an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/compact/flow/platform/sky130hd/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*.u_macro*/addr0*", "*.u_macro*/wmask0*", "*.u_macro*/addr1*"]
reason = "the SRAM's Liberty asks for 0.04 ns on address and mask pins, which no cell of the kit drives; the SDC holds them to 1.5 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.sync_stage1", "u_core_rst_sync.sync_stage2", "u_cdc.u_core_up_sync.sync_stage1", "u_cdc.u_core_up_sync.sync_stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer; it also clears the ring side's core-in-reset flag at once, whose release follows the synchronized core reset through the flag's own two stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.sync_stage1", "u_ring_rst_sync.sync_stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through its two-stage synchronizer"

# Capture holds test_mode high, so each reset reaches its domain's flops directly, and is timed as a
# test input from the clock of the flops that it reaches.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in capture the resets bypass their synchronizers and are timed at every flop from the clock of its domain with the tester's budget; each reaches the other domain only through the in-reset flag's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_toggle", "u_cdc.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.sync_stage2", "u_ring_rst_sync.sync_stage2"]
to = ["u_cdc.u_core_up_sync.sync_stage1", "u_cdc.u_ring_up_sync.sync_stage1"]
reason = "each domain's in-reset flag, seen by the other domain to clear its side of the handshake and to refuse frames"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_addr", "u_cdc.held_wdata", "u_cdc.held_write"]
reason = "frame address and data, held in the ring domain until the synchronized request toggle starts the core access, which uses them only in that cycle (a library access copies them)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response"]
to = ["u_ring.read_hold"]
reason = "read data, held in the core domain until the synchronized acknowledge toggle lets the ring take it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# VIEWS
# The released abstract and timing views of the derivative, renamed hsp_compact, must equal the ones
# that make compact-handoff built from this layout.
[[rebuilt]]
committed = "views/hsp_compact.lef"
built = "build/compact/handoff/hsp_compact.lef"

[[rebuilt]]
committed = "views/hsp_compact_*.lib"
built = "build/compact/handoff/hsp_compact_*.lib"

# EXTRA BENCH
# The locked bench's library checks use words that the derivative does not store, so its own bench
# sweeps both resets over an access to a stored word and checks the stored words, and the bursts
# that read them, after writes to the unstored ones, and runs the main block's three ring crossing
# tests. The sign-off command counts it for coverage and
# mutants; make bench-extra also runs it as an own test.
[[extra_bench]]
top = "hsp_compact_tb"
files = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "model/hsp_model.sv", "tests/compact/hsp_compact_tb.sv"]
inc = ["tests/common"]
defines = { HSP_COMPACT = "1" }
plusargs = ["+test=core_reset", "+test=ring_reset", "+test=both_reset", "+test=unstored", "+test=map", "+test=midline", "+test=core_reset_status", "+test=library_starve", "+test=ring_reset_library"]

# POWER
# The chip's grid feeds the block at the ends of the met5 straps on the west and east edges.
[power]
# The window holds the four lines of the workload run, from the first sample of its first line pair
# to the last word out, as in the main block's configuration. make compact-power-window, which runs
# the derivative's workload with a probe beside the bench, gives the same times as there: first
# sample 474,206.2 ns, last word 884,081.2 ns, 16,384 samples in the pairs.
from_ns = 474200
to_ns = 884100
# Written by flow/power_sources.py from the layout's met5 straps. Do not edit by hand.
sources.VPWR = [
    ["met5", 0.8, 27.56], ["met5", 2419.2, 27.56], ["met5", 0.8, 55.12], ["met5", 2419.2, 55.12],
    ["met5", 0.8, 82.68], ["met5", 2419.2, 82.68], ["met5", 0.8, 110.24], ["met5", 2419.2, 110.24],
    ["met5", 0.8, 137.80], ["met5", 2419.2, 137.80], ["met5", 0.8, 165.36], ["met5", 2419.2, 165.36],
    ["met5", 0.8, 192.92], ["met5", 2419.2, 192.92], ["met5", 0.8, 220.48], ["met5", 2419.2, 220.48],
    ["met5", 0.8, 248.04], ["met5", 2419.2, 248.04], ["met5", 0.8, 275.60], ["met5", 2419.2, 275.60],
    ["met5", 0.8, 303.16], ["met5", 2419.2, 303.16], ["met5", 0.8, 330.72], ["met5", 2419.2, 330.72],
    ["met5", 0.8, 358.28], ["met5", 2419.2, 358.28], ["met5", 0.8, 385.84], ["met5", 2419.2, 385.84],
    ["met5", 0.8, 413.40], ["met5", 2419.2, 413.40], ["met5", 0.8, 440.96], ["met5", 2419.2, 440.96],
    ["met5", 0.8, 468.52], ["met5", 2419.2, 468.52], ["met5", 0.8, 496.08], ["met5", 2419.2, 496.08],
    ["met5", 0.8, 523.64], ["met5", 2419.2, 523.64], ["met5", 0.8, 551.20], ["met5", 2419.2, 551.20],
    ["met5", 0.8, 578.76], ["met5", 2419.2, 578.76], ["met5", 0.8, 606.32], ["met5", 2419.2, 606.32],
    ["met5", 0.8, 633.88], ["met5", 2419.2, 633.88], ["met5", 0.8, 661.44], ["met5", 2419.2, 661.44],
    ["met5", 0.8, 689.00], ["met5", 2419.2, 689.00], ["met5", 0.8, 716.56], ["met5", 2419.2, 716.56],
    ["met5", 0.8, 744.12], ["met5", 2419.2, 744.12], ["met5", 0.8, 771.68], ["met5", 2419.2, 771.68],
    ["met5", 0.8, 799.24], ["met5", 2419.2, 799.24], ["met5", 0.8, 826.80], ["met5", 2419.2, 826.80],
    ["met5", 0.8, 854.36], ["met5", 2419.2, 854.36], ["met5", 0.8, 881.92], ["met5", 2419.2, 881.92],
    ["met5", 0.8, 909.48], ["met5", 2419.2, 909.48], ["met5", 0.8, 937.04], ["met5", 2419.2, 937.04],
    ["met5", 0.8, 964.60], ["met5", 2419.2, 964.60], ["met5", 0.8, 992.16], ["met5", 2419.2, 992.16],
    ["met5", 0.8, 1019.72], ["met5", 2419.2, 1019.72], ["met5", 0.8, 1047.28], ["met5", 2419.2, 1047.28],
    ["met5", 0.8, 1074.84], ["met5", 2419.2, 1074.84], ["met5", 0.8, 1102.40], ["met5", 2419.2, 1102.40],
    ["met5", 0.8, 1129.96], ["met5", 2419.2, 1129.96], ["met5", 0.8, 1157.52], ["met5", 2419.2, 1157.52],
    ["met5", 0.8, 1185.08], ["met5", 2419.2, 1185.08],
]
sources.VGND = [
    ["met5", 0.8, 13.78], ["met5", 2419.2, 13.78], ["met5", 0.8, 41.34], ["met5", 2419.2, 41.34],
    ["met5", 0.8, 68.90], ["met5", 2419.2, 68.90], ["met5", 0.8, 96.46], ["met5", 2419.2, 96.46],
    ["met5", 0.8, 124.02], ["met5", 2419.2, 124.02], ["met5", 0.8, 151.58], ["met5", 2419.2, 151.58],
    ["met5", 0.8, 179.14], ["met5", 2419.2, 179.14], ["met5", 0.8, 206.70], ["met5", 2419.2, 206.70],
    ["met5", 0.8, 234.26], ["met5", 2419.2, 234.26], ["met5", 0.8, 261.82], ["met5", 2419.2, 261.82],
    ["met5", 0.8, 289.38], ["met5", 2419.2, 289.38], ["met5", 0.8, 316.94], ["met5", 2419.2, 316.94],
    ["met5", 0.8, 344.50], ["met5", 2419.2, 344.50], ["met5", 0.8, 372.06], ["met5", 2419.2, 372.06],
    ["met5", 0.8, 399.62], ["met5", 2419.2, 399.62], ["met5", 0.8, 427.18], ["met5", 2419.2, 427.18],
    ["met5", 0.8, 454.74], ["met5", 2419.2, 454.74], ["met5", 0.8, 482.30], ["met5", 2419.2, 482.30],
    ["met5", 0.8, 509.86], ["met5", 2419.2, 509.86], ["met5", 0.8, 537.42], ["met5", 2419.2, 537.42],
    ["met5", 0.8, 564.98], ["met5", 2419.2, 564.98], ["met5", 0.8, 592.54], ["met5", 2419.2, 592.54],
    ["met5", 0.8, 620.10], ["met5", 2419.2, 620.10], ["met5", 0.8, 647.66], ["met5", 2419.2, 647.66],
    ["met5", 0.8, 675.22], ["met5", 2419.2, 675.22], ["met5", 0.8, 702.78], ["met5", 2419.2, 702.78],
    ["met5", 0.8, 730.34], ["met5", 2419.2, 730.34], ["met5", 0.8, 757.90], ["met5", 2419.2, 757.90],
    ["met5", 0.8, 785.46], ["met5", 2419.2, 785.46], ["met5", 0.8, 813.02], ["met5", 2419.2, 813.02],
    ["met5", 0.8, 840.58], ["met5", 2419.2, 840.58], ["met5", 0.8, 868.14], ["met5", 2419.2, 868.14],
    ["met5", 0.8, 895.70], ["met5", 2419.2, 895.70], ["met5", 0.8, 923.26], ["met5", 2419.2, 923.26],
    ["met5", 0.8, 950.82], ["met5", 2419.2, 950.82], ["met5", 0.8, 978.38], ["met5", 2419.2, 978.38],
    ["met5", 0.8, 1005.94], ["met5", 2419.2, 1005.94], ["met5", 0.8, 1033.50], ["met5", 2419.2, 1033.50],
    ["met5", 0.8, 1061.06], ["met5", 2419.2, 1061.06], ["met5", 0.8, 1088.62], ["met5", 2419.2, 1088.62],
    ["met5", 0.8, 1116.18], ["met5", 2419.2, 1116.18], ["met5", 0.8, 1143.74], ["met5", 2419.2, 1143.74],
    ["met5", 0.8, 1171.30], ["met5", 2419.2, 1171.30], ["met5", 0.8, 1198.86], ["met5", 2419.2, 1198.86],
]
# End of the written sources.
