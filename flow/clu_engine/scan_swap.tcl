# SCAN FLOPS
# Every clk flop becomes its scan twin, with its scan enable on scan_en and
# its scan input on its own output until the chains are stitched after
# placement. Clock gates take scan_en on their test enable, so that shift
# reaches the flops behind them. This must run before the power grid.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# The scan twin has two more pins, so each flop is rebuilt under its own name
# with its connections carried over.
set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twin $name]} {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        if {![dict exists $connections Q]} {
            dict set connections Q [odb::dbNet_create $block "[$inst getName]_q"]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
        dict for {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm SCD] connect [dict get $connections Q]
        incr swapped
    } elseif {$name eq "sg13g2_slgcp_1"} {
        set test_enable [$inst findITerm SCE]
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
