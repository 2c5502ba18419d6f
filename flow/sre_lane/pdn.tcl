# Lane power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
# M1 and M2 follow the rows, M5 and M6 straps cross the lane at a 5.4 um pitch. The M6 straps are the lane's
# supply pins, which the top's M7 straps land on.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# macro straps
# The SRAM supply pins are horizontal M4 bars across the whole macro: M5 straps over each macro land on them.
# The lane straps stop 1 um from a macro, which still reaches the rails of the rows beside it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the M6 shapes alone as the lane's supply pins: the macro straps also make M5 pin shapes where the
# macros meet the edge.
foreach supply {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $supply]
  foreach pin [$bterm getBPins] {
    set shapes {}
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
}
