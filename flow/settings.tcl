# PLATFORM
set build $::env(BUILD)
set kit_dir $build/kit
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/sky130_fd_sc_hd.lef  ;# the run-time copy of flow/kit.sh
set lib_ss $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_ff $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

set sram_avg sky130_sram_1kbyte_1rw1r_32x256_8
set sram_ct sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lefs [list $kit_dir/$sram_avg.lef $kit_dir/$sram_ct.lef]
set sram_libs [list $kit_dir/${sram_avg}_TT_1p8V_25C.lib $kit_dir/${sram_ct}_TT_1p8V_25C.lib]

set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Wire parasitics per layer (kohm/um, pF/um), correlated to extraction on this kit.
set layer_rc {
    met1 8.929e-04 1.72375e-04
    met2 8.929e-04 1.36233e-04
    met3 1.567e-04 2.14962e-04
    met4 1.567e-04 1.48128e-04
    met5 1.781e-05 1.54087e-04
}
set via_rc {mcon 9.249e-03 via 4.5e-03 via2 3.369e-03 via3 3.766e-04 via4 5.8e-06}

# Before global route, signal wires take met2's resistance and a capacitance scaled to extraction. On the third
# pass's routed database the extracted signal wire capacitance was 1.69 times the estimate from met2 alone (682.7
# against 404.4 pF over 69,656 nets) and the global-route estimate was 8% above extraction. Repair at the tree then
# passed a path at +1.76 ns that global route put at -0.22 ns (runs/third-pass.rst).
set signal_wire_cap_scale 1.69

# SYNTHESIS
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set abc_delay_ps 12000    ;# clk_core less uncertainty, scan mux and OCV

# FLOORPLAN
# The specification's 48% fills 80% of the free area between the macros at placement, and at 40% global routing
# still overflows where nets cross the macros to reach the channels, so the outline is set by 30%
# (runs/routability-trial.rst).
set utilization 0.30
if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) ne ""} {
    set utilization $::env(UTILIZATION)
}
set aspect_ratio 1.4
set arrangement [expr {[info exists ::env(ARRANGEMENT)] ? $::env(ARRANGEMENT) : "band"}]
set face_channel 35.0     ;# wiring strip in front of a macro face that looks at the core edge, rows only in its pin band
set edge_reach 60.0       ;# a macro nearer the core edge than this has its strip's rows cut away
set row_min_width 14.0    ;# shortest row piece kept, the tap pitch
set pin_rows 2            ;# rows kept along a macro face in an edge strip, for antenna diodes and pin buffers
set pin_columns 15.0      ;# width kept beside a side face in an edge strip, over the shortest row piece
set ct_column 100.0       ;# logic column between the two corner-turn macros of the east and upright arrangements
set row_end_gap 35.0      ;# upright: end macro of a row to the core edge
set row_inner_gap 52.0    ;# upright: between neighbouring macros of a row
set pin_overhang 15.0     ;# upright: reach of a pin stretch in front of a macro, along its face channel
set side_gap 35.0         ;# between macros where only side pins meet
set face_gap 60.0         ;# between macros whose pin faces meet
set row_pitch 6.9         ;# two standard-cell rows
set top_edge_offset 0.6   ;# macro top edge above a routing-cell line, so that its top pins lie in the cell above its blockages
set macro_halo 2.0
set channel_width 80.0    ;# widest gap between macros that gets a soft blockage, the band's five gaps a row
set pin_stretch 10.0      ;# shortest open stretch of a core edge that takes pins
set die_margin_x 9.66
set die_margin_y 8.16
set pin_layer_horizontal met3
set pin_layer_vertical met2

# The island arrangement's widths come from the nets that cross each gap (runs/outline-island.rst). A routing
# track is counted at 2.39 per um across a vertical gap (met2 and met4) and 2.94 per um along a horizontal one (met1
# and met3), after the global router's capacity cuts, with one routing cell added for each macro edge.
if {$arrangement eq "island"} {
    set tooth_gap 42.0        ;# between two turned teeth, a read face against a write face, 72 nets
    set island_below 83.0     ;# under a corner-turn macro, its write face, two teeth's gaps and west pins, 201 nets
    set island_above 51.0     ;# over it, its read face, the north row's read faces and west pins, 107 nets
    set pin_stretch 50.0      ;# keeps the south pins out of the wiring gaps between teeth

    # At 48% the cells need every row, so only the gaps under the floorplan check's 70 um are left to wires. With
    # the 80 um of the other arrangements the channels beside the corner-turn macros were blocked too, and global
    # placement saw cells at 0.84 of the free area before repair and 0.93 after it.
    set channel_width 70.0
}

# Macro orientation by arrangement
set macro_orientation {
    ring {
        avg_mem[0].u_avg_mem.u_macro MX
        avg_mem[1].u_avg_mem.u_macro MX
        avg_mem[2].u_avg_mem.u_macro MX
        avg_mem[3].u_avg_mem.u_macro MX
        avg_mem[4].u_avg_mem.u_macro R0
        avg_mem[5].u_avg_mem.u_macro R270
        avg_mem[6].u_avg_mem.u_macro R90
        avg_mem[7].u_avg_mem.u_macro R0
        ct_mem[0].u_ct_mem.u_macro R0
        ct_mem[1].u_ct_mem.u_macro R0
    }
    band {
        avg_mem[0].u_avg_mem.u_macro MX
        avg_mem[1].u_avg_mem.u_macro MX
        avg_mem[2].u_avg_mem.u_macro MX
        avg_mem[3].u_avg_mem.u_macro MX
        avg_mem[4].u_avg_mem.u_macro R0
        avg_mem[5].u_avg_mem.u_macro R0
        avg_mem[6].u_avg_mem.u_macro R0
        avg_mem[7].u_avg_mem.u_macro R0
        ct_mem[0].u_ct_mem.u_macro MXR90
        ct_mem[1].u_ct_mem.u_macro R90
    }
    east {
        avg_mem[0].u_avg_mem.u_macro MX
        avg_mem[1].u_avg_mem.u_macro MX
        avg_mem[2].u_avg_mem.u_macro MX
        avg_mem[3].u_avg_mem.u_macro MX
        avg_mem[4].u_avg_mem.u_macro R0
        avg_mem[5].u_avg_mem.u_macro R0
        avg_mem[6].u_avg_mem.u_macro R0
        avg_mem[7].u_avg_mem.u_macro R0
        ct_mem[0].u_ct_mem.u_macro R90
        ct_mem[1].u_ct_mem.u_macro R90
    }
    upright {
        avg_mem[0].u_avg_mem.u_macro MX
        avg_mem[1].u_avg_mem.u_macro MX
        avg_mem[2].u_avg_mem.u_macro MX
        avg_mem[3].u_avg_mem.u_macro MX
        avg_mem[4].u_avg_mem.u_macro R0
        avg_mem[5].u_avg_mem.u_macro R0
        avg_mem[6].u_avg_mem.u_macro R0
        avg_mem[7].u_avg_mem.u_macro R0
        ct_mem[0].u_ct_mem.u_macro R0
        ct_mem[1].u_ct_mem.u_macro R0
    }
    island {
        avg_mem[0].u_avg_mem.u_macro R180
        avg_mem[1].u_avg_mem.u_macro MX
        avg_mem[2].u_avg_mem.u_macro MX
        avg_mem[3].u_avg_mem.u_macro MX
        avg_mem[4].u_avg_mem.u_macro R270
        avg_mem[5].u_avg_mem.u_macro R270
        avg_mem[6].u_avg_mem.u_macro MYR90
        avg_mem[7].u_avg_mem.u_macro MYR90
        ct_mem[0].u_ct_mem.u_macro MY
        ct_mem[1].u_ct_mem.u_macro R0
    }
    rows {
        avg_mem[0].u_avg_mem.u_macro MX
        avg_mem[1].u_avg_mem.u_macro MX
        avg_mem[2].u_avg_mem.u_macro MX
        avg_mem[3].u_avg_mem.u_macro MX
        avg_mem[4].u_avg_mem.u_macro R0
        avg_mem[5].u_avg_mem.u_macro R0
        avg_mem[6].u_avg_mem.u_macro R0
        avg_mem[7].u_avg_mem.u_macro R0
        ct_mem[0].u_ct_mem.u_macro R0
        ct_mem[1].u_ct_mem.u_macro R0
    }
}

# POWER GRID
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 1.6
set strap5_spacing 1.8      ;# pair centres 3.4 um apart, as a turned macro's lower supply pins
set strap5_pitch 27.2
# The turned corner-turn macros stand on a strap pair, so the straps' phase also sets where their top edge falls. At
# 15.67 um it lies 0.6 um above a routing-cell line, as the upright macros' does. At 13.6 the routing cell that holds
# their north pins was closed on every side and four pin nets overflowed, and at 15.27, 0.2 um above the line, the
# pins' nets were routed through the macro's blocked cells (runs/routability-trial.rst). The phase depends on the
# band's height: the pair that holds the macro is the one nearest the band's middle.
set strap5_offset 15.67
# The island's turned macros stand on the south core edge, so there the first strap pair lies over their lower
# supply pins.
if {$arrangement eq "island"} {
    set strap5_offset 2.23
}

# PLACEMENT
# With the edge strips kept for wires the cells fill about 0.49 of the rows outside the channel blockages before repair,
# so the target leaves room for repair and the tree without packing the logic (runs/routability-trial.rst).
set place_density 0.56
set global_padding 1      ;# sites right of each cell in global placement, kept free for repair buffers
# Detailed placement keeps that site. With it dropped, repair buffers filled the gaps, and the first detailed route
# left 2,425 met1 shorts and spacing violations in the densest logic, where the router found no met1 access to
# neighbouring pins (runs/first-pass.rst).
set detail_padding 1
# The island at 48% has no room for that site. With it, cells and padding filled 81% of the rows after repair, and
# legalization moved cells 17.6 um on average and stretched the wire length by 79% (runs/outline-island.rst).
if {$arrangement eq "island"} {
    set global_padding 0
    set detail_padding 0
}

# Every legalization uses the same padding. conb_1 beside some cells breaks the kit's npc.2 rule. Cells that the
# legalizer may not move (the clock hub, the trunks, and unchanged cells in the ECO) get none, since the hub's cells
# abut by design and the placement check would fail on them. Call it again whenever such a status changes.
proc set_detail_padding {} {
    set_placement_padding -global -left 0 -right $::detail_padding
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # Instances are looked up one by one, because a list of names with escaped brackets loses them in get_cells.
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
            lappend fixed [sta::find_instance [$inst getName]]
        }
    }
    if {"NULL" in $fixed} {
        error "set_detail_padding: a fixed instance is unknown to the timer"
    }
    if {[llength $fixed]} {
        set_placement_padding -instances $fixed -left 0 -right 0
    }
}

# Both SDCs hold scan_mode by case analysis and the functional one scan_en too, and repair_design passes nets that
# the timer holds constant, so the first pass left the scan_mode net unbuffered (7.6 ns of slew at ss) and the
# scan-out gates driving the south pins unrepaired (412 fF). Electrical repair therefore runs with the case
# analysis lifted, and sets it again as the functional SDC has it.
proc repair_design_all_nets {args} {
    if {[file tail $::env(SDC)] ne "func.sdc"} {
        error "repair_design_all_nets restores the functional mode's case analysis, but the SDC is $::env(SDC)"
    }
    set held [get_ports {scan_mode scan_en}]
    unset_case_analysis $held
    repair_design {*}$args
    set_case_analysis 0 $held
}
set scan_chains 8
set scan_length 1000

# The result FIFO's storage is written and read only through its own ports, whose logic is on the chains.
# It stays out of scan so that the other flops fit eight chains of 1,000.
set scan_excluded {u_out.u_fifo.memory*}

# CLOCK TREE
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 600.0      ;# one buffer on a trunk of up to 1.35 mm
set trunk_inverter sky130_fd_sc_hd__clkinv_16    ;# clk_core trunk, two of them
set trunk_pin_offset 20.0      ;# first clk_core trunk inverter from the pin, um
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cluster_size 50           ;# flops a leaf buffer
set cluster_diameter 300.0
set pad_buffer sky130_fd_sc_hd__clkbuf_8
set clock_wire_layers {met3 met4}
set hold_margin 0.1
set shift_hold_margin 0.05    ;# as at global route; 0.2 put 1,064 buffers on scan paths of 0.05 to 0.2 ns
set node_fanout 5             ;# loads on one H-tree node
set root_fanout 4             ;# loads on a root below its gate
set root_reach 2500.0         ;# summed distance from a root to its loads, um
set memory_root_fanout 1      ;# loads on each copy of the ungated SRAM root, which runs to the die's corners
set pad_minimum 0.3           ;# shortfall that takes a first buffer at a branch root
set root_mux sky130_fd_sc_hd__mux2_8
set pair_inverter sky130_fd_sc_hd__clkinv_16
set macro_chain_stage 600     ;# um of wire along x and y a stage of a gated macro clock chain at most
set pair_fanout 6             ;# buffer loads on a node that is inverted with them
set leaf_size 30              ;# sinks on a leaf buffer before it is halved
set leaf_reach 250.0          ;# half perimeter of a leaf's sinks before it is halved, um
set leaf_parent_gain 50.0     ;# a leaf moves to another node of its depth only when nearer by this, um
set node_clearance 90.0       ;# nodes stay this far from any macro: wider than its channels and margins, um
set balance_route_iterations 5 ;# congestion rounds of the global route that times the balance

# Electrical repair at the tree stage aims under the limits, because sign-off's extracted slews ran above the
# placement estimate. In the fourth pass 1,212 pins broke the 0.75 ns slew limit at ss, 857 of them by less than 30%
# (runs/fourth-pass.rst).
set repair_slew_margin 25
set repair_cap_margin 20

# GLOBAL ROUTE
set routing_layers met1-met4
set clock_layers met3-met4
# Adjustments of 0.6, 0.45, 0.2 and 0.15, which would leave met1 more room for pin access, ended the first
# placement's global route with 2,931 overflows after 50 iterations, where these end with none (runs/first-pass.rst).
set layer_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 50
set hold_margin_route 0.05
set eco_slew_target 0.65       ;# ECO sizing aims under the 0.75 ns slew limit, for the wires that the repair reroutes
set eco_buffer sky130_fd_sc_hd__buf_8 ;# ECO buffer where no stronger driver fits or suffices
set eco_port_clock_buffer sky130_fd_sc_hd__clkbuf_16 ;# ECO buffer on a clock port's net
set eco_buffer_rows 20          ;# rows searched above and below for the ECO buffer's place
set antenna_margin 30

# DETAILED ROUTE
# The router stops early once clean. At 76d16ae its violations fell over iterations 0 to 9 from 40,967 to 486 in
# 77 minutes at 12 threads, and iterations 10 to 12 took 82 minutes more for 486 to 358 (runs/second-pass.rst), so
# the first route ends after iteration 9. What is left over is reported, and the ECO stage's detailed route starts
# from it. With electrical repair on the route's estimate, the first route of e827b2e fell from 41,128 violations
# to 74 after iteration 7 and to 10 after iteration 9, so iterations past the ninth now work on a few violations and
# are allowed; the router stops early once clean.
set droute_iterations 15
# After the antenna diodes, the router runs again from its first iteration. At 76d16ae five repair passes added 800
# diodes for 126 pins, and the second route restarted from 8,223 violations (runs/second-pass.rst), so one pass adds
# a diode per breaking pin and the second route is shorter. In the build of e827b2e its iterations 0 to 6 took 42 to
# 110 seconds each and ended at 200 violations, still falling (3,887, 1,160, 1,055, 502, 351, 224, 200), so it may
# run to iteration 20.
set antenna_post_route_passes 1
set droute_antenna_iterations 20

# FILL AND VIEWS
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
