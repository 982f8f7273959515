# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Rails on met1 join met4 straps, which pdngen cuts at the macros, so they stand only in the gaps
# and bands between them. The met5 straps run over everything and carry the supply in from the
# west and east ends.
# The met4 straps stand 54.28 um apart, VDD and VSS in turn. At every rail a strap's via stack puts
# a met3 pad between two met3 tracks and a met2 pad across four or five met2 tracks, so half of
# the met3 tracks cannot cross a strap. At 13.57 um apart the straps left the loop logic one track
# short on 40 gcell edges (run overflow-1).
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Each macro's vccd1 and vssd1 rings stand on met4 and are joined to the met5 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid sram -layers {met4 met5}
