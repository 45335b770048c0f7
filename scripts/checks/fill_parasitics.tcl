set layout $::env(FILL_LAYOUT)
set spef   $::env(FILL_SPEF)
set shapes $::env(FILL_SHAPES)
file delete -force $spef

# LAYOUT
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(FILL_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The kit's cut resistances, as the technology LEF gives them. The flow's own
# RC settings may have left other values in its database.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# FILL AS A GROUNDED NET
# Every fill rectangle becomes a box of one special ground net. The extractor
# takes coupling to a supply net as capacitance to ground, which bounds the
# effect of fill that floats.
set added 0
if {$shapes ne ""} {
    if {[$block findNet fill_ground] ne "NULL"} {
        error "the layout already has a net fill_ground"
    }
    set net [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set file [open $shapes]
    set layers {}
    while {[gets $file line] >= 0} {
        if {[llength $line] != 5} {
            error "$shapes: unparsed line: $line"
        }
        lassign $line name x1 y1 x2 y2
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                error "$shapes: no routing layer $name"
            }
            dict set layers $name $layer
        }
        odb::dbSBox_create $wire [dict get $layers $name] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
            [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] NONE
        incr added
    }
    close $file
    if {$added == 0} {
        error "$shapes holds no fill"
    }
}
puts "fill rectangles added: $added"

# EXTRACTION
# One nominal extraction with the kit's rules; the corners scale its
# capacitance afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $spef.part
file rename -force $spef.part $spef

# WIRE BY LAYER
# Routed length of each signal net on each layer, to sort nets by the layer
# that carries most of their wire.
if {[info exists ::env(FILL_WIRES)]} {
    set table [open $::env(FILL_WIRES).part w]
    puts $table "net\tlayer\tlength_um"
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    foreach signal [$block getNets] {
        if {[$signal isSpecial] || [$signal getSigType] in {POWER GROUND}} continue
        set wire [$signal getWire]
        if {$wire eq "NULL"} continue
        set lengths {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {![$shape isVia]} {
                    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
                }
            }
        }
        dict for {name length} $lengths {
            puts $table [format "%s\t%s\t%.3f" [$signal getName] $name [expr {double($length) / $units}]]
        }
    }
    close $table
    file rename -force $::env(FILL_WIRES).part $::env(FILL_WIRES)
}
