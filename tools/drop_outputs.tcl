# =============================================================================
# drop_outputs.tcl    Turn named netlist outputs into inner wires
# =============================================================================
#
# tclsh tools/drop_outputs.tcl IN.v OUT.v PORT..
#
# eqcheck compares every output of the netlist, so the scan outputs that the
# RTL ties low come off a copy of the stitched netlist before the proof.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the module header
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list]} {
    error "$source: no module header found"
}
set names [lmap name [split [string range $text {*}$list] ","] {string trim $name}]
foreach name $ports {
    if {$name ni $names} {
        error "$source: $name is no port of the module"
    }
}
set kept {}
foreach name $names {
    if {$name ni $ports} {
        lappend kept $name
    }
}
set text [string replace $text {*}$list [join $kept ",\n    "]]

# Declarations
foreach name $ports {
    set pattern [format {(?n)^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;} $name]
    if {![regsub $pattern $text "\\1wire\\2 $name;" text]} {
        error "$source: no output declaration of $name"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
