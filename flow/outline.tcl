# Outline of both levels from synthesis

set target_utilisation 0.54
set aspect_ratio 1.6
set row_height 0.27
set site_width 0.054

# Keep a margin of eight rows around the top's core
# It is a multiple of the M4 pitch, so that the partition's pins, which stand on the core's
# edge, fall on the top's tracks.
set core_margin 2.16

# Inset the partition's rows from its outline, so that its outer rails keep their vias, by
# a multiple of both the row height and the M4 pitch
set tag_core_margin 2.16

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Size the core from the frozen synthesis areas
source flow/outline_area.tcl
set synthesis_area [expr {$top_cell_area + $top_macro_area + $tag_cell_area + $tag_macro_area}]
set core_area_target [expr {$synthesis_area / $target_utilisation}]

# Solve for a 1.6:1 die around the core
set quadratic_b [expr {($aspect_ratio - 1.0) * 2.0 * $core_margin}]
set core_height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 + 4.0 * $aspect_ratio * $core_area_target)) / (2.0 * $aspect_ratio)}]

# Fit the tallest macro column: three tag ways, or the write buffer and its mask
set minimum_core_height 126.0
if {$core_height < $minimum_core_height} {
  puts "outline: macro columns set the height, [format %.1f $minimum_core_height] um over [format %.1f $core_height] um"
  set core_height $minimum_core_height
}
# Snap to 2.16 um, a multiple of both the row height and the M4 pitch, so that macros
# flush with the top edge keep their pins on track
set core_height [snap_up $core_height 2.16]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set die_width [snap_up [expr {$aspect_ratio * $die_height}] $site_width]
set core_width [expr {$die_width - 2.0 * $core_margin}]

# The partition takes the east third of the core at full height
set tag_width [snap_up [expr {$core_width / 3.0}] $site_width]
set tag_height $core_height
set tag_x [expr {$die_width - $core_margin - $tag_width}]
set tag_y $core_margin

puts [format "outline: synthesis area %.1f um2 (top cells %.1f, top macros %.1f, tag cells %.1f, tag macros %.1f)" \
  $synthesis_area $top_cell_area $top_macro_area $tag_cell_area $tag_macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, iocb_tag %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $core_width $core_height $tag_width $tag_height $tag_x $tag_y]
puts [format "outline: starting utilisation %.1f%%" [expr {100.0 * $synthesis_area / ($core_width * $core_height)}]]
