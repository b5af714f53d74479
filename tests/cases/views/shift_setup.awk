# Add a delay to the setup constraints of one pin in a Liberty view
/pin\(/ { inside = index($0, "pin(\"" pin "\")") > 0; setup = 0 }
inside && /timing_type : setup_rising;/ { setup = 1 }
inside && /timing\(\)/ { setup = 0 }
setup && match($0, /values\("-?[0-9.]+"\)/) {
  value = substr($0, RSTART + 8, RLENGTH - 10)
  $0 = substr($0, 1, RSTART - 1) sprintf("values(\"%.5f\")", value + delay) substr($0, RSTART + RLENGTH)
}
{ print }
