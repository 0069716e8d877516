# ----------------------------------------------------------------------------
# net_names.tcl    nets named like instances take a suffix
# ----------------------------------------------------------------------------

# The clock tree names some buffers and their output nets alike, which the
# parasitics of a SPEF cannot tell apart, so such nets take a suffix. The
# extraction session (flow/extract.tcl) and the post-route stage rename
# alike, so that the SPEF of the one fits the database of the other.
proc rename_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
    return $renamed
}
