# Macro views by corner

# Return a macro's Liberty view at SS, TT or FF
# scripts/sram_views.py writes them into the folder that SRAM_VIEWS names (make sram-views).
proc macro_view {master process} {
  if {![info exists ::env(SRAM_VIEWS)]} {
    error "SRAM_VIEWS is not set, so the macros' corner views cannot be found"
  }
  set path $::env(SRAM_VIEWS)/${master}_$process.lib
  if {![file exists $path]} {
    error "no $process view of $master at $path"
  }
  return $path
}
