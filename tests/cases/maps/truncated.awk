# file: VDD.voltage.csv
# fails: ends in the middle of a line
# the file stops inside line 5000, as a copy cut short by a full disk leaves it
NR < 5000 { print }
NR == 5000 { printf "%s", substr($0, 1, length($0) - 3); exit }
