# ============================================================================
# short_edges.drc : M1 to M3 gaps under 18 nm that touch a short edge
# ============================================================================
#
# The wire spacing rules on M1, M2 and M3, as the flow's deck states them,
# are never below 18 nm: 18 nm where both facing edges are over 36 nm long
# (M*.S.1), and 25, 27 or 31 nm where one or both are shorter (M*.S.2 to
# M*.S.5). The flow's deck, which sign-off runs, drops every M*.S.1 marker
# that touches an edge of 36 nm or less, and every M*.S.2 marker that
# touches an edge over 36 nm, so a gap under 18 nm between a long edge and
# a line end, a jog or a via landing reaches no report. This deck marks
# every gap under 18 nm on one of these layers whose marker touches an edge
# of 36 nm or less: the markers that the deck's M*.S.1 drops. It runs in
# sign-off's drc check (decks.own) on the whole GDS, and its markers are
# items own/short_edges/RULE.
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
