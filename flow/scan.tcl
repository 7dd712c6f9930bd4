# ===========================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ===========================================================================

# Every flop of sky130_fd_sc_hd has a scan twin of the same drive, named
# with an s in front (dfrtp_1 and sdfrtp_1). The twin keeps all pins of the
# flop and adds SCD and SCE.
proc scan_twin {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix flop]} {
        return [[ord::get_db] findMaster ${prefix}s$flop]
    }
    return NULL
}

proc scan_is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}

proc scan_is_clock_gate {inst} {
    return [string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]
}

# Area that the swap adds, in square microns
proc scan_swap_growth {} {
    set growth 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne "NULL"} {
            set growth [expr {$growth + [flow_microns [expr {[$twin getWidth] - [$master getWidth]}]] * [flow_microns [$master getHeight]]}]
        }
    }
    return $growth
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# Replaces each flop by its scan twin under the same name and nets, with
# the scan enable on SCE and SCD tied to the flop's own output until the
# chains are stitched. Clock gates that synthesis added have their test
# enable tied low, so they are moved to the scan enable too.
proc scan_swap {scan_enable} {
    set block [flow_block]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        set output [dict get $nets Q]
        [$scan findITerm SCD] connect $output
        incr swapped
    }
    set gates 0
    foreach inst [$block getInsts] {
        if {[scan_is_clock_gate $inst]} {
            set test [$inst findITerm SCE]
            if {[$test getNet] ne $enable} {
                $test disconnect
                $test connect $enable
                incr gates
            }
        }
    }
    scan_remove_idle_ties
    puts "scan swap: $swapped flops, $gates clock gates moved to $scan_enable"
}

proc scan_remove_idle_ties {} {
    foreach inst [[flow_block] getInsts] {
        if {![string match "sky130_fd_sc_hd__conb_*" [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set used 1
                } else {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# Splits the placed scan flops into as many chains as there are scan
# inputs. Each chain takes a vertical strip of the core with an equal
# share of the flops, runs down its west half and back up its east half,
# so it starts and ends near the north edge where the scan pins are.
# A chain that would end on the first stage of a synchronizer ends one
# flop earlier instead. The flops default to every scan flop of the block,
# and a level with several clocks stitches each clock's flops apart
# (scan_clock_flops).
proc scan_stitch {scan_inputs scan_outputs first_stage_pattern {members {}}} {
    set block [flow_block]
    if {![llength $members]} {
        foreach inst [$block getInsts] {
            if {[scan_is_scan_flop $inst]} {
                lappend members $inst
            }
        }
    }
    set flops {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set count [llength $scan_inputs]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
        set down {}
        set up {}
        foreach flop $strip {
            if {[lindex $flop 0] < $middle} {
                lappend down $flop
            } else {
                lappend up $flop
            }
        }
        set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
        set order [lmap flop $order { lindex $flop 2 }]
        if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        scan_connect_chain $order [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]
        lappend lengths [llength $order]
    }
    scan_remove_idle_ties
    puts "scan stitch: chains of [join $lengths {, }] flops"
    return $lengths
}

# Scan flops clocked from one clock port, through buffers, inverters and
# clock gates
proc scan_clock_flops {clock_port} {
    set flops {}
    set nets [list [[[flow_block] findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_scan_flop $inst]} {
                lappend flops $inst
            } elseif {[scan_is_clock_gate $inst] || [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc scan_connect_chain {order scan_input scan_output} {
    set block [flow_block]
    set previous [scan_input_buffer $scan_input [lindex $order 0]]
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties each scan output low, through a tie cell and sometimes a
    # port buffer. The chain's last output takes the place of the tie.
    set port_net [[$block findBTerm $scan_output] getNet]
    set driver [scan_net_driver $port_net]
    if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        [$block findBTerm $scan_output] disconnect
        [$block findBTerm $scan_output] connect $previous
        if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
            odb::dbNet_destroy $port_net
        }
    }
}

# Port buffers went in before the chains, when the scan inputs drove
# nothing, so each scan input gets its own buffer here, placed at the first
# flop of its chain.
proc scan_input_buffer {scan_input first} {
    set block [flow_block]
    regsub -all {[^A-Za-z0-9]+} $scan_input _ name
    set name [string trimright $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::kit(port_buffer)] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect [[$block findBTerm $scan_input] getNet]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    return $net
}

proc scan_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# What a net reaches through buffers, delay cells and inverters: scan
# inputs of flops and ports, each with the number of inverters on the way.
# Hold repair puts delay cells on the chains.
proc scan_reach {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {__(?:clk)?(buf|inv|bufbuf|bufinv|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_[0-9]+$} $master -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inversions + ($kind in {inv bufinv})}]
                    }
                }
            }
        }
    }
    return $found
}

# Walks each chain from its scan input to its scan output. Every scan
# flop must lie on exactly one chain, with no inversion between flops.
proc scan_check_chains {scan_inputs scan_outputs} {
    set block [flow_block]
    set faults {}
    array set seen {}
    foreach scan_input $scan_inputs scan_output $scan_outputs {
        set net [[$block findBTerm $scan_input] getNet]
        set length 0
        while {1} {
            set flops {}
            set at_output 0
            foreach item [scan_reach $net] {
                lassign $item kind object inversions
                if {$kind eq "flop"} {
                    lappend flops $object
                    set name [$object getName]
                } else {
                    set at_output [expr {$at_output || $object eq $scan_output}]
                    set name $object
                }
                if {$inversions % 2} {
                    lappend faults "chain from $scan_input is inverted before $name"
                }
            }
            if {[llength $flops] == 0} {
                if {!$at_output} {
                    lappend faults "chain from $scan_input stops after $length flops"
                }
                break
            }
            if {[llength $flops] > 1} {
                lappend faults "chain from $scan_input splits after $length flops"
                break
            }
            set flop [lindex $flops 0]
            if {[info exists seen($flop)]} {
                lappend faults "chain from $scan_input reaches [$flop getName] a second time"
                break
            }
            set seen($flop) 1
            incr length
            set net [[$flop findITerm Q] getNet]
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[scan_is_scan_flop $inst]} {
            incr total
        }
    }
    if {[array size seen] != $total} {
        lappend faults "chains reach [array size seen] of $total scan flops"
    }
    return $faults
}
