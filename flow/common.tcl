# Layout stage set-up

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage_dir $build_dir/place
file mkdir $stage_dir $stage_dir/reports
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/$level.cfg
set_thread_count $::env(THREADS)

# Read the kit and any hardened blocks. Stages from the clock tree on load the slow and the
# fast corner together (layout_corners), so that hold is repaired where it is tightest.
set corner_suffix {SLOW ss TYPICAL tt FAST ff}
proc read_views {} {
    global tech corner_suffix
    read_lef $tech(TECH_LEF)
    foreach lef [concat $tech(SC_LEFS) $tech(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
        if {$lef ne ""} { read_lef $lef }
    }
    if {[info exists ::layout_corners]} {
        define_corners {*}[lmap corner $::layout_corners { dict get $corner_suffix $corner }]
        foreach corner $::layout_corners {
            set suffix [dict get $corner_suffix $corner]
            foreach lib [concat $tech(${corner}_LIBS) $tech(MACRO_LIBS) [block_libs $suffix]] {
                read_liberty -corner $suffix $lib
            }
        }
        return
    }
    set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SLOW"}]
    foreach lib [concat $tech(${corner}_LIBS) $tech(MACRO_LIBS) [block_libs [dict get $corner_suffix $corner]]] {
        read_liberty $lib
    }
}

# Timing views of the hardened blocks at one corner; BLOCK_LIBS names the slow ones
proc block_libs {suffix} {
    set libs {}
    foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
        if {$lib ne ""} { lappend libs [string map [list _ss.lib _$suffix.lib] $lib] }
    }
    return $libs
}

# Constraints and wire values
proc read_constraints {} {
    global tech
    read_sdc $::env(SDC_FILE)
    source $::env(TECH_DIR)/rc.tcl
    if {[file exists $::env(TECH_DIR)/rc_$::env(LEVEL).tcl]} {
        source $::env(TECH_DIR)/rc_$::env(LEVEL).tcl
    }
    set_dont_use $tech(DONT_USE_CELLS)
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        block_clock_latency
    }
}

# Before the tree is built, give each hardened block's clock pin an ideal latency of 0. The timer
# counts a latency set at a block's pin at the registers inside, so the pin itself is reached as
# early as the block's own tree is long, as the top's tree will reach it.
proc block_clock_latency {} {
    foreach lib [block_libs ss] {
        set master [regsub {_ss\.lib$} [file tail $lib] {}]
        foreach inst [find_instances $master] {
            set_clock_latency 0 [get_pins [$inst getName]/clk]
        }
        puts "constraints: $master clock pins at the latency of its own tree before the top's"
    }
}

# Checkpoints of the placement stages lie in place/, later ones in route/
proc stage_path {name} {
    global build_dir
    set folder [expr {[scan $name %d] <= 6 ? "place" : "route"}]
    file mkdir $build_dir/$folder
    return $build_dir/$folder/$name
}

# Open the checkpoint of an earlier stage
proc load_stage {name} {
    read_views
    read_db [stage_path $name].odb
    read_constraints
    puts "stage: loaded $name"
}

# Save this stage's checkpoint
proc save_stage {name} {
    write_db [stage_path $name].odb
    write_def [stage_path $name].def
    puts "stage: saved $name"
}

# Find instances by master and name pattern
proc find_instances {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a length in microns to a pitch
proc snap {value pitch {mode nearest}} {
    set steps [expr {double($value) / $pitch}]
    switch $mode {
        up      { set steps [expr {ceil($steps - 1e-9)}] }
        down    { set steps [expr {floor($steps + 1e-9)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $pitch}]
}

# Turn a strap setting into add_pdn_stripe options
proc pdn_strap {setting} {
    set options {}
    foreach {key value} $setting {
        lappend options -$key $value
    }
    return $options
}
