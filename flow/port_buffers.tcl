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

# An input with more logic loads than fanout_limit gets wide_cell. The test_mode input reaches the
# reset bypass gates across the die, and on R18's final layout its sg13g2_buf_2 drove 20 of them
# over 0.73 pF of wire at a 2.68 ns edge. repair_design leaves that net alone, since the case analysis
# holds it constant. The port net itself kept the 109 antenna diodes of those gates, 0.92 pF in all.
# An output whose driver stands farther than reach_um from its pin gets wide_cell beside the driver,
# so that the register drives a short wire and the buffer the long one. In trial F9 the register
# u_port0.txdat_flit[14], 721 um from its pin, drove 486.7 fF to a port buffer beside the pin.
proc add_port_buffers {cell wide_cell fanout_limit reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added {}
    set wide 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set logic {}
        set diodes {}
        set tied 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_antenna* [$master getName]]} {
                lappend diodes $iterm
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
            set master $cell
            set options {}
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [[$driver getInst] getLocation] x y
                set pin [$bterm getBBox]
                if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) > $reach_um * $dbu} {
                    set master $wide_cell
                    set options [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
                }
            }
            incr wide [expr {$master eq $wide_cell}]
            set buffer [insert_buffer -buffer_cell $master -load_pins $port {*}$options -buffer_name port_buffer]
        } else {
            # The antenna diodes stand beside the loads that they guard, so they follow them
            set master [expr {[llength $logic] > $fanout_limit ? $wide_cell : $cell}]
            incr wide [expr {$master eq $wide_cell}]
            set buffer [insert_buffer -buffer_cell $master -net [get_nets [list [$net getName]]] \
                -load_pins [lmap iterm [concat $logic $diodes] {sta_pin $iterm}] -buffer_name port_buffer]
        }
        lappend added [get_full_name $buffer]
    }
    puts "port buffers: [llength $added] inserted, $wide of them $wide_cell and the rest $cell"
    return $added
}
