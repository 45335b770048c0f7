# VERSION TIE CELLS
# An open tie cell has no net to pull it anywhere, so global placement leaves
# it far from its twin. Each one is set on its twin's place here, and
# detailed placement puts it on the nearest free sites beside it.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_tap\.u_version_\d+)\.u_(high|low)$} [$inst getName] -> wrapper side]} {
        continue
    }
    set pin [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin $iterm
        }
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
    }
    set twin [$block findInst "$wrapper.u_[expr {$side eq {high} ? {low} : {high}}]"]
    if {$twin eq "NULL"} {
        utl::error FLW 931 "[$inst getName] has no twin"
    }
    lassign [$twin getLocation] x y
    $inst setLocation $x $y
    incr moved
}
if {$moved != 4} {
    utl::error FLW 932 "$moved open version tie cells moved, 4 expected"
}
puts "version ties: $moved open cells set beside their twins"
