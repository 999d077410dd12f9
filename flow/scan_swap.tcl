# =============================================================================
# scan_swap.tcl  Plain flops to mux-D scan flops
# =============================================================================

# The two masters differ in their pin count, which odb's master swap refuses,
# so each flop is made anew under its own name, on the same nets, and the old
# one is deleted. Only DFFHQN and DFFLQN have twins of the same output
# polarity. The reset synchronizers' DFFASRHQN flops stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the scan_en port drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}${vt}]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"

# Exceptions hold the deleted flops, so the constraints are read again to
# bind them to the scan flops.
read_sdc $::env(CFEC_SDC)
