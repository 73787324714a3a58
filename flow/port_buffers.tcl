# Port buffers
# Sign-off asks for a buffer between every switching port and its logic. The port registers were
# placed against their pins without one, so each output port whose net reaches logic gets a buffer
# that drives the port alone, and each input port gets one in front of its logic loads. The input
# hold cells already buffer their ports. Ports held by tie cells do not switch and stay as they are.
proc port_buffer_cell {master} {
    set name [$master getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc sta_pin {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach pin [get_pins -of_objects [get_nets [list [[$iterm getNet] getName]]]] {
        if {[string map {\\ {}} [get_full_name $pin]] eq $name} {
            return $pin
        }
    }
    error "port buffers: no timing pin for $name"
}

proc add_port_buffers {cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set logic {}
        set tied 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_antenna* [$master getName]]} {
                continue
            }
            if {[string match sg13g2_tie* [$master getName]]} {
                set tied 1
            }
            if {![port_buffer_cell $master]} {
                lappend logic $iterm
            }
        }
        if {$tied || [llength $logic] == 0} {
            continue
        }
        set port [get_ports [list [$bterm getName]]]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $port -buffer_name port_buffer]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets [list [$net getName]]] \
                -load_pins [lmap iterm $logic {sta_pin $iterm}] -buffer_name port_buffer]
        }
        lappend added [get_full_name $buffer]
    }
    puts "port buffers: [llength $added] inserted ($cell)"
    return $added
}
