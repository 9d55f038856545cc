# PATHS
set design p2l_engine
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# A scratch netlist and output folder may stand in for trials of the floorplan
set netlist $root_dir/build/synth/$design.v
if {[info exists ::env(P2L_NETLIST)]} {
  set netlist [file normalize $::env(P2L_NETLIST)]
}
set layout_dir $root_dir/build/layout
if {[info exists ::env(P2L_LAYOUT_DIR)]} {
  set layout_dir [file normalize $::env(P2L_LAYOUT_DIR)]
}
set sdc_func $root_dir/constraints/${design}_func.sdc
if {[info exists ::env(P2L_SDC_FUNC)]} {
  set sdc_func [file normalize $::env(P2L_SDC_FUNC)]
}
set sdc_shift $root_dir/constraints/${design}_shift.sdc
set pin_order_file $layout_dir/$design.pins
set chain_file $layout_dir/$design.chains   ;# chains as routed, from the clock tree stage
set chain_place_file $layout_dir/${design}_place.chains

set threads 4                              ;# the release's count, as in the Makefile
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
}

# KIT
set vt_tags {L R SL}                       ;# flavours that synthesis maps to
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach tag $vt_tags {
  set flavour ${tag}VT
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# Cells that the design avoids for its own reasons, as in synthesis (scan flops aside, which
# the flow puts in itself). The late kit update's cells (XOR2xp5, XNOR2xp5, SLVT flops) stay
# allowed in the frozen flow; its ECO replaces them.
set dont_use_cells {}
lappend dont_use_cells DFFHQx4_*           ;# no scan twin (the scan flops have only QN)
lappend dont_use_cells DFFLQ* SDFL*        ;# negative-edge flops
lappend dont_use_cells DFFASRHQNx1_*       ;# asynchronous set and reset
lappend dont_use_cells DHLx* DLLx2_* DLLx3_* ;# latches; DLLx1 is the lockup latch of the chains
lappend dont_use_cells ICGx1_*             ;# 20 fF gated groups break the 60 ps clock-pin slew

# Room for the late kit update: XOR2xp5 and XNOR2xp5 become XOR2x1 and XNOR2x1, three sites
# wider, so legalization keeps three free sites on the right of each, and the ECO widens
# them in place without moving a neighbour
set widened_masters {XOR2xp5_ASAP7_75t_* XNOR2xp5_ASAP7_75t_*}
set widened_sites 3

proc pad_widened_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::widened_masters {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  set_placement_padding -masters $masters -right $::widened_sites
}

proc read_kit {} {
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {name} {
  set_thread_count $::threads
  read_kit
  read_db $::layout_dir/$name.odb
}

# Every supply pin must be on its net before the grid can be judged
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
  }
}

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.52                   ;# at the freeze, the outline's start
set core_margin 2.16                       ;# core to die edge, 8 rows and 40 sites
# Outline frozen at the release 1.1 freeze, from 52% of the core at 1.6:1: 4,602 sites by 568 rows
set core_width 248.508
set core_height 153.360
set macro_grid_x 0.432                     ;# common step of sites and M5 tracks
set macro_grid_y 2.16                      ;# common step of rows and M4 tracks, so macro pins sit on tracks
set macro_halo 1.08                        ;# rows kept free around every macro

# Tap rows shorter than this beside a macro get no tap, so channels are either wider or closed.
set tap_row_min 14.0
set tap_distance 25

# Staging banks. A pin channel holds the bank pins' port logic and about five hold buffers
# per input pin, and must leave a tap row of tap_row_min after both halos.
set staging_west_clearance [expr {$tap_row_min + $macro_halo}]
set staging_channel [expr {$tap_row_min + 2 * $macro_halo}]

# Run buffers and tracking RAM, as fractions of the core from its lower left corner
set run_west_fraction 0.667                ;# west edge of run buffer 0
set run_centre_fraction 0.5                ;# vertical centre of both run buffers, between the staging rows
set merge_channel 28.08                    ;# between the run buffers' pin edges
set tracking_east_clearance 21.6           ;# response port flops and hazard table
set tracking_top_clearance 8.64            ;# below the north edge

# PINS BY EDGE
# Each edge lists its ports in order (west and east from north to south, north and south
# from west to east). A bus is placed bit by bit from its lowest bit.
set pin_edges {
  west  {fb_seg_valid fb_seg_ready fb_seg_head fb_seg_data
         fb_cmp_valid fb_cmp_ready fb_cmp_data
         fb_vic_valid fb_vic_ready fb_vic_head fb_vic_data}
  east  {mc_rsp_valid mc_rsp_ready mc_rsp_data
         mc_req_valid mc_req_ready mc_req_data
         mc_ack_valid mc_ack_ready mc_ack_data}
  north {apb_paddr apb_psel apb_penable apb_pwrite apb_clk apb_rst_n apb_pwdata
         apb_prdata apb_pready apb_pslverr
         rl_valid rl_ready rl_data}
  south {scan_in scan_en core_clk core_rst_n scan_out}
}
set pin_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pin_corner_clearance 5.0
set apb_pin_step 0.768                     ;# 12 M7 tracks, the APB group centred on the north edge
set south_pin_step 2.16
set pin_prefix_edges {fb_ west mc_ east rl_ north apb_ north scan_ south core_ south}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.288 spacing 0.256 pitch 5.4 offset 1.6}   ;# both nets over every macro, the narrow ones 8.36 um
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set m67_cut_pitch {0.34 0.08}
set m89_cut_pitch 0.114
# Sheet resistance of M8 and M9 from the extraction rules, which the kit's RC file leaves out
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ROUTING LAYERS
set signal_layer_min M2                    ;# M1 holds only cell pins
set signal_layer_max M7
set clock_layer_min M4
set power_only_layers {M8 M9}
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# SCAN
set scan_chain_count 8
set scan_clocks {core_clk apb_clk}
set async_reset_ports {core_rst_n apb_rst_n}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R

# PLACEMENT
set place_density 0.60

# SPARE CELLS
set spare_pitch 24.0                       ;# largest tile side of the spare grid
set spare_clearance 3.0                    ;# from a group's point to a macro halo or the core edge
set tap_cell TAPCELL_ASAP7_75t_R
