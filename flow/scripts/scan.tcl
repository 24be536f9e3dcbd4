source flow/scripts/libraries.tcl
read_db build/flow/3_pdn.odb
source flow/scripts/design_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_enable]

# rising-edge flops become SDFHx1; the reset synchronizer stages stay plain flops outside the chains
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set reset_stage [string match *_reset_sync/u_sync/stage* [$inst getName]]
    if {$reset_stage || ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
            lappend kept "[$inst getName] $name"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set flop_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $flop_name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setLocation {*}$location
    incr swapped
}
puts "scan flops: $swapped"

# only the reset synchronizer stages may stay outside the chains
foreach entry $kept {
    lassign $entry name master
    if {![string match *_reset_sync/u_sync/stage* $name]} {
        error "flop $name ($master) has no scan twin"
    }
    puts "kept out of the chains: $name $master"
}

write_db build/flow/4_scan.odb
