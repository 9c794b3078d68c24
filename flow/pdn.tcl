source flow/load.tcl
open_stage scan

source flow/$design/grid.tcl
pdngen

# M4 PAD HEIGHTS
# The deck forbids M4 shapes whose height is an even multiple of the 24 nm minimum width.
# The vias onto the memories' 96 nm supply bars fill the bar's height, so they are cut
# down to 72 nm, which still lies inside the bar.
set m4_min_width 24
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set height 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
            set height [$box getDY]
        }
    }
    if {$height == 0 || $height % $m4_min_width != 0 || ($height / $m4_min_width) % 2 != 0} {
        continue
    }
    set params [$via getViaParams]
    set target [expr {$height - $m4_min_width}]
    if {[[$params getBottomLayer] getName] eq "M4"} {
        set rows [$params getNumCutRows]
        while {$rows > 1 && $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] > $target} {
            incr rows -1
        }
        $params setNumCutRows $rows
        set cuts [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
        $params setYBottomEnclosure [expr {($target - $cuts) / 2}]
    } else {
        set rows [$params getNumCutRows]
        set cuts [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
        $params setYTopEnclosure [expr {($target - $cuts) / 2}]
    }
    $via setViaParams $params
    puts "trimmed the M4 pad of [$via getName] from $height to $target nm, [$params getNumCutRows] cut rows"
}

# Every supply pin must sit on its net, and every shape of each net must join the pins.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn
