# fails: VDD TopVia1:
# the first row from Metal5 to TopMetal1 carries 20 mA, more than a TopVia1 array of 12 cuts allows
BEGIN { FS = OFS = "," }
!done && $1 == "Metal5" && $4 == "TopMetal1" { $7 = "2.000e-02"; done = 1 }
{ print }
