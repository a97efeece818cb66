# Power grid from the rails to the supply pins on M9
source flow/settings.tcl
read_db $results/02_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch for a static drop under 3% (21 mV of 0.7 V) on each rail.
# A bin buffer draws 3 mW over 1556 um2, and the logic about 100 mW over 43,000 um2, so we take
# 6 uW/um2 (8.6 uA/um2) as the densest spot. A strap of r ohm/um that collects j per um and is
# fed every p um drops j*r*p^2/8 at its middle:
#   rails, M1 and M2 together 28 ohm/um, 2.3 uA/um, M5 every 5.4 um:   0.2 mV
#   M5 0.12 um wide, 3.9 ohm/um, 46 uA/um, M8 every 10.8 um:           2.6 mV
#   M8 1.6 um wide, 0.2 ohm/um, 93 uA/um, M9 every 10.8 um:             0.3 mV
#   via stacks, 20 ohm from a rail to M5 and 3.5 ohm from M5 to M8:     2.0 mV
# That is about 5.1 mV. A stack from M5 to M8 has 8 cuts of 28 ohm each (V5, V6 and V7 in
# series). At twice the pitch, M5 alone would drop over 10 mV, which is why M5 runs at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M8 M9} strap [list $m5_strap $m6_strap $m8_strap $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so the mesh joins M5 where it crosses M8, with M6 and M7 as pads
# of the stack. M7 carries no strap. The cut pitches keep V6 and V8 at the deck's spacing.
# Each stack is held to 8 rows (0.6 um). A stack as tall as the M8 strap gives M6 pads over the
# deck's 0.64 um height limit, and its V7 array, one row longer than the V6 array, overhangs the M7 pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' M4 supply stripes run across the M5 straps
define_pdn_grid -name macros -macro -cells [list $bin_buffer_master $bank_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/03_power_grid.odb
write_def $results/03_power_grid.def
