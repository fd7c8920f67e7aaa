set design bti_partition
set sdc_file constraints/bti_partition.sdc
set build $::env(FLOW_BUILD)
set threads $::env(FLOW_THREADS)

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
# The SRAM views come from the kit's own folder, whose Liberty gives A_DOUT a load limit of 64 fF
# where the flow platform's copy of the 512x64 view says 6.4e-14 pF.
set macro_lefs [list \
    $sram_kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $sram_kit/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set cell_gds $platform/gds/sg13g2_stdcell.gds
set macro_gds [list \
    $sram_kit/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $sram_kit/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds]
foreach {corner cells sram} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
    set libs($corner) [list \
        $platform/lib/$cells.lib \
        $sram_kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib \
        $sram_kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib]
}
set rc_script $platform/setRC.tcl
set site CoreSite
set site_width 0.48
set row_height 3.78

# SYNTHESIS
# The units stay apart, so that every cell carries its unit's name into the layout.
set synth_keep_modules {part_ctrl part_mbist geo_stream lane_array vector_unit recip_unit}
# The area inventory's own synthesis keeps some units inside the vector unit apart as well.
if {[info exists ::env(AREA_KEEP_MODULES)]} {
    lappend synth_keep_modules {*}$::env(AREA_KEEP_MODULES)
}

# CELLS
# The kit bars its plain clock gate, the hold cell and the strong reset flop. Scan flops come in
# only by the scan swap, delay cells only by hold repair after the clock tree.
set dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
}
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set clock_gate_cells {sg13g2_slgcp_1}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# FLOORPLAN
# Sizes in um. The partition's shape comes from the die: its area from the cells at the target
# utilization, its aspect from the die's, given the spine and the plain channel. The width must
# hold the two geometry macros and the crossing channel between them, and what it has beyond
# them becomes a strip of cell rows at the inner end, beside both geometry rows.
source flow/die.tcl
set utilization_target 63.0
set core_margin_x 10.56
set core_margin_y 11.34

# The lower geometry row's channel carried 340 nets between the lane band and the vector band
# after the clock tree in the first layout, which had no strip beside the rows. Metal2 and Metal4
# give 2 / 0.48 = 4.17 upright tracks per um there, so 65% use needs 340 / 4.17 / 0.65 = 126 um.
# The upper row keeps the same channel, so that both rows line up with the lanes.
set channel_crossings 340
set channel_usage 0.65
set channel_width [expr {$channel_crossings * 0.48 / 2 / $channel_usage}]

# The core must also leave a strip beside the lower geometry row for the crossings that do not
# fit the channel, and a pin zone beside the vector row. The design review of the area recovery
# (R21) put that at about 1,830 um of core at release 1.2's crossings. The nets across the row's
# middle line fell from 450 to 359 at global route with the gated RTL (make
# bti_partition-crossings), so the bound stands as a floor and is not tightened.
set core_width_min 1830.0

# Routed standard-cell area of each band's units, with the clock tree, repair, ties and spares
# shared out by the units' area. The bands are sized from these so that both run at the same
# density: the lane band is the gap between the geometry rows with the strip beside the upper
# row, the vector band the gap between the vector row and the lower geometry row with the cells
# beside the vector row and the strip beside the lower row. Release 1.2 routed 439,000 and
# 669,000 um2 (part-signoff-1); the gated RTL of release 1.3 places 40% of its unit area in the
# lane band, and its global route came to about 960,000 um2 on the old outline.
set lane_band_cells 384000.0
set vector_band_cells 576000.0

# The mouths of the lower channel get no cells from global placement, so that the wires that
# leave the channel can turn onto Metal3 and Metal5 there. Each mouth flares by its depth on
# either side. Deeper mouths push the cells they displace against their flanks, which then
# overflow instead.
set channel_mouth_depth 50.0

# Wires between the pin zone and the vector band turn north past the vector row's east corner.
# With cells there, global routing ended 4 to 5 tracks over on the upright edges beside the
# corner. Global placement leaves a strip of this width beside the row free, up to this height
# above the row, as it does at the channel mouths.
set vector_corner_depth 40.0

# The geometry BIST's cells, and their padding in sites on either side during global placement
set bist_spread_cells {u_mbist.u_geo_march.*}
set bist_spread_padding 4

# MACROS
# Each row lists its macros from west to east by instance name, with the orientation that turns
# their pin edge (south in R0) to the logic they feed: the geometry pairs face the lane band
# between them, and the vector row faces the vector logic above it.
set macro_rows {
    upper  {{u_geo0 u_geo1} R0}
    lower  {{u_geo2 u_geo3} MX}
    vector {{u_wgt u_vec1 u_vec0} MX}
}
set macro_halo 5.0

# BANDS
# Units that global placement keeps in the lane band between the geometry rows, and in the
# vector band below them; the lower geometry row's channel is the only way between the two.
set lane_band_units {u_lanes u_geo_stream u_mbist.u_geo_march u_geo0 u_geo1 u_geo2 u_geo3}
set vector_band_units {u_vector u_recip u_ctrl u_mbist.u_vec_march u_vec0 u_vec1 u_wgt}

# PINS
# Every port lies on the port edge (south in R0) at its inner (east) end, beside the vector row,
# one pin every two tracks on the two upright layers. The groups run from the inner end outward
# in the order of their partners along the spine.
set pin_layers {Metal2 Metal4}
set pin_order {
    {clk rst_n seq_clk_en} seq_* bc_* red_* edge_* host_* bist_* {scan_*}
}

# POWER GRID
# TopMetal1 straps are the partition's supply pins and feed the cell rails by via stacks. Over
# each SRAM, Metal5 straps cross its upright Metal4 supply pins and join the TopMetal1 straps.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 50.4
set macro_strap_layer Metal5
set macro_strap_width 2.2
set macro_strap_pitch 10.0

# SPARE CELLS
# Banks for metal-only changes, about 2% of the cells at global placement, which comes to about
# 1.7% of the routed cells once the clock tree and repair have added theirs. A bank can make a few
# gates and two registers. Banks keep 50 um from the channels and their mouths, where a bank's
# wires added to the overflow at the lower channel's upper mouth.
set spare_share 2.0
set spare_clearance 50.0
set spare_macro_clearance 0.0
set spare_bank {
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_mux2_2 sg13g2_a21oi_2
    sg13g2_buf_4 sg13g2_buf_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}

# SCAN
# Chains are stitched band by band, from the port edge up, along upright columns of this width,
# and cut into equal parts, so that few links cross a geometry row. A chain never ends on the
# first stage of a synchronizer.
set scan_chains 4
set scan_column_width 20.0
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
# Sign-off reads the slow corner at 1.12 times the extraction rules' capacitance, so slew and load
# repair keep 15% of each limit in hand.
set place_density 0.70
set setup_margin 0.0
set slew_margin 15
set cap_margin 15
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# CLOCK TREE
# The root and inner cells are buf_16, so that the builder does not string the tree from small
# buffers, at the builder's own spacing: a fixed 400 um, which serves the top's 2 mm trunk, put
# extra stages into the partition's short branches. The kit's fanout limit of 8 binds the tree
# too. Hold into the SRAMs needs a margin at the slow corner, where their inputs ask for up to
# 1.05 ns.
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_tree_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.10
set hold_margin 0.10

# ROUTING
# Capacity that global routing leaves to pin access and the detailed router. Metal2 is where the
# cells' pins are reached, so it keeps most of its tracks free, but only where there are cells.
# Metal3 carries the geometry macros' shared input nets along each pin edge, from one macro of a
# row to the other; at 0.5 the lane band overflowed along the lower row, so it keeps 70% for
# wires. Metal4 and Metal5 hold no pins, and at 0.15 the router still came a track short at the
# vector row's corner beside the ports and under the TopMetal1 via stacks.
set routing_adjustments {Metal3 0.3 Metal4 0.1 Metal5 0.1}
set pin_layer Metal2
set pin_layer_adjustment 0.65
set upright_layers {Metal2 Metal4}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
