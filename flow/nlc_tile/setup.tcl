# ============================================================================
# setup.tcl : nlc_tile settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design         nlc_tile
set build_dir      build/nlc_tile
set sdc_func       constraints/nlc_tile.func.sdc
set sdc_views      constraints/nlc_tile.views.sdc
set clock_port     smp_clk

# LVT is the base flavour, and SLVT serves critical paths from timing repair
# on. RVT is not loaded, since its fast-corner models lack arcs of the slow.
set vt_flavours    {L SL}
set tie_cells      {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the synthesized area, so that scan, the clock tree,
# repair and the taps bring it to the final utilization. They added 9.5% to
# the synthesized area of the first routed tile (2,791.3 to 3,055.5 um2).
set utilization_final  0.58
set area_growth        1.095
set core_margin        1.08

# Three tiles and two channels span the die across and up, and the die is
# 1.25 wide to 1 high, so the tile's own aspect follows from its area.
set die_aspect         1.25
set channel_width      12.0
set edge_strip         5.0

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Samples enter on the west and leave on the east. Every other pin faces
# south, towards the top region, the clock entry and the delay buffer, which
# lie south of six of the eight tiles. Inputs take the west half of the south
# edge and outputs the east half, with the clock between them.
set pin_edges {
    left   {x_in* x_valid_in}
    right  {y_out* y_valid_out}
    bottom {tap_in* hold_in srst_in adapt_in gx_in* ge_in* gvalid_in scan_en test_mode scan_in*
            smp_clk scan_out* grad_out* grad_valid_out}
}
set pin_layer_horizontal  M4
set pin_layer_vertical    M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chains        {smp_clk 4}
set scan_edge          bottom
set scan_no_end        {}
set scan_known_end     {*valid_t* *valid_u* hold_h1_reg adapt_q_reg y_valid_out_reg grad_valid_out_reg}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.66

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Setup is repaired 15 ps past zero after the tree, since the square and
# cube terms left only 1 ps at depth 4 and routed wires take some of it.
set cts_setup_margin   15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers      M2-M5
set clock_layers       M4-M5
set route_adjustment   0.25

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The routed tile is repaired on its extracted parasitics. Hold keeps 6 ps in
# hand, since hold inside a block reads 4 to 6 ps worse in flat timing.
set eco_setup_margin   0
set eco_hold_margin    6

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break
# spacing to the router's wires. The filler placer matches each gap's
# implant, so both flavours need their own.
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
