# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 fed from M7 straps, which cross the channels and the slices; an M8 and M9 mesh above,
# which carries nothing else and covers 60% of both layers (the physical design guide derives the widths).
# No M5 or M6 strap runs along the channel, whose tracks carry the slot bus and the merge.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# Space the V6 cuts of the stacks at 78 nm: pdngen's default arrays break the 45 nm V6 spacing (97,359 markers in
# run top-base-r14's sign-off). Two cuts a layer: with the strap's full width, the stacks' M3 pads were 496 nm
# bars across 13 vertical tracks under every strap at every rail, and all 52 faults that run top-base-r16's
# detailed route left lay against them; two cuts make them 106 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M6 straps are their supply pins, joined by the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mud_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
