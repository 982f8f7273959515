source [file join [file dirname [info script]] handoff.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
rename_registers $block

# abstract
# Every layer in use is closed over the whole block. Only met1 to met4 and li1 stay closed: met5
# carries nothing but the supply straps, which are the VDD and VSS pins, and wells take no wires.
set written $::env(LEF).raw
write_abstract_lef -bloat_occupied_layers $written
set in [open $written]
set text [read $in]
close $in
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    utl::error FLW 970 "the abstract has no obstructions"
}
set kept {}
set closed {}
foreach {- layer rectangles} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)} $obstructions] {
    if {$layer ni {li1 met1 met2 met3 met4}} {
        continue
    }
    append kept "    LAYER $layer ;\n[string trimright $rectangles \n]\n"
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT +(\S+) (\S+) (\S+) (\S+) ;} $rectangles] {
        if {$x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
            lappend closed $layer
        }
    }
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $closed} {
        utl::error FLW 971 "the abstract does not close $layer over the whole block"
    }
}
set text [regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n$kept  END\n"]
set out [open $written w]
puts -nonewline $out $text
close $out
retitle $written $::env(LEF) "# rae abstract: make views"

# netlists
# Fill and tap cells hold no devices, and the antenna diodes no logic, so the plain netlist leaves
# all three out and the one with supply pins only the first two.
set no_devices {}
set no_logic {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP}} {
            lappend no_devices [$master getName]
        }
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend no_logic [$master getName]
        }
    }
}
write_verilog -remove_cells $no_logic $::env(NETLIST).raw
retitle $::env(NETLIST).raw $::env(NETLIST) "// rae: make views"
write_verilog -include_pwr_gnd -remove_cells $no_devices $::env(POWERED_NETLIST).raw
retitle $::env(POWERED_NETLIST).raw $::env(POWERED_NETLIST) "// rae with supply pins: make views"

# The equivalence check takes the netlist without the scan outputs, which the RTL ties to 0.
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $no_logic $::env(EQUIVALENCE_NETLIST)
