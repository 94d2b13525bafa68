# Slow and fast corners

# Read every library at the slow corner and its FF twin at the fast one
proc read_corner_libraries {liberty_files} {
  define_corners slow fast
  foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
    read_liberty -corner fast [string map {_SS_ _FF_} $liberty]
  }
}

# Extract the layout into SPEF and annotate both corners with it. Extraction
# refuses a layout with shorts, and the stage then times on global routes.
proc annotate_corners {stage spef rules} {
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    puts "$stage: extraction refused the layout ($message), estimating from the global routes"
    estimate_parasitics -global_routing
  } else {
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}
