# Split wide clock nets of a built tree among clones of their driver
#
# On the strip, which is 16 um tall and 1000 um long, the tree builder's sink clusters ignore their diameter: leaf
# nets of 20 registers spanned up to 237 um, and their clock pins saw up to 131 ps of slew at TT where 60 is the
# limit. A clone of the driver stands at the same depth of the tree, fed from the driver's own input net, so the
# split shortens the wire without adding a stage.

# Tell the location of an instance terminal in um
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Split every clock net driven by a buffer whose loads span more than max_span um, in x plus y
# Nets whose names match a pattern in skip are left alone. Returns the number of clones.
proc split_wide_clock_nets {max_span skip} {
    set block [ord::get_db_block]
    set clones 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    foreach net $nets {
        set name [$net getName]
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads [concat [iterm_xy $iterm] [list $iterm]]
            }
        }
        if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} {
            continue
        }

        # Leaf nets only, whose loads are clock pins of registers and gates: a split above them would load the
        # nets above with clones and move the arrivals that the tree builder balanced
        set leaf 1
        foreach load $loads {
            if {[string match BUF* [[[[lindex $load 2] getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} {
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $max_span} {
            continue
        }

        # Groups of consecutive loads in x, as many as the span needs, of equal count
        set groups [expr {min([llength $loads], int(ceil($span / double($max_span))))}]
        set sorted [lsort -real -index 0 $loads]
        set input [[$inst findITerm A] getNet]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * [llength $sorted] / $groups}]
            set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
            set members [lrange $sorted $first $last]
            set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
            if {$group == 0} {
                set target $inst
            } else {
                set target [odb::dbInst_create $block $master [$inst getName]_split_$group]
                [$target findITerm A] connect $input
                set out_net [odb::dbNet_create $block ${name}_split_$group]
                $out_net setSigType CLOCK
                [$target findITerm Y] connect $out_net
                foreach member $members {
                    set iterm [lindex $member 2]
                    $iterm disconnect
                    $iterm connect $out_net
                }
                incr clones
            }
            $target setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
            $target setPlacementStatus PLACED
        }
    }
    return $clones
}
