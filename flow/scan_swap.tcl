set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# SWAP FLOPS
# Each flop is rebuilt as the scan flop of the same function and drive, under its own name. Its scan
# input is tied to its own output until the chains are stitched after global placement, so placement
# sees the final pin count.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        lappend missing $master_name
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        $output connect $net
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    error "no scan flop for [lsort -unique $missing]"
}
puts "scan swap: $swapped flops"
