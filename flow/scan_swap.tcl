# Scan flop swap

source [file dirname [info script]]/common.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set enable_net [[$block findBTerm $SCAN_ENABLE] getNet]
if {$enable_net eq "NULL"} {
    error "scan swap: port $SCAN_ENABLE has no net"
}

# Swap every plain flop for the scan flop of the same drive and Vt
set swapped 0
foreach inst [find_instances DFFHQNx*] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $plain -> drive suffix]} {
        error "scan swap: no scan twin for $plain"
    }
    set scan [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    if {$scan eq "NULL"} {
        error "scan swap: no SDFHx${drive}_$suffix for [$inst getName]"
    }

    # Replace the instance under its own name, since the pin counts differ
    set name [$inst getName]
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block $scan $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SE] connect $enable_net
    incr swapped
}

# Refuse any flop left without a scan twin
set left [find_instances DFF*]
if {[llength $left] > 0} {
    error "scan swap: [llength $left] flops left plain, such as [[lindex $left 0] getName] ([[[lindex $left 0] getMaster] getName])"
}
# Drive each SRAM's clock pin from a strong clock gate. The wrappers instantiate the kit's
# ICGx1, which gives the macro's 25 fF clock pin about 200 ps of slew at TT.
set macro_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set macro_gates 0
foreach inst [find_instances ICGx1_ASAP7_75t_R] {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { continue }
    set macros 0
    foreach iterm [$gated getITerms] {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} { incr macros }
    }
    if {!$macros} { continue }
    if {![$inst swapMaster $macro_gate]} {
        error "scan swap: [$inst getName] can't take [$macro_gate getName]"
    }
    incr macro_gates
}
set macro_count [llength [find_instances fakeram*]]
if {$macro_gates != $macro_count} {
    error "scan swap: $macro_gates macro clock gates for $macro_count macros"
}

global_connect
puts "scan swap: $swapped flops now SDFH, enable on [$enable_net getName]"
puts "scan swap: $macro_gates macro clock gates now [$macro_gate getName]"
save_stage 3_scan_swap
