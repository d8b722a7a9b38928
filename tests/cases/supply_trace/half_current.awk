# file: VDD.current.csv
# fails: VDD trace: path sum
# every segment carries half its current, as a run at half the power would write it, against the voltage file of the full power
BEGIN { FS = OFS = "," }
NR > 1 { $7 = sprintf("%.3e", $7 / 2) }
{ print }
