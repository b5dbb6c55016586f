source [file join [file dirname [info script]] settings.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# strap derivation
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set macro_current [expr {$macro_count * $macro_power_mw / $supply_voltage}]
set current [expr {($cell_current_ma + $macro_current) / 1000.0}]
set budget [expr {$ir_drop_share * $supply_voltage}]
set density [expr {$current / ($core_width * $core_height)}]

# the rails are M1 and M2 side by side
set rail_ohm_per_sq [expr {1.0 / (1.0 / $m1_ohm_per_sq + 1.0 / $m2_ohm_per_sq)}]
set rail_drop [expr {$density * $row_height * ($rail_ohm_per_sq / $rail_width) * $m5_pitch ** 2 / 8}]
set rail_via_drop [expr {$density * $row_height * $m5_pitch * $rail_stack_ohm}]
set m5_drop [expr {$density * $m5_pitch * ($m5_ohm_per_sq / $m5_width) * $m6_pitch ** 2 / 8}]
# V6 cuts at the pitch of a tenth of M7, which is more than the straps will need
set via_cuts [expr {(floor($m7_width / [lindex $m6_m7_cut_pitch 0]) + 1) * (floor($m6_width / [lindex $m6_m7_cut_pitch 1]) + 1)}]
set mesh_via_drop [expr {$density * $m6_pitch * ($m7_width / 0.1) * $v6_ohm / $via_cuts}]
set mesh_budget [expr {$budget - $rail_drop - $rail_via_drop - $m5_drop - $mesh_via_drop}]

# M6 and M7 act as one sheet, with unlike resistance across and along, held at the supply on
# all four edges. The drop at its centre under an even load is the sum of its Fourier series.
proc mesh_drop {m6_share m7_share} {
  global core_width core_height density m6_ohm_per_sq m7_ohm_per_sq
  set across [expr {$m6_share / $m6_ohm_per_sq}]
  set along [expr {$m7_share / $m7_ohm_per_sq}]
  set pi [expr {acos(-1)}]
  set drop 0.0
  for {set m 1} {$m < 200} {incr m 2} {
    for {set n 1} {$n < 200} {incr n 2} {
      set sign [expr {(($m + $n) / 2) % 2 == 0 ? -1 : 1}]
      set wave [expr {$across * ($m * $pi / $core_width) ** 2 + $along * ($n * $pi / $core_height) ** 2}]
      set drop [expr {$drop + $sign * 16 * $density / ($pi ** 2 * $m * $n * $wave)}]
    }
  }
  return $drop
}

set m6_share [expr {$m6_width / $m6_pitch}]
set low 0.01
set high 0.6
for {set step 0} {$step < 40} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[mesh_drop $m6_share $middle] > $mesh_budget} {
    set low $middle
  } else {
    set high $middle
  }
}
set m7_share_needed $high
set m7_track 0.064
set m7_pitch [expr {floor($m7_width / $m7_share_needed / $m7_track) * $m7_track}]
set m7_share [expr {$m7_width / $m7_pitch}]
set mesh [mesh_drop $m6_share $m7_share]
set total_drop [expr {$rail_drop + $rail_via_drop + $m5_drop + $mesh + $mesh_via_drop}]

set file [open $reports/pdn.txt w]
foreach line [list \
  [format "supply %.2f V, static drop limit %.1f%% per rail = %.2f mV" $supply_voltage [expr {100 * $ir_drop_share}] [expr {1000 * $budget}]] \
  [format "current per rail: cells %.1f mA + %d SRAMs at %.1f mW = %.1f mA" $cell_current_ma $macro_count $macro_power_mw [expr {1000 * $current}]] \
  [format "core %.2f x %.2f um, even load %.3g A/um2" $core_width $core_height $density] \
  [format "M1 and M2 rails between M5 straps %.1f um apart: %.2f mV" $m5_pitch [expr {1000 * $rail_drop}]] \
  [format "V1 to V4 stacks under the M5 straps:         %.2f mV" [expr {1000 * $rail_via_drop}]] \
  [format "M5 straps between M6 straps %.1f um apart: %.2f mV" $m6_pitch [expr {1000 * $m5_drop}]] \
  [format "V6 cuts (%d a crossing):                  %.2f mV" [expr {int($via_cuts)}] [expr {1000 * $mesh_via_drop}]] \
  [format "left for the M6 and M7 mesh:              %.2f mV" [expr {1000 * $mesh_budget}]] \
  [format "M6 straps %.3f um every %.2f um: %.1f%% of M6 per rail" $m6_width $m6_pitch [expr {100 * $m6_share}]] \
  [format "M7 share needed per rail: %.1f%%" [expr {100 * $m7_share_needed}]] \
  [format "M7 straps %.3f um every %.3f um: %.1f%% of M7 per rail" $m7_width $m7_pitch [expr {100 * $m7_share}]] \
  [format "mesh drop %.2f mV" [expr {1000 * $mesh}]] \
  [format "static drop per rail %.2f mV of %.2f mV" [expr {1000 * $total_drop}] [expr {1000 * $budget}]] \
  [format "with M7 at a tenth: mesh drop %.2f mV" [expr {1000 * [mesh_drop $m6_share 0.1]}]]] {
  puts $line
  puts $file $line
}
if {$total_drop > $budget} {
  puts "error: the straps miss the drop limit"
  exit 1
}

# grid
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_ring -grid core -layers {M6 M7} -widths $m7_width -spacings $m7_spacing -core_offsets 0.4
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
# M2 doubles the rails, so that every V1 of the grid sits under a continuous M2 wire. the deck's
# corner-to-corner rule for V1 cuts without an M2 end cap then never meets a grid via
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 0.4 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# the SRAMs' supply pins are M4 bars across the macro
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M7 tracks over the engine column
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set column [$blockage getBBox]
  }
}
set taken 0.0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set overlap [expr {min([$box xMax], [$column xMax]) - max([$box xMin], [$column xMin])}]
      if {$overlap > 0 && [$box dy] > [$column dy] / 2} {
        set taken [expr {$taken + double($overlap) / $dbu + $m7_spacing}]
      }
    }
  }
}
set column_tracks [expr {int([$column dx] / ($m7_track * $dbu))}]
set line [format "engine column %.2f um: the straps take %d of its %d M7 tracks, and %d stay for signals" \
  [expr {double([$column dx]) / $dbu}] [expr {round($taken / $m7_track)}] $column_tracks \
  [expr {$column_tracks - round($taken / $m7_track)}]]
puts $line
puts $file $line

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
close $file
write_db $results/2_pdn.odb
