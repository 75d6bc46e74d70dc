lassign $argv out_dir top parameters rtl_files
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(MUTANT_THREADS)] ? $::env(MUTANT_THREADS) : 4}]

# slow corner, LVT and SLVT, memories last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_32x46.lib $lib_dir/fakeregfile_32x46.lib

set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their RTL names and polarity, and equal ones stay apart, so that the proof from
# reset pairs them with the reference; merged decode registers left a lane proof open
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$rtl_files
link_design

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# no clock is given, so the build is for area
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
