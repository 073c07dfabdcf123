# kept nets of the retry grants
# the retry grants, each retry bank's slot flags, the counts of pending candidates ahead of the retry heads and
# the registered oldest source are the nets that a change of the retry grant rule takes over or reads (run 14),
# so they are marked dont_touch ahead of the floorplan's repair, and no later repair buffers, copies or rebuilds
# them. the mark is kept in the database through every stage.
set kept_patterns {
    {^grant_retry_c?cw$} 2
    {^u_admit\.retry_c?cw_slots\[[0-2]\]$} 6
    {^u_admit\.retry_c?cw_pending_ahead\[[01]\]$} 4
}
set kept_count 0
foreach {pattern expected} $kept_patterns {
    set found 0
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp $pattern [string map {\\ {}} [$net getName]]]} {
            $net setDoNotTouch 1
            incr found
        }
    }
    if {$found != $expected} {
        utl::error FLW 970 "kept nets: $found nets match $pattern, $expected expected"
    }
    incr kept_count $found
}

# the oldest source's flops drive their nets straight
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_admit\.oldest_source\[[0-2]\]} [string map {\\ {}} [$inst getName]]] &&
        [[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
                incr kept_count
            }
        }
    }
}
if {$kept_count != 15} {
    utl::error FLW 971 "kept nets: $kept_count marked, 15 expected"
}
utl::info FLW 972 "Marked $kept_count kept nets of the retry grants dont_touch."
