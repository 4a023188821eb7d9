# ==========================================================================
# density_map.tcl
# Cell density of the compact tile in 5.4 um bins
# ==========================================================================

# Runs in the work folder on a database that is already placed, so it reads
# no libraries and changes nothing. DATABASE names the database and DENSITY
# the map, which by default goes to the reports beside the database's name.
set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/trial_groute.odb"}]
set map_file [expr {[info exists env(DENSITY)] ? $env(DENSITY) \
    : "build/flow/reports/[file rootname [file tail $database]].density"}]

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- bins

# 5.4 um is ten row pairs, so the 216 x 108 um core takes 40 x 20 bins
# exactly. A bin at the core's north or east edge is cut short when the
# core is not a whole number of bins.
set bin [expr {round(5.4 * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows    [expr {([$core dy] + $bin - 1) / $bin}]

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $bin}]
        set y0 [expr {[$core yMin] + $row * $bin}]
        set x1 [expr {min($x0 + $bin, [$core xMax])}]
        set y1 [expr {min($y0 + $bin, [$core yMax])}]
        set free($column,$row)  [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set cells($column,$row) 0.0
    }
}

# ---------------------------------------------------------------- macros and cells

# Each cell's area is shared out between the bins it overlaps. Taps and
# fill are left out, as in the band report.
set macros {}
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    } elseif {[$master isBlock]} {
        lappend macros [list [$inst getName] $box]
        set kind macro
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set kind cell
        incr cell_count
    } else {
        continue
    }
    set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set last_column  [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set first_row    [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set last_row     [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set x0 [expr {[$core xMin] + $column * $bin}]
            set y0 [expr {[$core yMin] + $row * $bin}]
            set area [expr {double([overlap $x0 [expr {$x0 + $bin}] [$box xMin] [$box xMax]]) \
                * [overlap $y0 [expr {$y0 + $bin}] [$box yMin] [$box yMax]]}]
            if {$kind eq "macro"} {
                set free($column,$row) [expr {$free($column,$row) - $area}]
            } else {
                set cells($column,$row) [expr {$cells($column,$row) + $area}]
            }
        }
    }
}

if {$unplaced > 0 || [llength $macros] == 0 || $cell_count == 0} {
    error "$database: $unplaced instances unplaced, [llength $macros] macros and $cell_count cells placed"
}

# ---------------------------------------------------------------- map

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

file mkdir [file dirname $map_file]
set out [open $map_file w]
puts $out "# cell density map written by compact/scripts/density_map.tcl from $database"
puts $out "# bin x0 y0 x1 y1 free_um2 cells_um2 density, in um"
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach macro $macros {
    lassign $macro name box
    puts $out "macro $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set total_free  0.0
set total_cells 0.0
set fullest 0.0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $bin}]
        set y0 [expr {[$core yMin] + $row * $bin}]
        set x1 [expr {min($x0 + $bin, [$core xMax])}]
        set y1 [expr {min($y0 + $bin, [$core yMax])}]
        set free_area [expr {max(0.0, $free($column,$row)) / $dbu / $dbu}]
        set cell_area [expr {$cells($column,$row) / $dbu / $dbu}]
        set density [expr {$free_area > 0.01 ? $cell_area / $free_area : 0.0}]
        set total_free  [expr {$total_free + $free_area}]
        set total_cells [expr {$total_cells + $cell_area}]
        set fullest [expr {max($fullest, $density)}]
        puts $out [format "bin %s %s %s %s %8.2f %8.2f %6.3f" [um $x0] [um $y0] [um $x1] [um $y1] \
            $free_area $cell_area $density]
    }
}
close $out

puts [format "%s: %d x %d bins, cells %.1f um2 over %.1f um2 free (%.1f%%), fullest bin %.1f%%" \
    $map_file $columns $rows $total_cells $total_free [expr {100.0 * $total_cells / $total_free}] \
    [expr {100.0 * $fullest}]]
