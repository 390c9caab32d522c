# ============================================================================
# ir_study.tcl
# Static drop of one top grid variant, as the sign-off run computes it
# ============================================================================

# The grid of the top's final database is ripped up and drawn again with
# the variant's settings (GRID: name value pairs over flow/fairway_cmc.tcl's
# grid settings, and m7_offset). The powers of every instance, the slices'
# included, and the layer resistances are those of a sign-off run of the
# top (its ir/VDD.tcl, IR_POWERS). The net is fed over its M9 pins, as
# sign-off feeds a block without sources. Figures: the design plan, section 8.3.

source flow/platform.tcl
source flow/fairway_cmc.tcl
set out_dir $::env(OUT)
file mkdir $out_dir
set_thread_count 2

set m7_offset 1.0
set slice_m7_pitch 0
foreach {name value} $::env(GRID) {
  set $name $value
}

# Instance powers and resistances from the sign-off run
namespace eval ::so {}
set handle [open $::env(IR_POWERS)]
set found 0
foreach line [split [read $handle] \n] {
  if {[string match "set ::so::watts *" $line] || [string match "set ::so::ohms *" $line]} {
    eval $line
    incr found
  }
}
close $handle
if {$found != 2} {
  error "no instance powers and resistances in $::env(IR_POWERS)"
}

read_db $::env(BUILD_DIR)/fairway_cmc/final.odb
pdngen -ripup
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [list M8 $supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cmc_slice \
    -halo {1.0 1.0 1.0 1.0}
if {$slice_m7_pitch > 0} {
  add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
      -pitch $slice_m7_pitch -offset $slice_m7_offset
  add_pdn_connect -grid slices -layers {M7 M8}
}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    incr powered
  }
}
if {$powered == 0} {
  error "no instance of the database has a power in $::env(IR_POWERS)"
}

# The net's pins become plain wires and its M9 pins the sources.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$layer getName] eq $supply_pin_layer} {
          lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach box $sources {
    odb::dbBox_create $pin [$tech findLayer $supply_pin_layer] {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "$net_name sources [llength $sources], powered instances $powered"
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}
