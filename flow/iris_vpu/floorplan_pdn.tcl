# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band grid
# Rails on M1 and M2 follow the rows, and M5 and M6 straps gather them as in the lane. The M9
# straps are the block's supply pins, on which the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps over the whole die
# They cross every M6 supply pin of the lanes and the band's M6 straps, VSS and VDD 2.7 um apart.
# At twice this pitch the top's drop to the lane pins was 1.46% at 1.25 times the functional peak,
# over its 1% share. Global routing needed no more wire at this pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# mesh under the bumps
# Bumps stand on a 50 um pitch with VSS 25 um from VDD in both directions. The DRC deck allows M8
# and M9 at most 2 um wide (M8.W.5, M9.W.5) and wants straps of that width at least 1 um apart
# (M8.S.8, M9.S.8), so each line of bumps stands over a group of five 2 um M9 straps of its own
# net on a 3 um pitch, 14 um across, under the 16 um pad. Each group is one stripe with its net
# named five times: straps of one net from separate stripes closer than 3 um are dropped without
# a message. A group's first strap stands at its offset from the core's west edge. The M8 straps,
# at their largest width, feed every M7 strap each 6 um: fed only every 50 um, the thin M7 straps
# over the lanes lost about 15 mV at 1.25 times the functional peak.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 50.0 -offset 6.2 -nets {VSS VSS VSS VSS VSS}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 50.0 -offset 31.2 -nets {VDD VDD VDD VDD VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut pitch between M6 and M7 breaks the V6 spacing rule of the deck, and the same
# holds between M8 and M9 for V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# Each lane brings its supply on M6 straps across its whole outline, which the M7 straps cross.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells iris_lane -halo {6.0 6.0 6.0 6.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
