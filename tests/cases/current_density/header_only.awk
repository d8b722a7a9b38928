# fails: VDD current file:
# the header alone, as a solver run that wrote no segment leaves it
NR == 1 { print }
