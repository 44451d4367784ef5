# Equivalence inputs

lassign $argv role source target
set file [open $source]
set text [read $file]
close $file

# Open the scan_en pad on both sides. eqcheck compares pads at their pins, so a constant
# on the scan_en port would not reach the scan enables behind the pad.
set pattern {\n\s*sg13g2_IOPadIn u_pad_scan_en \(\s*\.(p2c|pad)\(([^)]*)\),\s*\.(p2c|pad)\(([^)]*)\)\s*\);}
if {![regexp $pattern $text whole first_pin first_net second_pin second_net]} {
  puts stderr "eqcheck_prepare: no scan_en pad in $source"
  exit 1
}
set core_net [expr {$first_pin eq "p2c" ? $first_net : $second_net}]
set text [string map [list $whole "\n  assign [string trim $core_net] = scan_en;"] $text]

if {$role eq "candidate"} {
  # Take the scan outputs off, as the golden's reference leaves them out
  if {![regexp -indices {module\s+petrolina_vbi\s*\(([^;]*)\);} $text whole ports]} {
    puts stderr "eqcheck_prepare: no module petrolina_vbi in $source"
    exit 1
  }
  set names [lmap port [split [string range $text {*}$ports] ,] {string trim $port}]
  set names [lsearch -all -inline -not -exact $names scan_out]
  set text [string replace $text {*}$ports [join $names ", "]]
  set text [regsub {\n\s*output\s*\[1:0\]\s*scan_out\s*;} $text "\n wire \[1:0\] scan_out;"]
  set text [regsub -all {\n\s*sg13g2_IOPad\w+ u_pad_scan_out_\d [^;]*;} $text ""]

  # Leave out the bond pads, which have no function
  set text [regsub -all {\n\s*bondpad_70x70 [^;]*;} $text ""]
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "eqcheck_prepare: $role $source -> $target"
