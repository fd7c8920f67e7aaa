design = "designs/bti_partition.json"
patience = 2

# Variants: the bench run whose activity gives power, with its window
[vars]
workload = "test=workload"
power_from = "load_start_ns"
power_to = "load_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# the top's own memory, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bti_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bti_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bti_partition.sdc"]

# Every partition input but seq_clk_en is registered inside, and every output comes from a flop;
# half the period is left to the spine, and red_ keeps a quarter inside, since reduce4 adds in the
# next cycle.
[[timing.port]]
name = "*"
input_pct = [2.5, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "red_*"
output_pct = [0, 75]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched after global placement"

# Power is read over the bench's run of the chosen workload, between the two figures that it
# prints: for full load, from the start of the first frame to the end of the last one.
[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
