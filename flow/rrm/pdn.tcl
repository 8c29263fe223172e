add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5/M6 mesh as in the shard, M7 straps, and the M8/M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
  -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps are packed to the 1 um spacing of wide metal
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default cut arrays above M6 break via spacing, so the cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# policy SRAMs, supply pins on M4
define_pdn_grid -name policy -macro -cells fakeram7_2048x39 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid policy -layers {M4 M5}

# shards, supply pins on M6 joined from separate M7 straps
# The straps over a shard are four times as dense as those over the core, and a VSS and a VDD
# strap lie 0.675 um either side of its vertical centre line. A shard draws about 116 mA a rail,
# seven times the density of the top logic, and the IR analysis feeds that current in at the
# middle of each pin stripe.
set shard_master [[ord::get_db] findMaster rrm_shard]
set shard_centre [expr {double([$shard_master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
set shard_offset [format %.3f [expr {fmod($shard_centre + 0.675, 2.7)}]]
define_pdn_grid -name shard -macro -cells rrm_shard -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid shard -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset $shard_offset -starts_with GROUND
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid shard -layers {M7 M8} -cut_pitch {0.078 0.078}
