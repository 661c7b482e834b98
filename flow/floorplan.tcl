source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl

set db [ord::get_db]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height 0.27
set site_width 0.054

# AREA
# Flops count at the area of their scan twins, which replace them before
# placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFF(H|L)QN(x[0-9])} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
# A coalescer is placed both as built and flipped about the X axis, and its
# M4 and M6 pins must fall on the top's tracks either way. With both layers'
# tracks 12 nm from the origin, that holds for every die height of 24 nm
# over a multiple of 192 nm (the common pitch of M4 and M6), placed at a
# multiple of 192 nm. Rows then start at the core margin. The top's die is a
# whole number of rows, and its northern coalescers stand at most 192 nm
# below the north edge.
set track_step 0.192
set track_rest 0.024
if {[info exists die_size]} {
  # Fixed at RTL freeze, from the placed cell area at the target utilization.
  lassign $die_size die_width die_height
} elseif {[info exists utilization]} {
  set core [expr {($cell_area + $macro_area) * 100.0 / $utilization}]
  if {[info exists top_die_ratio]} {
    # Two coalescers stacked with a channel between them are as tall as the
    # top's die, and two coalescers, two channels and tlb_banks as wide, so
    # the core width w solves h = ratio * w + k with h * w = core, where
    # k = 2 (ratio - 1) margin + (ratio - 1/2) channel + ratio / 2 tlb_banks
    # width - half a track step.
    set k [expr {2 * ($top_die_ratio - 1) * $core_margin + ($top_die_ratio - 0.5) * $top_channel
                 + $top_die_ratio / 2 * $partner_width - $track_step / 2}]
    set width [expr {(-$k + sqrt($k * $k + 4 * $top_die_ratio * $core)) / (2 * $top_die_ratio)}]
    set aspect [expr {$core / $width / $width}]
    puts [format "aspect %.3f, from the top's die ratio" $aspect]
  }
  set core_width [expr {sqrt($core / $aspect)}]
  if {[info exists min_core_width]} {
    set core_width [expr {max($core_width, $min_core_width)}]
  }
  set core_height [expr {$core / $core_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_height [expr {ceil(($core_height + 2 * $core_margin - $track_rest) / $track_step) * $track_step + $track_rest}]
  set core_sites [expr {round($core_width / $site_width)}]
  set die_width [expr {($core_sites + 2 * round($core_margin / $site_width)) * $site_width}]
} else {
  # The top's die is set by the stacked coalescers on the west and east
  # edges, with the channel between them, at the die ratio.
  foreach {name orientation} $partition_orientations {
    set master [[$block findInst $name] getMaster]
    set size([$master getName]) [list [expr {double([$master getWidth]) / $dbu}] \
                                      [expr {double([$master getHeight]) / $dbu}]]
  }
  lassign $size(coalescer) coal_width coal_height
  lassign $size(tlb_banks) tlb_width tlb_height
  set die_height [expr {ceil((2 * $coal_height + $channel + $track_step) / $row_height) * $row_height}]
  set die_width [expr {max($die_height / $die_ratio, 2 * ($coal_width + $channel) + $tlb_width)}]
  set die_width [expr {ceil($die_width / $site_width / 2) * 2 * $site_width}]
}
set rows [expr {floor(($die_height - 2 * $core_margin) / $row_height)}]
set die [list 0 0 $die_width $die_height]
set core_top [expr {$core_margin > 0 ? $core_margin + $rows * $row_height : $die_height}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
puts [format "die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -die_area $die -core_area $core -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# MACROS AND PINS
source $::env(FLOW_DIR)/floorplan/$::env(LEVEL).tcl

# TAPS
# ASAP7 wants a tap within 30 um of every cell. Row pieces under 14 um wide
# beside a macro would get none, so they are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14

# RESULTS
set out $::env(OUT_DIR)
write_def $out/floorplan.def
write_db $out/floorplan.odb.tmp
file rename -force $out/floorplan.odb.tmp $out/floorplan.odb
