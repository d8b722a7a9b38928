set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set design $::env(DESIGN)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# slow for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib

if {[info exists start]} {
  read_db $results/$start.odb
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_verilog $::env(NETLIST)
  link_design $design
}

# registers stay sg13g2_sdfrbpq_1, and repair adds no latch, gate or tristate
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_* sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
source $platform/setRC.tcl
