set design titanite_bti
set sdc_file constraints/titanite_bti.sdc
set build $::env(FLOW_BUILD)
set threads $::env(FLOW_THREADS)

# PARTITION ABSTRACT
# LEF and one Liberty view a corner, written by the partition flow
set part_views build/bti_partition/views
if {[info exists ::env(TOP_PART_VIEWS)]} {
    set part_views $::env(TOP_PART_VIEWS)
}

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [list \
    $sram_kit/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
    $part_views/bti_partition.lef]
foreach {corner cells sram} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
    set libs($corner) [list \
        $platform/lib/$cells.lib \
        $sram_kit/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram.lib \
        $part_views/bti_partition_$corner.lib]
}
set rc_script $platform/setRC.tcl
set site CoreSite

# CELLS
# The kit bars its plain clock gate, the hold cell and the strong reset flop. Scan flops come in
# only by the scan swap, delay cells only by hold repair after the clock tree.
set dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
}
# The top's units keep their borders in synthesis, so that paths and registers read by unit
set synth_keep_modules {ahb_slave chord_fifo chord_store reduce4 step_div frame_seq em_out jtag_tap mbist_ctrl}
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# FLOORPLAN
# The die is two partition widths and their channel across, and two partition heights, the
# spine beside u_part3 and u_part3's displacement up (flow/die.tcl). The keep-out square for the
# chip's monitor takes the north-east corner. The two spine memories lie along the sides of the
# spine's west half, clear of the partitions' pins.
source flow/die.tcl
set memory_pattern RM_IHPSG13_1P_64x64*
set memory_margin 10.0
set memory_clearance 50.0
set row_halo 10.0
set row_min_width 20.0

# PINS
# West edge, from north to south at the spine's west end; south edge in the channel between
# u_part1 and u_part2.
set west_pin_groups {
    {ahb_*}
    {clk rst_n}
    {em_*}
    {acq_clk acq_rst_n}
    {chord_*}
}
set south_pin_ports {jtag_* scan_* test_mode}
set pin_clearance 10.0
set channel_pin_clearance 1.0
set pin_layers_across {Metal3 Metal5}
set pin_layers_up {Metal2 Metal4}

# POWER GRID
set rail_width 0.44
set spine_strap_width 2.0
set spine_strap_rows 8
set margin_strap_width 7.0
set tap_length 400.0
set tap_gap 10.0
set tap_height 10.0
set memory_strap_width 4.0
set memory_strap_pitch 16.0

# SPARE CELLS
# Banks for metal-only changes, about 2% of the cells at global placement, which comes to about
# 1.7% of the routed cells once the clock tree and repair have added theirs. A bank can make a few
# gates and two registers.
set spare_share 2.0
set spare_clearance 0.0
set spare_macro_clearance 50.0
set spare_logic_reach 100.0
set spare_logic_cells 20
set spare_bank {
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_mux2_2 sg13g2_a21oi_2
    sg13g2_buf_4 sg13g2_buf_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}

# SCAN
# The top's own chains, each on the registers of one clock. A chain never ends on the first
# stage of a synchronizer.
set scan_chains {
    16 clk
    17 clk
    18 acq_clk
    19 tck
}
set scan_column_width 20.0
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
# Sign-off reads the slow corner at 1.12 times the extraction rules' capacitance, so slew and load
# repair keep 15% of each limit in hand.
set place_density 0.45
set slew_margin 15
set cap_margin 15
set signal_layers Metal2-TopMetal1

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. The clock enters at the west end and runs about
# 2 mm along the spine to the partitions' pins at its centre, and every top register is balanced
# against the partitions' registers behind those pins. The trunk therefore sets the insertion
# delay at the ports. Left to pick its own cells, the tree builder strung the trunk from buf_2
# cells every 180 um (0.2 ns each, 2.7 ns to the pins), so the tree's root and inner cells are
# buf_16, one every 500 um (1.1 ns to the pins, against 1.3 ns with buf_8 every 400 um). Hold into
# the SRAMs needs a margin at the slow corner.
set clock_layers Metal3-TopMetal1
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_tree_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 500.0
set cts_max_skew 0.15
set hold_margin 0.10

# ROUTING
# Metal2 is kept lighter for pin access. Metal3 carries no shared macro nets at the top, and the
# spine's centre, where the partitions' pins meet, needs its horizontal tracks: at 0.3 global
# routing ended 1,207 tracks over there, at 0.15 197, and 466 once slew repair kept its margin.
# The router's result follows its thread count, so the count is fixed here and not taken from
# the session.
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# The top keeps off the partitions' own layers, and reaches their pins over a strip along the port
# edge as deep as the pins and this spacing.
set partition_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set partition_pin_layers {Metal2 Metal4}
set partition_pin_spacing 0.5
set route_threads 8
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# A partition pin or a gate that it drives counts as protected by a diode on its net this close,
# since legalizing moves the diodes at the partitions' edges up to about 45 um
set antenna_reach 50.0

# ECO
# A round of repair on the extracted layout runs only where slack falls below these
set eco_setup_margin 0.0
set eco_hold_margin 0.05

# FINISH
# Fill cells only, since the kit's decap cells break Metal1 spacing against the wires
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
