# Floorplan set-up

# Apply the cell subset
# The stock floorplan step repairs timing before any stage sets the banned
# cells, so they are set here, or that repair picks SLVT flops.
if {![info exists ::env(DONT_USE_CELLS)] || [string trim $::env(DONT_USE_CELLS)] eq ""} {
  error "DONT_USE_CELLS is empty, so the cell subset would not hold"
}
set_dont_use $::env(DONT_USE_CELLS)
puts "floorplan: [llength $::env(DONT_USE_CELLS)] banned cell patterns"
