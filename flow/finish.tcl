# ---------------------------------------------------------------
# finish.tcl  Fill, final views and GDS
# ---------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $common(threads)

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : $common(build)}]
set reports $build/reports
read_db $build/antenna_eco.odb
source flow/read_libs.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
# Plain fill cells only, because the kit's decap cells break M1.b
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $route(fill_cells) $build/final.v
report_design_area

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
set gds_files [list $finish(cell_gds)]
set lef_files [list $common(stdcell_dir)/lef/sg13g2_tech.lef $common(stdcell_dir)/lef/sg13g2_stdcell.lef]
foreach master $common(sram_masters) {
    lappend gds_files $finish(sram_gds_dir)/$master.gds
    lappend lef_files $common(sram_dir)/lef/$master.lef
}
set command [list $::env(PYTHON_EXE) $finish(stream_script) --def $build/final.def --top $common(design) \
    --technology $finish(technology) --layer-map $finish(layer_map) --out $build/final.gds]
foreach file $lef_files {
    lappend command --lef $file
}
foreach file $gds_files {
    lappend command --gds $file
}
file delete -force $build/final.gds
puts [exec {*}$command 2>@1]
