# Scan replacement

source flow/load.tcl
open_stage pdn

# scan_replace crashes on this kit, so the swap is done in the database: each
# DFFHQN (or DFFLQN) becomes the SDFH (or SDFL) of the same drive and
# threshold voltage, with SE on scan_en. SI takes the cell's own QN until the
# chains are stitched after placement, so that no scan input floats or reads
# as an unconstrained endpoint.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "No scan flip-flop for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets QN]
    }
    set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
    incr replaced
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Replaced %d flip-flops, %.1f um2 grew to %.1f um2" $replaced \
    [expr {$area_before / $dbu / $dbu}] [expr {$area_after / $dbu / $dbu}]]

# Every other sequential cell would escape the chains
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan equivalent"
    }
}

# Move the clock gates' test enables from the synthesis tie to scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
    incr gates
}
puts "Connected SE of $gates clock gates to scan_en"

# Give scan_en a two-level tree of buffers, each driving 32 SE pins of cells
# that sort together by name, so of one unit. repair_design took 20 minutes
# over the single net of 25,000 loads.
proc buffer_loads {net iterms level} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set inputs {}
    set index 0
    for {set first 0} {$first < [llength $iterms]} {incr first 32} {
        set name scan_en_${level}_$index
        set inst [odb::dbInst_create $block $buffer $name]
        set leaf [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $leaf
        foreach iterm [lrange $iterms $first [expr {$first + 31}]] {
            $iterm disconnect
            $iterm connect $leaf
        }
        [$inst findITerm A] connect $net
        lappend inputs [$inst findITerm A]
        incr index
    }
    return $inputs
}
set enables {}
foreach iterm [$scan_enable getITerms] {
    lappend enables [list [[$iterm getInst] getName] $iterm]
}
set enables [lmap pair [lsort -dictionary -index 0 $enables] {lindex $pair 1}]
set leaves [buffer_loads $scan_enable $enables leaf]
set branches [buffer_loads $scan_enable $leaves branch]
puts "Buffered scan_en to [llength $enables] pins through [llength $leaves] leaf and [llength $branches] branch buffers"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1
            && [llength [[$iterm getNet] getBTerms]] == 0} {
            set net [$iterm getNet]
            puts "Removed [$inst getName], which drove nothing"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
global_connect

save_stage scan_replace
