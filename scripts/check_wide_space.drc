# ---------------------------------------------------------------------------
# check_wide_space.drc : TopMetal2 space beside wide lines, both sides of a pair
# ---------------------------------------------------------------------------
#
# The kit's rule TM2.bR sets 5 um of space beside a TopMetal2 line wider
# than 5 um over a parallel run of more than 50 um. The kit's deck measures
# it as a two-layer separation between TopMetal2 and its wide parts, and
# that separation reports no pair of lines that are both wide, such as the
# two nets of a core ring. This check measures every TopMetal2 space under
# the rule's value over the run, and keeps each one that touches a wide
# part on either side. Wide parts inside IND are left out, as the rule says.
#
# Variables (-rd), all required:
#   input    GDS to check
#   topcell  its top cell
#   rules    the kit's rule values (JSON), read by the keys TM2_bR (space),
#            TM2_bR_w (width) and TM2_bR_cr (parallel run)
#   report   marker database to write (lyrdb), an absolute path
#   summary  text summary to write: the rule's line, then the verdict

require "json"

%w[input topcell rules report summary].each do |name|
  raise "check_wide_space: variable #{name} is not set" if eval("$#{name}").to_s.empty?
end

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

values = JSON.parse(File.read($rules))["drc_rules"]
raise "check_wide_space: no drc_rules in #{$rules}" unless values
%w[TM2_bR TM2_bR_w TM2_bR_cr].each do |key|
  raise "check_wide_space: #{key} is not in #{$rules}" unless values.key?(key)
end
space = values["TM2_bR"].to_f
width = values["TM2_bR_w"].to_f
run   = values["TM2_bR_cr"].to_f

metal    = polygons(134, 0)
inductor = polygons(27, 0)

# Parts wider than the width: an opening by half of it
wide    = metal.not(inductor).sized(-width / 2.0).sized(width / 2.0)
spaces  = metal.space(space.um, projection_limits((run + 0.001).um, nil))
markers = spaces.polygons.interacting(wide)
markers.output("TM2.bR", "Space under #{space} um beside a TopMetal2 line wider than #{width} um over a run of more than #{run} um")

count = markers.count
lines = [
  format("TM2.bR  TopMetal2 134/0  width > %.2f um  run > %.2f um  space >= %.2f um  lines %d  markers %d",
         width, run, space, metal.count, count),
  "wide-line spacing: #{count == 0 ? 'PASS' : 'FAIL'} (#{count} markers)"
]
File.write($summary, lines.join("\n") + "\n")
lines.each { |line| puts line }
