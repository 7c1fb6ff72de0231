# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# M1 and M2 rails under the cells, M5 straps every 5.4 um, and a mesh of M8 and M9 over all,
# whose M9 straps are the block's supply pins. Vias stack from M2 to M5 and from M5 to M8.
# The M5 pitch is the stock grid's, because the thin rails carry the cells' current to the straps
# and a busy cluster between straps 10.8 um apart dropped twice as far.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the cut spacing of the kit's rules on V6 and V8 (0.045 um and more),
# so the stacks through them get wider cut pitches.
# Keep the M5 to M8 stacks to eight rows of cuts. Their M6 and M7 pads then stand 0.6 um high, within
# the 0.64 um that M6 allows across its direction, and every V7 cut has 11 nm of M7 above and below.
# Stacks as high as the M8 strap left 1.6 um pads, and an unenclosed V7 row at each end.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros
# Each macro's M4 supply bars are crossed by M5 straps every 4.32 um, which stack up to the M8 mesh.
# The straps are wider than the cell grid's, since each 256x128 macro draws about 5.7 mA at full activity.
# Their stacks keep to eight rows of cuts too, for the same M6 and M7 pad rules.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.216 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# Check every supply pin and net
check_supplies -floorplanning
