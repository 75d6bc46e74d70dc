source flow/corners.tcl
set_thread_count $threads
read_db [flow_setting FINISH_ODB $backend_dir/eco.odb]
set final_def [flow_setting FINAL_DEF build/final/$design.def]
set final_gds [flow_setting FINAL_GDS build/final/$design.gds]

# filler cells
# decap cells carry metal 1 of their own, so after routing only plain fillers go in
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $backend_dir/final.odb
file mkdir [file dirname $final_def]
write_def $final_def

# stream out
# the memories have no layout and stay empty; the merge also fails on any M7 shape in a band
set bands [join [lmap band [m7_bands] { join $band : }] ,]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set cell_gds [lmap lef $cell_lefs { regsub {_1x_(\d+a)\.lef$} [string map {/lef/ /gds/} $lef] {_\1.gds} }]
exec klayout -zz -r flow/merge_gds.py -rd design_def=$final_def -rd out=$final_gds \
    -rd lefs=[join $lefs ,] -rd gds=[join $cell_gds ,] -rd empty=fake.* -rd bands=$bands \
    -rd tech=$platform_dir/KLayout/asap7.lyt >@ stdout 2>@ stderr
