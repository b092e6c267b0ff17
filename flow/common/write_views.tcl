source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session
# With several corners loaded, every timing model got the slow corner's clock-to-output,
# which would hide hold misses at the next level up.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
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
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
set parasitics $views/$::env(DESIGN_NAME)_$corner.spef
write_spef $parasitics
read_spef $parasitics

# constraints without port drivers or port delays, with the parasitics read again after them
# write_timing_model would count the clock port's driving cell into every arc, and it sets
# the port delays aside in any case. The ports are given slews of their own below.
set ::clock_tree_built 1
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
}
source $::env(CONSTRAINTS_SDC)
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
set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model.scalar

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
utl::info FLW 990 "timing model and parasitics of the $corner corner in $views"

# abstract and netlist, once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
    utl::info FLW 991 "abstract and netlist in $views"
}
