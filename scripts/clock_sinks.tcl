# Every flop clock pin and both SRAM clock pins, as {pin kind}; the clock gates' own pins are no sinks
proc clock_sinks {block} {
    set sinks {}
    set kinds [dict create flop 0 sram 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            foreach pin {clk0 clk1} {
                if {[$inst findITerm $pin] eq "NULL"} { error "[$inst getName] has no pin $pin" }
                lappend sinks [list [$inst getName]/$pin sram]
                dict incr kinds sram
            }
        } elseif {[$master isSequential] && ![string match *dlclkp* $name]} {
            set clock_pin ""
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CLK_N GATE GATE_N}} { set clock_pin [$mterm getName] }
            }
            if {$clock_pin eq ""} { error "no clock pin found on [$inst getName] ($name)" }
            lappend sinks [list [$inst getName]/$clock_pin flop]
            dict incr kinds flop
        }
    }
    if {![dict get $kinds flop] || [dict get $kinds sram] != 16} {
        error "found [dict get $kinds flop] flops and [dict get $kinds sram] SRAM clock pins, expected flops and 16 SRAM pins"
    }
    return $sinks
}
