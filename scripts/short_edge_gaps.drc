# Gaps at short edges: the tip rules of the ASAP7 design rule manual that the
# flow's KLayout deck does not measure.
#
# The design rule manual (M1-M3 design rules, which hold for M2 and M3 as for
# M1; M8-M9 design rules) sets the spacing of two edges by their lengths:
#   S.2  one edge <= 36 nm, the other > 36 nm (tip to side)     25 nm
#   S.3  both edges >= 24 nm and <= 36 nm (tip to tip)          27 nm
#   S.4  both edges < 24 nm (tip to tip)                        31 nm
#   S.5  one edge >= 24 nm and <= 36 nm, the other < 24 nm      31 nm
#   M8.S.2, M9.S.2  one edge < 80 nm, the other >= 80 nm        43 nm
# The flow's deck keeps a tip-to-side marker only where it touches no long
# edge, and a tip-to-tip marker of S.4 and S.5 only where it touches no edge
# of 24 nm or more, so these gaps pass it. Here each class of edges is
# measured against the other as the rule says: the edges of the merged metal
# are split by length, and two edges are measured where they face each other
# (projection metric). Corner-to-corner gaps (S.6) and side-to-side gaps
# (S.1) are the flow deck's, which measures them.
#
# M1 is left out: the kit's cells break its tip rules themselves (sign-off
# counts M1.S.2 and M1.S.4-5 among the rules that stock blocks break), and
# the flow's own M1 is the rails over the cells' rails and the via landings
# on the cells' pins.
#
# Runs as an own deck of sign-off's drc check (source($input, $top_cell),
# report($report)) and over the whole die from scripts/short_edge_gaps.py.

source($input, $top_cell)
report("gaps at short edges", $report)
deep
threads(($threads || "4").to_i)

[[20, "M2"], [30, "M3"]].each do |number, name|
  edges = input(number, 0).edges
  tiny = edges.with_length(nil, 24.nm)
  mid = edges.with_length(24.nm, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, nil)
  (tiny + mid).separation(long, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25nm")
  mid.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27nm")
  tiny.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31nm")
  mid.separation(tiny, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm, the other < 24 nm : 31nm")
end

[[80, "M8"], [90, "M9"]].each do |number, name|
  edges = input(number, 0).edges
  edges.with_length(nil, 80.nm).separation(edges.with_length(80.nm, nil), 43.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge < 80 nm and the other >= 80 nm : 43nm")
end
