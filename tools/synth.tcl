#------------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
#------------------------------------------------------------------------------

# Run as: gatesyn tools/synth.tcl LEVEL OUT_DIR
# The make include exports LIB_DIR, RTL_FILES, SDC_FILE, THREADS and, for the
# top, BLACKBOXES.

lassign $argv level out_dir
set lib_dir $env(LIB_DIR)

set_thread_count $env(THREADS)

#==============================================================================
# Libraries
#==============================================================================

# The first library sets the units (ps, fF). LVT comes first and is the only
# flavour whose flip-flops may be used. RVT follows, and SLVT is taken only
# where the slack needs it. The SRAM views come last, since they are in ns.
set flavours {LVT RVT SLVT}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach flavour $flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

switch $level {
    part    { set macros {fakeram_256x128} }
    top     { set macros {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} }
    default { error "synth.tcl: level is part or top, not '$level'" }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lib_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lib_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lib_dir/$macro.lef
}

#==============================================================================
# Cells
#==============================================================================

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and latches come in later
# by script, the weak xp cells crowd pin access, and of the clock gates only
# ICGx1 (the cell the RTL names) is wanted.
set_dont_use {
    *DFFHQx4* *DFFLQx4*
    SDF* DHL* DLL* *xp*_ASAP7* *x1p*_ASAP7*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

#==============================================================================
# Design
#==============================================================================

# The top takes each partition as a black box until its placed views exist.
set read_options [list -top tfo_$level]
if {$level eq "top"} {
    foreach box $env(BLACKBOXES) {
        lappend read_options -blackbox $box
    }
}
read_rtl {*}$read_options {*}$env(RTL_FILES)

# Registers keep their source names and are never joined, so the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

switch $level {
    part { set_reset_inputs rst_n }
    top  { set_reset_inputs {rst_core_n rst_tim_n} }
}

# Inferred gates on the top's own registers cut the cells by a sixth and the
# estimated power by a third. Sets of 32 bits or more are gated, which keeps
# about 180 gates for the clock tree to balance, against 980 with no floor,
# for about the same area and power.
if {$level eq "top"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32
}

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The partition clock gates are held against removal, since each is always
# enabled while the core reset is active. Registers have no cell yet, so they
# are left out of the search.
set registers [dict create]
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
}
foreach cell [get_cells -hierarchical *] {
    if {![dict exists $registers [get_full_name $cell]] &&
        [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} {
        set_dont_touch $cell
    }
}

#==============================================================================
# Synthesis and results
#==============================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check            > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
if {$level eq "top"} {
    write_hints $out_dir/hints
}
write_netlist -flat $out_dir/tfo_$level.v
