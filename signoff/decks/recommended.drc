# The kit's recommended rule TM2.bR without shielding, as an own deck of the sign-off's drc
# check (items own/recommended/RULE).
#
# TM2.bR (SG13G2 Layout Rules, 5.25 TopMetal2): the space beside a TopMetal2 line wider than
# 5.0 um, over a parallel run of more than 50.0 um, is at least 5.0 um; shapes inside the
# inductor layer are not checked. The three figures are read from the kit's rule values, so
# the deck follows the kit.
#
# The sign-off's drc check runs the kit's deck with its recommended rules, TM2.bR among
# them, but the kit checks TM2.bR with shielding, and there each wide line's own copy
# stands between the two lines: it marks nothing even for two 10 um lines 3 um apart over
# 100 um. This deck repeats none of the kit's other rules.
#
# Run by the sign-off with $input, $top_cell and $report set; on its own:
#   klayout -b -r signoff/decks/recommended.drc -rd input=X.gds -rd top_cell=TOP -rd report=X.lyrdb
require 'json'

source($input, $top_cell)
report("kit recommended rules", $report)
deep

pdk_root = ENV['PDK_ROOT'].to_s
raise 'recommended.drc: PDK_ROOT is not set' if pdk_root.empty?
values_path = File.join(pdk_root, 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')
raise "recommended.drc: no rule values at #{values_path}" unless File.file?(values_path)
values = JSON.parse(File.read(values_path))
rules = values['drc_rules'] || values
%w[TM2_bR TM2_bR_w TM2_bR_cr].each do |key|
  raise "recommended.drc: no #{key} in #{values_path}" unless rules.key?(key)
end
space = rules['TM2_bR'].to_f
width = rules['TM2_bR_w'].to_f
run = rules['TM2_bR_cr'].to_f

topmetal2 = input(134, 0)
inductor = input(27, 0)
raise 'recommended.drc: the layout has no TopMetal2' if topmetal2.is_empty?

# Lines wider than the width: what survives shrinking by half the width and growing back.
# The check runs without shielding (transparent). No shape can stand between two lines
# less than 5.0 um apart, as TopMetal2's least width and space add up to more, so no
# shielding is lost.
checked = topmetal2.not(inductor)
wide = checked.sized(-(width / 2).um).sized((width / 2).um)
near = topmetal2.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil), transparent)
near.output('TM2.bR', "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
