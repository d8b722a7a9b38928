# file: VDD.current.csv
# fails: lies outside the die
# one Metal1 segment moved 1000 um east, beyond the partition's east edge
BEGIN { FS = OFS = "," }
NR == 100 { $2 += 1000; $5 += 1000 }
{ print }
