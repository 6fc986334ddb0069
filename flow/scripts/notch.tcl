# Notch of the L outline

# Return the notch as {x0 y0 x1 y1} in database units, from the die and ISPICA_NOTCH
proc notch_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set site [expr {round(0.054 * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    set keep [expr {1.0 - $::env(ISPICA_NOTCH)}]
    set x0 [expr {round($keep * [$die xMax] / $site) * $site}]
    set y0 [expr {round($keep * [$die yMax] / $row) * $row}]
    return [list $x0 $y0 [$die xMax] [$die yMax]]
}
