# ==============================================================================
# t256_spare_settings.tcl : spare cells and margins of the spare base
# ==============================================================================

# ==============================================================================
# Floorplan
# ==============================================================================

# One cluster: sixteen x1 cells of the usual late-fix gates, a scan flop and
# the two tie cells that hold every spare input.
set spare_cluster_cells {
    INVx1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    AND2x2_ASAP7_75t_R  1
    OR2x2_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R  1
    SDFHx1_ASAP7_75t_R  1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}

# Inputs of these gates are tied high, all others low.
set spare_tied_high {NAND2* AND2* OAI21*}

# Manhattan reach from any cell of a band to the nearest cluster, and the
# part of it kept back for clusters that a tap or macro pushes off their
# site. The lane of the register block, found by its pins, gets a shorter
# reach and so more clusters.
set spare_reach          25.0
set spare_reach_register 20.0
set spare_margin         2.0
set spare_register_ports reg_

set spare_flop_clock clk_core

# ==============================================================================
# Clock tree
# ==============================================================================

# A port register whose arrival at the slow corner lies further than this
# from the mean moves, with its leaf where it can, to the ungated tree net
# nearby that brings it nearest the mean.
set port_skew_target 15.0
set port_tree_reach  40.0

# ==============================================================================
# Timing repair
# ==============================================================================

# Sign-off reads the FF hold of shift paths up to 3.5 ps below the flow's
# figure (run r17: +12.1 ps in the flow, +9.0 ps at sign-off), so the flow
# repairs hold to 18 ps at every stage to leave sign-off its 12.
set hold_margin     18
set eco_hold_margin 18

# Sign-off read 330 ps of slew at SS on a hold buffer behind a tracker write
# data net, over the 320 ps limit, where the flow's repair to 10% under it
# had left the net, so the routed layout is repaired to 20% under.
set eco_slew_margin 20

set level_steps {
    floorplan  {spares.tcl}
    clock_tree {port_balance.tcl}
}
