# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: M1 rails, M2 follow pins, M5 and M6 straps
# M7 carries sparse straps only to join M6 to the M8 and M9 mesh, which is fed at the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Only M6 carries horizontal signals over the grid macros, whose read data pins lie within 41 um of the south
# edge on five pin edges. With M6 straps at 5.4 um the bottom ends of the two pin channels asked for 134% of what
# detailed routing can fill and the router stopped with 350 violations; at 10.8 um they ask for 128% and it routes
# clean (runs route-4 and route-7).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# The mesh carries the macros' current from bumps 40 um apart, and no signal uses M8 or M9, so its straps stand
# at 5.4 um; at 21.6 um the east band dropped 21 mV before the register files' own share.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# narrow macros of the east band: dense M5 straps of their own
# The register files and egress macros are 8.4 and 16.7 um wide, so the core grid's M5 straps cross them only
# a few times a net. Straps at 1.08 um feed every macro there.
# The register files draw about 7 mW each on 8.4 by 33.6 um, and the core grid's M7 straps at 10.8 um pass
# beside them, so their current ran sideways on the thin M6 straps (9 mV). M7 straps at 2.16 um of their own
# bring it down onto the macro. The egress macros keep M7 free for the U-plane pins' wires.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8}

define_pdn_grid -name egress_macros -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid egress_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid egress_macros -layers {M4 M5}
add_pdn_connect -grid egress_macros -layers {M5 M6}

# other macros: supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
