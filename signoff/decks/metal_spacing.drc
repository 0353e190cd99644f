# Metal spacing at every edge length, on the whole die.
#
# The kit's spacing rules give each metal a smallest gap that no two edges
# may come under, whatever their lengths: 18 nm on M1 to M3 (M1.S.1, M2.S.1,
# M3.S.1), 24 nm on M4 and M5 (M4.S.1, M5.S.1) and 32 nm on M6 and M7
# (M6.S.1, M7.S.1); the rules for shorter edges ask more. The flow's KLayout
# deck judges the first three only between edges over 36 nm, so a gap at a
# line end, where the edge is the wire's width, is never measured, and the
# sign-off command runs that deck on a fifth of this die's windows. This deck
# measures every gap under those values, between any two edges, with the
# Euclidean metric, on the whole layout. Each marker is reported under the
# kit's rule name.
#
# Run by the sign-off command's drc check (decks.own) and by make drc-own:
#   klayout -b -r signoff/decks/metal_spacing.drc -rd input=GDS -rd top_cell=TOP -rd report=OUT.lyrdb

source($input, $top_cell)
report("metal spacing at every edge length", $report)
deep
threads(($thr || 4).to_i)

# The kit's layer numbers, as the flow streams them.
FLOOR_NM = {
  "M1" => [19, 18], "M2" => [20, 18], "M3" => [30, 18],
  "M4" => [40, 24], "M5" => [50, 24], "M6" => [60, 32], "M7" => [70, 32]
}

FLOOR_NM.each do |name, (number, floor)|
  # Pin shapes (datatype 251) count as metal, as a macro's pin may be drawn
  # on them alone.
  metal = input(number, 0) + input(number, 251)
  metal.space(floor.nm, euclidian).output("#{name}.S.1",
    "#{name}.S.1 at any edge length: two #{name} edges closer than #{floor} nm")
end
