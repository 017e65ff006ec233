source flow/lib/flow.tcl
open_stage macros

# taps
# Row pieces under the short row width beside a macro would get no tap, so they are dropped.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps over the whole core, the top straps being the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Over the macros the M5 straps stand closer, because their M4 rails take all the macro's
# current through the M4 to M5 and M5 to M6 vias above them. The grid's halo stays inside the
# cut rows, so that the rails just beyond them keep their vias up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_macro -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage grid
