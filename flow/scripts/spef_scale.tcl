# Slow and fast SPEF from the typical one
# The kit's rules hold one model, the nominal one, so the other corners are the
# same extraction with every capacitance scaled by the file's capacitance unit:
# 1.12 at the slow corner and 0.88 at the fast one, as sign-off times them.
# Resistance stays nominal at every corner.
proc write_corner_spefs {stem} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open ${stem}_typ.spef r]
    set out [open ${stem}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
        set scaled 1
        break
      }
      if {[string match {\*D_NET*} $line] || [string match {\*NAME_MAP*} $line]} break
      puts $out $line
    }
    if {!$scaled} {
      close $in
      close $out
      file delete ${stem}_$corner.spef
      error "no *C_UNIT in the header of ${stem}_typ.spef"
    }
    fcopy $in $out
    close $in
    close $out
    puts "$corner: ${stem}_$corner.spef, capacitance x $scale"
  }
}
