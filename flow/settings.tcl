# ==============================================================================
# settings.tcl : layout settings of the firewall, by stage
# ==============================================================================

# ==============================================================================
# Kit
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_FF_nldm_220122.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                   AO_%s_FF_nldm_211120.lib.gz OA_%s_FF_nldm_211120.lib.gz
                   SEQ_%s_FF_nldm_220123.lib} {
        lappend fast_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}

# The macros have a typical view only, which serves both corners.
foreach macro $macro_masters {
    lappend slow_libs $lib_dir/$macro.lib
    lappend fast_libs $lib_dir/$macro.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

set site_name  asap7sc7p5t
set site_width 0.054
set row_height 0.27

# ==============================================================================
# Floorplan
# ==============================================================================

set target_utilization 0.53
set aspect_ratio       2.0

# Die margins keep the die at 2:1 as well, and put the core on the M2 rail
# pattern (a multiple of the row height from the die origin).
set core_margin_x 1.35
set core_margin_y 2.70

set slots 4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instance name patterns of the table copies, tracker banks and log. The slot
# is the first bracketed index in the name and the tracker bank the second.
set macro_roles {
    home    {fakeram_256x64     *home*}
    perm    {fakeram_256x128    *perm*}
    tracker {fakeregfile_128x64 *track*}
    log     {fakeram_256x64     *log*}
}

# Table columns from west to east, and the roles that fill each one in slot
# order. The two wide columns alternate the 84 um permission copies with the
# 42 um home copies, so that every copy stays within a few um of its slot lane.
set macro_columns {
    tables_west {perm home perm home}
    tables_east {home perm home perm}
}

# A core under 253 um tall cannot hold the alternating columns. The floorplan
# then widens the core by whole rows, and only where that would take the
# starting utilization half a point under the target does it take the
# permission copies of even and odd slots in two columns and the home copies
# in a third. The floorplan check refuses that arrangement.
set macro_columns_short {
    perm_even   {perm - perm -}
    perm_odd    {- perm - perm}
    homes       {home home home home}
}

# The west port and decoder bands hold about seven eighths of the final cells
# and the log macro. For the 256-tag derivative's 6,770 um2 of them at the
# starting density, a 253 um core needs this width up to the macro field.
set west_bands_min_width 53.2

# Two narrow columns east of the tables take the tracker banks, next to the
# east band whose O1 flops drive their write ports. Each slot's banks are
# dealt to the two columns with the larger share alternating, so that three
# banks a slot fill six places in each column.
set tracker_columns {banks_west banks_east}

# Keep-outs around every macro. Rows are cut back by the x and y values, and
# the pin side keeps a wider strip free for the wires into the M4 pins. The
# macros of a column stand up to macro_gap_max apart where the height allows.
set macro_halo_x   0.54
set macro_halo_y   0.54
set macro_halo_pin 1.08
set macro_gap_max  3.78

# Stacked macros never abut: their M4 obstructions meet at the joint, and the
# router then leaves spacing markers beside the pins at the joint's corner.
set macro_gap_min  0.24

# Routing keep-out above the macro pin columns, each side of the pin edge.
set macro_pin_cover_layer M5
set macro_pin_cover       0.07

# Room in each pin channel for the hold buffers that the macro inputs of the
# column will need (about five small buffers an input at every corner).
set hold_buffers_per_input 5
set hold_buffer_cell       BUFx2_ASAP7_75t_R
set channel_density        0.5

# East band: the I6, I7, O1, O2 and O3 ranks of the 513-bit beat sit between
# the macro field and the east pins.
set east_band_ranks   5
set east_band_bits    513
set east_band_density 0.55

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_vertical_edge   M4
set pin_layer_horizontal_edge M5
set pin_depth 0.24

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width  0.018
set m5_width    0.12
set m5_spacing  0.072
set m5_pitch    2.7
set m5_offset   0.3
set m6_width    0.288
set m6_spacing  0.096
set m6_pitch    10.8
set m7_width    0.544
set m7_spacing  0.5
set macro_m5_width   0.504
set macro_m5_spacing 0.5
set m7_pitch    20.0
set mesh_width  2.0
set mesh_pitch  [expr {20.0 / 3}]

# Micro-bumps on M9, and the largest width of M8 and M9 under their pads.
set bump_pitch      40.0
set bump_pad        20.0
set bump_point_step 2.0
set mesh_max_width  2.0

# ==============================================================================
# Placement
# ==============================================================================

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
set max_clock_layer  M7

# The decoder band is held at the starting density, so that the late change
# finds free sites beside the verdict logic.
set place_density $target_utilization

# The port flops stay this close to their edge, inside the 15 um of the plan.
set port_band_width 12.0

# Inputs that the constraints bound by set_max_delay alone, without a delay.
set asynchronous_inputs {rst_core_n rst_reg_n}

set scan_chains      16
set scan_port_in     scan_in
set scan_port_out    scan_out
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Chains are cut into strips by flop position (0) or, once the tree stands,
# by the centre of each flop's clock leaf (1).
set scan_strips_by_leaf 0

# Buffer of an input that reaches clock gate enables, such as the port
# valid bits that gate the port ranks in the low-power revision
set port_enable_buffer BUFx4_ASAP7_75t_R

# ==============================================================================
# Clock tree
# ==============================================================================

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_wire_layer    M5
set clock_cluster_size  32
set clock_cluster_span  30

# Port registers must lie within 30 ps of the mean arrival at every corner,
# so the tree is held to less than that, with room for routing.
set clock_max_skew      25

# The macro clock pins are left off the tree and hung on it afterwards, each
# through a buffer of its own.
set macro_clock_pins    {clk wclk rclk}
set macro_clock_buffer  BUFx8_ASAP7_75t_L

# ==============================================================================
# Timing repair
# ==============================================================================

# The hold margin covers the spread between the flow's timing and
# sign-off's at FF (about 3 ps in run r06) and leaves the block about 8 ps
# more, since a die-level timing run that reads the block flat can read its
# internal hold a few ps worse than the block alone. With 8 ps here and 3 ps
# after routing, run r06 signed off with +4.7 ps at FF.
set setup_margin 10
set hold_margin  14

# Slew and load are held 10% under their limits, because sign-off's own
# extraction read a few % more slew on long nets than the flow's.
set slew_margin 10
set cap_margin  10

# On extracted parasitics the repair runs when setup or hold has less than
# its margin; the hold margin is that of the tree stage less the 2 ps that
# the spread between placement and extracted parasitics may take.
set eco_setup_margin 10
set eco_hold_margin  12

# Every input of the west and east edges needs about 40 ps more than its
# port buffer at the fast corner, because its budget counts from the mean
# arrival without credit for the shared clock path. The delay cells, barred
# elsewhere, serve hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ==============================================================================
# Routing
# ==============================================================================

# Global routing keeps the full track capacity of every layer. With the
# capacity cut by 5 to 30%, the gaps between the table macros overflowed by a
# few tracks, while the detailed router closed the uncut routes at once.

# Each threshold flavour fills beside its own cells, so the fillers of all
# three are given.
set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
