# TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR: a
# TopMetal2 line that runs for more than 50 um beside a TopMetal2 line wider
# than 5 um stands at least 5 um from it. The values come from the kit's rule
# table at run time, and the shapes are those of the kit's deck: TopMetal2
# drawing outside inductors, its wide parts found by shrinking and growing by
# half the width, and the space measured in projection over more than the
# run length. The kit's deck measures that space with KLayout's shielding,
# under which a wide line's own shape hides the line beside it, so it finds
# no gap between two wide lines (tests/cases/tm2_wide_space.py, first pair).
# This deck measures without shielding.
#
# The sign-off command runs it on the chip's GDS (decks.own in
# signoff/kimbolton.toml) with $input, $top_cell and $report;
# scripts/own_deck.sh runs it on the bad input.
require 'json'

[$input, $top_cell, $report].each do |value|
  raise "run with -rd input=GDS -rd top_cell=CELL -rd report=LYRDB" if value.to_s.empty?
end
pdk = ENV['PDK_ROOT'].to_s
raise "PDK_ROOT is not set" if pdk.empty?
table = File.join(pdk, 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')
rules = JSON.parse(File.read(table))['drc_rules'] or raise "no drc_rules in #{table}"
space, width, run = %w[TM2_bR TM2_bR_w TM2_bR_cr].map do |key|
  rules.key?(key) or raise "no #{key} in #{table}"
  rules[key].to_f
end

source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)
flat

topmetal2 = polygons(134, 0).merged
inductor = polygons(27, 0).merged
outside = topmetal2.not(inductor)
wide = outside.sized((-width / 2).um).sized((width / 2).um)
found = topmetal2.sep(wide, space.um, transparent, projection_limits(run.um + 0.001.um, nil))
found.output('TM2.bR', "Min. space of TopMetal2 lines if at least one line is wider than #{width} um " \
  "and the parallel run is more than #{run} um: #{space} um")
puts "TM2.bR #{found.count} markers, #{topmetal2.count} TopMetal2 polygons, #{wide.count} wide parts"
