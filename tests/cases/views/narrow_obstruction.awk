# Halve the width of one layer's obstructions in a LEF abstract
$1 == "OBS" { obstructions = 1 }
obstructions && $1 == "LAYER" { current = $2 }
obstructions && current == layer && $1 == "RECT" { $4 = $2 + ($4 - $2) / 2; print "     " $0; next }
{ print }
