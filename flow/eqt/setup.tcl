# eqt flow settings

# Take a setting from the environment, else its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Design and folders
set ::design eqt
set ::build_dir [setting BUILD_DIR build/eqt]
# The layout is built against the 160 MHz grade, the tighter of the two, and checked at 144 MHz where it changes
set ::sdc_func constraints/func_160.sdc
set ::sdc_func_144 constraints/func.sdc
set ::sdc_shift constraints/scan_shift.sdc
set ::sdc_capture constraints/scan_capture.sdc
# Hold repair times capture with a clock on each tree, so that the paths between trees keep the capture allowance
set ::sdc_capture_repair flow/eqt/capture_repair.sdc

# Kit views
set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::tech_lef $::platform_dir/lef/sg13g2_tech.lef
set ::cell_lef $::platform_dir/lef/sg13g2_stdcell.lef
set ::sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set ::corners {slow fast typ}
set ::cell_lib(slow) $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::cell_lib(fast) $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set ::cell_lib(typ) $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The SRAMs ship one fast view, at -55 C
set ::sram_corner(slow) slow_1p08V_125C
set ::sram_corner(fast) fast_1p32V_m55C
set ::sram_corner(typ) typ_1p20V_25C
set ::rc_script $::platform_dir/setRC.tcl

# Floorplan
set ::site CoreSite

# Outline settings
# Release 2.0's outline (standard) stays the default. Its figures were frozen with the RTL, from a 52% starting
# utilization of the netlist of that day. The compact derivative's were derived from release 2.0's netlist at 65%
# (make derive-outline). Every size below the die and core is derived from them by query.
set ::outline [setting OUTLINE standard]
switch $::outline {
    standard {
        set ::die_width 2727.84
        set ::die_height 1360.80
        set ::core_width 2687.52
        set ::core_height 1315.44
        set place_density_default 0.60
        # Cells and macros cover about 60% of the core at placement, so 75% leaves room for the trees and repair
        set ::utilization_limit 75.0
    }
    compact {
        set ::die_width 2459.52
        set ::die_height 1228.50
        set ::core_width 2419.20
        set ::core_height 1183.14
        # The placeable rows are about 1.91 mm2 and the first placement holds about 1.2 mm2 after the scan flop swap,
        # more than release 2.0's density allows. At 0.75 the worst lane channel reached 75.1% after global routing,
        # over the channel rule; 0.72 moves lane logic into the east strip and keeps the channels within it.
        set place_density_default 0.72
        # The outline starts at 65% and the scan flop swap, port buffers, spares and repair bring it to about 75% at
        # placement, so the bar stands 3 points above that estimate
        set ::utilization_limit 78.0
    }
    default { error "unknown outline $::outline: standard or compact" }
}
set ::die_margin_x 20.16
set ::die_margin_y 22.68
set ::east_strip 120.0
set ::column_gap 10.0
set ::south_share 0.61
set ::macro_halo 10.0
set ::history_master RM_IHPSG13_2P_256x16_c2_bm_bist
set ::bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ::bank_orient {0 R90 1 R270}
set ::history_orient R0
# Rows under the history macro's pins for the cells at its pins, beyond the halos: release 2.0 placed 6.0 rows' worth
# of cells there (622 cells under its 440 um width)
set ::history_pin_rows 6

# Pin edges, by port name
set ::pin_edges {
    core_clk north rst_n north ring_* north
    rx_clk* south rx_sample* south
    tx_* east coef_* east
    test_mode west scan_en west scan_in* west scan_out* west
}

# Routing layers and tracks
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5
set ::pin_layer_vertical Metal2
set ::pin_layer_horizontal Metal3
set ::pin_pitch 4.8

# Power grid
set ::rail_width 0.44
set ::strap_m5_width 1.8
set ::strap_m5_pitch 75.6
set ::strap_tm1_width 2.2
set ::strap_tm1_pitch 37.8
set ::macro_strap_pitch 20.16

# Scan
set ::scan_chains 16
set ::scan_plan {
    rx_clk0 {0}
    rx_clk1 {1}
    rx_clk2 {2}
    rx_clk3 {3}
    ring_clk {4}
    core_clk {5 6 7 8 9 10 11 12 13 14 15}
}
set ::scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::sync_first_stage {*meta_q*}
set ::scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8}
set ::reset_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Placement
set ::place_density [setting PLACE_DENSITY $place_density_default]
# A lane channel's cells may cover at most this share of its area
set ::channel_density_limit 75.0
# Rows of each memory self-test station's box in the north band, which stops short of the history macro's halo
set ::station_rows 7
set ::dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Spare cells, for changes in metal alone
# Each cluster carries the cells of the usual late fixes, with its inputs tied low and its outputs open
set ::spare_cells {
    sg13g2_inv_1 2 sg13g2_buf_2 1
    sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_dfrbpq_1 2
}
set ::spare_tie {sg13g2_tielo L_LO}
set ::spare_pitch 220.0
set ::spare_reach 150.0
set ::spare_row_width 24.0

# Timing repair
set ::max_fanout 8
set ::setup_margin 0.05
# Setup repairs aim 0.1 ns above the margin: at 160 MHz the flow's routed timing read 0.087 ns better than sign-off's
# on the worst path at the slow corner (+0.036 against -0.051 ns, a lane's filter multiply)
set ::setup_repair_margin 0.15
set ::rebuffer_pattern rebuffer*
set ::rebuffer_chain_length 8
# Hold into the SRAM inputs needs 0.1 ns in hand, and the same margin elsewhere costs few buffers
set ::hold_margin 0.1

# Clock trees
set ::clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
set ::cts_cluster_size 8
set ::cts_cluster_diameter 60
set ::cts_buffer_distance 300
set ::cts_leaf_buffer sg13g2_buf_4
# Buffers and inverters both, since a tree of buffers alone came 0.5 ns later on the core
set ::cts_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set ::clock_balance_buffer sg13g2_buf_4
# The ring tree is balanced 0.15 ns ahead of the core, so that each of the 445 snapshot bits from the core into the
# ring keeps its capture hold with one delay cell; balanced level, most took two
set ::clock_balance_leads {ring_clk 0.15}
set ::clock_insertion_limit 2.7
set ::clock_skew_limits {core_clk 0.6 rx_clk0 0.5 rx_clk1 0.5 rx_clk2 0.5 rx_clk3 0.5}

# Routing
set ::groute_adjustments {Metal2 0.5 Metal3 0.5 Metal4-Metal5 0.15}
set ::groute_iterations 100
set ::rcx_rules $::platform_dir/rcx_patterns.rules
# The routed stages time each corner as sign-off does: cuts at the technology LEF's resistance (the platform's
# estimate takes 2 ohm a cut), and capacitance at 1.12 times nominal at the slow corner and 0.88 at the fast one
set ::rc_capacitance_scale(slow) 1.12
set ::rc_capacitance_scale(fast) 0.88
set ::rc_capacitance_scale(typ) 1
set ::antenna_cell sg13g2_antennanp
set ::antenna_margin 10
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off views
# Timing models are written for the functional mode of each grade, for scan capture, where test_mode changes the reset
# paths, and for the 160 MHz grade's at-speed capture; shift is read back on the functional model
set ::model_modes {func scan_capture func_160 at_speed}
# The kit's own min, nom and max extraction rules read 2.2 to 2.8 times the platform's capacitance, so every corner takes the platform's
set ::rcx_corner_rules(slow) $::rcx_rules
set ::rcx_corner_rules(fast) $::rcx_rules
set ::rcx_corner_rules(typ) $::rcx_rules
