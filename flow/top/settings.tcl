set design frt_top
set sdc_files {constraints/frt_top.func.sdc}
if {[info exists ::env(FRT_SDC)]} {
  set sdc_files $::env(FRT_SDC)
}
set slice_master frt_slice
set slice_views build/frt_slice/views
if {[info exists ::env(FRT_SLICE_VIEWS)]} {
  set slice_views $::env(FRT_SLICE_VIEWS)
}
set slice_count 8

# floorplan
# Slices sit in one row, west to east, on a pitch of 0.432 um (sites and M5
# tracks in step), so that their pins stay on the top's tracks. The bands
# carry the dispatch bus north and the collection chains south.
set site asap7sc7p5t
set planned_size {771 155}
set end_margin 10.0
set channel 11.232
set south_band 14.4
set north_band 14.0
set slice_step 0.432
set side_margin 0.108
set slice_keepout {0.216 0.54}

# pins
# The pins are frozen with the released layout, whose pin list holds them.
set pin_list runs/pins/frt_top.pins
set north_ports {desc_* clk rst_n}
set south_ports {verdict_* cpl_*}
set west_ports {ref_clk ref_rst_n scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set strap_end_clearance 0.3
set port_buffer BUFx4_ASAP7_75t_R

# taps
set tap_distance 25
set tap_reach 30

# grid
# M7 straps run over the slices and join their M6 pins. M6 in the bands is
# kept sparse, because the bands route horizontally on M4 and M6 alone.
set supply_pin_layer M7
set rail_width 0.018
set rail_pitch 0.54
set core_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
  M6 {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4}
  M7 {-width 0.544 -spacing 0.128 -pitch 2.7 -offset 1.35}
}
set slice_cut_pitch 0.078

# clocks
set reference_buffer BUFx4_ASAP7_75t_R

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_enable scan_en
set core_chains 16
set reference_chain 16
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
# The channels other than the middle one hold only a few repeaters, so a
# lattice point that is nearest for fewer than 20 logic cells is dropped.
set spare_min_cells 20
set spare_min_gap 5.0

# fill
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
}
