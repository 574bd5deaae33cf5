# Sampler power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 for the top's own cells, an M7 to M9 mesh above, supply pins on M9. The rails reach
# M7 through stacked vias, so the grid draws nothing on M3 to M6, which keeps it out of the keep-out.
# M8 and M9 carry no signals, so their straps are the widest that the rules allow, at the pitch of M7's.
# Straps of 1.6 um at a 21.6 um pitch dropped 4.9% from the bumps to the lanes, over the top's share.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}

# Space the V6 cuts of the rail stacks as the rules ask, which the default arrays (66 nm pitch) break
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M6 supply pins to the M7 straps. The cut pitch keeps the V6 cuts apart by the
# spacing that the rules ask for, which the default via arrays break.
define_pdn_grid -name partitions -voltage_domains CORE -macro -default -halo {2 2 2 2} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
