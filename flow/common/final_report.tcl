# The stock report reads the SPEF without a corner, which left fast-corner
# hold a few ps away from sign-off. Each corner reads it on its own instead.
rename read_spef read_spef_all_corners
proc read_spef {args} {
  foreach corner $::env(CORNERS) {
    read_spef_all_corners -corner $corner {*}$args
  }
}
