# file: VDD.voltage.csv
# fails: VDD trace: line 4 of
# a node's voltage is not a number
BEGIN { FS = OFS = "," }
NR == 4 { $NF = "n/a" }
{ print }
