# Flow settings

# Outlines: the specification's, frozen at the RTL freeze (specification,
# Floorplan), and the compact derivative's (specification, Compact
# derivative); OUTLINE in the environment names the one to build. Each gives
# the die in um, twice as wide as tall, with the core inside it by the margin
# on every side, and the placed utilization that the floorplan check holds
# within a point. What differs between the outlines stands here and nowhere
# else.
set design_top focsani
set core_margin 2.16
set die_aspect 2.0
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
switch $outline {
  base {
    set die_width 277.56
    set die_height 138.78
    set utilization_target 0.53

    # SRAM pairs centred in the core's quarters, pins from release 2.0's
    # abstract
    set sram_channel 14.0
    set sram_pair_left {}
    set pin_rule reference
    set macro_halo 2.0

    set place_density 0.60

    # Spare rows in the band: as many as fit on the grid's pitch; no room
    # kept for the groups ahead of placement
    set spare_band_rows 0
    set spare_room {}

    # Decaps: the amount the specification derives, in fF
    set decap_target_ff 139000
  }
  compact {
    set die_width 243.54
    set die_height 121.77
    set utilization_target 0.70

    # SRAM pairs at their left edges, in um from the core's left edge, and
    # the channel from release 3.1's channel cells, which fill 20% of its
    # rows (runs/compact_plan); what each gap holds is in flow/floorplan.tcl.
    # Pins by the rule on the new edges.
    set sram_channel 10.8
    set sram_pair_left {0.0 60.426 128.952 194.940}
    set pin_rule band

    # Halo of 0.5 um: at 2 um the halos beside the 84 um SRAMs take 2,700 um2
    # of rows, and the decaps that the specification derives fit neither at
    # 2 um nor at 1 um (runs/compact_layout). Global placement packs the
    # logic to 90%, which leaves the decaps whole runs of sites and the
    # router less crowding than at 76% or 97%.
    set macro_halo 0.5
    set place_density 0.90

    # Two rows of spare groups in the band, which is narrower than two
    # pitches, so that every cell stays within reach; room for each group, in
    # um, kept ahead of placement
    set spare_band_rows 2
    set spare_room {5.4 1.08}

    # Decaps: the amount the specification derives for the derivative, in
    # fF, the rest of the 139 pF coming from the nets that stay still (the
    # largest of the counts, 96.01 pF, rounded up)
    set decap_target_ff 96100
  }
  default {
    puts "FAIL: outline $outline is neither base nor compact"
    exit 1
  }
}

# Growth of the cell area from the scan netlist to the end of placement, from
# repair buffers; the floorplan prints the utilization that it predicts
set placement_growth 1.04

# SRAM row
set sram_master fakeram_256x128

# Rows and taps
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16
set scan_flop_swaps {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_mux_flops {DFFASRHQNx1_ASAP7_75t_L}
set scan_mux_master AO22x1_ASAP7_75t_L
set scan_inverter_master INVx2_ASAP7_75t_L
set scan_output_master AND2x2_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set scan_excluded {u_reset.u_*_sync.*}

# Power grid: bumps of each rail on a 50 um pitch, staggered, land on the M9 straps
set bump_pitch 50.0
set bump_offset 12.5
set top_strap_width 1.6

# Placement
set repair_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# Spare cells (specification, Spare cells): a group on a grid of about this
# pitch, in um, over each area that holds logic (a channel narrower than the
# least width holds none), its centre kept this far inside the core's edges,
# off the pin rows; free sites sought this far from the centre, and the masters
# of the logic within reach counted
set spare_pitch 25.0
set spare_channel_width 4.0
set spare_edge_margin 4.0
set spare_half_width 3.0
set spare_search 8.0
set spare_reach 15.0

# Gates of a group, a name and a function each, in the netlist's most used
# forms; then the flops, the clear flop's scan multiplexer, the clock gate and
# the ties, which take the design's own masters
set spare_gates {
  inverter INV inverter INV inverter INV buffer BUF buffer BUF
  nand NAND2 nand NAND2 nor NOR2 nor NOR2
  andor AO21 andor AO32 orand OA21 orand OA22 xor XOR2 xnor XNOR2
}
set spare_fixed {
  flop SDFHx1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L
  clearflop DFFASRHQNx1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L
  clockgate ICGx1_ASAP7_75t_L tiehigh TIEHIx1_ASAP7_75t_L tielow TIELOx1_ASAP7_75t_L
}

# Global routing: a quarter of each layer's capacity held back for detailed
# routing, less on M6, whose power straps already take a share of it, and on
# M4, the SRAM pins' layer, where the channels' wires leave the pin edges
set route_layer_adjustments {M2-M7 0.25 M4 0.2 M6 0.1}
set route_critical_nets 10

# Decoupling capacitors (specification, Power): each cell's capacitance at SS
# from a small-signal run of its transistor netlist at 0.63 V, and the amount
# the specification derives, in fF; placed by the grid's drop at a mean
# activity on the inputs
set decap_cells {
  DECAPx10_ASAP7_75t_L 4.76 DECAPx6_ASAP7_75t_L 2.89 DECAPx4_ASAP7_75t_L 1.95
}
set decap_activity 0.2
set supply_volts 0.63
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Detailed routing: M1 only for pin access, nothing above M7; rows filled with
# plain fillers of each threshold's implant, since decaps after routing can
# come too close to the wires
set route_bottom_layer M2
set route_top_layer M7
set pin_access_layer M1
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Repair rounds on the routed design
set eco_rounds 2

# Leakage recovery on the routed design: cells whose worst slack clears each
# threshold in turn, in ps, take the next threshold flavour up, so long as
# setup keeps this margin on the extracted wires (the router's extraction reads
# the worst paths about 11 ps slower than sign-off's) and hold its own
set leakage_thresholds {150 100 70 50 35 25 18}
set leakage_setup_margin 20

# Slack, in ps, that a recovery pass may take from the worst paths where they
# are already under the margins: a slower edge reaches cells beyond the
# swapped one, and without it whole passes were taken back for 0.02 ps
set leakage_tolerance 1.0

# Margin, in ps, that every output keeps over its budget as the views give
# it, in repair and leakage recovery: the router's extraction read the longest
# output wire (grid_cfo[11], 163 um from its register) 15 ps faster than
# sign-off's
set view_output_margin 10

# Slowest output edge, in ps, of a cell that may take a slower flavour: RVT
# drives edges up to a quarter slower than LVT, and sign-off's extraction read
# one edge 3 ps over the 320 ps limit that the router's put under it
set leakage_slew_ceiling 240

# Clock tree: LVT buffers on M5, whose resistance the estimate takes
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin 10

# Setup margin of the repair at global routing, in ps: the routed design's
# extraction reads the worst paths up to 15 ps slower than the route's estimate
# (route_setup_margin)
set setup_margin 15

# Balance of aclk's tree against clk's: buffers at aclk's root, at most this
# many. Global routing's estimate puts clk's mean 15 ps later against aclk's
# than extraction does (route_clock_balance), so it leaves aclk that far ahead;
# the routed repair then balances on the extracted wires to within the tolerance.
# The buffers are clk's root buffer, so that both clock pins drive the same
# cell and an edge slower than sharp delays both trees alike.
set clock_balance_buffer $clock_root_buffer
set clock_balance_limit 8
set clock_balance_estimate_lag 15.0
set clock_balance_tolerance 8.0
