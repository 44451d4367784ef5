# Timing corners of the layout stages

# Read technology and cells, then the slow and fast corners with their pads and memories.
# Repair after the clock tree meets setup at the slow corner and hold at both.
proc read_corner_views {} {
  global tech_lef cell_lefs corner_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}
