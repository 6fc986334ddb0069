# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set target [expr {($cell_area + $macro_area) / $::env(ISPICA_UTILIZATION)}]

# Solve the L for its height: box less margins, less the notch
set aspect $::env(ISPICA_ASPECT)
set notch $::env(ISPICA_NOTCH)
set margin $::env(ISPICA_CORE_MARGIN)
set low 10.0
set high 10000.0
while {$high - $low > 0.001} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$aspect * $height}]
    set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch * $notch * $width * $height}]
    if {$core < $target} { set low $height } else { set high $height }
}

# Snap to the site and row grid
set site_width 0.054
set row_height 0.27
set height [expr {ceil($high / $row_height) * $row_height}]
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, L core target %.1f um2" $cell_area $macro_area $target]
puts "Outline: die $::env(DIE_AREA), core box $::env(CORE_AREA)"
