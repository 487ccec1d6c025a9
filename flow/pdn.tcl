# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# Rails on M1 and M2 feed the rows. Straps on M5 and M6 cross the whole block, over the macros
# too, and straps on M7 and M8 bring the supply down from the block pins on M8.
define_pdn_grid -name block -voltage_domains CORE -pins M8
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# The default M6 to M7 via array puts its cuts 34 nm apart, under the 45 nm spacing of V6.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}

# macros
# The banks and grant maps have their supply pins on M4. The M5 straps above them drop vias
# onto those pins, so every macro is fed from the block grid.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
