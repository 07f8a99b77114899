# Power grid: M1/M2 rails, an M5/M6 mesh, and M9 straps that are the
# block's VDD and VSS pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rails are 18 nm wide, and the row pieces between the banks are fed
# from one end only, so the M5 straps repeat every 5.4 um to keep each rail
# feed short. M6 and M9 repeat at 5.4 and 10.8 um for the same reason
# higher up. There are no M8 straps, because M8 of the other net would sit
# in the path of the M6 to M9 via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 0.600 -spacing 0.600 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 set their cuts closer than the kit's
# DRC deck allows, so the cut pitch is widened to 0.114 um. The stacks
# leave M7 and M8 pads as wide as an M9 strap, and M7 may be at most
# 0.64 um wide across its direction (M7.W.2), so the M9 straps are 0.6 um.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars, crossed by the M5 straps
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
