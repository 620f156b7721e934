# TopMetal2 wide-line space (SG13G2 layout rules, TopMetal2, rule TM2.bR): beside a TopMetal2 line wider than
# 5.0 um, over a parallel run of more than 50 um, the space is at least 5.0 um.
# The values are read from the kit's rule table at run time. Each pair of edges that faces at less than the
# space with a projection over the run is a marker, whichever of the two lines is the wide one.
# Two-layer checks shield by default: an edge of the wide part is hidden by the drawn line that it lies on,
# so the check is transparent, which finds a pair of wide lines too (two 10 um lines 2 um apart over 100 um
# give a marker each way, tests/test_topmetal2_rule.py).
#
# run by signoff as an own deck ([decks] own), or alone:
#   klayout -b -r rules/topmetal2.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb

require 'json'

source($input, $top_cell)
report("TopMetal2 wide-line space", $report)
deep

table = File.join(ENV['PDK_ROOT'] || '/opt/pdk', 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')
raise "no rule table at #{table}" unless File.file?(table)
rules = JSON.parse(File.read(table))['drc_rules'] || {}
%w[TM2_bR TM2_bR_w TM2_bR_cr].each { |key| raise "rule table has no #{key}" unless rules.key?(key) }
space = rules['TM2_bR'].to_f
width = rules['TM2_bR_w'].to_f
run = rules['TM2_bR_cr'].to_f

topmetal2 = input(134, 0)
# the parts of lines wider than the width: an opening by half of it keeps them and drops the rest
wide = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
# the run is more than the limit: one database unit over it
markers = topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
markers.output('TM2.bR', "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
