# Extraction as sign-off makes it

set signoff_rcx_rules $platform/IHP_rcx_patterns.rules

# Set every cut layer back to the technology LEF's resistance before extraction. The
# platform's RC script gives its vias 2.0E-3 (kohm, meant for wire estimates), and the
# layout tool writes that into the technology, where every database of the flow keeps it.
# Extraction then priced each via at 2 ohm against sign-off's 20, and read tap 4's root
# net of release 1.0 at 0.092 ns against sign-off's 0.182 ns (R059).
proc extract_like_signoff {} {
  set tech [ord::get_db_tech]
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extraction: no cut layer $name in the technology"
    }
    $layer setResistance $ohms
  }
}
