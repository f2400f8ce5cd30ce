# ----------------------------------------------------------------------
# read_views.tcl    The block's abstract and models as a top reads them
# ----------------------------------------------------------------------

source $::env(HANDOFF_VARS)
set views $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $views/tru.lef
if {[[ord::get_db] findMaster tru] eq "NULL"} {
    error "read_views: tru.lef gives no master tru"
}

foreach corner {SS FF} {
    read_liberty $views/tru_$corner.lib
    if {[get_lib_cells tru_$corner/tru] eq ""} {
        error "read_views: tru_$corner.lib gives no cell tru"
    }
}
puts "read_views: done"
