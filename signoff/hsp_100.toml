include = "signoff/hsp_100.limits.toml"
design = "design_100.json"
patience = 4.5

[files]
synth = "build/synth/hsp.v"
def = "build/flow/results/sky130hd/hsp/base/6_final.def"
gds = "build/flow/results/sky130hd/hsp/base/6_final.gds"

# Both modes take the core clock's period of the grade (the SDCs' section GRADE).
[[mode]]
name = "func"
sdc = ["constraints/hsp_func.sdc"]
vars = { HSP_CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/hsp_shift.sdc"]
vars = { HSP_CLK_PERIOD = "10.0" }

# Capture runs both clocks at the tester's 25 MHz with scan_en free, and keeps the grade's period for
# the bound on crossings.
[[mode]]
name = "capture"
sdc = ["constraints/hsp_capture.sdc"]
vars = { HSP_CLK_PERIOD = "10.0" }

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

# GRADE
# The 100 MHz grade is judged on the layout that the 80 MHz configuration (hsp.toml) judges, with the
# core clock at 10.0 ns in functional mode. Everything else is as there.

# PINS AND OUTLINE
# Release 1.2 is a new layout on the outline, macro places, pins and grid of release 1.1, so that the
# chip takes it unchanged. The start holds release 1.1's die, rows, macros and pins; the command
# needs a cell in it, and the macros are the only cells that both layouts share by name and place.
[frozen]
start = "release/1.1/hsp_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new base layer on the pins and outline of release 1.1"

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
lef = "build/flow/platform/sky130hd/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*.u_macro_*/addr0*", "*.u_macro_*/wmask0*", "*.u_macro_*/addr1*"]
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
# The released abstract and timing views must equal the ones that make handoff built from this layout.
[[rebuilt]]
committed = "views/hsp.lef"
built = "build/handoff/hsp.lef"

# The two-letter corner keeps the compact derivative's views (hsp_compact_*) out of the match.
[[rebuilt]]
committed = "views/hsp_??_*.lib"
built = "build/handoff/hsp_??_*.lib"

# EXTRA BENCH
# The main block's own bench sweeps each reset over every core cycle of a ring transfer, checks the
# library words k and k - 8 of the sets in use, and cuts lines with core resets around their starts
# and zone ends. It also refuses frames at a core reset's fall, holds library accesses among first
# lines in every second cycle to their bound, and resets the ring under a waiting library access.
# The sign-off command counts it for coverage and mutants; make bench-extra also runs
# it as an own test at the configuration's period.
[[extra_bench]]
top = "hsp_main_tb"
files = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "model/hsp_model.sv", "tests/main/hsp_main_tb.sv"]
inc = ["tests/common"]
plusargs = ["+test=ring_sweep", "+test=core_sweep", "+test=both_sweep", "+test=library_alias", "+test=midline", "+test=core_reset_status", "+test=library_starve", "+test=ring_reset_library"]

# POWER
# The chip's grid feeds the block at the ends of the met5 straps on the west and east edges.
[power]
# The window holds the four lines of the workload run, from the first sample of its first line pair
# to the last word out, and leaves out the library set-up over the ring before them. The bench prints
# no figure at these points, so the times were read by make power-window at this grade's period
# (10.0 ns), which runs the workload with a probe beside the bench: first sample 468,805.0 ns, last
# word 796,705.0 ns.
from_ns = 468800
to_ns = 796800
# Written by flow/power_sources.py from the layout's met5 straps. Do not edit by hand.
sources.VPWR = [
    ["met5", 0.8, 29.54], ["met5", 2575.0, 29.54], ["met5", 0.8, 57.10], ["met5", 2575.0, 57.10],
    ["met5", 0.8, 84.66], ["met5", 2575.0, 84.66], ["met5", 0.8, 112.22], ["met5", 2575.0, 112.22],
    ["met5", 0.8, 139.78], ["met5", 2575.0, 139.78], ["met5", 0.8, 167.34], ["met5", 2575.0, 167.34],
    ["met5", 0.8, 194.90], ["met5", 2575.0, 194.90], ["met5", 0.8, 222.46], ["met5", 2575.0, 222.46],
    ["met5", 0.8, 250.02], ["met5", 2575.0, 250.02], ["met5", 0.8, 277.58], ["met5", 2575.0, 277.58],
    ["met5", 0.8, 305.14], ["met5", 2575.0, 305.14], ["met5", 0.8, 332.70], ["met5", 2575.0, 332.70],
    ["met5", 0.8, 360.26], ["met5", 2575.0, 360.26], ["met5", 0.8, 387.82], ["met5", 2575.0, 387.82],
    ["met5", 0.8, 415.38], ["met5", 2575.0, 415.38], ["met5", 0.8, 442.94], ["met5", 2575.0, 442.94],
    ["met5", 0.8, 470.50], ["met5", 2575.0, 470.50], ["met5", 0.8, 498.06], ["met5", 2575.0, 498.06],
    ["met5", 0.8, 525.62], ["met5", 2575.0, 525.62], ["met5", 0.8, 553.18], ["met5", 2575.0, 553.18],
    ["met5", 0.8, 580.74], ["met5", 2575.0, 580.74], ["met5", 0.8, 608.30], ["met5", 2575.0, 608.30],
    ["met5", 0.8, 635.86], ["met5", 2575.0, 635.86], ["met5", 0.8, 663.42], ["met5", 2575.0, 663.42],
    ["met5", 0.8, 690.98], ["met5", 2575.0, 690.98], ["met5", 0.8, 718.54], ["met5", 2575.0, 718.54],
    ["met5", 0.8, 746.10], ["met5", 2575.0, 746.10], ["met5", 0.8, 773.66], ["met5", 2575.0, 773.66],
    ["met5", 0.8, 801.22], ["met5", 2575.0, 801.22], ["met5", 0.8, 828.78], ["met5", 2575.0, 828.78],
    ["met5", 0.8, 856.34], ["met5", 2575.0, 856.34], ["met5", 0.8, 883.90], ["met5", 2575.0, 883.90],
    ["met5", 0.8, 911.46], ["met5", 2575.0, 911.46], ["met5", 0.8, 939.02], ["met5", 2575.0, 939.02],
    ["met5", 0.8, 966.58], ["met5", 2575.0, 966.58], ["met5", 0.8, 994.14], ["met5", 2575.0, 994.14],
    ["met5", 0.8, 1021.70], ["met5", 2575.0, 1021.70], ["met5", 0.8, 1049.26], ["met5", 2575.0, 1049.26],
    ["met5", 0.8, 1076.82], ["met5", 2575.0, 1076.82], ["met5", 0.8, 1104.38], ["met5", 2575.0, 1104.38],
    ["met5", 0.8, 1131.94], ["met5", 2575.0, 1131.94], ["met5", 0.8, 1159.50], ["met5", 2575.0, 1159.50],
    ["met5", 0.8, 1187.06], ["met5", 2575.0, 1187.06], ["met5", 0.8, 1214.62], ["met5", 2575.0, 1214.62],
    ["met5", 0.8, 1242.18], ["met5", 2575.0, 1242.18], ["met5", 0.8, 1269.74], ["met5", 2575.0, 1269.74],
    ["met5", 0.8, 1297.30], ["met5", 2575.0, 1297.30],
]
sources.VGND = [
    ["met5", 0.8, 15.76], ["met5", 2575.0, 15.76], ["met5", 0.8, 43.32], ["met5", 2575.0, 43.32],
    ["met5", 0.8, 70.88], ["met5", 2575.0, 70.88], ["met5", 0.8, 98.44], ["met5", 2575.0, 98.44],
    ["met5", 0.8, 126.00], ["met5", 2575.0, 126.00], ["met5", 0.8, 153.56], ["met5", 2575.0, 153.56],
    ["met5", 0.8, 181.12], ["met5", 2575.0, 181.12], ["met5", 0.8, 208.68], ["met5", 2575.0, 208.68],
    ["met5", 0.8, 236.24], ["met5", 2575.0, 236.24], ["met5", 0.8, 263.80], ["met5", 2575.0, 263.80],
    ["met5", 0.8, 291.36], ["met5", 2575.0, 291.36], ["met5", 0.8, 318.92], ["met5", 2575.0, 318.92],
    ["met5", 0.8, 346.48], ["met5", 2575.0, 346.48], ["met5", 0.8, 374.04], ["met5", 2575.0, 374.04],
    ["met5", 0.8, 401.60], ["met5", 2575.0, 401.60], ["met5", 0.8, 429.16], ["met5", 2575.0, 429.16],
    ["met5", 0.8, 456.72], ["met5", 2575.0, 456.72], ["met5", 0.8, 484.28], ["met5", 2575.0, 484.28],
    ["met5", 0.8, 511.84], ["met5", 2575.0, 511.84], ["met5", 0.8, 539.40], ["met5", 2575.0, 539.40],
    ["met5", 0.8, 566.96], ["met5", 2575.0, 566.96], ["met5", 0.8, 594.52], ["met5", 2575.0, 594.52],
    ["met5", 0.8, 622.08], ["met5", 2575.0, 622.08], ["met5", 0.8, 649.64], ["met5", 2575.0, 649.64],
    ["met5", 0.8, 677.20], ["met5", 2575.0, 677.20], ["met5", 0.8, 704.76], ["met5", 2575.0, 704.76],
    ["met5", 0.8, 732.32], ["met5", 2575.0, 732.32], ["met5", 0.8, 759.88], ["met5", 2575.0, 759.88],
    ["met5", 0.8, 787.44], ["met5", 2575.0, 787.44], ["met5", 0.8, 815.00], ["met5", 2575.0, 815.00],
    ["met5", 0.8, 842.56], ["met5", 2575.0, 842.56], ["met5", 0.8, 870.12], ["met5", 2575.0, 870.12],
    ["met5", 0.8, 897.68], ["met5", 2575.0, 897.68], ["met5", 0.8, 925.24], ["met5", 2575.0, 925.24],
    ["met5", 0.8, 952.80], ["met5", 2575.0, 952.80], ["met5", 0.8, 980.36], ["met5", 2575.0, 980.36],
    ["met5", 0.8, 1007.92], ["met5", 2575.0, 1007.92], ["met5", 0.8, 1035.48], ["met5", 2575.0, 1035.48],
    ["met5", 0.8, 1063.04], ["met5", 2575.0, 1063.04], ["met5", 0.8, 1090.60], ["met5", 2575.0, 1090.60],
    ["met5", 0.8, 1118.16], ["met5", 2575.0, 1118.16], ["met5", 0.8, 1145.72], ["met5", 2575.0, 1145.72],
    ["met5", 0.8, 1173.28], ["met5", 2575.0, 1173.28], ["met5", 0.8, 1200.84], ["met5", 2575.0, 1200.84],
    ["met5", 0.8, 1228.40], ["met5", 2575.0, 1228.40], ["met5", 0.8, 1255.96], ["met5", 2575.0, 1255.96],
    ["met5", 0.8, 1283.52], ["met5", 2575.0, 1283.52], ["met5", 0.8, 1311.08], ["met5", 2575.0, 1311.08],
]
# End of the written sources.
