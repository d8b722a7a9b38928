# fails: VDD TopMetal1:
# the first TopMetal1 segment carries 100 mA, twice the DC limit of a 4 um strap at 1.25 times
BEGIN { FS = OFS = "," }
!done && $1 == "TopMetal1" && $4 == "TopMetal1" { $7 = "1.000e-01"; done = 1 }
{ print }
