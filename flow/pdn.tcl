# Kerava-SRT power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the cells
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Top mesh
# M7 straps carry the M6 straps up to M8, so every strap crossing is a single via array and no strap is
# stacked through a layer it does not cross. M8 and M9 carry supply only. M8 is as dense as its width
# allows, so that even the smallest macro, 6 um tall, has straps of both nets over it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Vias between the layers
# pdngen packs V6 to V8 cuts closer than the layout rules allow, so their pitch is set by hand: 0.08 um
# meets the V6 spacing and 0.114 um those of V7 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply pins run east-west on M4. The analysis gives each macro's current to the middle of
# its pin stripes, so the drop of a macro is set by the vias near that middle and by the way up from
# them. The profile macros and the RE buffers draw the most current for their size and get their own
# dense grid up to M8. The other macros get M5 straps at half the core pitch, which reach the core grid's
# M6. Each grid's halo is half the row cut, so the rails beside a macro still reach a strap.
define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeregfile_128x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid dense_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid dense_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid dense_macros -layer M7 -width 0.544 -spacing 0.3 -pitch 2.7 -offset 0.5
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid dense_macros -layers {M7 M8} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
