source flow/settings.tcl
set_thread_count $threads

# the spliced DEF as a database, for the finishing stage and the reports
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)

# design rules on the spliced layout as a whole; the router's own report only saw its copy, in
# which a branch and its held net are two nets
drt::check_drc -output_file $::env(ECO_DRC)
