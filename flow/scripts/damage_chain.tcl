# ==========================================================================
# damage_chain.tcl
# Copy of the final design with a gated chain end
# ==========================================================================

# The first flop of chain 0 trades places with a flop under slot 2's clock
# gate: each takes the other's scan input, so chain 0 starts on the gated
# flop. The chain-end check must reject the copy.

source flow/scripts/stage.tcl
read_db build/final/6_final.odb

set block [ord::get_db_block]

proc first_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
            set found [first_flop [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

set first [first_flop [[$block findBTerm {scan_in[0]}] getNet]]
set gated NULL
foreach inst [$block getInsts] {
    if {[string match {g_slot*2*.slot/accumulator*} [$inst getName]]} {
        set gated $inst
        break
    }
}

set first_si [$first findITerm SI]
set gated_si [$gated findITerm SI]
set first_net [$first_si getNet]
set gated_net [$gated_si getNet]
$first_si disconnect
$gated_si disconnect
$first_si connect $gated_net
$gated_si connect $first_net
puts "chain 0 now starts on [$gated getName] in place of [$first getName]"

write_db $build/damaged_chain.odb
