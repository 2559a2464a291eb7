# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The rails on M1 and M2 climb to narrow M7 straps, which feed the M8 and M9 mesh under the
# bumps. M8 and M9 carry no signals, so their straps take M8's widest metal (2 um) at the
# spacing that the rules ask of it (1 um), two thirds of the area; M9 has no width limit but
# matches M8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# pdngen stacks V6 cuts closer than the rules allow unless given a pitch
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# and its V8 arrays, which at the default pitch fail sign-off's check of the GDS wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Their supply bars run across M4, under the M7 straps. The register files draw 7 mW each on
# a few hundred um2 (Liberty's power and the specification's), so they get M7 straps of their
# own on a 1.08 um pitch; on the core's 5.4 um pitch a register file stood 20 mV below its
# neighbours, on one via stack a bar. The RAMs draw less for their area and keep the core's
# straps, which leaves M6 over them to the signals that cross the columns.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M7 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.27
add_pdn_connect -grid register_files -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid rams -layers {M4 M7} -cut_pitch 0.078

pdngen
