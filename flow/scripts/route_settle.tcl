# Settle a held route's markers with every net in the router's own hands
#
# The held route (eco_route.tcl) copies each kept net's metal into special wiring, and the router
# then checks a new wire against that metal's body but not against its end-of-line and corner
# rules. Sign-off's routing check, which reads every wire as a routed object, found such markers
# after each held pass of the late change (runs 17b to 17d), and a further held pass over the nets
# near them only moved them elsewhere. Here the database is read as it stands, with every signal net a
# regular routed net. The router loads the existing wires as the nets' initial routing, checks the
# whole block with its full rule set, routes nets without a wire in its first three iterations
# (incremental mode) and from then on repairs only at the markers, ripping up the nets that a
# marker names, on either side.
#
# A settle that leaves violations writes its database and fails.
#
# ISPICA_SETTLE_INPUT and ISPICA_SETTLE_OUTPUT name the stages read and written; ISPICA_SETTLE_ITERS
# caps the router's iterations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ISPICA_SETTLE_INPUT).odb 5_route.sdc
set block [ord::get_db_block]
source $::env(ISPICA_FLOW_DIR)/scripts/eco_route.tcl

# The clock nets are held as special wiring (eco_route_once): the clock tree stays frozen in the late
# change, its wires too, and each held wire is written back op for op. Every other routed net stays
# a regular net. The access points that the held passes stored are cleared there as well; with them
# left, the router stopped at a scan enable pin without an access point (DRT-1231), on a net that no
# pass had touched.
set clock_nets [dict create]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_nets [$net getName] 1
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "Route settle: [dict size $clock_nets] routed clock nets held; $unrouted signal nets without a wire"

# A net whose pin the router could not reach from its existing wiring (DRT-1231 in an earlier try)
# loses its wire and is routed again from its guides, as a net of the change is
set released 0
if {[info exists ::env(ISPICA_SETTLE_RELEASE)] && [file exists $::env(ISPICA_SETTLE_RELEASE)]} {
    set input [open $::env(ISPICA_SETTLE_RELEASE)]
    while {[gets $input pin] >= 0} {
        if {$pin eq "" || [string match "#*" $pin]} {
            continue
        }
        set slash [string last "/" $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "Route settle: no instance for the pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "Route settle: no net on the pin $pin"
        }
        set net [$iterm getNet]
        if {[dict exists $clock_nets [$net getName]]} {
            error "Route settle: the pin $pin is on the clock net [$net getName], which stays held"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
            puts "Route settle: [$net getName] routed again from its guides, for the pin $pin"
        }
    }
    close $input
}

remove_fillers
set violations [eco_route_once [list -output_drc $::env(REPORTS_DIR)/5_5_settle_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ISPICA_SETTLE_ITERS)] $clock_nets]

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ISPICA_SETTLE_OUTPUT).odb

if {$violations > 0} {
    error "Route settle: $violations violations left (5_5_settle_drc.rpt)"
}
