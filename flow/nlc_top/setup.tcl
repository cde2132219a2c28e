# ============================================================================
# setup.tcl : nlc_top settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design         nlc_top
set build_dir      build/nlc_top
# A trial run can take its databases from a folder of its own
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir  $::env(FLOW_BUILD_DIR)
}
set sdc_func       constraints/nlc_top.func.sdc
set sdc_views      constraints/nlc_top.views.sdc
set clock_port     smp_clk

# LVT is the base flavour. SLVT serves critical paths and RVT recovers leakage.
set vt_flavours    {L SL R}
set tie_cells      {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile's hand-off views, written by its own flow from its routed
# database, and its GDS.
set tile_master    nlc_tile
set tile_view_dir  build/nlc_tile/views
set tile_gds       build/nlc_tile/6_final.gds
set memory_master  fakeregfile_128x64
set memory_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

set macro_lefs [list \
    $tile_view_dir/nlc_tile.lef \
    $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef]

# One tile view a corner. The memory has only a typical view, which serves
# every corner.
set tile_liberty [dict create \
    ss $tile_view_dir/nlc_tile_ss.lib \
    tt $tile_view_dir/nlc_tile_tt.lib \
    ff $tile_view_dir/nlc_tile_ff.lib]
set macro_liberty [dict create \
    slow [list [dict get $tile_liberty ss] $memory_liberty] \
    fast [list [dict get $tile_liberty ff] $memory_liberty]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Three tile columns with two channels, and thin strips on the west, east
# and north edges for the port registers. The die is 1.25 wide to 1 high.
# The outline was frozen with the RTL, and the width and height that a
# smaller tile frees go to the edge strips.
set die_aspect         1.25
set die_outline        {311.202 248.940}
set channel_width      12.0
set edge_strip         5.0
set core_margin        0.54

# Tile slots by tile index, as {column row}. The south-middle slot is the
# top's own region, and the middle column's two tiles stand at the north
# edge with a narrow gap between them.
set tile_slots         {{0 0} {2 0} {0 1} {1 1} {2 1} {0 2} {1 2} {2 2}}
set middle_tile_gap    2.16

# Each copy takes the orientation that brings its pins nearest to where
# their nets lead: a die edge, or the centre of the top region.
set tile_pin_partners {
    {x_in* x_valid_in}   west
    {y_out* y_valid_out} east
    {ge_in*}             north
    {scan_*}             none
    {*}                  centre
}

# Keep-out for the chip's process and thermal monitor
set keepout_size       22.0
set keepout_centre     {0.40 0.30}
set keepout_clearance  5.0
set keepout_layers     {M1 M2 M3 M4 M5}

# Memory groups south of the keep-out, one each side of the ring and clock
# pins. A group holds two pairs back to back, and the two memories of a pair
# face each other across a pin channel. The side clearance leaves the south
# row's side tiles room for the pins on their edges that face the groups.
set memory_pin_channel    10.0
set memory_back_gap       1.08
set memory_south_edge     5.0
set memory_group_gap      12.0
set memory_side_clearance 4.0
set macro_halo            1.0

# Column c of the delay buffer holds the gradient lanes of these tiles
set memory_column_tiles   {{0 1} {2 3} {4 5} {6 7}}

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_length            0.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps: each rail on a 50 um square array, VSS shifted 25 um in x and y
set bump_pitch         50.0
set bump_rail_offset   25.0
set bump_pad           16.0

# Straps below the M8 and M9 mesh, as {layer width spacing pitch offset};
# each pitch holds a VDD and a VSS strap.
set pdn_core_straps {
    M5 0.12  0.072 5.4  0.3
    M6 0.288 0.096 5.4  0.513
    M7 0.544 4.856 10.8 1.0
}
set pdn_mesh_width     2.0
set pdn_mesh_pitch     12.5
set pdn_macro_halo     0.5
# Straps of the memories' own grid over each memory, joined to its M4 bars
set pdn_memory_straps  {M5 0.12 0.072 1.08 0.3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 31 pass through the tiles. The top's own chains follow.
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_first_chain   32
set scan_chains        {smp_clk 4 ring_clk 1}
set scan_edge          bottom
set scan_no_end        {*first_stage*}
set scan_known_end     {*valid_g1* *tile_x_valid* *tile_gvalid* *tile_adapt* *fill_count* *phase_reg* *valid_r_reg*
                        *write_request_reg *write_lost_reg *write_refused_reg *byte_index_reg*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.55

# Tile pins whose registers (F1, G1, D1, B1) stand beside the tile. The
# partial gradients go straight to the reduction in the top region.
set tile_register_pins {x_in* x_valid_in tap_in* adapt_in gx_in* ge_in* gvalid_in y_out* y_valid_out}
set place_ahead_script   flow/nlc_top/place_registers.tcl
set place_release_script flow/nlc_top/place_release.tcl
set region_margin        2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The branches of smp_clk split at a hub this far below the tile clock pin
# nearest the die's centre, so that the trunk from the port is common to the
# tiles and the top's registers.
set clock_hub_drop      8.0

# A register outside the top region, grown by local_reach, is clocked from
# the nearest tile's spoke. A clock gate is cloned for each region of its
# registers, but a region of fewer than min_clone_registers joins the
# nearest larger one within merge_reach.
set local_reach         15.0
set min_clone_registers 8
set merge_reach         30.0

# The memories are clocked this far ahead of the registers around them. The
# lead gives part of their 50 ps input hold and hold buffers the rest, and it
# is small enough that their clock pins stay inside the registers' skew
# window. The tree builder's estimate falls about 20 ps short of the routed
# lead at the slow corner.
set memory_clock_lead   25.0
set cts_report          flow/nlc_top/cts_report.tcl

# Setup is repaired 10 ps past zero after the tree, for the routed wires.
set cts_setup_margin    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set route_adjustment   0.25

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Setup keeps 3 ps in hand and slew 10% of its limit, for the new routes.
# Every wire is routed again on its global route (eco_reroute all). An
# incremental route of the touched nets and their neighbours (the reach)
# stalled on the top at 694 markers.
set eco_setup_margin   3
set eco_hold_margin    6
set eco_neighbour_reach 1.0
set eco_slew_margin    10
set eco_reroute        all

# Sign-off bounds register clock pins at 60 ps of slew at TT. Those slews are
# mostly wire, and read within 5 ps of TT's at SS.
set eco_clock_slew     55
set eco_clock_buffer   BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break
# spacing to the router's wires. The filler placer matches each gap's
# implant, so every flavour needs its own.
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                        FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
