# Copies a Liberty file and leaves out the 'when' condition of the falling
# clock arc of each clock gate (pin GCLK of cells ICG*, condition ENA or SE).
# The timer drops a gate's unconditional arc, the only one with a rising
# edge, wherever a constant makes that condition true.
/^[ \t]*cell[ \t]*\(/ { gate = ($0 ~ /\(ICG/) }
/^[ \t]*pin[ \t]*\(/ { gclk = gate && ($0 ~ /\(GCLK\)/) }
/^[ \t]*timing[ \t]*\(\)[ \t]*\{/ { in_timing = gclk; depth = 0 }
in_timing {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if ($1 == "when" && $0 ~ /"\(ENA\) \+ \(!ENA \* SE\)"/) {
    print ""
    next
  }
  if (depth <= 0) in_timing = 0
}
{ print }
