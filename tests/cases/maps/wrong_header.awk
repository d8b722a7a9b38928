# file: VSS.voltage.csv
# fails: does not begin with the header
# the coordinate columns named X and Y, as another solver's export writes them
NR == 1 { print "Instance,Terminal,Layer,X,Y,Voltage"; next }
{ print }
