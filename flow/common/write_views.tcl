source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session
# With several corners loaded, every timing model got the slow corner's clock-to-output,
# which would hide hold misses at the next level up.
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set views $::env(VIEW_DIR)

# constraints as signed off
# The flow sets SCAN_ENABLE_FREE, under which the functional constraints leave scan_en free.
# A model is written from the constraints as they are signed off, with scan_en held, unless
# the level asks for a model of both modes (VIEW_SCAN_FREE): the top's flow and sign-off read
# one slice model a corner in both of their modes, so the slice's functional model keeps
# scan_en free and its scan ports timed.
if {!([info exists ::env(VIEW_SCAN_FREE)] && $::env(VIEW_SCAN_FREE))} {
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
}
file mkdir $views
set libraries [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# parasitics of the corner
# The flow's extraction rules are nominal only. The corners scale their capacitance by 12%,
# as the sign-off corners do, since the kit's own minimum and maximum rule sets give two to
# three times the nominal capacitance.
# The functional session writes the corner's SPEF of the hand-off. A session of another
# mode extracts again into a scratch file, so that all sessions can run side by side and
# the hand-off SPEF is written once.
set parasitics $views/$::env(DESIGN_NAME)_$corner.spef
if {$mode ne "func"} {
    set parasitics $::env(OBJECTS_DIR)/views_${mode}_$corner.spef
}
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $parasitics
read_spef $parasitics

# constraints without port drivers or port delays, with the parasitics read again after them
# write_timing_model would count the clock port's driving cell into every arc, and it sets
# the port delays aside in any case. The ports are given slews of their own below.
set ::clock_tree_built 1
# Each mode reads its own constraints, named after the functional ones (tcspc_slice_shift.sdc).
set constraints $::env(CONSTRAINTS_SDC)
if {$mode ne "func"} {
    set constraints [file rootname $constraints]_$mode.sdc
}
if {![file exists $constraints]} {
    utl::error FLW 995 "no constraints $constraints for mode $mode"
}
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
}
source $constraints
foreach command $left_out {
    rename ::$command {}
    rename ::kept_$command ::$command
}
set_propagated_clock [all_clocks]

# clock edges at the clock ports
# The top's tree brings hclk and tclk to the slice pins with 0.095 to 0.101 ns of slew at
# the slow corner, so the latencies inside the model start from an edge of 0.1 ns.
set clock_ports [all_inputs]
foreach port [all_inputs -no_clocks] {
    set clock_ports [lsearch -all -inline -not -exact $clock_ports $port]
}
set_input_transition 0.1 $clock_ports
read_spef $parasitics

# timing model
set name $::env(DESIGN_NAME)_$corner
if {$mode ne "func"} {
    set name $::env(DESIGN_NAME)_${mode}_$corner
}
set model $views/$name.lib
write_timing_model -library_name $name $model.scalar

# setup and hold of the inputs against their slew
# write_timing_model times every input from an ideal edge and without the derates, so a
# slow edge from the level above and the 5% on-chip variation inside this level were both
# missing from its scalar checks. Each check is timed again here at the slews of the cell
# library's own axis, with the derates in place, and written as a table over the slew of
# the input pin. Every input is launched by each clock in turn, and only the paths that
# the same clock captures count, as write_timing_model counts them.
set slews {0.0186 0.0966 0.174 0.3294 0.6408 1.263 2.5074}
set inputs [all_inputs -no_clocks]
set margins [dict create]
set reached [dict create]
foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
        set name [get_name $port]
        set clocks [lmap clock [all_clocks] { get_name $clock }]
        if {[dict exists $reached $name]} {
            set clocks [dict get $reached $name]
        }
        set found {}
        foreach clock $clocks {
            set_input_delay 0.0 -clock $clock $port
            foreach {side check} {max setup min hold} {
                foreach input {rise fall} {
                    foreach path_end [find_timing_paths -${input}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                        set target [$path_end target_clk]
                        if {$target in {"" NULL} || [get_name $target] ne $clock || [$path_end is_output_delay]} {
                            continue
                        }
                        set path [$path_end path]
                        set start [$path start_path]
                        set data [expr {[$path arrival] - [$start arrival]}]
                        set latency [$path_end target_clk_delay]
                        set margin [expr {$side eq "max" ? $data - $latency : $latency - $data}]
                        set margin [expr {($margin + [$path_end margin]) * 1e9}]
                        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                        set key [list $name $clock ${check}_$edge $input $slew]
                        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                            dict set margins $key $margin
                        }
                        lappend found $clock
                    }
                }
            }
            unset_input_delay -clock $clock $port
        }

        # the later slews need only the clocks that this input reaches
        dict set reached $name [lsort -unique $found]
    }
}

# checks as tables
# The scalar checks are dropped, and each input pin gets its tables after its capacitance.
set tables [dict create]
dict for {key margin} $margins {
    lassign $key name clock type input slew
    set check [list $clock $type $input]
    set values {}
    if {[dict exists $tables $name $check]} {
        set values [dict get $tables $name $check]
    }
    dict set tables $name $check [lappend values [format %.5f $margin]]
}
set scalar [open $model.scalar]
set lines [split [read -nonewline $scalar] \n]
close $scalar
set output [open $model w]
set pin ""
set group {}
foreach line $lines {
    if {[llength $group]} {
        lappend group $line
        if {$line eq "$indent\}"} {
            if {![regexp {timing_type : (setup|hold)_} [join $group \n]]} {
                puts $output [join $group \n]
            }
            set group {}
        }
        continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
        set group [list $line]
        continue
    }
    if {[regexp {^  (type|cell) ?\(} $line] && ![info exists template_written]} {
        puts $output "  lu_table_template(input_slew) \{"
        puts $output "    variable_1 : constrained_pin_transition;"
        puts $output "    index_1(\"[join $slews {, }]\");"
        puts $output "  \}"
        set template_written 1
    }
    puts $output $line
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {![regexp {^(\s*)capacitance :} $line -> indent] || ![dict exists $tables $pin]} {
        continue
    }
    set checks [dict create]
    dict for {key values} [dict get $tables $pin] {
        lassign $key clock type input
        if {[llength $values] != [llength $slews]} {
            utl::error FLW 993 "$pin: $type against $clock timed at [llength $values] of [llength $slews] slews"
        }
        dict set checks [list $clock $type] $input $values
    }
    dict for {key inputs} $checks {
        lassign $key clock type
        puts $output "${indent}timing() \{"
        puts $output "$indent  related_pin : \"$clock\";"
        puts $output "$indent  timing_type : $type;"
        dict for {input values} $inputs {
            puts $output "$indent  ${input}_constraint(input_slew) \{"
            puts $output "$indent    index_1(\"[join $slews {, }]\");"
            puts $output "$indent    values(\"[join $values {, }]\");"
            puts $output "$indent  \}"
        }
        puts $output "$indent\}"
    }
}
close $output
file delete $model.scalar
utl::info FLW 990 "timing model of the $corner corner in $mode mode in $views"

# clock insertion behind the clock pins, as the timing model counts it
# Mean clock insertion of the block's registers at this corner, for the tree of the level
# above: each register's rising arrival midway between early and late, the SRAM clock pins
# left out, as the project's clock report counts it. It is read in this session, from a
# 0.1 ns edge at the clock pin and without the port's driving cell, so that it is the
# insertion that the model's own arcs hold. Read in a session with the block's constraints
# whole, it counted the driving cell's delay into the pin's net (0.098 ns on hclk at the
# slow corner) and stood 0.12 ns (hclk) and 0.17 ns (tclk) above the registers' arrival
# behind the pins in the flat reading of run release-1.1-fifth. It is read after the model
# is written: read before write_timing_model, it changed the model (every input pin 0.01 pF
# more, and its arcs by up to 0.3 ps).
if {$mode eq "func" && [info exists ::env(VIEW_INSERTION)] && $::env(VIEW_INSERTION)} {
    set path $views/$::env(DESIGN_NAME)_clock_$corner.txt
    set insertion [open $path.partial w]
    puts $insertion "# $::env(DESIGN_NAME) clock insertion at the $corner corner on extracted parasitics, from a 0.1 ns\
        edge at the clock pin without a driving cell, written by write_views.tcl"
    puts $insertion "# clock registers count min_ns mean_ns max_ns"
    foreach clock [lmap found [all_clocks] {get_name $found}] {
        set mids {}
        foreach pin [all_registers -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                continue
            }
            if {[lmap found [get_property $pin clocks] {get_full_name $found}] ne $clock} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                utl::error FLW 1036 "no $clock arrival at [get_full_name $pin]"
            }
            lappend mids [expr {($early + $late) / 2}]
        }
        if {![llength $mids]} {
            utl::error FLW 1037 "no register on $clock"
        }
        puts $insertion [format "insertion %s registers %d %.4f %.4f %.4f" $clock [llength $mids] \
            [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [tcl::mathfunc::max {*}$mids]]
    }
    close $insertion
    file rename -force $path.partial $path
    utl::info FLW 1038 "clock insertion of the $corner corner in $path"
}

# abstract and netlist, once
set abstract $views/$::env(DESIGN_NAME).lef
if {$corner eq "typ" && $mode eq "func"} {
    write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
    if {![info exists ::env(KEEPOUT_SIZE)]} {
        write_abstract_lef -bloat_occupied_layers $abstract
        utl::info FLW 991 "abstract and netlist in $views"
    }
}

# monitor keep-out
# The bloated obstructions cover the whole outline, because the keep-out's own routing
# obstructions count as occupied. They are cut back around the keep-out, and the OVERLAP
# layer gives the block its L-shaped outline, so that the chip can place the monitor there.
if {$corner eq "typ" && $mode eq "func" && [info exists ::env(KEEPOUT_SIZE)]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout [expr {round($::env(KEEPOUT_SIZE) * $micron)}]
    set left [expr {[$die xMax] - $keepout}]
    set right [$die xMax]
    set bottom [$die yMin]
    set top [expr {[$die yMin] + $keepout}]

    proc in_keepout {x1 y1 x2 y2} {
        upvar #0 left left right right bottom bottom top top
        expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}
    }

    proc lef_micron {value origin} {
        upvar #0 micron micron
        regsub {\.0$} [expr {($value - $origin) / double($micron)}] {} text
        return $text
    }

    # nothing of the block's own inside it
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            utl::error FLW 996 "instance [$inst getName] lies in the keep-out"
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    utl::error FLW 996 "a strap of [$net getName] lies in the keep-out"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set box [$path_shape cget -shape]
                if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    utl::error FLW 996 "a wire of [$net getName] lies in the keep-out"
                }
            }
        }
    }

    # obstructions cut back, pins checked
    write_abstract_lef -bloat_occupied_layers $abstract.bloated
    set input [open $abstract.bloated]
    set lines [split [read -nonewline $input] \n]
    close $input
    file delete $abstract.bloated
    set output [open $abstract w]
    set section ""
    foreach line $lines {
        if {$line eq "  OBS"} {
            set section obstruction
        }
        if {$section eq "obstruction" && $line eq "  END"} {
            puts $output "    LAYER OVERLAP ;"
            foreach {x1 y1 x2 y2} [list [$die xMin] [$die yMin] $left [$die yMax] $left $top [$die xMax] [$die yMax]] {
                puts $output "     RECT  [lef_micron $x1 [$die xMin]] [lef_micron $y1 [$die yMin]] [lef_micron $x2 [$die xMin]] [lef_micron $y2 [$die yMin]] ;"
            }
            set section ""
        }
        if {![regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> prefix x1 y1 x2 y2]} {
            puts $output $line
            continue
        }
        lassign [lmap value [list $x1 $y1 $x2 $y2] origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
            expr {round($value * $micron) + $origin}
        }] x1 y1 x2 y2
        if {![in_keepout $x1 $y1 $x2 $y2]} {
            puts $output $line
            continue
        }
        if {$section ne "obstruction"} {
            close $output
            file delete $abstract
            utl::error FLW 997 "pin shape [string trim $line] lies in the keep-out"
        }

        # the parts west, east, south and north of the keep-out
        set pieces [list \
            $x1 $y1 [expr {min($x2, $left)}] $y2 \
            [expr {max($x1, $right)}] $y1 $x2 $y2 \
            [expr {max($x1, $left)}] $y1 [expr {min($x2, $right)}] [expr {min($y2, $bottom)}] \
            [expr {max($x1, $left)}] [expr {max($y1, $top)}] [expr {min($x2, $right)}] $y2]
        foreach {x1 y1 x2 y2} $pieces {
            if {$x1 < $x2 && $y1 < $y2} {
                puts $output "$prefix[lef_micron $x1 [$die xMin]] [lef_micron $y1 [$die yMin]] [lef_micron $x2 [$die xMin]] [lef_micron $y2 [$die yMin]] ;"
            }
        }
    }
    close $output
    utl::info FLW 991 "abstract and netlist in $views, the abstract clear of the [expr {$keepout / double($micron)}] um keep-out"
}
