# ==================================================================
# macro_roles.tcl
# Macros found by master and hierarchical name
# ==================================================================

# A macro takes the role of its master. Where roles share a master, the
# role word in its hierarchical name decides. The bank is the first
# number after that word, else the first number in the name.
# Returns a dictionary from role and bank (follow0, reach) to instance.
proc find_macros {block macro_roles} {
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set roles  {}
        foreach {role role_master count} $macro_roles {
            if {$role_master eq $master} {
                lappend roles $role
            }
        }
        if {[llength $roles] > 1} {
            set named {}
            foreach role $roles {
                if {[regexp -nocase $role $name]} {
                    lappend named $role
                }
            }
            set roles $named
        }
        if {[llength $roles] != 1} {
            error "find_macros: macro $name ($master) matches roles {$roles}, expected one"
        }
        set role [lindex $roles 0]
        if {![regexp -nocase $role $name]} {
            puts "find_macros: macro $name taken as $role by its master alone"
        }
        if {![regexp -nocase "${role}\[^0-9\]*(\[0-9\]+)" $name -> bank]
                && ![regexp {([0-9]+)} $name -> bank]} {
            set bank ""
        }
        dict lappend macros $role [list $bank $inst]
    }

    set macro_by_key {}
    foreach {role role_master count} $macro_roles {
        set found [expr {[dict exists $macros $role] ? [dict get $macros $role] : {}}]
        if {[llength $found] != $count} {
            error "find_macros: found [llength $found] $role macros, expected $count"
        }
        if {$count == 1} {
            dict set macro_by_key $role [lindex $found 0 1]
            continue
        }
        foreach entry $found {
            lassign $entry bank inst
            if {$bank eq "" || $bank >= $count || [dict exists $macro_by_key $role$bank]} {
                error "find_macros: cannot tell the bank of $role macro [$inst getName]"
            }
            dict set macro_by_key $role$bank $inst
        }
    }
    return $macro_by_key
}
