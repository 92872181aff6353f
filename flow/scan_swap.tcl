# ============================================================================
# scan_swap.tcl : scan flops and clock gate test enables
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count 0
set gate_count 0

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# SDFH and SDFL keep the QN output of the plain flops, so only SE and SI
# are new. A new instance takes the old name, which the checks pair on.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin_name]} {
        continue
    }
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] "[$inst getName]__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr scan_count
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Every gate
# must pass the clock while the chains shift.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gate_count
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

puts "Scan: $scan_count flops swapped, $gate_count clock gate test enables on scan_en"
