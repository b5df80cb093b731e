# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace flip-flops by their scan twins
# ----------------------------------------------------------------------------

# Each mapped flop keeps D, CLK and QN and gains SI and SE. SE goes to scan_en
# and SI stays open until the chains are stitched after global placement.
# First stages of the reset synchronizers stay plain, since they sit off the
# chains.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    foreach vt $::env(VT_TAGS) {
        set from [$db findMaster ${plain}_ASAP7_75t_$vt]
        set to   [$db findMaster ${scan}_ASAP7_75t_$vt]
        if {$from eq "NULL" || $to eq "NULL"} {
            error "no master for $plain or $scan in threshold $vt"
        }
        dict set twins [$from getName] $to
    }
}

# The scan masters have more pins than the plain ones, so each flop is
# rebuilt under its own name rather than swapped in place.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins [$master getName]]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}

# Any register left without a twin would fall off the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
    if {[scan_excluded [$inst getName]]} continue
    error "register [$inst getName] ([$master getName]) has no scan twin"
}

puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept plain"
