# Top grid: rails, M6 straps over everything and M7 straps as supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The rails and the M6 straps both run east to west, so the rails reach M6
# through short M5 straps in the top's own rows. The grid leaves those out
# over the partitions, whose M5 straps take their place.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 1.38 um in from the left edge: at 0.3 um its vias
# sat on the left edge's port pins, which the router could not clear (121
# violations in run t5-route).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.38
# The M6 pairs keep clear of two kinds of place. The spine's M5 straps end at
# y = 111.76 and 144.62 um, beside the two rows of partitions: at an offset of
# 1.504 um an M6 pair crossed the upper end, and its vias took the tracks of the
# wires entering the upper partitions (100 violations in run t5-route). And the
# partitions' pins stand in bands 0.384 um deep along their long edges (y = 4.32,
# 110.86, 144.72 and 251.26 um): at a pitch of 4.32 um and an offset of 0.4 um a
# VSS strap lay over the die-edge pins of the upper row, which left them no
# access but along M5 between the top's M5 straps, and 23 violations stayed
# (run t6-route). No offset at 4.32 um clears all six places by 0.3 um; a pitch
# of 4.672 um at 1.104 um clears each by 1.2 um or more.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.672 -offset 1.104 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default M6 to M7 cut array breaks the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their supply pins are the M5 straps, which the top's M6 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cnm_port
add_pdn_connect -grid partitions -layers {M5 M6}
