# Macros, channels, west region and clock pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set channel $::env(MACRO_CHANNEL_MIN)
set bus_channel $::env(MACRO_BUS_CHANNEL_MIN)

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Macros by master and instance name
proc find_macro { pattern master_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $master_pattern [$master getName]]
         && [regexp "^${pattern}\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 930 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

set large sky130_sram_2kbyte_1rw1r_32x512_8
set small sky130_sram_1kbyte_1rw1r_32x256_8
for { set bank 0 } { $bank < 4 } { incr bank } {
  set map_bank($bank) [find_macro "u_map\[./\]u_bank${bank}\[./\]u_macro" $large]
}
set list_macro(0) [find_macro {u_rewrite[./]u_list0[./]u_macro} $large]
set list_macro(1) [find_macro {u_rewrite[./]u_list1[./]u_macro} $large]
set thresholds [find_macro {u_grade[./]u_thresholds[./]u_macro} $small]
set histogram [find_macro {u_grade[./]u_histogram[./]u_macro} $small]

# Which edge port 1's read data leaves by, in R0
proc dout1_edge { inst } {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [string match "dout1*" [$mterm getName]] } {
      set box [$mterm getBBox]
      set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 931 "[$master getName] has no dout1 pins."
  }
  return [expr { $sum / $count > [$master getHeight] / 2.0 ? "north" : "south" }]
}

# Orientation that turns dout1 to the given side
proc facing { inst side } {
  return [expr { [dout1_edge $inst] == $side ? "R0" : "MX" }]
}

set large_width [um [[$map_bank(0) getMaster] getWidth]]
set large_height [um [[$map_bank(0) getMaster] getHeight]]
set small_width [um [[$thresholds getMaster] getWidth]]
set small_height [um [[$thresholds getMaster] getHeight]]

# Widths: west region, centre column, then two map columns with the east gap
#
# Spare width and height go into the channels. When the core is too narrow for
# a west region of WEST_REGION_WIDTH, the west region gives up the difference,
# since its logic fills only a small part of it.
set centre_width [expr { $small_width + 2 * $channel }]
set west_width [expr { min($::env(WEST_REGION_WIDTH),
  $core_width - $centre_width - 2 * $large_width - 2 * $channel) }]
if { $west_width < 0.9 * $::env(WEST_REGION_WIDTH) } {
  utl::error FLW 932 [format "Core leaves only %.1f um for the west region." $west_width]
}
set spare_width [expr { $core_width - $west_width - $centre_width - 2 * $large_width - 2 * $channel }]
set middle_gap [expr { $channel + $spare_width / 2.0 }]
set east_gap [expr { $channel + $spare_width / 2.0 }]
set centre_x [expr { $west_width + $channel }]
set left_x [expr { $west_width + $centre_width }]
set right_x [expr { $left_x + $large_width + $middle_gap }]

# Heights: bank port 0 buses below, the map channel, the rewrite channel, the host strip
set spare_height [expr { $core_height - 3 * $large_height - 4 * $bus_channel }]
if { $spare_height < 0 } {
  utl::error FLW 933 [format "Core is %.1f um too low for the macro rows." [expr { -$spare_height }]]
}
set bottom_gap [expr { $bus_channel + 0.10 * $spare_height }]
set map_channel [expr { $bus_channel + 0.35 * $spare_height }]
set rewrite_channel [expr { $bus_channel + 0.25 * $spare_height }]
set lower_y $bottom_gap
set upper_y [expr { $lower_y + $large_height + $map_channel }]
set list_y [expr { $upper_y + $large_height + $rewrite_channel }]
set thresholds_y [expr { $list_y + $large_height - $small_height }]
set histogram_y $bottom_gap

# A macro's top edge sits on a global-routing cell boundary (6.9 um from the
# die origin). A top edge 0.8 um into a cell took the vertical capacity of
# that whole row of cells above the macro (18 overflows, all there), so each
# macro moves down by less than 6.9 um from its nominal place.
proc snapped_y { y height } {
  global core_y
  set top [expr { $core_y + $y + $height }]
  set top [expr { floor($top / 6.9 + 1e-6) * 6.9 }]
  return [expr { round(($top - $height) * 200) / 200.0 }]
}

proc place { inst x y orientation } {
  global core_x
  set height [um [[$inst getMaster] getHeight]]
  set die_x [expr { round(($core_x + $x) * 200) / 200.0 }]
  place_macro -macro_name [$inst getName] -location [list $die_x [snapped_y $y $height]] \
    -orientation $orientation -exact
}

for { set column 0 } { $column < 2 } { incr column } {
  set x [expr { $column == 0 ? $left_x : $right_x }]
  place $map_bank($column) $x $lower_y [facing $map_bank($column) north]
  place $map_bank([expr { $column + 2 }]) $x $upper_y [facing $map_bank([expr { $column + 2 }]) south]
  place $list_macro($column) $x $list_y [facing $list_macro($column) north]
}
place $thresholds $centre_x $thresholds_y [facing $thresholds south]
place $histogram $centre_x $histogram_y [facing $histogram north]

utl::info FLW 934 [format "West region %.1f um wide. Channels: middle %.1f, east %.1f, bottom %.1f,\
 map %.1f, rewrite %.1f um" $west_width $middle_gap $east_gap $bottom_gap $map_channel $rewrite_channel]

# Clock pins side by side in the channel east of the histogram macro, where the
# clock mux is placed, on met2 tracks
set track_pitch 0.46
set track_offset 0.23
set channel_x [expr { $core_x + $left_x - $channel / 2.0 }]
set first_track [expr { round(($channel_x - $track_offset) / $track_pitch) - 6 }]
set index 0
foreach clock {clk_a clk_b clk_scan clk_fab} {
  set x [expr { $track_offset + ($first_track + 4 * $index) * $track_pitch }]
  place_pin -pin_name $clock -layer met2 -location [list $x 0] -pin_size {0.28 2.0} -force_to_die_boundary
  incr index
}

# Soft blockages in the channels that only carry wires between macros, where
# placed logic would crowd the channel mouths
proc soft_blockage { x1 y1 x2 y2 } {
  global core_x core_y dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { round(($core_x + $x1) * $dbu) }] [expr { round(($core_y + $y1) * $dbu) }] \
    [expr { round(($core_x + $x2) * $dbu) }] [expr { round(($core_y + $y2) * $dbu) }]]
  $blockage setSoft
}

set map_top [expr { $upper_y + $large_height }]
set list_top [expr { $list_y + $large_height }]
foreach {bottom top} [list $lower_y [expr { $lower_y + $large_height }] $upper_y $map_top $list_y $list_top] {
  soft_blockage [expr { $left_x + $large_width }] $bottom $right_x $top
  soft_blockage [expr { $right_x + $large_width }] $bottom $core_width $top
}
soft_blockage [expr { $centre_x + $small_width }] $histogram_y $left_x [expr { $histogram_y + $small_height }]
soft_blockage [expr { $centre_x + $small_width }] $thresholds_y $left_x [expr { $thresholds_y + $small_height }]

# Front, correlator and burst stay in the west region below WEST_REGION_TOP
set region [odb::dbRegion_create $block west_logic]
odb::dbBox_create $region [expr { round($core_x * $dbu) }] [expr { round($core_y * $dbu) }] \
  [expr { round(($core_x + $west_width) * $dbu) }] \
  [expr { round(($core_y + $::env(WEST_REGION_TOP)) * $dbu) }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_logic]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_(front|sync|burst)[./]} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 935 "West region holds $members cells of u_front, u_sync and u_burst."
