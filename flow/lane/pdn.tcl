# Lane power grid

read_db $::env(IN_ODB)

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, and M6 straps that are the lane's power pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
  -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# reach each SRAM's M4 supply pins from the M5 straps above it
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
if {[llength $srams]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# check every supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "pdn: $unconnected supply pins without a net"
if {$unconnected} {
  error "pdn: supply pins left unconnected"
}

write_db $::env(OUT_ODB)
