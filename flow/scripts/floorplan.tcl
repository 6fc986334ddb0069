# Notch, rows and scan flops

source $::env(ISPICA_FLOW_DIR)/scripts/notch.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set margin [expr {round($::env(ISPICA_CORE_MARGIN) * $dbu)}]
set keep_x [expr {$notch_x0 - $margin}]
set keep_y [expr {$notch_y0 - $margin}]
puts "Notch: [expr {$notch_x0 / double($dbu)}] [expr {$notch_y0 / double($dbu)}] to the north-east corner"

# Shorten rows that reach into the notch
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keep_x - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# Block placement over the notch and its margin
set blockage [odb::dbBlockage_create $block $keep_x $keep_y $notch_x1 $notch_y1]

# Obstruct every routing layer over the notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
    }
}

source $::env(ISPICA_FLOW_DIR)/scripts/scan_replace.tcl
