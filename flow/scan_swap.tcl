set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        lappend kept $inst
        continue
    }

    # the twin keeps CLK, D and QN, and adds SE and SI
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# only the reset synchronizers' flops, which have an asynchronous reset, stay out of scan
foreach inst $kept {
    set master [$inst getMaster]
    if {[$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped, [llength $kept] asynchronous flops kept"
