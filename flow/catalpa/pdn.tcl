# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# the rails on M1 and M2 climb to narrow M7 straps, which feed the M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# pdngen stacks V6 cuts closer than the rules allow unless given a pitch
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# and its V8 arrays break the spacing rule likewise
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply bars run across M4, under the M7 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078

pdngen
