# port groups
set sample_inputs [get_ports {smp_valid smp_sop smp_i[*] smp_q[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
                           axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
                            axi_rdata[*] axi_rresp[*]}]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set asynchronous_inputs [get_ports {rst_core_n rst_smp_n rst_cfg_n}]

# drivers and loads
# Timing views of the block are written without the board's driver: set driving_cell to an
# empty string before this file is read.
if {![info exists driving_cell]} {
    set driving_cell sg13g2_buf_4
}
if {$driving_cell ne ""} {
    set_driving_cell -lib_cell $driving_cell -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Synthesis may not reach the
# helper outside the project, and before the clock tree it gives no more than -clock anyway.
if {[catch {source /opt/signoff/sdc.tcl}]} {
    proc at_mean_arrival {clock} {
        list -clock $clock
    }
}
