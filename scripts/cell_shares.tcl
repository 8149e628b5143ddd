# Hold-buffer area, SLVT share and utilization

set odb_file [expr {[info exists ::env(SHARES_ODB)] ? $::env(SHARES_ODB) : "build/flow/final.odb"}]
set report_file [expr {[info exists ::env(SHARES_REPORT)] ? $::env(SHARES_REPORT) : "build/flow/reports/cell_shares.rpt"}]

# Limits in percent; each can be set by the environment
proc limit {name default} {
    expr {[info exists ::env($name)] ? double($::env($name)) : $default}
}
set hold_limit [limit HOLD_SHARE_PCT 10.0]
set slvt_limit [limit SLVT_SHARE_PCT 25.0]

# Hold repair names every buffer it inserts with this prefix and a number,
# and no other step of the flow uses it
set hold_pattern {^hold\d+$}

if {![file exists $odb_file]} {
    puts "cell_shares: $odb_file does not exist"
    exit 1
}
puts "cell_shares: reading $odb_file"
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sort the instances into macros, taps, filler and standard cells
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set slvt_cells 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + [area $master]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_cells
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {!$cells} {
    puts "cell_shares: $odb_file holds no standard cells"
    exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set failures 0
proc judge {value limit} {
    global failures
    if {$value < $limit} {
        return met
    }
    incr failures
    return MISSED
}

set out [open $report_file w]
foreach line [list \
    "Cell shares of $odb_file" \
    "" \
    [format "%-28s %12s %12s %8s %8s  %s" figure count area share limit result] \
    [format "%-28s %12d %12.1f %8s %8s" "standard cells" $cells $cell_area "" ""] \
    [format "%-28s %12d %12.1f %7.2f%% %7.1f%%  %s" "hold buffers (area)" $hold_cells $hold_area \
        $hold_share $hold_limit [judge $hold_share $hold_limit]] \
    [format "%-28s %12d %12s %7.2f%% %7.1f%%  %s" "SLVT cells (count)" $slvt_cells "" \
        $slvt_share $slvt_limit [judge $slvt_share $slvt_limit]] \
    [format "%-28s %12s %12.1f %7.2f%% %8s" "utilization of the core" "" $core_area $utilization ""] \
    "" \
    "Hold buffers are the cells named hold followed by a number, as hold repair names them." \
    "Utilization counts standard cells, taps and macros, without filler."] {
    puts $line
    puts $out $line
}
close $out

if {$failures} {
    puts "cell_shares: $failures limits missed"
    exit 1
}
puts "cell_shares: every limit met"
