# Slice cause 4 patch on the base layout

source [file dirname [info script]]/../../flow/bfd_slice/setup.tcl
flow::read_physical $sram_lefs
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set out $::env(ECO_PATCHED)

namespace eval eco {
    variable touched {}
    variable cuts {}
}

# An instance by its name as the netlist spells it
proc eco::instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name"
}

# Move a pin to a net, made if new; both nets are touched
proc eco::connect {name pin net_name} {
    variable touched
    set block [ord::get_db_block]
    set inst [eco::instance $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched $net_name
}

# A net that keeps its wires, cut back from the pin it loses
proc eco::cut {net name pin} {
    variable cuts
    lappend cuts [list $net [[eco::instance $name] getName] $pin]
}

source $::env(ECO_SCRIPT)

# Take the wires off every touched net but those cut back, to be routed
# again on the patch's layers
set cut_nets [lmap cut $eco::cuts {lindex $cut 0}]
set patch_nets {}
foreach name [lsort -unique $eco::touched] {
    if {$name in $cut_nets} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend patch_nets $name
}

# Patched DEF, the nets to route and the cuts
write_def $out/applied.def
set file [open $out/patch_nets.txt w]
puts $file [join $patch_nets "\n"]
close $file
set file [open $out/cuts.txt w]
foreach cut $eco::cuts {
    puts $file [join $cut " "]
}
close $file
puts "eco: [llength $patch_nets] nets to route, [llength $eco::cuts] nets cut back"
