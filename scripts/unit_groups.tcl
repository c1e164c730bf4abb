# Synthesis keeps the hierarchy only in register names, so a gate is given the unit of the
# nearest register, breadth first over nets of small fanout. Clock, reset and scan nets
# would join every unit and are not followed, and cells placed beforehand join none. The
# settings may give units of their own (unit_patterns, a unit and one pattern in turn).
if {![info exists unit_patterns]} {
    set unit_patterns {
        host          {u_host*}
        clocking      {u_clocking*}
        first_pass    {g_channel* u_ingress*}
        write_path    {u_store?u_write_path*}
        second_pass   {u_store?u_context_manager* u_bank_arbiter* u_second_pass*}
        decoder       {u_bit_decoder* u_store?u_output*}
    }
}

proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    foreach {unit patterns} $::unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

proc unit_groups {block {fanout_limit 12}} {
    set units [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
            continue
        }
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set units $inst $unit
            lappend queue $inst
        }
    }

    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set unit [dict get $units $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set pins [$net getITerms]
                if {[llength $pins] > $fanout_limit} {
                    continue
                }
                foreach pin $pins {
                    set other [$pin getInst]
                    if {[dict exists $units $other]} {
                        continue
                    }
                    set master [$other getMaster]
                    if {[$master isBlock] || [$master getType] ne "CORE" || [$other isFixed]} {
                        continue
                    }
                    dict set units $other $unit
                    lappend next $other
                }
            }
        }
        set queue $next
    }
    return $units
}
