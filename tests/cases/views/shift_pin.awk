# Move one pin of a LEF abstract by a distance in x
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" { $2 += distance; $4 += distance; print "        " $0; next }
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }
