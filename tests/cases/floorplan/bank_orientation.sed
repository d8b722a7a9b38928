# fails: bank 0 orientation
# bank 0 turned to R0, so its pins face the front end instead of bank 1
0,/ RM_IHPSG13_2P_512x32_c2_bm_bist /s/ FS ;$/ N ;/
