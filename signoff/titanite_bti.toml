include = ["signoff/titanite_bti.limits.toml", "signoff/decks-$decks.toml", "$part_power"]
design = "design.json"
patience = 4

# Variants: the bench run whose activity gives power, with its window, and the DRC rule set
[vars]
workload = "test=workload"
power_from = "load_start_ns"
power_to = "load_end_ns"
decks = "main"
part_run = "build/signoff/bti_partition"
part_power = "signoff/power-own.toml"

[files]
synth = "build/titanite_bti/synth/titanite_bti.v"
def = "build/titanite_bti/final/titanite_bti.def"
gds = "build/titanite_bti/final/titanite_bti.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "bti_partition"
report = "$part_run/report.json"
lef = "build/bti_partition/views/bti_partition.lef"
gds = "build/bti_partition/final/bti_partition.gds"
lib = { slow = "build/bti_partition/views/bti_partition_slow.lib", typical = "build/bti_partition/views/bti_partition_typ.lib", fast = "build/bti_partition/views/bti_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/titanite_bti.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/titanite_bti.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/titanite_bti.sdc"]

# BIST runs the functional interfaces at their functional budgets.
[[timing.port]]
name = "ahb_*"
modes = ["bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "em_*"
modes = ["bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "chord_*"
modes = ["bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Clocks, resets, scan ports, and every port in shift mode: the fabric's buffer and load, and at
# least a quarter of the 8 ns period outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched after global placement"

# AHB-Lite inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every transfer is taken as a single one and protection is ignored, as the interface specification states; HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get a zero-wait OKAY"

# CROSSINGS
# acq_clk and jtag_tck are asynchronous to clk, and only these structures cross between them.
[[crossing]]
scheme = "synchroniser"
from = ["u_chord_fifo.rd_gray", "u_chord_fifo.wr_gray"]
reason = "Gray-coded chord FIFO pointers, each through two stages into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_chord_fifo.rd_run", "u_chord_fifo.wr_run"]
reason = "each FIFO side's reset state, as a level into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run", "u_tap.select_toggle"]
reason = "the MBIST_RUN level and the toggle that announces a new status selection, from TCK into clk"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n"]
to = ["u_acq_reset.stage1", "u_acq_reset.stage2"]
reason = "asserted asynchronously, released through the reset synchronizer of acq_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_acq_reset.stage1", "u_acq_reset.stage2"]
reason = "rst_n clears the chord FIFO's write side at once, and is released through the reset synchronizer of acq_clk"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_tap.*"]
reason = "TRST* of IEEE 1149.1, asserted and released asynchronously to TCK; it rises with TMS at 1, so in Test-Logic-Reset every TAP flop loads its own reset value at the edge that meets the release"

[[crossing]]
scheme = "qualified"
from = ["u_chord_fifo.g_entry[*].value"]
reason = "FIFO words, read in clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_select"]
to = ["u_mbist.select", "u_mbist.part_bist_sig_sel"]
reason = "taken in clk when the synchronized select toggle changes, which it does at the same TCK edge as the selection"

[[crossing]]
scheme = "static"
from = ["u_mbist.status_flags", "u_mbist.status_sig"]
to = ["u_tap.status_shift"]
reason = "BIST flags and signatures change only while a March runs; the interface specification has the TAP read them again once DONE or ABORTED is seen"

# Power is read over the bench's run of the chosen workload, between the two figures that it
# prints: for full load, from the start of the first frame to the end of the last one.
[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
