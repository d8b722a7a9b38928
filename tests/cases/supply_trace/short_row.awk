# file: VDD.current.csv
# fails: VDD trace: line 3 of
# a row loses its current, as a file cut off while it was written
BEGIN { FS = OFS = "," }
NR == 3 { NF = 6 }
{ print }
