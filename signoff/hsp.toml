include = "signoff/hsp.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/hsp.v"
def = "build/flow/results/sky130hd/hsp/base/6_final.def"
gds = "build/flow/results/sky130hd/hsp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsp_shift.sdc"]

# DECKS
# Metal fill is added by the flow, so the kit's density rules are run on it.
[decks]
density = true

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
to = ["u_core_rst_sync.sync_stage1", "u_core_rst_sync.sync_stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.sync_stage1", "u_ring_rst_sync.sync_stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through its two-stage synchronizer"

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
reason = "frame address and data, held in the ring domain until the synchronized request toggle starts the core access"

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

# POWER
# The chip's grid feeds the block at the ends of the met5 straps on the west and east edges.
[power]
sources.VPWR = [
    ["met5", 0.8, 27.2], ["met5", 2929.4, 27.2], ["met5", 0.8, 54.4], ["met5", 2929.4, 54.4],
    ["met5", 0.8, 81.6], ["met5", 2929.4, 81.6], ["met5", 0.8, 108.8], ["met5", 2929.4, 108.8],
    ["met5", 0.8, 136.0], ["met5", 2929.4, 136.0], ["met5", 0.8, 163.2], ["met5", 2929.4, 163.2],
    ["met5", 0.8, 190.4], ["met5", 2929.4, 190.4], ["met5", 0.8, 217.6], ["met5", 2929.4, 217.6],
    ["met5", 0.8, 244.8], ["met5", 2929.4, 244.8], ["met5", 0.8, 272.0], ["met5", 2929.4, 272.0],
    ["met5", 0.8, 299.2], ["met5", 2929.4, 299.2], ["met5", 0.8, 326.4], ["met5", 2929.4, 326.4],
    ["met5", 0.8, 353.6], ["met5", 2929.4, 353.6], ["met5", 0.8, 380.8], ["met5", 2929.4, 380.8],
    ["met5", 0.8, 408.0], ["met5", 2929.4, 408.0], ["met5", 0.8, 435.2], ["met5", 2929.4, 435.2],
    ["met5", 0.8, 462.4], ["met5", 2929.4, 462.4], ["met5", 0.8, 489.6], ["met5", 2929.4, 489.6],
    ["met5", 0.8, 516.8], ["met5", 2929.4, 516.8], ["met5", 0.8, 544.0], ["met5", 2929.4, 544.0],
    ["met5", 0.8, 571.2], ["met5", 2929.4, 571.2], ["met5", 0.8, 598.4], ["met5", 2929.4, 598.4],
    ["met5", 0.8, 625.6], ["met5", 2929.4, 625.6], ["met5", 0.8, 652.8], ["met5", 2929.4, 652.8],
    ["met5", 0.8, 680.0], ["met5", 2929.4, 680.0], ["met5", 0.8, 707.2], ["met5", 2929.4, 707.2],
    ["met5", 0.8, 734.4], ["met5", 2929.4, 734.4], ["met5", 0.8, 761.6], ["met5", 2929.4, 761.6],
    ["met5", 0.8, 788.8], ["met5", 2929.4, 788.8], ["met5", 0.8, 816.0], ["met5", 2929.4, 816.0],
    ["met5", 0.8, 843.2], ["met5", 2929.4, 843.2], ["met5", 0.8, 870.4], ["met5", 2929.4, 870.4],
    ["met5", 0.8, 897.6], ["met5", 2929.4, 897.6], ["met5", 0.8, 924.8], ["met5", 2929.4, 924.8],
    ["met5", 0.8, 952.0], ["met5", 2929.4, 952.0], ["met5", 0.8, 979.2], ["met5", 2929.4, 979.2],
    ["met5", 0.8, 1006.4], ["met5", 2929.4, 1006.4], ["met5", 0.8, 1033.6], ["met5", 2929.4, 1033.6],
    ["met5", 0.8, 1060.8], ["met5", 2929.4, 1060.8], ["met5", 0.8, 1088.0], ["met5", 2929.4, 1088.0],
    ["met5", 0.8, 1115.2], ["met5", 2929.4, 1115.2], ["met5", 0.8, 1142.4], ["met5", 2929.4, 1142.4],
]
sources.VGND = [
    ["met5", 0.8, 13.6], ["met5", 2929.4, 13.6], ["met5", 0.8, 40.8], ["met5", 2929.4, 40.8],
    ["met5", 0.8, 68.0], ["met5", 2929.4, 68.0], ["met5", 0.8, 95.2], ["met5", 2929.4, 95.2],
    ["met5", 0.8, 122.4], ["met5", 2929.4, 122.4], ["met5", 0.8, 149.6], ["met5", 2929.4, 149.6],
    ["met5", 0.8, 176.8], ["met5", 2929.4, 176.8], ["met5", 0.8, 204.0], ["met5", 2929.4, 204.0],
    ["met5", 0.8, 231.2], ["met5", 2929.4, 231.2], ["met5", 0.8, 258.4], ["met5", 2929.4, 258.4],
    ["met5", 0.8, 285.6], ["met5", 2929.4, 285.6], ["met5", 0.8, 312.8], ["met5", 2929.4, 312.8],
    ["met5", 0.8, 340.0], ["met5", 2929.4, 340.0], ["met5", 0.8, 367.2], ["met5", 2929.4, 367.2],
    ["met5", 0.8, 394.4], ["met5", 2929.4, 394.4], ["met5", 0.8, 421.6], ["met5", 2929.4, 421.6],
    ["met5", 0.8, 448.8], ["met5", 2929.4, 448.8], ["met5", 0.8, 476.0], ["met5", 2929.4, 476.0],
    ["met5", 0.8, 503.2], ["met5", 2929.4, 503.2], ["met5", 0.8, 530.4], ["met5", 2929.4, 530.4],
    ["met5", 0.8, 557.6], ["met5", 2929.4, 557.6], ["met5", 0.8, 584.8], ["met5", 2929.4, 584.8],
    ["met5", 0.8, 612.0], ["met5", 2929.4, 612.0], ["met5", 0.8, 639.2], ["met5", 2929.4, 639.2],
    ["met5", 0.8, 666.4], ["met5", 2929.4, 666.4], ["met5", 0.8, 693.6], ["met5", 2929.4, 693.6],
    ["met5", 0.8, 720.8], ["met5", 2929.4, 720.8], ["met5", 0.8, 748.0], ["met5", 2929.4, 748.0],
    ["met5", 0.8, 775.2], ["met5", 2929.4, 775.2], ["met5", 0.8, 802.4], ["met5", 2929.4, 802.4],
    ["met5", 0.8, 829.6], ["met5", 2929.4, 829.6], ["met5", 0.8, 856.8], ["met5", 2929.4, 856.8],
    ["met5", 0.8, 884.0], ["met5", 2929.4, 884.0], ["met5", 0.8, 911.2], ["met5", 2929.4, 911.2],
    ["met5", 0.8, 938.4], ["met5", 2929.4, 938.4], ["met5", 0.8, 965.6], ["met5", 2929.4, 965.6],
    ["met5", 0.8, 992.8], ["met5", 2929.4, 992.8], ["met5", 0.8, 1020.0], ["met5", 2929.4, 1020.0],
    ["met5", 0.8, 1047.2], ["met5", 2929.4, 1047.2], ["met5", 0.8, 1074.4], ["met5", 2929.4, 1074.4],
    ["met5", 0.8, 1101.6], ["met5", 2929.4, 1101.6], ["met5", 0.8, 1128.8], ["met5", 2929.4, 1128.8],
]
