# file: VSS.current.csv
# fails: no TopMetal1 shape holds
# a TopMetal1 segment in the die's corner, where the partition has no TopMetal1
{ print }
END { print "TopMetal1,1.0000,1.0000,TopMetal1,2.0000,1.0000,1.000e-06" }
