set design frt_slice
set sdc_files {constraints/frt_slice.func.sdc}
if {[info exists ::env(FRT_SDC)]} {
  set sdc_files $::env(FRT_SDC)
}

# floorplan
# Three abutted macros (100.8 um) and end bands of about 12.5 um give 466
# rows, so that eight slices, their channels and the top's bands make an
# outline of about 5:1. The width was set from the netlist at the target
# utilization, and is frozen with the released outline and pins, which the
# pin list holds.
set planned_size {84 126}
set site asap7sc7p5t
set core_rows 466
set target_utilization 0.54
set pin_list runs/pins/frt_slice.pins

# One column for each macro role, west to east, each holding the three ways
# from north to south. The key halves face the tag compare between them and
# the state halves face the merge network; the two middle columns stand back
# to back.
set column_roles {key_hi key_lo state_hi state_lo}
set column_orients {MY R0 MY R0}
set way_order {0 1 2}
# Two sites on each side keep the rails of full-width rows off the side
# edges, where they would become supply pins below M6.
set side_margin 0.108
set pin_keepout 1.08
set end_keepout 1.08

# Column x positions repeat with the 0.144 um period of the M2 to M6 tracks,
# counted from the die's west edge. The router reaches a column's pins only at
# some offsets in that period: 0.136 um for a mirrored column, and 0.028 or
# 0.090 for an unmirrored one. The west column sits 0.028 um east of the core
# edge, the core width is rounded so that the east column ends on the core
# edge at 0.028, and the middle pair stands 0.038 um apart, which puts its
# mirrored column at 0.136 and the other at 0.090.
set track_period 0.144
set mirrored_offset 0.136
set unmirrored_offset 0.028
set pair_gap 0.038

# pins
set north_ports {op_* epoch rst_n clk}
set south_ports {verdict_* cpl_* credit_* clear_busy queue_empty idle_request}
set west_ports {scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set strap_end_clearance 0.3
# The top's wires that entered pins two tracks apart broke M5 spacing, so the
# pins stand four tracks apart.
set pin_spacing_tracks 4
set port_buffer BUFx4_ASAP7_75t_R

# taps
set tap_distance 25
set tap_reach 30

# grid
# The straps are sized in the runs record for 7.7 mW a macro at 2.0% drop.
set supply_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set core_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7}
}
set macro_straps {
  M5 {-width 0.12 -spacing 0.24 -pitch 2.16 -offset 0.6}
}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_enable scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.60

# spares
# About 1% of the level's cells, in islands of 15 for metal-only changes.
# The kit has no mux, so AO22 with a spare inverter on the select stands in.
set spare_mix {
  INVx2 2 BUFx2 1 BUFx8 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1
  AND2x2 1 OR2x2 1 XOR2x1 1 SDFHx1 1
}
set spare_tie_high {NAND2x1 AND2x2}
set spare_rows 5
# Every lattice point keeps its island. The north row serves few cells at
# placement, but the input port buffers join it with the clock tree.
set spare_min_cells 0
set spare_min_gap 5.0

# fill
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
}
