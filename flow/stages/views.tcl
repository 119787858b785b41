# ==============================================================================
# views.tcl  hand-off views of the final database
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views

set view $::env(VIEW)
if {$view ni {netlist parasitics sdc model}} {
    error "views: no view $view"
}
read_db $build/6_final.odb

# The committed views name the target that writes them. The line goes in
# after the tool has written the file, above the tool's own header.
proc mark_generated {path comment} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel $comment
    puts -nonewline $channel $text
    close $channel
}

proc um_text {value} {
    set text [format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
    return [regsub {\.?0+$} $text ""]
}

# ------------------------------------------------------------------------------
# Netlists and abstract
# ------------------------------------------------------------------------------

if {$view eq "netlist"} {
    # Taps, decaps and fill have supply pins alone. They stay out of the
    # logical netlist and remain in the one with supplies, which LVS reads.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pg.v

    # The abstract covers every occupied layer up to met4 whole. On met5 it
    # blocks only the supply straps, so the chip can route between them.
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                    lappend straps [list [$shape yMin] [$shape xMin] \
                        "     RECT  [um_text [$shape xMin]] [um_text [$shape yMin]] [um_text [$shape xMax]] [um_text [$shape yMax]] ;"]
                }
            }
        }
    }
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set layer ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^  OBS$} $line]} {
            set layer obs
        } elseif {$layer ne "" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
            if {$layer eq "met5"} {
                set sorted [lsort -unique -index 2 $straps]
                set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
                lappend kept $line {*}[lmap strap $sorted {lindex $strap 2}]
                incr replaced
                continue
            }
        } elseif {$layer eq "met5" && [regexp {^\s+RECT } $line]} {
            continue
        } elseif {[regexp {^  END$} $line]} {
            set layer ""
        }
        lappend kept $line
    }
    if {$replaced != 1} {
        error "views: the abstract has $replaced met5 obstructions, expected one"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    mark_generated $lef "# $design.lef  abstract written by make views from 6_final.odb"
}

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

# Each corner is extracted in a session of its own with the kit's rules for
# that corner, the rules that the sign-off's parasitics use.
set view_corners {
    ss  ss_100C_1v60
    tt  tt_025C_1v80
    ff  ff_n40C_1v95
}

if {$view eq "parasitics"} {
    set corner $::env(CORNER)
    extract_corner $corner $views/$design.$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# With the tree built, the mode's SDC propagates the clocks and refers each
# port budget to a register at the mean arrival. The written copy holds the
# result and needs none of the procedures that the SDC sources.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_kit_liberty
    dict for {corner file} $corners {
        read_spef -corner $corner $views/$design.$corner.spef
    }

    set ::clock_tree_built 1
    read_mode $mode
    set sdc $views/$design.$mode.sdc
    write_sdc -no_timestamp $sdc

    # The model is written from a copy without the port budgets, because the
    # model view sets input delays of its own, and without the clock ports'
    # driving cells, which write_timing_model would count into every arc.
    # The data inputs keep theirs, so that their wires are timed with the
    # driver's waveform. A second copy without any driving cell serves to
    # take the drivers' delay out again.
    if {$mode eq "func"} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set channel [open $sdc]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set undriven {}
        foreach line $lines {
            if {[regexp {^set_(driving_cell|input_delay|output_delay) } $line] && [string index $line end] eq "\\"} {
                error "views: a continued line in the written SDC: $line"
            }
            if {[regexp {^set_(input|output)_delay } $line]} {
                continue
            }
            if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> ports]} {
                set clocks [lmap port $ports {expr {$port in $clock_ports}}]
                if {1 in $clocks && 0 in $clocks} {
                    error "views: clock and data ports share a driving cell line: $line"
                }
                if {0 in $clocks} {
                    lappend kept $line
                }
                continue
            }
            lappend kept $line
            lappend undriven $line
        }
        set channel [open $build/timing_model.sdc w]
        puts -nonewline $channel [join $kept \n]
        close $channel
        set channel [open $build/timing_model_undriven.sdc w]
        puts -nonewline $channel [join $undriven \n]
        close $channel
    }

    mark_generated $sdc "# $design.$mode.sdc  mode $mode, written by make views from 6_final.odb"
}

# ------------------------------------------------------------------------------
# Timing model by corner
# ------------------------------------------------------------------------------

# Each corner is loaded alone. With several loaded, the fast model takes the
# slow clock-to-output delays and hides hold misses at the next level.
if {$view eq "model"} {
    set corner $::env(CORNER)
    set name [dict get $view_corners $corner]
    define_corners $corner
    read_liberty -corner $corner $cell_lib/sky130_fd_sc_hd__$name.lib
    foreach macro [installed_macros] {
        read_liberty -corner $corner $build/setup/lib/$macro.lib
    }
    read_spef $views/$design.$corner.spef

    # Pin edges of the chip's drivers
    # The model takes the edge that each driving cell of the functional SDC
    # gives its pin. An ideal edge at the clock pin times the first clock
    # buffers about 80 ps early at ss.
    read_sdc $views/$design.func.sdc
    sta::find_timing
    set edges {}
    foreach port [all_inputs] {
        set pin [sta::get_port_pin $port]
        dict set edges [get_full_name $port] [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }

    # OpenSTA can't remove a driving cell, so the constraints are cleared and
    # read again without the clock ports' ones.
    set clock_edges {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_edges [get_full_name $source] [dict get $edges [get_full_name $source]]
        }
    }
    sta::clear_sta
    read_spef $views/$design.$corner.spef
    read_sdc $build/timing_model.sdc
    dict for {port slews} $clock_edges {
        lassign $slews rise fall
        set_input_transition -rise $rise [get_ports $port]
        set_input_transition -fall $fall [get_ports $port]
    }

    set lib $views/$design.$corner.lib
    write_timing_model -library_name ${design}_$name -cell_name $design $lib

    # Setup and hold arcs: {port {{related type} {rise|fall value}}}
    set channel [open $lib]
    set lines [split [read $channel] \n]
    close $channel
    set checks {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising)} $line -> type]} {
            dict set checks $port [list $related $type] {}
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        } elseif {[regexp {^\s*values\("([^",]+)"\)} $line -> value] && [dict exists $checks $port [list $related $type]]} {
            dict set checks $port [list $related $type] $edge $value
        }
    }

    # Derate terms
    # write_timing_model times the block with the SDC's derates moved aside.
    # The chip derates the clock-to-output delays like any cell arc, but no
    # derate of the chip reaches a setup or hold arc, so these take the
    # block's derate term. Every input is timed again the way the tool times
    # it, from a zero input delay on the arc's clock, with the derates and
    # without. The figure without them must equal the written one, or the
    # paths are not the tool's.
    proc input_figure {port clock type edge} {
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        set figure ""
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock_edge [$end target_clk_edge]
            if {$clock_edge eq "NULL" || [get_name [$clock_edge clock]] ne $clock} {
                continue
            }
            set data  [$end data_arrival_time]
            set delay [$end target_clk_delay]
            set value [expr {1e9 * ($side eq "max" ? $data - $delay + [$end margin] : $delay - $data + [$end margin])}]
            if {$figure eq "" || $value > $figure} {
                set figure $value
            }
        }
        return $figure
    }

    dict for {port arcs} $checks {
        foreach arc [dict keys $arcs] {
            set_input_delay 0.0 -add_delay -clock [lindex $arc 0] [get_ports $port]
        }
    }
    set derated {}
    dict for {port arcs} $checks {
        dict for {arc values} $arcs {
            dict for {edge value} $values {
                dict set derated $port $arc $edge [input_figure $port {*}$arc $edge]
            }
        }
    }

    # Arrivals at the cells that each data input drives
    proc load_arrivals {port} {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        set times {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            foreach key {max_rise max_fall min_rise min_fall} {
                dict set times [get_full_name $pin] $key [get_property $pin arrival_$key]
            }
        }
        if {![dict size $times]} {
            error "views: $port drives no cell"
        }
        return $times
    }
    set driven {}
    dict for {port arcs} $checks {
        dict set driven $port [load_arrivals $port]
    }

    unset_timing_derate
    set terms {}
    dict for {port arcs} $checks {
        dict for {arc values} $arcs {
            dict for {edge value} $values {
                set nominal [input_figure $port {*}$arc $edge]
                set figure [dict get $derated $port $arc $edge]
                if {$nominal eq "" || $figure eq "" || abs($nominal - $value) > 0.001} {
                    error "views: $port [lindex $arc 1] $edge is $value ns in the model, but timed again [expr {$nominal eq "" ? "without a path" : "$nominal ns"}]"
                }
                set term [expr {$figure - $nominal}]
                dict set terms $port $arc $edge $term
                puts [format "views: %-3s %-16s %-12s %-4s %8.3f ns, derate term %+.3f ns" $corner $port [lindex $arc 1] $edge $value $term]
            }
        }
    }

    # Driver terms
    # The arcs above hold the delay of the driving cell and of the pin's wire
    # as the driver's waveform gives them. The chip times its own driver to
    # the pin, and the model carries the pin's wire from an edge at the pin,
    # so the difference between the two, at the cells that the pin drives,
    # comes out of each arc: the least difference for setup and the largest
    # for hold. With an edge at the pin in place of the driver, the slew
    # degraded along the wire a second time, and on route-6 the model read
    # the hold of sample_data[32] at ss 29 ps kinder than flat timing.
    sta::clear_sta
    read_spef $views/$design.$corner.spef
    read_sdc $build/timing_model_undriven.sdc
    dict for {port slews} $edges {
        lassign $slews rise fall
        set_input_transition -rise $rise [get_ports $port]
        set_input_transition -fall $fall [get_ports $port]
    }
    dict for {port arcs} $checks {
        foreach arc [dict keys $arcs] {
            set_input_delay 0.0 -add_delay -clock [lindex $arc 0] [get_ports $port]
        }
    }
    sta::find_timing
    dict for {port arcs} $checks {
        set ideal [load_arrivals $port]
        dict for {arc values} $arcs {
            set type [lindex $arc 1]
            dict for {edge value} $values {
                set key [expr {$type eq "setup_rising" ? "max" : "min"}]_$edge
                set differences {}
                dict for {load times} [dict get $driven $port] {
                    lappend differences [expr {[dict get $times $key] - [dict get $ideal $load $key]}]
                }
                if {$type eq "setup_rising"} {
                    set driver [expr {-[tcl::mathfunc::min {*}$differences]}]
                } else {
                    set driver [tcl::mathfunc::max {*}$differences]
                }
                dict set terms $port $arc $edge [expr {[dict get $terms $port $arc $edge] + $driver}]
                puts [format "views: %-3s %-16s %-12s %-4s driver term %+.3f ns" $corner $port $type $edge $driver]
            }
        }
    }

    # Derate and driver terms into the written arcs
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        } elseif {[regexp {^(\s*values\(")([^",]+)("\).*)$} $line -> head value tail]
                  && [dict exists $terms $port [list $related $type] $edge]} {
            set line $head[format %.5f [expr {$value + [dict get $terms $port [list $related $type] $edge]}]]$tail
        }
        lappend kept $line
    }
    set channel [open $lib w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    mark_generated $lib "/* $design.$corner.lib  timing model at $name, written by make views from 6_final.odb; setup and hold with the block's derates, delays without; SRAM arcs from the macro's typical view */"
}
