# ==========================================================================
# 2_2_macros.tcl
# Banks and reorder buffers in the compact outline
# ==========================================================================

source flow/scripts/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {double([$cell getWidth]) / $::dbu}] [expr {double([$cell getHeight]) / $::dbu}]]
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Columns on the sites, rows one M4 track above a multiple of 2.16 um, as
# in release 1.0: the pins land on track and no macro edge on a rail.
proc on_site {x} {
    return [expr {$::core_x0 + ceil(round(($x - $::core_x0) / 0.054 * 1000) / 1000.0) * 0.054}]
}
proc below_site {x} {
    return [expr {$::core_x0 + floor(round(($x - $::core_x0) / 0.054 * 1000) / 1000.0) * 0.054}]
}
proc on_row {y} {
    return [expr {ceil(round($y / 2.16 * 1000) / 1000.0) * 2.16 + 0.048}]
}

# ---------------------------------------------------------------- scratchpad banks

# Four pairs along the south with 12 um channels, the west bank of each
# pair mirrored so that both face the channel. The outer pairs stand flush
# with the core's west and east edges, where the trial left the outer gaps
# empty, so the three gaps between pairs widen to 11.4 um. The I/O band
# below the banks is cut from release 1.0's 15 um to about 12 um, which
# gives the centre band 4.3 um more height. The stream registers, the
# input FIFO and the output packer fill the I/O band, and fill, drain and
# the crossbars go to the bank band around the macros.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 8} {
    error "expected 8 fakeram_256x64 instances, found [llength $banks]"
}

lassign [size_of fakeram_256x64] bank_width bank_height
set channel     12.0
set io_band     11.5
set pair_width  [expr {2 * $bank_width + $channel}]
set pair_gap    [expr {($core_x1 - $core_x0 - 4 * $pair_width) / 3}]
set bank_y      [on_row [expr {$core_y0 + $io_band}]]

set channel_x {}
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [on_site [expr {$core_x0 + $pair * ($pair_width + $pair_gap)}]]
    set east_x [on_site [expr {$west_x + $bank_width + $channel}]]
    if {$pair == 3} {
        set east_x [below_site [expr {$core_x1 - $bank_width}]]
        set west_x [below_site [expr {$east_x - $channel - $bank_width}]]
    }
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] \
        -location [list $west_x $bank_y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
        -location [list $east_x $bank_y] -orientation R0
    lappend channel_x [expr {$west_x + $bank_width + $channel / 2}]
}

# ---------------------------------------------------------------- reorder buffers

# West and east of the operand network, pins facing it, at the middle of
# the centre band. Each stands over the channel of an inner bank pair, not
# over a bank: in the trial the east one stood over bank 4, so M2 and M4
# crossed that column on only 38 um of the 108 um core height, and all of
# the global route's overflow lay there. The network between them is
# 48.5 um wide and keeps the rows for the reorder macros' hold buffers.
set reorders [instances_of fakeregfile_64x64]
if {[llength $reorders] != 2} {
    error "expected 2 fakeregfile_64x64 instances, found [llength $reorders]"
}

lassign [size_of fakeregfile_64x64] reorder_width reorder_height
set band_y0   [expr {$bank_y + $bank_height}]
set reorder_y [on_row [expr {($band_y0 + $core_y1 - $reorder_height) / 2}]]
set west_x    [on_site [expr {[lindex $channel_x 1] - $reorder_width / 2}]]
set east_x    [on_site [expr {[lindex $channel_x 2] - $reorder_width / 2}]]

place_macro -macro_name [lindex $reorders 0] -location [list $west_x $reorder_y] -orientation MY
place_macro -macro_name [lindex $reorders 1] -location [list $east_x $reorder_y] -orientation R0

# ---------------------------------------------------------------- record

file mkdir $build/reports
set out [open $build/reports/2_2_macros.place w]
foreach name [concat $banks $reorders] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts $out [format "%-50s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $out [format "gap between pairs %.3f um, bank row %.3f to %.3f um, centre band %.3f um high" \
    $pair_gap $bank_y [expr {$bank_y + $bank_height}] [expr {$core_y1 - $bank_y - $bank_height}]]
close $out
puts [exec cat $build/reports/2_2_macros.place]

save_stage 2_2_macros
