add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the lower straps, in the strip and the channels
# The top's own cells draw about 30 mW, less than the kit's 5.4 um straps could carry. Straps at 10.8 to
# 86.4 um left the global route's overflow as it was (run 64's probes): it only moved to whichever M5
# column stayed in the strip's middle, so the straps keep the kit's pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh over the whole die
# The partitions draw about 132 mA each on each rail through their M6 straps (92.1 mW at 0.7 V, the
# specification's SRAM power included), and the block 1.1 A, so M8 and M9 are a dense mesh that the
# bumps feed directly: each rail every 8 um on both layers, the rails 4 um apart. A bump of each rail then
# stands on every fifth strap crossing, which keeps the bumps on their 40 um grid half a pitch apart. M7
# joins the partitions' straps at 5.4 um per pair and leaves the rest of the layer to the south row's
# stage wires, which cross the north row on it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8 -offset 2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the kit's default cuts between M6 and M7, and between M8 and M9, break the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps join the top's M7
define_pdn_grid -name partitions -macro -cells {^ecmp_bank$} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
