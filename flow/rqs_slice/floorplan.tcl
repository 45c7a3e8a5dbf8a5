# ==============================================================================
# floorplan.tcl  Slice outline, macro row, pins, rows and taps
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)

source $flow_dir/common/libraries.tcl
source $flow_dir/common/checks.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SLICE_NETLIST)
link_design rqs_slice

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A 2:3 core (width along the macro row) at 52% starting utilization of the
# synthesized cell and macro area. A margin of eight sites and two rows keeps
# the boundary rails and the ring pins clear of each other.
set cell_area  0.0
set macro_area 0.0
set macro_widths 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area   [expr {$macro_area + $area}]
    set macro_widths [expr {$macro_widths + double([$master getWidth]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Kept for the floorplan check, since scan and repair add cells later
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

set site_width 0.054
set row_height 0.270
set core_area  [expr {($cell_area + $macro_area) / 0.52}]
set width      [expr {ceil(sqrt($core_area * 2.0 / 3.0) / $site_width) * $site_width}]

# The top is built on the abstract of this outline (run S5, 1,628 sites), so
# the width is held while the synthesized area stays within two sites of it
set held_width 87.912
if {abs($width - $held_width) > 2 * $site_width + 1e-6} {
  utl::error FLW 3 [format "52%% outline width %.3f um is more than two sites from the held %.3f um" $width $held_width]
}
set width $held_width

# Five macros and five pin-side channels of at least 6.6 um must fit
set row_width [expr {$macro_widths + 5 * 6.6}]
if {$width < $row_width} {
  utl::warn FLW 1 [format "outline width %.2f um is below the macro row, widened to %.2f um" $width $row_width]
  set width [expr {ceil($row_width / $site_width) * $site_width}]
}
set height [expr {round(1.5 * $width / $row_height) * $row_height}]

set margin_x 0.432
set margin_y 0.540
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------
# One row along the south edge, mirrored (MY) so the M4 pins face east. The
# method table is at the east end beside the enqueue pins, the class queues
# run west in name order. Equal pin-side channels take the whole width. The
# row sits 0.036 um above the core edge, less than a row, so that the macro
# pins land on M4 tracks.
set method_tables {}
set class_queues  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32    { lappend method_tables [$inst getName] }
    fakeregfile_128x64 { lappend class_queues [$inst getName] }
  }
}
if {[llength $method_tables] != 1 || [llength $class_queues] != 4} {
  utl::error FLW 2 "expected one method table and four class queues, found [llength $method_tables] and [llength $class_queues]"
}
set row {}
foreach name [concat [lsort -dictionary $class_queues] $method_tables] {
  lappend row [$block findInst $name]
}

set channel [expr {min(10.0, ($width - $macro_widths) / 5.0)}]
set row_y [expr {ceil($margin_y / 0.048) * 0.048}]
set x 0.0
foreach inst $row {
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] $row_y] -orientation MY
  set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {ceil(($x + $macro_width + $channel) / $site_width) * $site_width}]
}
check_macros $block

# Rows stop 0.5 um short of each macro
cut_rows -halo_width_x 0.5 -halo_width_y 0.5

# Soft keep-outs over the pin channels, so global placement leaves them to
# the macro pin escapes and later buffers
foreach inst $row {
  set box  [$inst getBBox]
  set east [expr {[$box xMax] + round(0.5 * $dbu)}]
  set next [expr {$margin_x + $width}]
  foreach other $row {
    set other_west [[$other getBBox] xMin]
    if {$other_west > [$box xMax]} {
      set next [expr {min($next, double($other_west) / $dbu)}]
    }
  }
  set blockage [odb::dbBlockage_create $block $east [expr {round($margin_y * $dbu)}] [expr {round($next * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Spine-facing pins on the east edge, south to north: enqueue, completion,
# partner link, dispatch, with reset and scan pins between the groups. Each
# partner output bit sits next to the matching input bit, so both partners,
# one of them mirrored, meet across the spine at one height.
proc bus_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set partner {stl_out_req stl_in_req stl_out_valid stl_in_valid}
foreach out_bit [bus_pins {stl_out_entry*}] in_bit [bus_pins {stl_in_entry*}] {
  lappend partner $out_bit $in_bit
}
lappend partner stl_out_refuse stl_in_refuse

set east_groups [list \
  [concat enq_valid [bus_pins {enq_desc*}] enq_ready] \
  {rst_n scan_en} \
  [concat cpl_valid [bus_pins {cpl_msg*}] cpl_ready] \
  [bus_pins {scan_in*}] \
  $partner \
  [bus_pins {scan_out*}] \
  [concat dsp_valid [bus_pins {dsp_msg*}] dsp_ready]]

# Pins spread evenly over the M4 tracks of the edge, 1 um between groups
set m4_pitch  0.048
set m4_offset 0.012
set pin_count 0
foreach group $east_groups {
  incr pin_count [llength $group]
}
set gap_tracks  [expr {round(1.0 / $m4_pitch)}]
set free_tracks [expr {int(($die_height - 1.0) / $m4_pitch) - $gap_tracks * ([llength $east_groups] - 1)}]
set step [expr {double($free_tracks) / $pin_count}]

set first_track [expr {round(0.5 / $m4_pitch)}]
set index 0
set gaps  0
foreach group $east_groups {
  foreach name $group {
    set track [expr {$first_track + int($index * $step) + $gaps * $gap_tracks}]
    place_pin -pin_name $name -layer M4 -pin_size {0.240 0.024} \
      -location [list [expr {$die_width - 0.120}] [expr {$m4_offset + $track * $m4_pitch}]]
    incr index
  }
  incr gaps
}

# Clock tap on M6 at mid-height, on a track that is neither reserved nor one
# of the first six of a 84-track power strap period (pdn.tcl)
set m6_track [expr {round(($die_height / 2 - 0.016) / 0.064)}]
while {$m6_track % 3 == 0 || $m6_track % 84 < 6} {
  incr m6_track
}
place_pin -pin_name clk -layer M6 -pin_size {0.240 0.032} \
  -location [list [expr {$die_width - 0.120}] [expr {0.016 + $m6_track * 0.064}]]

# Ring pins on M5 three tracks apart over the east channel, inputs on the
# south edge and outputs on the north edge. They lie in the die margin, short
# of the M5 straps, which start at the core edge.
proc place_ring_pins {names y start} {
  set x_track [expr {int(ceil(($start - 0.012) / 0.048))}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.240} \
      -location [list [expr {0.012 + $x_track * 0.048}] $y]
    incr x_track 3
  }
}

set channel_west [expr {double([[[lindex $row end] getBBox] xMax]) / $dbu + 0.5}]
set ring_inputs  [concat ring_clk ring_rst_n ring_in_valid ring_in_first [bus_pins {ring_in_data*}]]
set ring_outputs [concat ring_out_valid ring_out_first [bus_pins {ring_out_data*}]]
place_ring_pins $ring_inputs 0.120 $channel_west
place_ring_pins $ring_outputs [expr {$die_height - 0.120}] $channel_west

check_pins_placed $block

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
place_endcaps -left_edge TAPCELL_ASAP7_75t_R -right_edge TAPCELL_ASAP7_75t_R
place_tapcells -distance 25 -master TAPCELL_ASAP7_75t_R

write_db $build_dir/floorplan.odb
