# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are its M9 straps. The specification's "Power grid"
# derives the strap sizes and pitches from the current that each region draws.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Supply mesh
# M6 and M8 both run east to west, so sparse M7 straps join them. They take 5%
# of the M7 tracks. M8 and M9 carry power only. Their straps stay under the
# 1.805 um width from which the rules want two cuts at every via, and one of
# each net every 20 um keeps the current on each M7 strap within 10 um of M8.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 8.2 -pitch 20 -offset 4.1
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 8.2 -pitch 20 -offset 4.1

# Connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays stand closer than the deck allows from V6 up, so the
# cut pitch is set on each of these.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross the macro's M4 supply pins and meet the core's M6 straps.
# The top halo of this grid is 1.8 um, not the placement's 2 um. A macro's top
# edge lies 0.09 um above a row boundary, so at 2 um the core's M5 straps began
# 0.02 um below the first VDD rail above the macro. pdngen then dropped the via
# stacks on that rail (PDN-0195), and the rail was fed only from its row's ends.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 1.8}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
