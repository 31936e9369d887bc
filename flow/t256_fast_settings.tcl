# ==============================================================================
# t256_fast_settings.tcl : the 1.2 GHz speed grade in the derivative's die
# ==============================================================================

# The speed grade is laid out as the spare base is, with its spare clusters,
# port register step and hold margins, and differs only where this file says.
source [file join [file dirname [info script]] t256_spare_settings.tcl]

# ==============================================================================
# Floorplan
# ==============================================================================

# The derivative's core of 469 rows is taken as given, so that the outline,
# macros, bumps, grid and pins stay those of the spare base. Sized again from
# the synthesized area, it would round to 470 rows after about 58 um2 of
# growth and move every pin.
set core_rows 469

# ==============================================================================
# Timing repair
# ==============================================================================

# Before routing, hold repair pads only the ends that miss the hold margin.
# Padding every end that met it narrowly put some 3,800 buffers into the
# first layout at global routing, 348 of them by turning the west output
# buffers into delay cells, which at 0.833 ns cost the west ports their setup.
set hold_missed_only 1

# Hold buffers on the west inputs took the last of their setup slack after
# routing. Hold repair keeps each stage's setup margin in hand.
set hold_keeps_setup_margin 1

# Sign-off read the hold from the ungated I1 rank to the I2 flops behind
# their gate 5 ps below the flow (run r23, +13.0 ps against about 18 ps), two
# clock paths apart, so the margin is 20 ps at every stage.
set hold_margin     20
set eco_hold_margin 20

# The west inputs get their hold from SLVT buffers in a pass of their own
# before each hold repair (port_hold.tcl).
set port_hold_ports  {fdi_rx_*}
set port_hold_buffer BUFx2_ASAP7_75t_SL

# Their margin is the plan's 12 ps and 3 ps more. The 18 ps of the other
# ends covers the 3.5 ps by which sign-off read shift paths below the flow,
# where the clocks of two neighbours differ; an input has one clock path.
set port_hold_margin 15

dict set level_steps hold {port_hold.tcl}

# ==============================================================================
# Clock tree
# ==============================================================================

# Spare flops on leaves of their own move to the nearest shared leaf before
# the port registers are balanced.
dict set level_steps clock_tree {spare_leaves.tcl port_balance.tcl}

# On the routed layout the west inputs are padded again from scratch
# (port_hold_redo.tcl), which takes out what the earlier passes put in on
# estimated wires beyond the margin.
dict set level_steps routed_hold {port_hold_redo.tcl}

# ==============================================================================
# Scan
# ==============================================================================

# Chains are cut by the centre of each flop's clock leaf, so that a leaf
# stays in one chain and fewer shift paths cross between leaves.
set scan_strips_by_leaf 1
