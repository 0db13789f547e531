# Verilog netlist of a layout: DEF=.. NETLIST=.. [BLOCK_LEFS=..] openroad -no_init -exit scripts/def_netlist.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The platform's technology LEF holds the via rules that the flow's DEF names
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
