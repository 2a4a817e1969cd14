# Placed design: legal macros and connected supplies
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}

# Macros
# Each must be fixed, inside the core, not turned on its side, and clear of every other macro.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned ([$inst getOrient])"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend macros $name $box
}
if {![llength $macros]} {
    lappend faults "no macro placed"
}

# Supplies
# Every supply pin of every cell and macro must be joined to a power or ground net.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 10} {
    lappend faults "[expr {$open - 10}] more supply pins are not joined"
}

# Cells on the grid, for each supply net
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
        incr supplies
    }
}
if {$supplies < 2} {
    lappend faults "$supplies supply nets, where a power and a ground net are needed"
}

puts "check_placed: [expr {[llength $macros] / 2}] macros, [llength $faults] faults"
if {[llength $faults]} {
    foreach fault $faults {
        puts "check_placed: $fault"
    }
    error "check_placed: the placed design has faults"
}
