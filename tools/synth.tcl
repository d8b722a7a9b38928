# words: top, out, sdc, files, and define, blackbox and libs where needed
array set option {define {} blackbox {} libs {}}
array set option $argv
set out $option(out)
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# slow corner, SRAM last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach library $option(libs) { read_liberty $library }
# the layout's own views, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# every flop becomes sg13g2_sdfrbpq_1 in layout, so map to its plain twin only
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the RTL for equivalence and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# logic is optimized across module borders and then grouped back into the
# modules, so every cell's name starts with its instance (u_parser._123_) and
# the floorplan can keep a module in its region
set_keep_hierarchy -all -across
set_flatten_separator .

foreach definition $option(define) { read_rtl -define $definition }
foreach module $option(blackbox) { read_rtl -blackbox $module }
read_rtl -top $option(top) {*}$option(files)
read_sdc -read_dir /opt/signoff $option(sdc)

# instantiated clock gates stay, including those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages
write_netlist -flat -paths $out/netlist.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
