# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 form the mesh that carries the block's supply pins. M5, M6 and M7
# take it down to the M1 and M2 rails. The pitches are half the stock ones,
# set by the static drop of trial layouts, where the adder arrays of the
# front end draw the most current.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# The deck spaces V6 and V7 cuts 45 nm apart and V8 cuts 57 nm, wider than the
# technology LEF, so the upper via arrays get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros draw about 66 mW together, most of it in the input queue, so
# their M4 supply stripes get M5 straps a little denser than the core's, tied
# into the core's M6 straps. The halo keeps the core's M5 straps out of the
# pin channels beside the macros, and is left out above and below, where it
# would cut the straps of stacked macros short of their shared edge. The
# first strap stands 1 um in from the west edge, clear of the pins.
set halo_x $::env(RAST_MACRO_HALO_X)
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -voltage_domains CORE -halo [list $halo_x 0 $halo_x 0] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
