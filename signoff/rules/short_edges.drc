# ============================================================================
# short_edges.drc : M1 to M3 gaps under 18 nm that touch a short edge
# ============================================================================
#
# The design rule manual's wire spacing on M1, M2 and M3 is never below
# 18 nm: 18 nm where both facing edges are over 36 nm long (M*.S.1), and
# 25, 27 or 31 nm where one or both are shorter (M*.S.2 to M*.S.5). The
# flow's deck, which sign-off runs, drops every M*.S.1 marker that touches
# an edge of 36 nm or less, and its M*.S.2 marker for a long edge against a
# short one is dropped as well, so a gap under 18 nm at a wire's end, a jog
# or a via's landing reaches no report. This deck measures those gaps: every
# pair of facing edges on one layer closer than 18 nm, of which at least one
# is 36 nm or shorter. It runs in sign-off's drc check (decks.own) on the
# whole GDS, and its markers are items own/short_edges/RULE.
#
# Run alone:
#   klayout -b -r signoff/rules/short_edges.drc -rd input=X.gds -rd top_cell=TOP -rd report=X.lyrdb

source($input, $top_cell)
report("M1 to M3 gaps under 18 nm at short edges", $report)
deep

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0)
  short = metal.edges.with_length(0..36.nm)
  metal.space(18.nm, euclidian).polygons.interacting(short).output(
    "#{name}.S.1.short",
    "#{name} edges closer than 18 nm where one of them is 36 nm or shorter (M*.S.1 to M*.S.5 all ask 18 nm or more)")
end
